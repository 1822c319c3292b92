// ============================================================================
// config_regs.f
// Configuration register testbench
// ============================================================================

rtl/common/wasaga_pkg.sv
rtl/common/clock_gate.sv
rtl/common/layout_revision.sv
rtl/common/sync_reset.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/TIEHIx1_ASAP7_75t_L.sv
tb/models/TIELOx1_ASAP7_75t_L.sv
rtl/cfg/config_regs.sv
tb/unit/cfg/tb_config_regs.sv
