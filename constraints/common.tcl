# ============================================================================
# common.tcl
# Grade, drivers, loads and resets of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

if {![info exists grade_constraints]} {
    set grade_constraints build/wasaga_demod/grade/constraints.tcl
}
source $grade_constraints

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk_core clk_cfg clk_fab}]
set data_inputs [get_ports -filter "direction == input" {chn_* cfg_* fab_* scan_* rst_*}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin has no clock and drives only the first stage of its
# domain's three-stage synchronizer, for assertion and release alike. The
# bound of one period keeps the pin's net from adding an edge of its own to
# the reset sequence.
set_max_delay -ignore_clock_latency $period(clk_core) -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $period(clk_cfg) -from [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency $period(clk_fab) -from [get_ports rst_fab_n]

# An asynchronous pin has no hold relation to any clock edge
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_fab_n}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
