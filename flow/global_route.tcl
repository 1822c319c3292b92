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
# Dead M5 tracks beside the burst buffers
# ----------------------------------------------------------------------------

# Over the buffer memories in the bus span M4 is the macros' own, so the
# bus has M5 alone there. On the M5 track next to a buffer memory's edge no
# via to M4 can stand either, because its M4 enclosure would come within
# spacing of the macro. A bus net on that track could only leave it on M6,
# so the track is blocked along each buffer memory in the span.
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set enclosure 0
foreach box [[$tech findVia VIA45] getBoxes] {
    if {[$box getTechLayer] eq $m4} {
        set enclosure [expr {max($enclosure, ([$box xMax] - [$box xMin]) / 2)}]
    }
}
set reach [expr {[$m4 getSpacing] + $enclosure}]
set half_width [expr {[$m5 getWidth] / 2}]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set span_x0 [expr {[$core xMin] + round([lindex $fab_span 0] * $core_width)}]
set span_x1 [expr {[$core xMin] + round([lindex $fab_span 1] * $core_width)}]
set dead_tracks [dict create]
foreach inst [$block getInsts] {
    if {![string match u_ingress.* [$inst getName]] || ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] side {-1 1} {
        if {$edge < $span_x0 || $edge > $span_x1} {
            continue
        }
        foreach x $m5_tracks {
            set distance [expr {($x - $edge) * $side}]
            if {$distance > 0 && $distance < $reach} {
                dict set dead_tracks [list $x [$box yMin] [$box yMax]] 1
            }
        }
    }
}

