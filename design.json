{
  "top": "wasaga_demod",
  "files": [
    "rtl/common/wasaga_pkg.sv",
    "rtl/common/carry_save_tree.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/layout_revision.sv",
    "rtl/common/rf_1r1w_32x46.sv",
    "rtl/common/rf_1r1w_64x64.sv",
    "rtl/common/sample_quantizer.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sync_reset.sv",
    "rtl/ingress/ingress.sv",
    "rtl/ingress/ingress_buffer.sv",
    "rtl/ingress/ingress_carriers.sv",
    "rtl/ingress/ingress_counter.sv",
    "rtl/ingress/ingress_input.sv",
    "rtl/ingress/ingress_normalize.sv",
    "rtl/ingress/ingress_queue.sv",
    "rtl/ingress/ingress_records.sv",
    "rtl/corr/uw_correlator.sv",
    "rtl/corr/uw_peak_detector.sv",
    "rtl/timing/timing_estimator.sv",
    "rtl/freq/freq_cordic.sv",
    "rtl/freq/freq_estimator.sv",
    "rtl/farrow/farrow_interpolator.sv",
    "rtl/farrow/farrow_rail.sv",
    "rtl/farrow/farrow_weights.sv",
    "rtl/track/carry_save_reducer.sv",
    "rtl/track/derotator.sv",
    "rtl/track/equalizer.sv",
    "rtl/track/loop_filter.sv",
    "rtl/track/nco.sv",
    "rtl/track/product_sum.sv",
    "rtl/track/sincos_table.sv",
    "rtl/track/slicer.sv",
    "rtl/track/state_merge.sv",
    "rtl/track/tracking.sv",
    "rtl/egress/egress.sv",
    "rtl/cfg/config_regs.sv",
    "rtl/fab/fabric_pipe.sv",
    "rtl/wasaga_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_fab",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wasaga_demod_tb",
    "files": [
      "tb/wasaga_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=frequency",
      "+test=simultaneous",
      "+test=back_to_back",
      "+test=queue_order",
      "+test=reconfigure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_fab",
      "+test=stream",
      "+test=slot_jump"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/demod.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GENSTAR FDMA/TDMA digital demodulator architecture",
      "NASA TP-3379 destination-directed packet-switched satellite network"
    ]
  }
}
