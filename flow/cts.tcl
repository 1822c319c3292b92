# ============================================================================
# cts.tcl
# Clock trees, trunk layers and timing repair
# ============================================================================

source flow/open.tcl
source flow/corners.tcl
source flow/clock_nets.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set reports $::env(REPORTS)
set clock_ports {clk_core clk_cfg clk_fab}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked
# well before the registers. They are taken off here and hung on the
# register tree once it stands.
set macro_pins {}
foreach port $clock_ports {
    foreach iterm [dict get [clock_tree $port] sinks] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins [list $iterm $port]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The bound is the 40 ps budget for the spread of late arrivals
# (specification, section 8.6), within which the tree builder keeps its own
# reserve for routing; the derate spread below the first branch has a budget
# of its own. The slew aim keeps 9 ps under the 45 ps clock limit, since
# leaf nets read up to 55 ps on global routes with an aim of 40 ps. The
# tree is built of BUFx12f, BUFx16f and BUFx24 alone, with a BUFx24 root.
# A smaller buffer reaches less far within the slew aim, so each one adds
# a stage: with BUFx6f and BUFx8 in the list the tree builder took the
# clk_core registers of the release 2.1 placement 10 and 11 stages deep
# (312.8 to 333.6 ps by its own estimate), and without them 8 to 10
# (288.1 to 303.7 ps). BUFx4 was left out earlier for the same reason: a
# BUFx4 stage took 40 ps at the slow corner against 25 to 33 ps for the
# larger buffers.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -max_skew 40 \
    -max_slew 36 \
    -sink_clustering_size 48 \
    -sink_clustering_max_diameter 60 \
    -apply_ndr none

# ----------------------------------------------------------------------------
# Gates that drive their registers themselves
# ----------------------------------------------------------------------------

# The tree builder hangs one buffer under each clock gate to balance its
# branch, even under the 32 carrier-map gates of clk_cfg, which gate a few
# bits each. Each such buffer adds a short trunk net that is mostly via
# stacks at its pins (floorplan document, section 9.4). A lone buffer is
# taken out where the gate, sized up to ICGx8DC, drives its registers
# within 40 ps of transition, computed at the slow corner on placement
# estimates. That keeps 5 ps of the 45 ps limit for the extracted wires,
# which read up to 3.5 % slower. The repair below evens out the tree again.
set gate_aim 40.0
set gate_cell [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set trials {}
foreach port $clock_ports {
    foreach net [dict get [clock_tree $port] trunk] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength $loads] != 1} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set below [clock_output $buffer]
        set sinks [lmap iterm [$below getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength [lmap iterm $sinks { expr {[clock_stage [$iterm getInst]] ? $iterm : [continue]} }]]} {
            continue
        }
        set gate [$driver getInst]
        lappend trials [list $gate [$gate getMaster] $net $buffer $below $sinks]
        [$buffer findITerm A] disconnect
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
        }
        $gate swapMaster $gate_cell
    }
}
estimate_parasitics -placement
set gate_buffers_removed 0
foreach trial $trials {
    lassign $trial gate master net buffer below sinks
    set slew 0.0
    foreach iterm $sinks {
        set slew [expr {max($slew, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
    }
    if {$slew <= $gate_aim} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $below
        incr gate_buffers_removed
        continue
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $below
    }
    [$buffer findITerm A] connect $net
    $gate swapMaster $master
}
puts "cts: $gate_buffers_removed of [llength $trials] buffers under clock gates taken out"

# The tree builder leaves the buffer under a larger gate group beside the
# gate, so the gate's net is a few microns of via stacks and the leaf net
# spans the group from one side. Such a buffer is moved to the middle of
# its registers, unless that lies on a macro, which makes the gate's net
# trunk wire on M6 and M7 and centres the leaf net.
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set gate_buffers_moved 0
foreach port $clock_ports {
    foreach net [dict get [clock_tree $port] trunk] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        set buffer [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set sinks [lmap iterm [[clock_output $buffer] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength [lmap iterm $sinks { expr {[clock_stage [$iterm getInst]] ? $iterm : [continue]} }]]} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]] / double([llength $sinks]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]] / double([llength $sinks]))}]
        set on_macro 0
        foreach box $macro_boxes {
            if {$x > [$box xMin] - $macro_halo * $dbu && $x < [$box xMax] + $macro_halo * $dbu
                    && $y > [$box yMin] - $macro_halo * $dbu && $y < [$box yMax] + $macro_halo * $dbu} {
                set on_macro 1
            }
        }
        if {$on_macro} {
            continue
        }
        set master [$buffer getMaster]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        incr gate_buffers_moved
    }
}
puts "cts: $gate_buffers_moved buffers under clock gates moved to their registers"

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# A macro clock pin loads 25 fF, as much as 40 flip-flops, so each pin
# gets a buffer of its own beside it. The buffer hangs on a net that drives
# ungated leaf buffers, which puts the macro at the registers' depth: the
# one whose driver lies nearest the pin, and that net's driver is sized up
# for the added load. Two pins on one buffer, or a buffer on a net without
# the larger driver, broke the 45 ps clock slew limit. A net takes at most
# two macro buffers (2.3 fF each at their inputs). The tree of larger
# buffers has about 60 such nets for the 38 pins, which stand in pairs,
# and with one buffer a net the pins of u_corr slices 0 and 1 were hung
# on drivers 83 to 131 um away, at up to 95 ps of transition.
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets above the ungated leaf buffers, with the centre of each one's driver
foreach port $clock_ports {
    set leaf_parents($port) {}
    foreach net [dict get [clock_tree $port] free_leaves] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        set above [$parent getFirstOutput]
        if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]
                || [dict exists $leaf_parents($port) $parent]} {
            continue
        }
        dict set leaf_parents($port) $parent [center [[$above getInst] getBBox]]
    }
}

