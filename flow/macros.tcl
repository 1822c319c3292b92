# ============================================================================
# macros.tcl
# Macro rows and columns, fabric stage regions
# ============================================================================

source flow/open.tcl

set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]
set width    [expr {$core_x1 - $core_x0}]
set height   [expr {$core_y1 - $core_y0}]

# Site width and the M4 tracks that the macro pins sit on
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set track_grid [$block findTrackGrid [$tech findLayer M4]]
set track_offset [expr {[lindex [$track_grid getGridY] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]) / double($dbu)}]

# The obstructions of these macros reach their edges on M1 to M4, and the
# site grid leaves 10 to 20 nm between two backs placed edge to edge, which
# breaks the metal spacing of those layers. Backs are kept apart by the
# widest spacing of M1 to M4 at least.
set back_gap 0.0
foreach name {M1 M2 M3 M4} {
    set back_gap [expr {max($back_gap, [[$tech findLayer $name] getSpacing] / double($dbu))}]
}

# Macros of one master under one unit, in index order
proc find_macros {unit master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "no $master macro under $unit"
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Pins of these macros lie on their west edge in R0. MX and R180 flip them
# for the north rows, so that the control pins at the top of the macro face
# the middle band from both rows.
proc orientation {side pins} {
    dict get {north,west MX north,east R180 south,west R0 south,east MY} $side,$pins
}

# Places a macro at the given corner or one track inward (up or down), with
# x on the site grid and its M4 pins on the M4 tracks.
proc place_on_grid {inst x y orientation inward} {
    set master [$inst getMaster]
    set h [$master getHeight]
    set pin_y ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        break
    }
    if {$orientation in {MX R180}} {
        set pin_y [expr {$h - $pin_y}]
    }
    set x_dbu [expr {round($x * $::dbu)}]
    set y_dbu [expr {round($y * $::dbu)}]
    set site [expr {round($::site_width * $::dbu)}]
    set origin [$::core xMin]
    set x_dbu [expr {$origin + (($x_dbu - $origin + $site - 1) / $site) * $site}]
    set pitch [expr {round($::track_pitch * $::dbu)}]
    set offset [expr {round($::track_offset * $::dbu)}]
    set delta [expr {($y_dbu + $pin_y - $offset) % $pitch}]
    if {$inward eq "up"} {
        set y_dbu [expr {$y_dbu + ($pitch - $delta) % $pitch}]
    } else {
        set y_dbu [expr {$y_dbu - $delta}]
    }
    place_macro -macro_name [$inst getName] -exact -orientation $orientation \
        -location [list [expr {$x_dbu / double($::dbu)}] [expr {$y_dbu / double($::dbu)}]]
    return [expr {$x_dbu / double($::dbu)}]
}

# Places a row from x0 eastward as pairs whose pins face a shared channel.
# Returns the x of the east edge of the last macro.
proc place_row {insts side x0} {
    set x $x0
    set index 0
    foreach inst $insts {
        lassign [macro_size $inst] w h
        set y [expr {$side eq "north" ? $::core_y1 - $h : $::core_y0}]
        set pins [expr {$index % 2 == 0 ? "east" : "west"}]
        set inward [expr {$side eq "north" ? "down" : "up"}]
        set x [place_on_grid $inst $x $y [orientation $side $pins] $inward]
        set x [expr {$x + $w}]
        incr index
        if {$pins eq "east" && $index < [llength $insts]} {
            set x [expr {$x + $::macro_channel}]
        } elseif {$index < [llength $insts]} {
            set x [expr {$x + $::back_gap}]
        }
    }
    return $x
}

# ----------------------------------------------------------------------------
# Burst buffers
# ----------------------------------------------------------------------------

set buffers [find_macros u_ingress fakeram_256x64]
set input_end [expr {$core_x0 + $region_input_end * $width}]
set buffer_end(north) [place_row [lrange $buffers 0 3] north $core_x0]
set buffer_end(south) [place_row [lrange $buffers 4 7] south $core_x0]
if {$buffer_end(north) > $input_end} {
    error "burst buffer rows end at $buffer_end(north) um, past the input region at $input_end um"
}

