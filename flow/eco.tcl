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

# With a share as margin, the data transition limit is taken that much
# lower for the report, and set back after it
proc extracted_violators {{margin 0.0}} {
    extract_parasitics -for_timing -ext_model_file [file join $::grade_platform rcx_patterns.rules]
    if {$margin > 0.0} {
        set_max_transition [expr {(1.0 - $margin) * $::grade_max_slew_data}] [current_design]
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {$margin > 0.0} {
        set_max_transition $::grade_max_slew_data [current_design]
    }
    return $text
}

# The fabric bus keeps off the trunk layers, new buffers included: the
# hold is given again to the nets that each repair adds
source flow/fabric_nets.tcl
hold_net_layers $fabric_layers [get_nets [lmap net [fabric_bus_nets] { $net getName }]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The nets that a round routes again can come back over a limit on their
# new wires beside the tracking macros, so the repair runs up to three
# rounds, the later ones only while a limit is broken and with 5 % more
# slew margin each. Scan nets are held to the limits too, as in the
# earlier repairs.
for {set round 1} {$round <= 3} {incr round} {
    foreach mode {slow fast} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode slow
    set violators [extracted_violators]
    if {$round == 1} {
        puts "eco: extracted limits before the repair\n$violators"
    } elseif {![regexp {VIOLATED} $violators]} {
        break
    }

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

    global_route -start_incremental
    repair_design -slew_margin [expr {5 * $round}] -cap_margin 5
    detailed_placement
    hold_net_layers $fabric_layers [get_nets [lmap net [fabric_bus_nets] { $net getName }]]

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
    puts "eco: round $round, [llength $touched] nets routed again"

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
        set left [open_wire_rings]
        if {$left} {
            error "eco: $left router markers left after the rings were opened"
        }
        check_wiring_faults eco
    }
}

# A net that crosses the tracking macros' column where the column's upper
# layers are full is routed round its end, and a buffer on it would stand
# on the macros, so the repair leaves it. Its driver is sized up instead,
# a step at a time: an inverter or a buffer, or a logic cell to the next
# drive strength of its function.
source flow/sizing.tcl

set sized 0

# The sign-off command's extraction read two repair-buffer inputs at 72.7
# and 73.1 ps where this stage's read them within 70 ps, so the sizing
# rounds hold the data transitions 6 % under the limit. The clock limit
# keeps no margin here, so that the clock drivers stay as the trees left
# them. The check at the end of the stage is against the limits.
set size_margin 0.06

# One round on extracted wires; returns 0 when nothing was left to size
proc size_round {round} {
    global block reports sized
    foreach mode {slow fast} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode slow
    set violators [extracted_violators $::size_margin]
    foreach mode {slow fast} {
        set_mode $mode
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
    set_mode slow
    global_route -start_incremental
    set changed [size_violating_drivers $violators]
    if {![llength $changed]} {
        global_route -end_incremental
        return 0
    }
    incr sized [llength $changed]
    set places_before [dict create]
    foreach inst [$block getInsts] {
        dict set places_before [$inst getName] [$inst getLocation]
    }
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
        if {[dict get $places_before [$inst getName]] ne [$inst getLocation] || [lsearch -exact $changed $inst] >= 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    lappend moved $net
                }
            }
        }
    }
    global_route -end_incremental
    set drc_report [file join $reports eco_size_drc.rpt]
    detailed_route -output_drc $drc_report -verbose 1
    check_route_markers $drc_report "eco sizing"
    set left [open_wire_rings]
    if {$left} {
        error "eco: $left router markers left after the rings were opened"
    }
    check_wiring_faults "eco sizing"
    puts "eco: sizing round $round, [llength $changed] cells sized up or added, [llength [lsort -unique $moved]] nets routed again"
    return 1
}

# ----------------------------------------------------------------------------
# Fabric bus layers
# ----------------------------------------------------------------------------

# Global routing holds the other nets over the burst buffers off M5, so
# the bus keeps to its layers. A bus net that still steps outside them,
# as two repair-buffer nets did beside the pin edges of burst buffers 5
# and 6 on the release 2.0 placement, is routed again on its own with the
# step's layer kept out around the step, up to five times, and any piece
# left stops the stage. The repairs above add bus nets that the layer
# hold at the top of this stage did not name, so each net is held to the
# bus layers before it is routed again. The keep-outs of earlier rounds
# stay until the last, since a net routed again can step again beside its
# old place.
lassign [split $fabric_layers -] low high
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]

proc bus_steps {} {
    global low_level high_level dbu
    set steps {}
    foreach net [fabric_bus_nets] {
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
                lappend steps [list $net [format "%s %s at (%.3f, %.3f)" [$net getName] [[$shape getTechLayer] getName] \
                    [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]] \
                    [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return $steps
}

proc bus_rounds {} {
    global block tech dbu reports fabric_layers
    set steps [bus_steps]
    puts "eco: [llength $steps] fabric bus pieces outside $fabric_layers"
    set keep_outs {}
    for {set round 1} {$round <= 5 && [llength $steps]} {incr round} {
        puts "eco: [lmap step $steps { lindex $step 1 }]"
        set stepped [lsort -unique [lmap step $steps { [lindex $step 0] getName }]]
        foreach step $steps {
            lassign [lindex $step 2] layer x0 y0 x1 y1
            set margin [expr {round(0.5 * $dbu)}]
            lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
        hold_net_layers $fabric_layers [get_nets $stepped]
        global_route -start_incremental
        foreach name $stepped {
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        global_route -end_incremental
        set drc_report [file join $reports eco_bus_drc.rpt]
        detailed_route -output_drc $drc_report -verbose 1
        check_route_markers $drc_report "eco bus"
        set left [open_wire_rings]
        if {$left} {
            error "eco: $left router markers left after the rings were opened"
        }
        check_wiring_faults "eco bus"
        set steps [bus_steps]
        puts "eco: bus round $round, [llength $stepped] nets routed again, [llength $steps] pieces outside $fabric_layers left"
    }
    foreach keep_out $keep_outs {
        odb::dbObstruction_destroy $keep_out
    }
    if {[llength $steps]} {
        error "eco: fabric bus wire outside $fabric_layers, first [lindex $steps 0 1]"
    }
}

# Sizing and the bus checks take turns: a net routed again in either can
# send another over a limit or off the bus layers
for {set pass 1} {$pass <= 2} {incr pass} {
    for {set round 1} {$round <= 8} {incr round} {
        if {![size_round $round]} {
            break
        }
    }
    bus_rounds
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
    if {![regexp {VIOLATED} $violators]} {
        break
    }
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
