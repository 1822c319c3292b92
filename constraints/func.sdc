# ============================================================================
# func.sdc
# Functional mode constraints, in ps and fF
# ============================================================================

set period(clk_core) 1000
set period(clk_cfg)  2000
set period(clk_fab)  1111

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $period(clk_core) [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# clk_cfg
# ----------------------------------------------------------------------------

# The clock generator divides clk_core by two and drives clk_cfg on its own
# pin, its rising edges on every other rising edge of clk_core. A clock of
# twice the period from time 0 keeps that relation, so paths to and from
# clk_core are timed as synchronous. The pin edge may arrive 0 to 50 ps after
# clk_core's, taken as source latency.
create_clock -name clk_cfg -period $period(clk_cfg) [get_ports clk_cfg]
set_clock_latency -source -early 0 [get_clocks clk_cfg]
set_clock_latency -source -late 50 [get_clocks clk_cfg]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# ----------------------------------------------------------------------------
# clk_fab
# ----------------------------------------------------------------------------

# clk_fab is asynchronous to the other two clocks, but no path joins them,
# so no clock group is declared. A crossing added later is then timed and
# fails rather than passing unseen.
create_clock -name clk_fab -period $period(clk_fab) [get_ports clk_fab]
set_clock_uncertainty -setup 33.3 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]
set fab_outside  [at_mean_arrival clk_fab]

# Channelizer, west edge
set chn_inputs [get_ports chn_*]
set_input_delay {*}$core_outside -max 350 $chn_inputs
set_input_delay {*}$core_outside -min 0 $chn_inputs

# Soft output, east edge
set dec_outputs [get_ports dec_*]
set_output_delay {*}$core_outside -max 450 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# AXI4-Lite, south edge
set cfg_inputs  [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max 900 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 900 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Fabric pass-through, north in and south out
set fab_inputs  [get_ports fab_in_*]
set fab_outputs [get_ports fab_out_*]
set_input_delay {*}$fab_outside -max 500 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 500 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Scan ports, idle in this mode, on the clock of their chain
foreach {first last outside} [list 0 13 $core_outside 14 14 $cfg_outside 15 15 $fab_outside] {
    set scan_inputs {}
    set scan_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend scan_inputs {*}[get_ports "scan_in\[$chain\]"]
        lappend scan_outputs {*}[get_ports "scan_out\[$chain\]"]
    }
    set_input_delay {*}$outside -max 400 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 400 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}
