# ============================================================================
# pins.tcl
# Ports on their edges by interface
# ============================================================================

source flow/open.tcl

set die     [$block getDieArea]
set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_y0  [expr {[$die yMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set width   [expr {$core_x1 - $core_x0}]

# Ports matching a pattern, buses in bit order
proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    lsort -dictionary $names
}

# Track of a layer: offset and pitch in um across the edge
proc track {layer} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set dir [[$::tech findLayer $layer] getDirection]
    set points [expr {$dir eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    list [expr {[lindex $points 0] / double($::dbu)}] \
        [expr {([lindex $points 1] - [lindex $points 0]) / double($::dbu)}]
}

# Clock pins are on the trunk layers, as the trunk starts at the pin
proc pin_layer {name edge} {
    lassign $::grade_trunk_layers trunk_horizontal trunk_vertical
    set clock [expr {$name in {clk_core clk_cfg clk_fab}}]
    if {$edge in {north south}} {
        return [expr {$clock ? $trunk_vertical : $::pin_layer_vertical}]
    }
    return [expr {$clock ? $trunk_horizontal : $::pin_layer_horizontal}]
}

# Places pins along an edge from a start, one every pitch, on the tracks
proc place_edge {names edge start pitch} {
    set at $start
    foreach name $names {
        set layer [pin_layer $name $edge]
        lassign [track $layer] offset step
        set snapped [expr {$offset + round(($at - $offset) / $step) * $step}]
        switch $edge {
            north { set location [list $snapped $::die_y1] }
            south { set location [list $snapped $::die_y0] }
            west  { set location [list $::die_x0 $snapped] }
            east  { set location [list $::die_x1 $snapped] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $pitch}]
    }
}

lassign [track $pin_layer_horizontal] offset side_step
lassign [track $pin_layer_vertical] offset edge_step
set side_pitch [expr {4 * $side_step}]
set edge_pitch [expr {4 * $edge_step}]
set mid_height [expr {($die_y0 + $die_y1) / 2}]

# ----------------------------------------------------------------------------
# Channelizer and clk_core, west edge at mid-height
# ----------------------------------------------------------------------------

set channelizer [ports chn_*]
set half [expr {[llength $channelizer] / 2}]
set west [concat [lrange $channelizer 0 [expr {$half - 1}]] clk_core rst_core_n [lrange $channelizer $half end]]
place_edge $west west [expr {$mid_height - $half * $side_pitch}] $side_pitch

# ----------------------------------------------------------------------------
# Soft output, east edge at mid-height
# ----------------------------------------------------------------------------

set decoder [ports dec_*]
place_edge $decoder east [expr {$mid_height - [llength $decoder] * $side_pitch / 2}] $side_pitch

# ----------------------------------------------------------------------------
# AXI4-Lite and clk_cfg, south edge at the west end
# ----------------------------------------------------------------------------

set axi [concat clk_cfg rst_cfg_n [ports cfg_*]]
place_edge $axi south [expr {$core_x0 + $edge_pitch}] $edge_pitch
set axi_end [expr {$core_x0 + ([llength $axi] + 1) * $edge_pitch}]

# ----------------------------------------------------------------------------
# Fabric bus, north in and south out over the same x
# ----------------------------------------------------------------------------

set fab_x0 [expr {$core_x0 + [lindex $fab_span 0] * $width}]
set fab_x1 [expr {$core_x0 + [lindex $fab_span 1] * $width}]
if {$fab_x0 <= $axi_end} {
    error "fabric pins from $fab_x0 um would meet the AXI pins ending at $axi_end um"
}
set fab_in  [concat fab_in_valid [ports fab_in_data*]]
set fab_out [concat fab_out_valid [ports fab_out_data*]]
set fab_pitch [expr {floor(($fab_x1 - $fab_x0) / [llength $fab_in] / $edge_step) * $edge_step}]
place_edge $fab_in north $fab_x0 $fab_pitch
place_edge $fab_out south $fab_x0 $fab_pitch
place_edge {rst_fab_n clk_fab} north [expr {$fab_x0 - 3 * $edge_pitch}] $edge_pitch

# ----------------------------------------------------------------------------
# Test, south edge at the east end
# ----------------------------------------------------------------------------

set test [concat scan_en scan_mode [ports scan_in*] [ports scan_out*]]
place_edge $test south [expr {$core_x1 - ([llength $test] + 1) * $edge_pitch}] $edge_pitch

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

save_stage
