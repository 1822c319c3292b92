# ============================================================================
# clock_report.tcl
# Skew, insertion delay and trunk layers
# ============================================================================

source flow/open.tcl
set clock_tree_built 1
source flow/corners.tcl
source flow/clock_nets.tcl

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set limit_skew        80.0
set limit_spread      40.0
set budget_derate     35.0
set limit_insertion   {clk_core 350.0 clk_cfg 420.0 clk_fab 350.0}
set limit_slew        $grade_max_slew_clock
set limit_offset      30.0
set limit_trunk_share 95.0

# Margin kept under the clk_core insertion limit, and the via stack under
# the trunk layers at each trunk pin (run 019)
set aim_insertion_margin 30.0
set via_stack_um         0.3
set budget_lines {}
set depth_lines  {}

# ----------------------------------------------------------------------------
# Parasitics of the routed layout
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file [file join $grade_platform rcx_patterns.rules]

# ----------------------------------------------------------------------------
# Figures per domain
# ----------------------------------------------------------------------------

# Routed length of a net per layer, in database units
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
    return $lengths
}

# Stages from the clock port to a sink, with the late arrival at each
# stage's input and output pin, split into wire and cell delay
proc clock_path_lines {port kind sink} {
    set stages {}
    set iterm $sink
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
                    && [lsearch -exact {A CLK} [[$candidate getMTerm] getName]] >= 0} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            break
        }
        set stages [linsert $stages 0 [list $inst $input $driver]]
        set iterm $input
    }
    lassign [clock_arrival [get_ports $port] $port ss] port_early port_late
    set lines {}
    set previous $port_late
    set depth 0
    foreach stage $stages {
        lassign $stage inst input output
        set in_late [lindex [clock_arrival [get_pins [iterm_name $input]] $port ss] 1]
        set out_late [lindex [clock_arrival [get_pins [iterm_name $output]] $port ss] 1]
        set length 0
        dict for {layer value} [layer_lengths [$input getNet]] {
            incr length $value
        }
        lappend lines [format "%-9s %-8s %2d %-28s %8.1f %8.1f %8.1f %8.1f" $port $kind [incr depth] \
            [[$inst getMaster] getName] [expr {$length / double($::dbu)}] \
            [expr {$in_late - $previous}] [expr {$out_late - $in_late}] [expr {$out_late - $port_late}]]
        set previous $out_late
    }
    set sink_late [lindex [clock_arrival [get_pins [iterm_name $sink]] $port ss] 1]
    set length 0
    dict for {layer value} [layer_lengths [$sink getNet]] {
        incr length $value
    }
    lappend lines [format "%-9s %-8s %2s %-28s %8.1f %8.1f %8s %8.1f" $port $kind "" \
        [[[$sink getInst] getMaster] getName] [expr {$length / double($::dbu)}] \
        [expr {$sink_late - $previous}] "" [expr {$sink_late - $port_late}]]
    return $lines
}

