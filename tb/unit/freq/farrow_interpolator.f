tb/models/ICGx1_ASAP7_75t_L.sv
rtl/common/wasaga_pkg.sv
rtl/common/clock_gate.sv
rtl/common/carry_save_tree.sv
rtl/farrow/farrow_weights.sv
rtl/farrow/farrow_rail.sv
rtl/farrow/farrow_interpolator.sv
tb/unit/freq/farrow_interpolator_tb.sv
