# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

global_placement -timing_driven -routability_driven -density $place_density

save_stage
