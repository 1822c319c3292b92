# ============================================================================
# open.tcl
# Opens a stage's design with libraries and constraints
# ============================================================================

source [file join $::env(GRADE_DIR) kit.tcl]
source flow/settings.tcl

# Slow corner only, as in synthesis
foreach lib $grade_libs(LVT,slow) {
    read_liberty $lib
}
foreach lib $grade_macro_libs {
    read_liberty $lib
}

if {[info exists ::env(STAGE_IN)] && [string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $grade_tech_lef
    read_lef $grade_cell_lef(LVT)
    foreach lef $grade_macro_lefs {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
}

set_dont_use $layout_dont_use

set grade_corner_role slow
set grade_constraints [file join $::env(GRADE_DIR) constraints.tcl]
read_sdc $::env(SDC)
source [file join $grade_platform setRC.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Joins new cells to the supplies, then writes the stage's database and DEF
proc save_stage {} {
    global_connect
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}