proc stats {values} {
    if {![llength $values]} {
        return {0 0 0}
    }
    list [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# Skew as the specification defines it (section 8.6): for two sinks of one
# domain, the late arrival of one less the early arrival of the other, less
# the difference of late and early arrival at the last stage output that
# their clock paths share. Taken over every pair of sinks by walking the
# tree once: at each stage output, the latest late arrival of one branch
# against the earliest early arrival of another. Arrivals are relative to
# the port, so the port's own early and late times drop out.
proc pin_times {iterm port} {
    lassign [clock_arrival [get_ports $port] $port ss] port_early port_late
    lassign [clock_arrival [get_pins [iterm_name $iterm]] $port ss] early late
    list [expr {$early - $port_early}] [expr {$late - $port_late}]
}

proc branch_skew {net port} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set credit 0.0
        set where $port
    } else {
        lassign [pin_times $driver $port] early late
        set credit [expr {$late - $early}]
        set where [iterm_name $driver]
    }
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[info exists ::sink_time($iterm)]} {
            lassign $::sink_time($iterm) early late
            lappend children [list $late $early [iterm_name $iterm] [iterm_name $iterm]]
        } elseif {[clock_stage [$iterm getInst]] && [clock_output [$iterm getInst]] ne "NULL"} {
            set child [branch_skew [clock_output [$iterm getInst]] $port]
            if {[llength $child]} {
                lappend children $child
            }
        }
    }
    if {![llength $children]} {
        return {}
    }
    set count [llength $children]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $children $i] late_i early_i latest_i
        for {set j 0} {$j < $count} {incr j} {
            if {$i == $j} {
                continue
            }
            lassign [lindex $children $j] late_j early_j latest_j earliest_j
            set skew [expr {$late_i - $early_j - $credit}]
            if {$skew > $::pair_skew} {
                set ::pair_skew $skew
                set ::pair_text [format "%s launch %.1f, %s capture %.1f, shared to %s (%.1f)" \
                    $latest_i $late_i $earliest_j $early_j $where $credit]
            }
        }
    }
    set late [tcl::mathfunc::max {*}[lmap child $children { lindex $child 0 }]]
    set early [tcl::mathfunc::min {*}[lmap child $children { lindex $child 1 }]]
    set latest [lindex [lsort -real -decreasing -index 0 $children] 0 2]
    set earliest [lindex [lsort -real -increasing -index 1 $children] 0 3]
    list $late $early $latest $earliest
}

# Driver pin of the first net from the port that drives more than one
# stage, where the paths of every pair of sinks have parted at the latest
proc first_branch {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set stages {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                if {![clock_stage [$iterm getInst]] || [clock_output [$iterm getInst]] eq "NULL"} {
                    return $net
                }
                lappend stages $iterm
            }
        }
        if {[llength $stages] != 1} {
            return $net
        }
        set net [clock_output [[lindex $stages 0] getInst]]
    }
}

