# ============================================================================
# clock_trim.tcl
# Late gated branches of a clock tree shortened on global routes
# ============================================================================

# The tree builder balances gated branches coarsely on its placement
# estimate. Where it hangs one buffer under a clock gate and that buffer
# drives further stages, the branch can come out a stage too deep on global
# routes: in release 2.0 two such branches under u_track gates held the
# latest clk_core sinks (specification, section 8.6). Each pass takes the
# late arrivals of a clock's sinks on global-route parasitics, and takes
# out the lone buffer under a gate where every sink below it lies above the
# median and one lies above the window round it. The gate, sized to
# ICGx8DC, then drives the stages below it, where it does so within the
# slew aim; otherwise the buffer stays.

# Earliest and latest sink below each stage, walked from a net
proc trim_walk {net} {
    set low Inf
    set high -Inf
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[info exists ::trim_late($iterm)]} {
            set low [expr {min($low, $::trim_late($iterm))}]
            set high [expr {max($high, $::trim_late($iterm))}]
        } elseif {[clock_stage [$iterm getInst]] && [clock_output [$iterm getInst]] ne "NULL"} {
            set inst [$iterm getInst]
            lassign [trim_walk [clock_output $inst]] below_low below_high
            set ::trim_range($inst) [list $below_low $below_high]
            set low [expr {min($low, $below_low)}]
            set high [expr {max($high, $below_high)}]
        }
    }
    list $low $high
}

# Median and spread of the late arrivals, with the earliest and latest sink
proc trim_measure {port} {
    estimate_parasitics -global_routing
    array unset ::trim_late
    array unset ::trim_range
    set tree [clock_tree $port]
    foreach entry [sink_latencies $port [dict get $tree sinks] ss] {
        lassign $entry iterm early late
        set ::trim_late($iterm) $late
    }
    set order [lsort -real -stride 2 -index 1 [array get ::trim_late]]
    set lates [lmap {iterm late} $order { set late }]
    set median [lindex $lates [expr {[llength $lates] / 2}]]
    set spread [expr {[lindex $lates end] - [lindex $lates 0]}]
    foreach {iterm late} [concat [lrange $order 0 1] [lrange $order end-1 end]] {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        puts [format "clock_trim: %s sink %s %.1f ps, leaf %s %s" $port [iterm_name $iterm] $late \
            [$driver getName] [[$driver getMaster] getName]]
    }
    trim_walk [[$::block findBTerm $port] getNet]
    list $median $spread $tree
}

proc trim_gate_buffers {port half_window slew_aim passes} {
    set gate_cell [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        lassign [trim_measure $port] median spread tree
        puts [format "clock_trim: %s pass %d, median %.1f ps, spread %.1f ps" $port $pass $median $spread]
        set removed {}
        foreach net [dict get $tree trunk] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
            if {[llength $loads] != 1} {
                continue
            }
            set buffer [[lindex $loads 0] getInst]
            if {![string match BUF* [[$buffer getMaster] getName]] || ![info exists ::trim_range($buffer)]} {
                continue
            }
            lassign $::trim_range($buffer) low high
            if {$low > $median && $high > $median + $half_window && ![info exists ::trim_blocked($buffer)]} {
                lappend removed [list [$driver getInst] $buffer $net]
            }
        }
        if {![llength $removed]} {
            break
        }
        # Each gate takes over its buffer's loads in a trial, and keeps them
        # where the slew at every load stays within the aim
        global_route -start_incremental
        set trials {}
        foreach entry $removed {
            lassign $entry gate buffer net
            set below [clock_output $buffer]
            set moved [lmap iterm [$below getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
            [$buffer findITerm A] disconnect
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $net
            }
            lappend trials [list $gate [$gate getMaster] $buffer $net $below $moved]
            $gate swapMaster $gate_cell
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
        set kept 0
        foreach trial $trials {
            lassign $trial gate master buffer net below moved
            set slew 0.0
            foreach iterm $moved {
                set slew [expr {max($slew, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
            }
            if {$slew <= $slew_aim} {
                puts [format "clock_trim: %s taken out under %s, which drives %d pins within %.1f ps" \
                    [$buffer getName] [$gate getName] [llength $moved] $slew]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $below
                incr kept
                continue
            }
            puts [format "clock_trim: %s kept under %s, whose %d pins would see %.1f ps" \
                [$buffer getName] [$gate getName] [llength $moved] $slew]
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $below
            }
            [$buffer findITerm A] connect $net
            $gate swapMaster $master
            set ::trim_blocked($buffer) 1
        }
        global_route -end_incremental
        incr total $kept
    }
    return $total
}