# Two macros placed back to back share the track between them
foreach track [dict keys $dead_tracks] {
    lassign $track x y0 y1
    odb::dbObstruction_create $block $m5 [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1
}
puts "global_route: [dict size $dead_tracks] dead M5 tracks beside the burst buffers blocked"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

# ----------------------------------------------------------------------------
# Other nets off M5 over the burst buffers
# ----------------------------------------------------------------------------

# Short M5 jogs of nets that crossed the buffer memories took the bus
# tracks in detailed routing and stepped the bus onto M6. Every other
# signal net that a global route takes over a buffer memory in the span is
# therefore held to the trunk layers, where such nets cross anyway. A
# blockage on M5 would stop the bus too. The M5 that a held net gives up
# can draw another net, so the nets are looked for again after each route.
set buffer_boxes [fabric_buffer_boxes]
set held_over_buffers [dict create]

proc hold_nets_over_buffers {} {
    global buffer_boxes held_over_buffers grade_trunk_layers
    set names {}
    foreach net [nets_over_boxes $buffer_boxes] {
        if {![dict exists $held_over_buffers [$net getName]]} {
            dict set held_over_buffers [$net getName] 1
            lappend names [$net getName]
        }
    }
    if {[llength $names]} {
        hold_net_layers [join $grade_trunk_layers -] [get_nets $names]
    }
    return [llength $names]
}

for {set round 1} {$round <= 30} {incr round} {
    set count [hold_nets_over_buffers]
    puts "global_route: route $round, $count more nets over the burst buffers held"
    if {!$count} {
        break
    }
    global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
}
if {$count} {
    error "global_route: nets still pass over the burst buffers after 30 routes"
}

# ----------------------------------------------------------------------------
# Clock spread
# ----------------------------------------------------------------------------

# A gated branch counts as late where all its sinks lie above the median
# and one lies more than 13 ps above it, half of a 26 ps aim for the spread
# of late arrivals on global routes against its budget of 40 ps after
# routing (specification, section 8.6). The trunk list is taken again,
# since the nets under the buffers taken out are gone. Hold and setup are
# repaired after it.
source flow/clock_trim.tcl
foreach port {clk_core clk_cfg clk_fab} {
    puts "global_route: [trim_gate_buffers $port 13.0 40.0 3] buffers under clock gates of $port taken out"
}
set trunk_nets {}
foreach port {clk_core clk_cfg clk_fab} {
    lappend trunk_nets {*}[dict get [clock_tree $port] trunk]
}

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
# over the slew limit, so the wires are estimated again and repaired, up
# to six more times, with the scan nets free as above
foreach mode {slow fast} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode slow
foreach round {1 2 3 4 5 6} {
    estimate_parasitics -global_routing
    with_output_to_variable violators { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {![regexp {VIOLATED} $violators]} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement
    global_route -end_incremental
}
foreach mode {slow fast} {
    set_mode $mode
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
set_mode slow

# Clock nets are not repaired above, and a trunk or leaf net that the
# router takes round congestion can pass 45 ps. Its driver is sized up a
# step while its loads see more than 43 ps on the routed estimates.
set clock_sizes(BUF) {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_sizes(ICG) {ICGx4_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_nets {}
foreach port {clk_core clk_cfg clk_fab} {
    set tree [clock_tree $port]
    lappend clock_nets {*}[dict get $tree trunk] {*}[dict get $tree leaves]
}
set clock_sized 0
foreach round {1 2 3} {
    estimate_parasitics -global_routing
    set sized {}
    foreach net $clock_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set family [string range $master 0 2]
        if {![info exists clock_sizes($family)]} {
            continue
        }
        set index [lsearch -exact $clock_sizes($family) $master]
        set sizes $clock_sizes($family)
        if {$slew > 43.0 && $index >= 0 && $index < [llength $sizes] - 1} {
            lappend sized [list $inst [lindex $sizes [expr {$index + 1}]]]
        }
    }
    if {![llength $sized]} {
        break
    }
    global_route -start_incremental
    foreach pair $sized {
        lassign $pair inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    detailed_placement
    global_route -end_incremental
    incr clock_sized [llength $sized]
}
puts "global_route: $clock_sized clock drivers sized up"

# Nets that the repairs made or moved
for {set round 1} {$round <= 3} {incr round} {
    set count [hold_nets_over_buffers]
    puts "global_route: $count more nets over the burst buffers held after the repairs"
    if {!$count} {
        break
    }
    global_route -start_incremental
    global_route -end_incremental
}
if {$count} {
    error "global_route: repaired nets still pass over the burst buffers"
}
puts "global_route: [dict size $held_over_buffers] nets over the burst buffers held to [join $grade_trunk_layers -]"

# ----------------------------------------------------------------------------
# Clock nets near their transition limit
# ----------------------------------------------------------------------------

# The held nets take M6 and M7 from the clock nets beside them. The gated
# clk_cfg groups of u_cfg stood within 1 ps of the 45 ps limit, and one
# reached 45.4 ps on M2 and M3. A clock leaf net whose load comes within
# the margin of the repair above is held to M4-M7, where the wire has about
# half the resistance of M2 and M3, and is routed again.
estimate_parasitics -global_routing
set trunk_names [dict create]
foreach net $trunk_nets {
    dict set trunk_names [$net getName] 1
}
set slow_clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $trunk_names $name] && [get_property $pin slew_max] > 0.9 * $grade_max_slew_clock} {
        lappend slow_clock_nets $name
    }
}
set slow_clock_nets [lsort -unique $slow_clock_nets]
if {[llength $slow_clock_nets]} {
    global_route -start_incremental
    hold_net_layers M4-M7 [get_nets $slow_clock_nets]
    global_route -end_incremental
}
puts "global_route: [llength $slow_clock_nets] clock nets near their transition limit held to M4-M7"

# Repair buffers in a crowded spot can still drive a few ps over the limit
# after the repairs above, each round adding BUFx2 stages that the router
# takes round the crowd. The driver of each net left over a limit is sized
# up a step instead, or given a buffer beside it where it has no larger
# size, up to eight times, as the repair stage does on extracted wires.
# Four rounds left one net at 78.5 ps on the tree of larger buffers.
source flow/sizing.tcl
set data_sized 0
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set changed [size_violating_drivers]
    detailed_placement
    global_route -end_incremental
    puts "global_route: sizing round $round, [llength $changed] cells changed"
    if {![llength $changed]} {
        break
    }
    incr data_sized [llength $changed]
}
puts "global_route: $data_sized drivers of nets over a limit sized up"

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 3 -format summary > [file join $reports grt_setup.txt]
report_checks -path_delay min -scenes ff -group_path_count 3 -format summary > [file join $reports grt_hold.txt]

save_stage
