// ============================================================================
// ingress.f
// Sources of the ingress unit bench, from the project root
// ============================================================================
rtl/common/wasaga_pkg.sv
rtl/common/sram_sp_256x64.sv
tb/models/fakeram_256x64.sv
rtl/ingress/ingress_counter.sv
rtl/ingress/ingress_normalize.sv
rtl/ingress/ingress_input.sv
rtl/ingress/ingress_buffer.sv
rtl/ingress/ingress_records.sv
rtl/ingress/ingress_queue.sv
rtl/ingress/ingress_carriers.sv
rtl/ingress/ingress.sv
tb/unit/ingress/tb_ingress.sv
