rtl/common/wasaga_pkg.sv
rtl/common/rf_1r1w_64x64.sv
rtl/common/rf_1r1w_32x46.sv
tb/models/fakeregfile_64x64.sv
tb/models/fakeregfile_32x46.sv
rtl/common/sample_quantizer.sv
rtl/corr/uw_peak_detector.sv
rtl/corr/uw_correlator.sv
rtl/timing/timing_estimator.sv
tb/unit/corr/corr_timing_tb.sv
