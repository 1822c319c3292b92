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
set limit_insertion   {clk_core 350.0 clk_cfg 420.0 clk_fab 350.0}
set limit_slew        $grade_max_slew_clock
set limit_offset      30.0
set limit_trunk_share 95.0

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

proc stats {values} {
    if {![llength $values]} {
        return {0 0 0}
    }
    list [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

set failures {}
set lines {}
foreach port {clk_core clk_cfg clk_fab} {
    set tree [clock_tree $port]
    set registers {}
    set macros {}
    foreach entry [sink_latencies $port [dict get $tree sinks] ss] {
        lassign $entry iterm early late
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros $late
        } else {
            lappend registers $late
        }
    }
    lassign [stats $registers] register_min register_mean register_max
    lassign [stats $macros] macro_min macro_mean macro_max
    lassign [stats [concat $registers $macros]] all_min all_mean all_max
    set skew [expr {$all_max - $all_min}]
    set mean($port) $register_mean

    # Worst transition on any pin of the clock's nets
    set slew 0.0
    foreach net [concat [dict get $tree trunk] [dict get $tree leaves]] {
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }

    # Trunk wire by layer
    set trunk_length 0
    set trunk_on_layers 0
    foreach net [dict get $tree trunk] {
        dict for {layer length} [layer_lengths $net] {
            incr trunk_length $length
            if {$layer in $grade_trunk_layers} {
                incr trunk_on_layers $length
            }
        }
    }
    set share [expr {$trunk_length ? 100.0 * $trunk_on_layers / $trunk_length : 0.0}]

    lappend lines [format "%-9s %6d %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f %6d %9.1f %9.1f %6.1f" \
        $port [llength $registers] [llength $macros] \
        $register_min $register_mean $register_max $macro_min $macro_mean $macro_max \
        $skew $slew [llength [dict get $tree trunk]] \
        [expr {$trunk_length / double($dbu)}] [expr {$trunk_on_layers / double($dbu)}] $share]

    if {$skew > $limit_skew} {
        lappend failures [format "%s skew %.1f ps over %.1f" $port $skew $limit_skew]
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
puts $channel [format "clk_cfg mean register arrival minus clk_core's: %.1f ps" $offset]
puts $channel ""
if {[llength $failures]} {
    foreach failure $failures {
        puts $channel "FAIL $failure"
    }
} else {
    puts $channel "PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers"
}
close $channel

set channel [open [file join $::env(REPORTS) clock_report.txt] r]
puts [read $channel]
close $channel
if {[llength $failures]} {
    exit 1
}
