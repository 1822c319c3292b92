# ============================================================================
# clock_nets.tcl
# Trunk, leaf nets and sinks of each clock tree
# ============================================================================

# Buffers, inverters and clock gates pass the clock on. Every other load of
# a clock net, macros included, is a sink.
set clock_stage_masters {^(BUF|INV|CKINV|ICG|HB)}

proc clock_stage {inst} {
    expr {![[$inst getMaster] isBlock]
        && [regexp $::clock_stage_masters [[$inst getMaster] getName]]}
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walks a clock from its port. Returns a dict with the trunk nets (those
# that drive a buffer or a gate), the leaf nets, the leaf nets above which
# no clock gate stands, and the sink pins.
proc clock_tree {port} {
    set root [[$::block findBTerm $port] getNet]
    set trunk {}
    set leaves {}
    set free_leaves {}
    set sinks {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[clock_stage $inst]} {
                set out [clock_output $inst]
                if {$out ne "NULL"} {
                    lappend next [list $out [expr {$gated || [string match ICG* [[$inst getMaster] getName]]}]]
                }
            } else {
                lappend sinks $iterm
            }
        }
        if {[llength $next]} {
            lappend trunk $net
        } else {
            lappend leaves $net
            if {!$gated} {
                lappend free_leaves $net
            }
        }
        lappend queue {*}$next
    }
    dict create trunk $trunk leaves $leaves free_leaves $free_leaves sinks $sinks
}

# Early and late arrival of the rising clock edge at a pin or port, in ps
proc clock_arrival {object clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $object
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

# Latency from the clock port to each sink pin, as {pin early late}
proc sink_latencies {port sinks scene} {
    lassign [clock_arrival [get_ports $port] $port $scene] port_early port_late
    set found {}
    foreach iterm $sinks {
        set times [clock_arrival [get_pins [iterm_name $iterm]] $port $scene]
        if {[llength $times]} {
            lassign $times early late
            lappend found [list $iterm [expr {$early - $port_early}] [expr {$late - $port_late}]]
        }
    }
    return $found
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
