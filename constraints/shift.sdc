# ============================================================================
# shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

# The tester runs all three clocks at 200 MHz
set period(clk_core) 5000
set period(clk_cfg)  5000
set period(clk_fab)  5000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Chains never mix domains, and clk_fab shares no path with the others
create_clock -name clk_core -period $period(clk_core) [get_ports clk_core]
create_clock -name clk_cfg -period $period(clk_cfg) [get_ports clk_cfg]
create_clock -name clk_fab -period $period(clk_fab) [get_ports clk_fab]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Shift mode enables every scan mux and takes resets straight from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester drives and strobes every port at 40 % of the period
set tester_budget 2000

# Functional ports by their clock
set inputs(clk_core)  [get_ports chn_*]
set outputs(clk_core) [get_ports dec_*]
set inputs(clk_cfg)   [get_ports -filter "direction == input" cfg_*]
set outputs(clk_cfg)  [get_ports -filter "direction == output" cfg_*]
set inputs(clk_fab)   [get_ports fab_in_*]
set outputs(clk_fab)  [get_ports fab_out_*]

# Scan chains 0 to 13 on clk_core, 14 on clk_cfg and 15 on clk_fab
foreach {first last clock} {0 13 clk_core 14 14 clk_cfg 15 15 clk_fab} {
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend inputs($clock) {*}[get_ports "scan_in\[$chain\]"]
        lappend outputs($clock) {*}[get_ports "scan_out\[$chain\]"]
    }
}

foreach clock {clk_core clk_cfg clk_fab} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $tester_budget $inputs($clock)
    set_input_delay {*}$outside -min 0 $inputs($clock)
    set_output_delay {*}$outside -max $tester_budget $outputs($clock)
    set_output_delay {*}$outside -min 0 $outputs($clock)
}