# ----------------------------------------------------------------------------
# Correlator
# ----------------------------------------------------------------------------

# Slices run west to east in the north row and back east to west in the
# south row, so that each partial-sum shift passes between neighbours.
set slices [find_macros u_corr fakeregfile_64x64]
set correlator_end [expr {$core_x0 + $region_correlator_end * $width}]
set north_slices [lrange $slices 0 4]
set south_slices [lreverse [lrange $slices 5 end]]
set row_end [place_row $north_slices north $input_end]
if {$row_end > $correlator_end} {
    error "correlator north row ends at $row_end um, past the region at $correlator_end um"
}
set south_width 0.0
foreach inst $south_slices {
    set south_width [expr {$south_width + [lindex [macro_size $inst] 0]}]
}
set south_width [expr {$south_width + ([llength $south_slices] / 2) * $macro_channel
                        + (([llength $south_slices] - 1) / 2) * $back_gap}]
place_row $south_slices south [expr {$row_end - $south_width}]

# Timing statistic in the middle band, just below the clock spine
set statistic [lindex [find_macros u_timing fakeregfile_32x46] 0]
lassign [macro_size $statistic] w h
set x [expr {($input_end + $correlator_end - $w) / 2}]
set y [expr {$core_y0 + $height / 2 - $h - 4 * $macro_halo}]
place_on_grid $statistic $x $y R0 up

# ----------------------------------------------------------------------------
# Tracking state
# ----------------------------------------------------------------------------

# One column at the west side of the tracking region, pins facing east to
# the tracking logic
set states [find_macros u_track fakeregfile_32x46]
set column_height 0.0
foreach inst $states {
    set column_height [expr {$column_height + [lindex [macro_size $inst] 1]}]
}
set x [expr {$correlator_end + $macro_channel}]
set y [expr {$core_y0 + ($height - $column_height) / 2}]
foreach inst $states {
    lassign [macro_size $inst] w h
    place_on_grid $inst $x $y MY up
    set y [expr {[[$inst getBBox] yMax] / double($dbu)}]
}

foreach inst [concat $buffers $slices $statistic $states] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Fabric stage regions
# ----------------------------------------------------------------------------

# Stage one sits just south of the north buffer row and stage two just
# north of the south row, under the fabric pins, so that the stage
# registers repeat the bus at about a third of the height.
set fab_x0 [expr {$core_x0 + [lindex $fab_span 0] * $width}]
set fab_x1 [expr {$core_x0 + [lindex $fab_span 1] * $width}]
lassign [macro_size [lindex $buffers 0]] w buffer_height
set north_edge [expr {$core_y1 - $buffer_height - $macro_halo}]
set south_edge [expr {$core_y0 + $buffer_height + $macro_halo}]
set bands [list \
    fab_stage_one [expr {$north_edge - $fab_band}] $north_edge \
    fab_stage_two $south_edge [expr {$south_edge + $fab_band}]]

set stage(fab_stage_one) {}
set stage(fab_stage_two) {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_fab.* $name] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    set from_port 0
    foreach start [get_fanin -to [get_pins $name/D] -startpoints_only] {
        if {[string match fab_in_* [get_full_name $start]]} {
            set from_port 1
        }
    }
    lappend stage([expr {$from_port ? "fab_stage_one" : "fab_stage_two"}]) $inst
}

foreach {name y0 y1} $bands {
    if {![llength $stage($name)]} {
        error "no register found for $name"
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
        [expr {round($fab_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($fab_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $stage($name) {
        $group addInst $inst
    }
    puts [format "macros: %s holds %d registers in x %.1f-%.1f y %.1f-%.1f" \
        $name [llength $stage($name)] $fab_x0 $fab_x1 $y0 $y1]
}

save_stage
