# ============================================================================
# detail_route.tcl
# Detailed routing and the markers it leaves
# ============================================================================

source flow/open.tcl
set clock_tree_built 1
source flow/corners.tcl

set reports $::env(REPORTS)

set_routing_layers -signal $signal_layers -clock $clock_layers

set drc_report [file join $reports route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# ----------------------------------------------------------------------------
# Markers left
# ----------------------------------------------------------------------------

# The floorplan abuts the backs of neighbouring macros, whose obstructions
# reach their edges, and the router marks each such pair. Those markers are
# counted apart; any other marker stops the stage.
set channel [open $drc_report r]
set text [read $channel]
close $channel
set between_macros 0
set others {}
foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    set macros 0
    foreach source $sources {
        if {[regexp {^inst:(.*)$} $source -> name]} {
            set inst [$block findInst [string map {\\ ""} $name]]
            if {$inst eq "NULL"} {
                set inst [$block findInst $name]
            }
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                incr macros
            }
        }
    }
    if {$macros == 2 && [llength $sources] == 2} {
        incr between_macros
    } else {
        lappend others [string trim $sources]
    }
}
puts "detail_route: $between_macros markers between abutting macros, [llength $others] others"
if {[llength $others]} {
    error "detail_route: [llength $others] routing markers left, first: [lindex $others 0]"
}

# The kit's technology LEF states no antenna rule, so antenna repair has
# nothing to mend and check_antennas refuses to run (ANT-9700).

save_stage
