# ============================================================================
# settings.tcl
# Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the small xp and x1p sizes crowd the pins.
# FAx1's weak carry needs a buffer at every bit under the 70 ps slew limit.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* FAx1*}
set synth_effort   medium

# ----------------------------------------------------------------------------
# Layout cells
# ----------------------------------------------------------------------------

# As in synthesis, but scan flip-flops are free for the swap
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* FAx1*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan_utilization 0.50
set floorplan_aspect      1.6
set floorplan_margin      1.08

# Core frozen at the RTL freeze (commit 37736df), 1.6:1 at 50 % utilization
set floorplan_core        {278.370 173.880}

# Region boundaries as shares of the core width
set region_input_end      0.45
set region_correlator_end 0.75

# Macro keep-out and the channel between facing pin edges
set macro_halo            2.16
set macro_channel         12.96

# Fabric bus span as shares of the core width, and its stage bands
set fab_span              {0.12 0.42}
set fab_band              6.48

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal  M4
set pin_layer_vertical    M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set tap_distance          25.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.60

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains per clock, numbered in this order from scan_in[0]
set scan_chains           {clk_core 14 clk_cfg 1 clk_fab 1}

# Height of the bands that a chain snakes through
set scan_band             5.4

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Cells of one group; flip-flops take the clock of their neighbourhood
set spare_group {
    SDFHx1_ASAP7_75t_L   2
    INVx2_ASAP7_75t_L    2
    BUFx4f_ASAP7_75t_L   1
    BUFx6f_ASAP7_75t_L   1
    NAND2x1_ASAP7_75t_L  1
    NOR2x1_ASAP7_75t_L   1
    AND2x2_ASAP7_75t_L   1
    OR2x2_ASAP7_75t_L    1
    NAND3x1_ASAP7_75t_L  1
    NOR3x1_ASAP7_75t_L   1
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L   1
    XNOR2x1_ASAP7_75t_L  1
    TIEHIx1_ASAP7_75t_L  1
    TIELOx1_ASAP7_75t_L  1
}

# Grid pitch, the farthest register from a group (Manhattan) outside the
# macro rows and in a macro channel, and the spacing of groups
set spare_pitch           32.0
set spare_reach           40.0
set spare_reach_channel   50.0
set spare_min_spacing     15.0
set spare_margin          1.08
set spare_clock_clearance 10.0
set spare_path_step       40.0

# Units that get a group at the centre of every 200 of their registers
set spare_unit_registers  200
set spare_control_units {
    u_cfg.* u_ingress.u_carriers.* u_ingress.u_queue.* u_ingress.u_records.*
    u_track.u_loop_filter.* u_track.u_nco.* u_farrow.pending_*
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers         M2-M7
set clock_layers          M2-M7
set fabric_layers         M2-M5

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Asynchronous inputs, bounded by a maximum delay instead of a port budget
set async_inputs          {rst_core_n rst_cfg_n rst_fab_n}