set macro_per_net 2
proc nearest_parent {port x y} {
    set best ""
    set best_distance Inf
    dict for {net xy} $::leaf_parents($port) {
        lassign $xy dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance
                && (![info exists ::macro_parent($net)] || $::macro_parent($net) < $::macro_per_net)} {
            set best $net
            set best_distance $distance
        }
    }
    list $best $best_distance
}

set macro_buffer_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_parent_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set macro_buffer_gap  [expr {round(1.5 * $macro_halo * $dbu)}]
foreach pair $macro_pins {
    lassign $pair iterm port
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_parent $port $x $y] parent distance
    incr macro_parent($parent)
    $iterm connect $parent
    [[$parent getFirstOutput] getInst] swapMaster $macro_parent_cell

    # Outside the pin edge, in the channel that the pins face
    lassign [center [$inst getBBox]] mx my
    set x [expr {$x < $mx ? $x - $macro_buffer_gap : $x + $macro_buffer_gap}]
    set name [string map {\\ "" [ _ ] _ . _ / _} [iterm_name $iterm]]
    insert_buffer -buffer_cell [$macro_buffer_cell getName] -load_pins [get_pins [iterm_name $iterm]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkmacro_$name -net_name clkmacro_$name
    puts [format "cts: %s on %s, whose driver stands %.1f um away" [iterm_name $iterm] [$parent getName] \
        [expr {$distance / double($dbu)}]]
}

# A macro buffer far from the driver of the net it hangs on can start
# over the slew aim at its input (48 ps once). Such a buffer is hung on
# another net above ungated leaf buffers, the one whose driver lies nearest
# to the buffer, which keeps the macro at the registers' depth, and that
# net's driver is sized up in the same way.
set macro_aim 40.0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set rehung 0
    foreach pair $macro_pins {
        lassign $pair iterm port
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set input [$buffer findITerm A]
        if {[get_property [get_pins [iterm_name $input]] slew_max] <= $macro_aim} {
            continue
        }
        lassign [center [$buffer getBBox]] bx by
        set old [$input getNet]
        set macro_parent($old) $macro_per_net
        lassign [nearest_parent $port $bx $by] best best_distance
        if {$best eq ""} {
            continue
        }
        $input disconnect
        $input connect $best
        incr macro_parent($best)
        [[$best getFirstOutput] getInst] swapMaster $macro_parent_cell
        puts [format "cts: %s hung on %s, whose driver stands %.1f um away" [$buffer getName] [$best getName] \
            [expr {$best_distance / double($dbu)}]]
        incr rehung
    }
    if {!$rehung} {
        break
    }
}

# The buffers load the nets above the leaves, so the tree is evened out
# again for slew and skew.
estimate_parasitics -placement
rebalance_clock_trees 36 40

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------

# Every clock net that drives a buffer or a gate is held to the trunk
# layers; leaf nets keep the full signal range.
set trunk_nets {}
foreach port $clock_ports {
    lappend trunk_nets {*}[dict get [clock_tree $port] trunk]
}
hold_net_layers [join $grade_trunk_layers -] [get_nets [lmap net $trunk_nets { $net getName }]]
puts "cts: [llength $trunk_nets] trunk nets on [join $grade_trunk_layers -]"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean register arrival of each clock
set clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# clk_cfg balanced to clk_core
# ----------------------------------------------------------------------------

proc mean_latency {port scene} {
    set sinks {}
    foreach iterm [dict get [clock_tree $port] sinks] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    set lates [lmap entry [sink_latencies $port $sinks $scene] { lindex $entry 2 }]
    expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}
}

# Worst hold slack at the fast corner from one clock to the other
proc cross_hold {from to} {
    set_mode fast
    set worst Inf
    foreach path [find_timing_paths -path_delay min -scenes ff -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1 -endpoint_path_count 1] {
        set worst [sta::time_sta_ui [$path slack]]
    }
    set_mode slow
    return $worst
}

