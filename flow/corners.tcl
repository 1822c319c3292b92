# ============================================================================
# corners.tcl
# Fast corner and SLVT views after the tree
# ============================================================================

# Sourced after flow/open.tcl. Setup is judged at the slow corner and hold
# at both, each scene with its own grade derates.

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# A database written after this point holds the SLVT cells already
if {[[ord::get_db] findLib [file rootname [file tail $grade_cell_lef(SLVT)]]] eq "NULL"} {
    read_lef $grade_cell_lef(SLVT)
}
foreach lib [concat $grade_libs(SLVT,slow) $grade_libs(LVT,fast) $grade_libs(SLVT,fast)] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

# One mode a corner, so that each reads the SDC with its own derates. The
# first named mode takes the place of the default one and its constraints.
# Behind a built tree the clocks are propagated, and the port budgets follow
# the tree.
proc read_mode_constraints {} {
    foreach {mode role} {slow slow fast fast} {
        set ::grade_corner_role $role
        uplevel #0 [list read_sdc -mode $mode $::env(SDC)]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set ::grade_corner_role slow
    set_mode slow
}

set_mode slow
set_mode fast
define_scene ss -mode slow -liberty [concat $grade_libs(LVT,slow) $grade_libs(SLVT,slow) $grade_macro_libs]
define_scene ff -mode fast -liberty [concat $grade_libs(LVT,fast) $grade_libs(SLVT,fast) $grade_macro_libs]
read_mode_constraints
source [file join $grade_platform setRC.tcl]

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# SLVT is kept out of every step but the repair after the tree, which
# frees it under the share limit.
set slvt_cells *_ASAP7_75t_SL
set_dont_use [concat $layout_dont_use $slvt_cells]
