..
   ============================================================================
   012-release.rst
   Release run of commit 80039dc from an empty build
   ============================================================================

==================================
012 Release
==================================

1 Run
=====

Commit 80039dc was cloned into a new folder with build/ linked to an empty
one. ``make layout views`` rebuilt synthesis, every layout stage and the
hand-off views at 6 threads. The DEF equals that of run 011 byte for byte
(md5 17835305...), and the six committed views equal the built ones. Then
``make signoff SIGNOFF_FLAGS=--record`` found the layout and views up to
date and started the sign-off command with 4 jobs, with nothing else on
the machine but the writing of documents. The project's own checks were
run beside it on the same build while the command's timing audit ran. The
command took 8,562 s and wrote its figures to runs/signoff.csv.

2 Sign-off command
==================

The sign-off command ended SIGNOFF FAIL, with 28 checks passed and the DRC check failed. Its check lines are the following.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  structure    7 of 7 items passed, 140 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 233 s
   PASS  design       14 of 14 items passed, 244 s
   PASS  crossings    6 of 6 items passed, 338 s
   PASS  bench        17 of 17 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  grid         7 of 7 items passed, 660 s
   PASS  coverage     4 of 4 items passed, 736 s
   PASS  lvs          7 of 7 items passed, 1010 s
   PASS  rtl          7 of 7 items passed, 2177 s
   PASS  power        5 of 5 items passed, 3310 s
   PASS  macros       15 of 15 items passed, 3482 s
   PASS  parasitics   3 of 3 items passed, 3531 s
   PASS  electrical   13 of 13 items passed, 3531 s
   PASS  slack        36 of 36 items passed, 3546 s
   PASS  corners      11 of 11 items passed, 3548 s
   PASS  gatesim      24 of 24 items passed, 3818 s
   PASS  ir           2 of 2 items passed, 4106 s
   FAIL  drc          3 of 5 items passed, 5826 s
           fail rule/M6.W.2: 8 of 'Max. vertical width of M6 : 640nm' at (226.10, 117.28) in wasaga_demod, (226.10, 118.63) in wasaga_demod, (226.10, 119
           fail rule/V6.S.1-2-3: 26 of 'Min. spacing between V6 : 45nm' at (175.31, 25.92) in wasaga_demod, (175.31, 26.46) in wasaga_demod, (175.24, 26.
   PASS  mutants      2 of 2 items passed, 6206 s
   PASS  exceptions   3 of 3 items passed, 8139 s
   PASS  constrained  19 of 19 items passed, 8140 s
   PASS  clocks       22 of 22 items passed, 8140 s
   PASS  sdc          24 of 24 items passed, 8142 s
   PASS  routing      6 of 6 items passed, 8562 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=2 bench_cycles_per_estimate=256 synth_cells=99505 die_area_um2=49385 core_area_um2=48403 cell_area_um2=19599 wire_len
   SIGNOFF FAIL wasaga_demod (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, levels, faults, record

3 Own checks
============

The project's own checks gave the following results on the build of the
release run. Every one passed but the timing-model check, whose misses are
the hold arcs of three AXI inputs (signoff/pending).

.. code-block:: text

   clock       regs macro  reg_min reg_mean  reg_max  mac_min mac_mean  mac_max    skew    slew trunks  trunk_um   m6m7_um  share
   clk_core   19735    38    266.5    284.1    301.7    281.2    288.1    295.6    35.1    39.2    187    9387.2    9167.2   97.7
   clk_cfg      611     0    276.7    292.8    303.5      0.0      0.0      0.0    26.8    41.8     55     821.9     787.7   95.8
   clk_fab      517     0    179.6    186.9    191.2      0.0      0.0      0.0    11.7    36.5     17     538.7     521.2   96.8
   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 1626 of 137128 cells, 1.19% against a limit of 25.0%
   PASS chain trace: 16 chains, 20854 flip-flops
   PASS scan shift: 16 chains, 2852 shifts, 24794 bits compared
   xcheck: PASS, 215385 samples of control outputs known after reset, 12 writes, 600 reads
   cfg in        172     +5.14      88.31     83.17  cfg_wvalid clk_cfg hold fall
   model check: FAIL 6 problems       (SS model, 2,948 arcs)
   cfg in        172     +2.55      64.70     62.15  cfg_wvalid clk_cfg hold fall
   model check: FAIL 5 problems       (FF model, 2,948 arcs)

The whole run gives 2.000 cycles per data symbol and 256.00 cycles per
estimate, and its goals check passed 3 of 3, the die-area goal of the
frozen outline included.

4 Figures
=========

The figures of the run are given in the following table beside those of
the baseline run 010 (layout of run 007).

=====================================  ====================  ====================
Figure                                 Run 010 (layout 007)  Run 012 (layout 011)
=====================================  ====================  ====================
Cells after synthesis                  99,378                99,505
Setup slack, worst (func, SS)          +56.7 ps              +65.0 ps
Hold slack, worst (func, FF)           +5.5 ps               +3.7 ps
Static drop VDD / VSS                  0.79 % / 1.29 %       0.83 % / 1.29 %
Power in the workload (TT)             241.4 mW              241.7 mW
Clock insertion max, clk_core          319.9 ps              301.7 ps
Clock skew, clk_core / clk_cfg         29.2 / 24.6 ps        35.1 / 26.8 ps
Trunk share on M6/M7, clk_cfg          94.6 % (missed)       95.8 %
Router markers                         11                    0
DRC deck                               passed (sampled)      M6.W.2 8, V6.S 26
Coverage, lines / branches             1981/1987, 778/783    1993/1999, 780/785
Mutants caught, all / control          29/30, 19/20          29/30, 19/20
Scan flip-flops flushed                20,788                20,854
=====================================  ====================  ====================

5 DRC
=====

The deck samples 105 of the die's 522 windows, and in this run it drew
windows over two faults of the power grid that runs 008 to 010 had not
drawn.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 5826 s
           fail rule/M6.W.2: 8 of 'Max. vertical width of M6 : 640nm' at (226.10, 117.28) in wasaga_demod,
             (226.10, 118.63) in wasaga_demod, (226.10, 119.98) in wasaga_demod and 5 more; stock blocks have none
           fail rule/V6.S.1-2-3: 26 of 'Min. spacing between V6 : 45nm' at (175.31, 25.92) in wasaga_demod,
             (175.31, 26.46) in wasaga_demod, (175.24, 26.46) in wasaga_demod and 23 more; stock blocks have none

The M6.W.2 markers lie on the M6 straps of the 32x46 register-file grid
over the tracking-state column (x 223.3 to 228.9 um, y 116.9 to 127.2 um).
Those straps are 0.864 um wide (flow/power_grid.tcl, grid small_files), and
M6 allows 0.640 um at most. They have stood since the grid of run 006. The
V6.S.1-2-3 markers form two columns of cuts 32 nm apart at x 175.23 to
175.33 um, y 20.0 to 30.8 um, at the east halo edge of correlator slice 6,
where an M7 strap of the core grid meets the edge of the correlator grid.
Which via arrays put two cuts there is not yet traced; the macro back gaps
of run 011 moved the slices by up to 78 nm, and runs 008 to 010 had no
marker of this rule in their windows.

The fix belongs in flow/power_grid.tcl: M6 straps of at most 0.640 um over
the 32x46 files (two of 0.432 um at half the pitch keep the metal), and a
cut pitch on the via arrays that meet at the macro grid edges. It needs a
new layout and a whole sign-off run, which this session could not hold.
Both faults stand in signoff/pending.
