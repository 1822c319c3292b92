# ============================================================================
# view_stage.tcl
# laypnr hook around each hand-off view script
# ============================================================================

# The views are written from the routed database, which the flow has
# checked already. A view session ends on the clocks it was given.
check_run {clocked}

source $::env(STAGE_SCRIPT)
