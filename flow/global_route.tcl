# ============================================================================
# global_route.tcl
# Global routes, repair on routed estimates
# ============================================================================

source flow/open.tcl
set clock_tree_built 1
source flow/corners.tcl
source flow/clock_nets.tcl

set reports $::env(REPORTS)

set_routing_layers -signal $signal_layers -clock $clock_layers

# Trunk nets again on the trunk layers, as the stage before left them
set trunk_nets {}
foreach port {clk_core clk_cfg clk_fab} {
    lappend trunk_nets {*}[dict get [clock_tree $port] trunk]
}
hold_net_layers [join $grade_trunk_layers -] [get_nets [lmap net $trunk_nets { $net getName }]]

# The fabric bus keeps off the trunk layers
source flow/fabric_nets.tcl
set fabric_nets [fabric_bus_nets]
hold_net_layers $fabric_layers [get_nets [lmap net $fabric_nets { $net getName }]]
puts "global_route: [llength $fabric_nets] fabric bus nets on $fabric_layers"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# LVT alone from here on. Changed nets are routed again at the end.
estimate_parasitics -global_routing
global_route -start_incremental

# The scan enable tree is repaired on routed wires too, with its case
# analysis lifted as in the clock tree stage
foreach mode {slow fast} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode slow

# Extracted wires gave up to 3.5 % more slew than these estimates, so the
# repair keeps 10 % under the limits.
repair_design -slew_margin 10 -cap_margin 10
foreach mode {slow fast} {
    set_mode $mode
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
set_mode slow

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]

# A net that the incremental router takes round congestion can come back
# over the slew limit, so the wires are estimated again and repaired once
# more.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 3 -format summary > [file join $reports grt_setup.txt]
report_checks -path_delay min -scenes ff -group_path_count 3 -format summary > [file join $reports grt_hold.txt]

save_stage
