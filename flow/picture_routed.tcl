# ============================================================================
# picture_routed.tcl
# Picture of the routed layout
# ============================================================================

source [file join $::env(GRADE_DIR) kit.tcl]

read_lef $grade_tech_lef
read_lef $grade_cell_lef(LVT)
read_lef $grade_cell_lef(SLVT)
foreach lef $grade_macro_lefs {
    read_lef $lef
}
read_def $::env(STAGE_IN)

# Macros, cells and the trunk layers; the lower signal layers and the
# supply mesh would cover everything at this scale.
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}

# Labels by unit and interface are drawn over the picture in place of the
# instance names and pin markers
lappend options -display_option [list Misc/Instances/Names false] -display_option [list "Shape Types/Pins" false]

save_image -resolution 0.25 {*}$options $::env(IMAGE)