# The divided clock enters 0 to 50 ps after clk_core, so configuration
# paths into clk_core lose hold when its tree runs early, and status paths
# into clk_cfg lose it when its tree runs late. Buffers are added at the
# clk_cfg root until the worst fast-corner hold slack of the two directions
# is as even as one buffer step allows.
set pad_cell BUFx4_ASAP7_75t_L
set pad_count 0
set pad_step 0.0
for {set round 0} {$round < 16} {incr round} {
    set into_core [cross_hold clk_cfg clk_core]
    set into_cfg  [cross_hold clk_core clk_cfg]
    set shift [expr {($into_cfg - $into_core) / 2}]
    if {$shift <= $pad_step / 2} {
        break
    }
    set before [mean_latency clk_cfg ff]
    incr pad_count
    insert_buffer -buffer_cell $pad_cell -net [[[$block findBTerm clk_cfg] getNet] getName] \
        -buffer_name clkpad_clk_cfg_$pad_count -net_name clkpad_clk_cfg_$pad_count
    estimate_parasitics -placement
    set pad_step [expr {[mean_latency clk_cfg ff] - $before}]
}

set channel [open [file join $reports cts_balance.txt] w]
foreach scene {ss ff} {
    set core_mean [mean_latency clk_core $scene]
    set cfg_mean  [mean_latency clk_cfg $scene]
    puts $channel [format "%-28s %8.1f" "clk_core_mean_${scene}_ps" $core_mean]
    puts $channel [format "%-28s %8.1f" "clk_cfg_mean_${scene}_ps" $cfg_mean]
    puts $channel [format "%-28s %8.1f" "clk_cfg_offset_${scene}_ps" [expr {$cfg_mean - $core_mean}]]
}
puts $channel [format "%-28s %8d" pad_buffers $pad_count]
puts $channel [format "%-28s %8.1f" hold_cfg_to_core_ff_ps $into_core]
puts $channel [format "%-28s %8.1f" hold_core_to_cfg_ff_ps $into_cfg]
close $channel

# ----------------------------------------------------------------------------
# Port buffers and the scan enable
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en and scan_mode at 0, which hides their
# nets from port buffering and repair, while sign-off holds every net to
# the slew limit. Both are let free for these two steps.
foreach mode {slow fast} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode slow
buffer_ports

# The fabric pins lie along the burst-buffer rows, so a port buffer placed
# at its pin is pushed into a channel and reaches the pin sideways under
# the row. Each is set at its pin's x beside the row instead, and its port
# net runs straight over the row on M5. A BUFx6f drives those 45 um within
# the slew limit. The buffer and its port net are kept from the repairs,
# which otherwise put buffers at the pin again.
set fabric_port_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set fabric_buffers_moved 0
foreach bterm [$block getBTerms] {
    if {![string match fab_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [[lindex $iterms 0] getInst]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set north [expr {[$box yMin] > ([[$block getDieArea] yMax] / 2)}]
    foreach inst [$block getInsts] {
        set macro [$inst getBBox]
        if {![[$inst getMaster] isBlock] || $x < [$macro xMin] || $x > [$macro xMax]} {
            continue
        }
        set halo [expr {round($macro_halo * $dbu)}]
        set height [[$buffer getMaster] getHeight]
        if {$north && [$macro yMax] > [[$block getCoreArea] yMax] - $dbu} {
            $buffer setLocation $x [expr {[$macro yMin] - $halo - $height}]
        } elseif {!$north && [$macro yMin] < [[$block getCoreArea] yMin] + $dbu} {
            $buffer setLocation $x [expr {[$macro yMax] + $halo}]
        } else {
            continue
        }
        $buffer swapMaster $fabric_port_buffer
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        [$bterm getNet] setDoNotTouch 1
        incr fabric_buffers_moved
    }
}
puts "cts: $fabric_buffers_moved fabric port buffers set beside the buffer rows"
repair_design
foreach mode {slow fast} {
    set_mode $mode
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
set_mode slow
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# SLVT is free here alone. Setup is repaired at the slow corner first, so
# that hold buffers see the final data paths.
unset_dont_use $slvt_cells
set_dont_use $layout_dont_use

repair_timing -setup -setup_margin 10
repair_design
repair_timing -hold -hold_margin 5

set_dont_use [concat $layout_dont_use $slvt_cells]

detailed_placement
optimize_mirroring

# Legalizing can move a repair buffer tens of microns in a crowded spot,
# which left a 120 ps slew on its wire, so the design is repaired once more
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match $slvt_cells [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "cts: SLVT %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
if {$slvt_share > 25.0} {
    error [format "cts: SLVT share %.1f%% is over the 25%% limit" $slvt_share]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 3 -format summary > [file join $reports cts_setup.txt]
report_checks -path_delay min -scenes ff -group_path_count 3 -format summary > [file join $reports cts_hold.txt]

# Stages above each sink, by clock
set channel [open [file join $reports clock_levels.txt] w]
foreach port {clk_core clk_cfg clk_fab} {
    set counts [dict create]
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![clock_stage $inst]} {
                dict incr counts $depth
            } elseif {[clock_output $inst] ne "NULL"} {
                lappend queue [list [clock_output $inst] [expr {$depth + 1}]]
            }
        }
    }
    dict for {depth count} [lsort -stride 2 -integer $counts] {
        puts $channel [format "%-9s %2d stages %6d sinks" $port $depth $count]
    }
}
close $channel

save_stage