set failures {}
set lines {}
set skew_lines {}
set net_lines {}
set path_lines {}
set layer_lines {}
set report_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach port {clk_core clk_cfg clk_fab} {
    set tree [clock_tree $port]
    set registers {}
    set macros {}
    set latest(register) {}
    set latest(macro) {}
    array unset ::sink_time
    foreach entry [sink_latencies $port [dict get $tree sinks] ss] {
        lassign $entry iterm early late
        set ::sink_time($iterm) [list $early $late]
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
        if {$kind eq "macro"} {
            lappend macros $late
        } else {
            lappend registers $late
        }
        if {![llength $latest($kind)] || $late > [lindex $latest($kind) 1]} {
            set latest($kind) [list $iterm $late]
        }
    }
    foreach kind {register macro} {
        if {[llength $latest($kind)]} {
            lappend path_lines {*}[clock_path_lines $port $kind [lindex $latest($kind) 0]]
        }
    }
    lassign [stats $registers] register_min register_mean register_max
    lassign [stats $macros] macro_min macro_mean macro_max
    lassign [stats [concat $registers $macros]] all_min all_mean all_max
    set spread [expr {$all_max - $all_min}]
    set mean($port) $register_mean

    # Derate spread on the path to the latest register below the first
    # branch, as the budget takes it, and the skew over all pairs of sinks
    set branch [first_branch $port]
    set branch_driver [$branch getFirstOutput]
    if {$branch_driver eq "NULL"} {
        set branch_credit 0.0
    } else {
        lassign [pin_times $branch_driver $port] branch_early branch_late
        set branch_credit [expr {$branch_late - $branch_early}]
    }
    lassign $::sink_time([lindex $latest(register) 0]) latest_early latest_late
    set derate [expr {$latest_late - $latest_early - $branch_credit}]
    set budget_skew [expr {$spread + $derate}]
    set ::pair_skew -Inf
    set ::pair_text ""
    branch_skew [[$block findBTerm $port] getNet] $port
    set skew [expr {max($budget_skew, $::pair_skew)}]
    lappend skew_lines [format "%-9s %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $port $spread $derate $budget_skew \
        $::pair_skew $skew [$branch getName]]
    lappend skew_lines [format "%-9s worst pair: %s" "" $::pair_text]

    # Worst transition on any pin of the clock's nets
    set slew 0.0
    foreach net [concat [dict get $tree trunk] [dict get $tree leaves]] {
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }

    # Trunk wire by layer, per net and per clock
    set trunk_length 0
    set trunk_on_layers 0
    set clock_layers {}
    foreach net [dict get $tree trunk] {
        set net_length 0
        set net_on_layers 0
        set lengths [layer_lengths $net]
        dict for {layer length} $lengths {
            incr net_length $length
            dict incr clock_layers $layer $length
            if {$layer in $grade_trunk_layers} {
                incr net_on_layers $length
            }
        }
        incr trunk_length $net_length
        incr trunk_on_layers $net_on_layers
        set driver [$net getFirstOutput]
        set driver_cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
        set loads [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [clock_stage [$iterm getInst]]} {
                incr buffers
            }
        }
        lappend net_lines [format "%-9s %-44s %-24s %5d %5d %8.2f %8.2f %8.2f" $port [$net getName] $driver_cell \
            $loads $buffers [expr {$net_length / double($dbu)}] [expr {$net_on_layers / double($dbu)}] \
            [expr {($net_length - $net_on_layers) / double($dbu)}]]
    }
    set layer_line [format "%-9s" $port]
    foreach layer $report_layers {
        append layer_line [format " %8.1f" [expr {[dict exists $clock_layers $layer] ? [dict get $clock_layers $layer] / double($dbu) : 0.0}]]
    }
    lappend layer_lines $layer_line
    set share [expr {$trunk_length ? 100.0 * $trunk_on_layers / $trunk_length : 0.0}]

    # Trunk share foretold from length and pin count, with the via stack
    # below the trunk layers at each pin (floorplan document, section 9.3)
    set trunk_pins 0
    foreach net [dict get $tree trunk] {
        incr trunk_pins [llength [$net getITerms]]
    }
    set budget [expr {$trunk_length ? 100.0 * (1.0 - $via_stack_um * $trunk_pins * $dbu / $trunk_length) : 0.0}]
    lappend budget_lines [format "%-9s %6d %9.1f %8.1f %8.1f %8.1f" $port $trunk_pins \
        [expr {$trunk_length / double($dbu)}] $budget $share [expr {$budget - $limit_trunk_share}]]

    # Stages above each sink
    set depths [dict create]
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {![clock_stage [$iterm getInst]]} {
                dict incr depths $depth
            } elseif {[clock_output [$iterm getInst]] ne "NULL"} {
                lappend queue [list [clock_output [$iterm getInst]] [expr {$depth + 1}]]
            }
        }
    }
    lappend depth_lines [format "%-9s %s" $port [join [lmap {depth count} [lsort -stride 2 -integer $depths] { format "%d stages: %d" $depth $count }] ", "]]
    set latest_all($port) $all_max

    lappend lines [format "%-9s %6d %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f %6d %9.1f %9.1f %6.1f" \
        $port [llength $registers] [llength $macros] \
        $register_min $register_mean $register_max $macro_min $macro_mean $macro_max \
        $skew $slew [llength [dict get $tree trunk]] \
        [expr {$trunk_length / double($dbu)}] [expr {$trunk_on_layers / double($dbu)}] $share]

    if {$skew > $limit_skew} {
        lappend failures [format "%s skew %.1f ps over %.1f" $port $skew $limit_skew]
    }
    if {$spread > $limit_spread} {
        lappend failures [format "%s spread of late arrivals %.1f ps over its budget of %.1f" $port $spread $limit_spread]
    }
    if {$all_max > [dict get $limit_insertion $port]} {
        lappend failures [format "%s insertion delay %.1f ps over %.1f" $port $all_max [dict get $limit_insertion $port]]
    }
    if {$slew > $limit_slew} {
        lappend failures [format "%s clock transition %.1f ps over %.1f" $port $slew $limit_slew]
    }
    if {$share < $limit_trunk_share} {
        lappend failures [format "%s trunk share on %s %.1f%% under %.1f%%" $port [join $grade_trunk_layers /] $share $limit_trunk_share]
    }
}

