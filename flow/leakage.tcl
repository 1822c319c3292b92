# ============================================================================
# leakage.tcl
# Leakage of the routed layout and of its spare cells
# ============================================================================

source flow/open.tcl
set clock_tree_built 1
source flow/corners.tcl

set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Cells by group
# ----------------------------------------------------------------------------

set spare_cells {}
set logic_cells {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        lappend spare_cells [$inst getName]
        set spare_area [expr {$spare_area + $area}]
    } else {
        lappend logic_cells [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Leakage at both corners
# ----------------------------------------------------------------------------

proc leakage {scene names} {
    set total 0.0
    foreach name $names {
        set values [sta::instance_power [sta::find_instance $name] [sta::find_scene $scene]]
        set total [expr {$total + [lindex $values 2]}]
    }
    return $total
}

set channel [open [file join $reports leakage.txt] w]
puts $channel [format "%-24s %10s %12s" group cells area_um2]
puts $channel [format "%-24s %10d %12.1f" "standard cells" [expr {[llength $spare_cells] + [llength $logic_cells]}] $cell_area]
puts $channel [format "%-24s %10d %12.1f" "spare cells" [llength $spare_cells] $spare_area]
puts $channel ""
puts $channel [format "%-24s %12s %12s" group ss_leakage_uw ff_leakage_uw]
foreach {label names} [list "logic cells" $logic_cells "spare cells" $spare_cells] {
    puts $channel [format "%-24s %12.3f %12.3f" $label \
        [expr {[leakage ss $names] * 1e6}] [expr {[leakage ff $names] * 1e6}]]
}
close $channel
