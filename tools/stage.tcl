# ============================================================================
# stage.tcl
# laypnr hook around each layout stage script
# ============================================================================

# The report stage ends on placement, supplies and constraints alone:
# placed timing is reported, and closed only after the clock tree.
if {[file tail $::env(STAGE_SCRIPT)] eq "report.tcl"} {
    check_run {placement power_grid clocked timed}
}

source $::env(STAGE_SCRIPT)
