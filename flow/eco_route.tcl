# ============================================================================
# eco_route.tcl
# Routing of a metal-only change with the base wires held
# ============================================================================

# The router moves wires of other nets to make way, and routes a new branch
# of a base net from the nearest piece of its wire, on any layer. This
# session therefore reads the edited DEF, turns every net that the change
# leaves alone into a special net whose shapes are fixed, and routes only
# the changed nets. Its wires are spliced into the edited DEF afterwards,
# and the session's own database is thrown away.

source [file join $::env(GRADE_DIR) kit.tcl]

read_lef $grade_tech_lef
read_lef $grade_cell_lef(LVT)
read_lef $grade_cell_lef(SLVT)
foreach lef $grade_macro_lefs {
    read_lef $lef
}
read_def $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set route_nets {}
set branches {}
set spliced {}

# The branch of a tapped base net runs from the net's pin nearest to the
# new pins. That pin moves to a branch net here, with the new pins, and the
# base wire becomes fixed shapes of the branch net, so that the router may
# touch it. In the spliced DEF the branch joins the base net on that pin.
proc branch_anchor {net new_pins} {
    set x 0.0
    set y 0.0
    foreach iterm $new_pins {
        lassign [$iterm getAvgXY] found ix iy
        set x [expr {$x + $ix / double([llength $new_pins])}]
        set y [expr {$y + $iy / double([llength $new_pins])}]
    }
    set best ""
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_pins $iterm] >= 0} {
            continue
        }
        lassign [$iterm getAvgXY] found ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "[$net getName] has no pin besides its new ones"
    }
    return $best
}

set channel [open $::env(ECO_NETS) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 0} {
        continue
    }
    set pins [lassign $line kind name]
    if {$kind eq "layers"} {
        set eco_layers $name
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the edited design"
    }
    switch $kind {
        new - lost {
            lappend route_nets $net
            lappend spliced [list routed $name]
        }
        tapped {
            set new_pins {}
            foreach pin $pins {
                lassign $pin inst_name pin_name
                lappend new_pins [[$block findInst $inst_name] findITerm $pin_name]
            }
            set anchor [branch_anchor $net $new_pins]
            set branch [odb::dbNet_create $block "${name}__branch"]
            foreach iterm [concat [list $anchor] $new_pins] {
                $iterm disconnect
                $iterm connect $branch
            }
            dict set branches $name $branch
            lappend route_nets $branch
            lappend spliced [list branch $name [$branch getName]]
            puts "eco_route: $name branches from [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
        }
        default {
            error "unknown kind $kind of $name"
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Only nets with a shape in a window 20 um around a changed net's pins keep
# their shapes. The rest become special without wires, which the router
# reads faster. Every routed shape is checked to stay 1 um inside the
# windows, so that no wire left out can be near it.
set margin [expr {20 * $dbu}]
set windows {}
foreach net $route_nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found ix iy
        lappend xs $ix
        lappend ys $iy
    }
    lappend windows [list \
        [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

proc near_change {box} {
    foreach window $::windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            return 1
        }
    }
    return 0
}

proc inside_windows {box} {
    set inset $::dbu
    foreach window $::windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMin] >= $x1 + $inset && [$box xMax] <= $x2 - $inset &&
            [$box yMin] >= $y1 + $inset && [$box yMax] <= $y2 - $inset} {
            return 1
        }
    }
    return 0
}

set routed_names [lmap net $route_nets { $net getName }]
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed_names [$net getName]] >= 0} {
        continue
    }
    set owner $net
    if {[dict exists $branches [$net getName]]} {
        set owner [dict get $branches [$net getName]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set itr [odb::dbWireShapeItr]
        set near 0
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[near_change [$shape getBox]]} {
                set near 1
                break
            }
        }
        if {$near} {
            set swire [odb::dbSWire_create $owner ROUTED]
            $itr begin $wire
            while {[$itr next $shape]} {
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set origin [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
                        [expr {[$box yMin] - [$origin yMin]}] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax] NONE
                }
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $shapes shapes, [llength $route_nets] nets to route on $eco_layers"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $eco_layers
global_route
set drc_report $::env(STAGE_OUT)_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# A tapped net's base wire is a fixed shape of its branch net here, so it
# shorts the net's other pins, and its cuts leave small pieces of M1 apart
# from them. Such a marker touches a pin of the tapped net and names only
# that net and its branch. Every other marker stops the stage.
proc on_pin_of {net x1 y1 x2 y2} {
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {[$pin xMin] <= $x2 && [$pin xMax] >= $x1 && [$pin yMin] <= $y2 && [$pin yMax] >= $y1} {
            return 1
        }
    }
    return 0
}

proc held_marker {sources x1 y1 x2 y2} {
    set names [lsort -unique [lmap source $sources { regsub {^net:} $source {} }]]
    foreach name $names {
        set base [regsub {__branch$} $name {}]
        if {![dict exists $::branches $base]} {
            return 0
        }
    }
    if {[llength [lsort -unique [lmap name $names { regsub {__branch$} $name {} }]]] != 1} {
        return 0
    }
    set net [$::block findNet $base]
    return [on_pin_of $net {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }]]
}

set channel [open $drc_report r]
set report [read $channel]
close $channel
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
set held_markers 0
set markers {}
foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $report] {
    if {[held_marker $sources $x1 $y1 $x2 $y2]} {
        incr held_markers
    } else {
        lappend markers "$type, $sources, ($x1 $y1) on $layer"
    }
}
set count [regexp -all {violation type:} $report]
puts "eco_route: $count router markers, $held_markers of them on pins of tapped nets"
if {$count != $held_markers + [llength $markers]} {
    error "eco_route: markers of $drc_report not all read"
}
if {[llength $markers]} {
    error "eco_route: [llength $markers] router markers, first: [lindex $markers 0]"
}

foreach net $route_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {![inside_windows [$shape getBox]]} {
            set box [$shape getBox]
            error "eco_route: [$net getName] leaves the held windows at ([expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}])"
        }
    }
}

set channel [open $::env(STAGE_OUT).splice w]
puts $channel [join $spliced \n]
close $channel
write_def $::env(STAGE_OUT).def
