# ============================================================================
# eco_edit.tcl
# Netlist edits of a metal-only change on the spare cells
# ============================================================================

source flow/open.tcl

set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while every input is on its group's hold net and its
# outputs drive nothing
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL" || ![regexp {^spare_g\d+_low$} [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_} [$inst getName]] && ![string match *_hold [$inst getName]] && [spare_free $inst]} {
        lappend spares $inst
    }
}
puts "eco: [llength $spares] free spare cells"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock pin that a flip-flop's clock comes from, through the tree
proc spare_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set stage [$driver getInst]
        set input [$stage findITerm A]
        if {$input eq "NULL"} {
            set input [$stage findITerm CLK]
        }
        set net [$input getNet]
    }
    return ""
}

# Takes the free spare of a master nearest to a point in microns, for a
# flip-flop one on the given clock
proc eco_spare {master x y {clock ""}} {
    set best ""
    set best_distance 1e18
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    foreach inst $::spares {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {$clock ne "" && [spare_clock $inst] ne $clock} {
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $master left"
    }
    set index [lsearch -exact $::spares $best]
    set ::spares [lreplace $::spares $index $index]
    $best setDoNotTouch 0
    lappend ::eco_used [list $best [expr {$best_distance / double($::dbu)}]]
    return $best
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

set eco_used {}
set eco_changed [dict create]
set eco_rerouted {}
set eco_created {}
set eco_pins [dict create]

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_changed [$net getName] $net
    }
}

# The net on a pin of a named instance
proc eco_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $inst_name/$pin"
    }
    return [$iterm getNet]
}

# An instance by its name as the netlist writes it, without escapes. A
# register also matches with the suffix that synthesis gave it.
proc eco_instance {name} {
    set prefix "$name\$"
    foreach inst [$::block getInsts] {
        set plain [string map [list "\\" ""] [$inst getName]]
        if {$plain eq $name || [string equal -length [string length $prefix] $prefix $plain]} {
            return $inst
        }
    }
    error "no instance $name"
}

# The driving cell of a net, through the buffers that layout added
proc eco_driver {net} {
    while 1 {
        set iterm [$net getFirstOutput]
        if {$iterm eq "NULL"} {
            error "net [$net getName] has no driver"
        }
        set inst [$iterm getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A net found from a pin of a named instance: each step goes to the
# driving cell, checks its type and takes the net on one of its inputs
proc eco_trace {name pin steps type} {
    set net [[[eco_instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "no net on $name/$pin"
    }
    foreach step $steps {
        lassign $step step_type step_pin
        set cell [eco_driver $net]
        if {![regexp "^${step_type}x" [[$cell getMaster] getName]]} {
            error "[$cell getName] drives [$net getName] and is no $step_type"
        }
        set net [[$cell findITerm $step_pin] getNet]
    }
    set cell [eco_driver $net]
    if {![regexp "^${type}x" [[$cell getMaster] getName]]} {
        error "[$cell getName] drives [$net getName] and is no $type"
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# A net of the frozen base by its name, checked by its driver's type
proc eco_base_net {name type} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the base"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp "^${type}x" [[[$driver getInst] getMaster] getName]]} {
        error "$name is not driven by a $type"
    }
    return $net
}

# Every load of one tie cell moved to another
proc eco_move_loads {from from_pin to to_pin} {
    set from_net [[[eco_instance $from] findITerm $from_pin] getNet]
    set to_inst [eco_instance $to]
    set to_net [[$to_inst findITerm $to_pin] getNet]
    if {$to_net eq "NULL"} {
        set to_net [eco_new_net "[string map {. _ [ _ ] _} $to]_$to_pin"]
        [$to_inst findITerm $to_pin] connect $to_net
    }
    set moved 0
    foreach iterm [$from_net getITerms] {
        if {[$iterm isInputSignal]} {
            eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $to_net
            incr moved
        }
    }
    return $moved
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_created $name
    eco_touch $net
    return $net
}

# Moves a pin to another net. The net it leaves is routed again.
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        eco_touch $old
        if {[lsearch -exact $::eco_rerouted $old] < 0} {
            lappend ::eco_rerouted $old
        }
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
    dict lappend ::eco_pins [$net getName] [list [$inst getName] $pin]
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

source $::env(ECO_SCRIPT)

# ----------------------------------------------------------------------------
# Nets for the routing session
# ----------------------------------------------------------------------------

# A net that lost a pin is routed anew, since its old wire still reaches
# that pin. A net of the base that only gained pins keeps its wire, and
# only the branch to its new pins is routed.
foreach net $eco_rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set channel [open $::env(STAGE_OUT).nets w]
puts $channel [list layers $eco_layers]
dict for {name net} $eco_changed {
    if {[lsearch -exact $eco_created $name] >= 0} {
        puts $channel [list new $name]
    } elseif {[lsearch -exact $eco_rerouted $net] >= 0} {
        puts $channel [list lost $name]
    } else {
        puts $channel [list tapped $name {*}[dict get $eco_pins $name]]
    }
}
close $channel

set channel [open [file join $reports eco_cells.txt] w]
puts $channel [format "%-32s %-24s %10s" spare master distance_um]
foreach entry $eco_used {
    lassign $entry inst distance
    puts $channel [format "%-32s %-24s %10.1f" [$inst getName] [[$inst getMaster] getName] $distance]
}
close $channel

save_stage
