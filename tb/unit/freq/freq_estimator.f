tb/models/ICGx1_ASAP7_75t_L.sv
rtl/common/wasaga_pkg.sv
rtl/common/clock_gate.sv
rtl/common/carry_save_tree.sv
rtl/freq/freq_cordic.sv
rtl/freq/freq_estimator.sv
tb/unit/freq/freq_estimator_tb.sv
