..
   ============================================================================
   018-release.rst
   Release run of commit 9601457 (release 1.2)
   ============================================================================

==================================
018 Release
==================================

1 Run
=====

Commit 9601457 holds the flow of release 1.1 with the fabric-bus repair
and the model check tables of run 017, the views of that layout and an
empty pending list. It was cloned into a new folder with build/ linked to
an empty one, and ``make signoff SIGNOFF_FLAGS=--record`` ran from there:
synthesis, every layout stage and the hand-off views at 6 threads, then the
sign-off command with 4 jobs, then the project's own checks. A
``make ci`` in another clean clone of commit 225bc67 (which adds only
records) ran beside it for its first 23 minutes, with an empty HOME, and
passed in 1,357 s. The whole target took 9,684 s and ended with exit 0.

The DEF equals that of run 017 byte for byte (md5 b409326e...). The repair
stage ran the same two rounds as there (3 and 12 crossing nets held to
M6-M7) and its third round found no bus wire outside M2-M5; the router
left no marker. The six committed views equal the built ones.

2 Sign-off command
==================

The command took 8,616 s, wrote its figures to runs/signoff.csv and ended
SIGNOFF PASS. Its check lines are the following.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 151 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 263 s
   PASS  coverage     4 of 4 items passed, 393 s
   PASS  crossings    6 of 6 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 702 s
   PASS  lvs          7 of 7 items passed, 1406 s
   PASS  grid         7 of 7 items passed, 1615 s
   PASS  bench        17 of 17 items passed, 2046 s
   PASS  power        5 of 5 items passed, 2531 s
   PASS  macros       15 of 15 items passed, 2962 s
   PASS  electrical   13 of 13 items passed, 3007 s
   PASS  parasitics   3 of 3 items passed, 3020 s
   PASS  slack        36 of 36 items passed, 3026 s
   PASS  corners      11 of 11 items passed, 3026 s
   PASS  ir           2 of 2 items passed, 3488 s
   PASS  rtl          7 of 7 items passed, 4110 s
   PASS  gatesim      24 of 24 items passed, 4780 s
   PASS  drc          3 of 3 items passed, 6722 s
   PASS  mutants      2 of 2 items passed, 7540 s
   PASS  exceptions   3 of 3 items passed, 7804 s
   PASS  constrained  19 of 19 items passed, 7806 s
   PASS  clocks       22 of 22 items passed, 7806 s
   PASS  sdc          24 of 24 items passed, 7808 s
   PASS  routing      6 of 6 items passed, 8616 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=2 bench_cycles_per_estimate=256 synth_cells=99505 die_area_um2=49385 core_area_um2=48403 cell_area_um2=19624 wire_length_um=8.1122e+05 power_mw=241.85 period_ns=1 setup_slack_ns=0.043671 hold_slack_ns=0.003732 timed_endpoints=87273 exceptions=8 excepted_endpoints=946
   SIGNOFF PASS wasaga_demod: 29 passed; not applicable: frozen, antenna, levels, faults, record

The DRC deck ran on 105 of the die's 522 windows and judged no marker
(264,809 markers in the 15 rules that stock blocks break too are not
judged). Two mutants survive, one of each set (29 of 30 and 19 of 20
caught), as in run 014.

3 Own checks
============

The project's own checks, run by the same target on the same build, all
passed.

.. code-block:: text

   clock       regs macro  reg_min reg_mean  reg_max  mac_min mac_mean  mac_max    skew    slew trunks  trunk_um   m6m7_um  share
   clk_core   19735    38    276.2    291.3    310.2    288.4    295.1    304.8    34.0    43.6    187    9477.7    9256.2   97.7
   clk_cfg      611     0    260.7    277.8    285.0      0.0      0.0      0.0    24.3    36.8     63     844.9     807.2   95.5
   clk_fab      517     0    181.8    188.0    191.5      0.0      0.0      0.0     9.8    36.9     17     537.5     519.9   96.7
   clk_cfg mean register arrival minus clk_core's: -13.5 ps
   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 621 of 137318 cells, 0.45% against a limit of 25.0%
   PASS fabric bus: 3742 nets, all wire on M2-M5
   PASS chain trace: 16 chains, 20854 flip-flops
   PASS scan shift: 16 chains, 2852 shifts, 24794 bits compared
   xcheck: PASS, 215385 samples of control outputs known after reset, 12 writes, 600 reads
   fab in       1028     -1.62      -9.56     -7.94  fab_in_data[88] clk_fab setup rise
   model check: PASS 2948 arcs within 2 ps       (SS model)
   fab in       1028     -1.79     -13.69    -11.89  fab_in_data[88] clk_fab setup fall
   model check: PASS 2948 arcs within 2 ps       (FF model)

4 Figures
=========

The figures of the run are given in the following table beside those of
the release run of 1.1. The layout differs from that of run 014 only in
the wires of the two bus nets and the 15 crossing nets that the repair
stage routed again.

=====================================  =====================  =====================
Figure                                 Run 014 (release 1.1)  Run 018 (release 1.2)
=====================================  =====================  =====================
Verdict of the sign-off command        SIGNOFF FAIL (stale    SIGNOFF PASS
                                       pending rows)
Project checks failing                 model check            none
Cells after synthesis                  99,505                 99,505
Setup slack, worst (func, SS)          +43.7 ps               +43.7 ps
Hold slack, worst (func, FF)           +3.7 ps                +3.7 ps
Static drop VDD / VSS                  0.45 % / 0.62 %        0.45 % / 0.62 %
Power in the workload (TT)             241.9 mW               241.9 mW
Clock insertion max, clk_core          310.2 ps               310.2 ps
Clock skew, clk_core / clk_cfg         34.0 / 24.3 ps         34.0 / 24.3 ps
clk_cfg mean arrival to clk_core's     -13.7 ps               -13.5 ps
Trunk share on M6/M7, clk_cfg          95.5 %                 95.5 %
Fabric bus wire outside M2-M5          0.56 um                0
Router markers                         0                      0
DRC deck, judged markers               0                      0
Wire length                            811,209 um             811,224 um
Cell area                              19,624 um2             19,624 um2
Model check, SS / FF arcs within 2 ps  2,941 / 2,942          2,948 / 2,948
=====================================  =====================  =====================

The routed picture of this layout is doc/layout_routed.png, drawn by
``make doc/layout_routed.png`` from the layout of run 017, whose DEF is the
same.
