# ============================================================================
# eco_metal.tcl
# Database, netlist and timing of a metal-only change
# ============================================================================

# The stage reads the spliced DEF as the design, since the routed change
# exists only there
source [file join $::env(GRADE_DIR) kit.tcl]
source flow/settings.tcl

foreach lib $grade_libs(LVT,slow) {
    read_liberty $lib
}
foreach lib $grade_macro_libs {
    read_liberty $lib
}
read_lef $grade_tech_lef
read_lef $grade_cell_lef(LVT)
read_lef $grade_cell_lef(SLVT)
foreach lef $grade_macro_lefs {
    read_lef $lef
}
read_def $::env(STAGE_IN)

set_dont_use $layout_dont_use
set grade_corner_role slow
set grade_constraints [file join $::env(GRADE_DIR) constraints.tcl]
read_sdc $::env(SDC)
source [file join $grade_platform setRC.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS)
set clock_tree_built 1
source flow/corners.tcl

# ----------------------------------------------------------------------------
# Database, DEF, netlist and timing
# ----------------------------------------------------------------------------

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells [concat $grade_tap_cell $fillers] $::env(STAGE_OUT).v

source flow/final_timing.tcl
