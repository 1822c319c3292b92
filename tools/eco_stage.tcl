# ============================================================================
# eco_stage.tcl
# laypnr hook around the change's edit and routing stages
# ============================================================================

switch [file tail $::env(STAGE_SCRIPT)] {
    eco_edit.tcl {
        check_run {placement power_grid}
    }
    eco_route.tcl {
        check_run {}
    }
}

source $::env(STAGE_SCRIPT)
