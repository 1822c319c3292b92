// ============================================================================
// files.f
// Whole block with macro and cell models
// ============================================================================

rtl/common/wasaga_pkg.sv
rtl/wasaga_demod.sv
tb/xcheck/tb_xcheck.sv
+libext+.sv
-y rtl/common
-y rtl/ingress
-y rtl/corr
-y rtl/timing
-y rtl/freq
-y rtl/farrow
-y rtl/track
-y rtl/egress
-y rtl/cfg
-y rtl/fab
-y tb/models
