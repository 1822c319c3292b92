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
# Fabric bus off the trunk layers
# ----------------------------------------------------------------------------

# Over the buffer memories M4 is the macros' own, so of the bus's layers
# only M5 is open there, and it runs north to south. Nets that cross the
# macros east to west on M6 change track through short M5 pieces, and
# where such a piece stands on a bus track the bus steps round it on M6
# (0.56 um in run 014). Routing the bus first moved such steps elsewhere
# and lengthened a clock net past its transition limit (run 016). Here the
# crossing nets whose M5 pieces lie beside a step are held to M6-M7, where
# they run over the macros anyway, and they and the bus net are routed
# again. Up to three rounds, since the new routes can meet other bus nets.

# Wire pieces of the given nets on layers outside the bus range
proc bus_steps {nets} {
    global fabric_layers
    lassign [split $fabric_layers -] low high
    set tech [ord::get_db_tech]
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    set steps {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < $low_level || $level > $high_level} {
                lappend steps [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $steps
}

# Other signal nets with M5 wire within a micron of any of the boxes
proc m5_neighbours {boxes bus_names} {
    set reach [expr {int($::dbu)}]
    set found [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $bus_names [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] >= $x0 - $reach && [$shape xMin] <= $x1 + $reach &&
                    [$shape yMax] >= $y0 - $reach && [$shape yMin] <= $y1 + $reach} {
                    dict set found [$net getName] $net
                    break
                }
            }
        }
    }
    return [dict values $found]
}

set bus [fabric_bus_nets]
set bus_names [dict create]
foreach net $bus {
    dict set bus_names [$net getName] 1
}
for {set round 1} {$round <= 3} {incr round} {
    set steps [bus_steps $bus]
    puts "eco: round $round, [llength $steps] fabric bus pieces outside $fabric_layers"
    if {![llength $steps]} {
        break
    }
    set stepped [dict create]
    set boxes {}
    foreach step $steps {
        dict set stepped [[lindex $step 0] getName] [lindex $step 0]
        lappend boxes [lrange $step 1 end]
    }
    set crossing [m5_neighbours $boxes $bus_names]
    puts "eco: bus nets [join [dict keys $stepped]], crossing nets [join [lmap net $crossing { $net getName }]]"
    if {[llength $crossing]} {
        hold_net_layers [join $grade_trunk_layers -] [get_nets [lmap net $crossing { $net getName }]]
    }
    global_route -start_incremental
    foreach net [concat [dict values $stepped] $crossing] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set drc_report [file join $reports eco_bus_drc_$round.rpt]
    detailed_route -output_drc $drc_report -verbose 1
    check_route_markers $drc_report "eco bus round $round"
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
