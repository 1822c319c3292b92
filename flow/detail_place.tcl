# ============================================================================
# detail_place.tcl
# Design repair and legal placement
# ============================================================================

source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffers the scan enable and the stitched chains, and mends slew and load
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