set offset [expr {$mean(clk_cfg) - $mean(clk_core)}]
if {abs($offset) > $limit_offset} {
    lappend failures [format "clk_cfg offset to clk_core %.1f ps beyond %.1f" $offset $limit_offset]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open [file join $::env(REPORTS) clock_report.txt] w]
puts $channel "Slow corner, grade derates, extracted wires. Latency from the clock port, late, in ps."
puts $channel ""
puts $channel [format "%-9s %6s %5s %8s %8s %8s %8s %8s %8s %7s %7s %6s %9s %9s %6s" \
    clock regs macro reg_min reg_mean reg_max mac_min mac_mean mac_max skew slew trunks trunk_um m6m7_um share]
foreach line $lines {
    puts $channel $line
}
puts $channel ""
puts $channel "Skew (specification, section 8.6), ps: spread of late arrivals (budget $limit_spread), derate"
puts $channel "spread on the path to the latest register below the first branch (budget $budget_derate), their sum,"
puts $channel "late less early arrival less the shared path's derate spread over every pair of sinks, and the"
puts $channel "larger of the two against the $limit_skew ps limit. The last column names the first branch net."
puts $channel [format "%-9s %7s %7s %7s %7s %7s  %s" clock spread derate sum pairs skew first_branch]
foreach line $skew_lines {
    puts $channel $line
}
puts $channel ""
puts $channel [format "clk_cfg mean register arrival minus clk_core's: %.1f ps" $offset]
puts $channel [format "clk_core latest sink %.1f ps, %.1f ps under the %.1f ps limit (aim %.1f ps)" \
    $latest_all(clk_core) [expr {[dict get $limit_insertion clk_core] - $latest_all(clk_core)}] \
    [dict get $limit_insertion clk_core] $aim_insertion_margin]
puts $channel ""
puts $channel [format "Trunk budget, %.1f um of via stack a pin below the trunk layers, share in %%:" $via_stack_um]
puts $channel [format "%-9s %6s %9s %8s %8s %8s" clock pins trunk_um budget share margin]
foreach line $budget_lines {
    puts $channel $line
}
puts $channel ""
puts $channel "Stages from the clock port to each sink:"
foreach line $depth_lines {
    puts $channel $line
}
puts $channel ""
if {[llength $failures]} {
    foreach failure $failures {
        puts $channel "FAIL $failure"
    }
} else {
    puts $channel "PASS skew, spread, insertion delay, clock transition, clk_cfg offset and trunk layers"
}
close $channel

# Trunk nets one by one, and each clock's trunk wire by layer
set channel [open [file join $::env(REPORTS) trunk_nets.txt] w]
puts $channel "Trunk nets of each clock (nets that drive a buffer or a clock gate), routed wire in um."
puts $channel ""
puts $channel [format "%-9s %-44s %-24s %5s %5s %8s %8s %8s" clock net driver loads stages total_um m6m7_um below_um]
foreach line $net_lines {
    puts $channel $line
}
close $channel

set channel [open [file join $::env(REPORTS) clock_paths.txt] w]
puts $channel "Clock path to the latest register and macro of each clock: slow corner, grade derates, extracted"
puts $channel "wires, late arrivals in ps. Wire is the delay from the previous stage's output to this input."
puts $channel ""
puts $channel [format "%-9s %-8s %2s %-28s %8s %8s %8s %8s" clock sink depth cell net_um wire_ps cell_ps total_ps]
foreach line $path_lines {
    puts $channel $line
}
close $channel

set channel [open [file join $::env(REPORTS) trunk_layers.txt] w]
puts $channel "Trunk wire of each clock by layer, routed, in um."
puts $channel ""
puts $channel [format "%-9s%s" clock [join [lmap layer $report_layers { format " %8s" $layer }] ""]]
foreach line $layer_lines {
    puts $channel $line
}
close $channel

set channel [open [file join $::env(REPORTS) clock_report.txt] r]
puts [read $channel]
close $channel
if {[llength $failures]} {
    exit 1
}
