# ============================================================================
# eco.tcl
# Slew and load repair on extracted wires
# ============================================================================

source flow/open.tcl
set clock_tree_built 1
source flow/corners.tcl
source flow/route_markers.tcl

set reports $::env(REPORTS)

set_routing_layers -signal $signal_layers -clock $clock_layers

# Wires near the macros of the register-file grid come out up to 15 %
# slower on extraction than on global routes. Such nets are repaired here
# on the routed database, and only the nets that the repair touches are
# routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc extracted_violators {} {
    extract_parasitics -for_timing -ext_model_file [file join $::grade_platform rcx_patterns.rules]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return $text
}

# Scan nets are held to the limits too, as in the earlier repairs
foreach mode {slow fast} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode slow

set violators [extracted_violators]
puts "eco: extracted limits before the repair\n$violators"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
}

# The fabric bus keeps off the trunk layers, new buffers included
source flow/fabric_nets.tcl
hold_net_layers $fabric_layers [get_nets [lmap net [fabric_bus_nets] { $net getName }]]

global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
detailed_placement

# A net is routed again when its pins changed or one of its cells moved
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $places_before [$inst getName]] ||
                [dict get $places_before [$inst getName]] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        lappend touched $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
puts "eco: [llength $touched] nets routed again"

foreach mode {slow fast} {
    set_mode $mode
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
set_mode slow

# Nothing is routed again when the repair touched nothing
if {[llength $touched]} {
    set drc_report [file join $reports eco_drc.rpt]
    detailed_route -output_drc $drc_report -verbose 1
    check_route_markers $drc_report eco
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach mode {slow fast} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode slow
set violators [extracted_violators]
foreach mode {slow fast} {
    set_mode $mode
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
set_mode slow
if {[regexp {VIOLATED} $violators]} {
    error "eco: limits still broken on extracted wires\n$violators"
}

save_stage
