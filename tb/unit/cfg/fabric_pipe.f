// ============================================================================
// fabric_pipe.f
// Fabric pass-through testbench
// ============================================================================

rtl/common/clock_gate.sv
rtl/common/sync_reset.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/fab/fabric_pipe.sv
tb/unit/cfg/tb_fabric_pipe.sv
