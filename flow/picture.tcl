# ============================================================================
# picture.tcl
# Picture of the placed layout
# ============================================================================

source [file join $::env(GRADE_DIR) kit.tcl]

read_lef $grade_tech_lef
read_lef $grade_cell_lef(LVT)
foreach lef $grade_macro_lefs {
    read_lef $lef
}
read_def $::env(STAGE_IN)

# Cells, macros, pins and the M9 supply straps; the rails and lower straps
# would hide the placement at this scale.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}

# Cells are drawn only from this resolution down
save_image -resolution 0.25 {*}$options $::env(IMAGE)
