..
   ============================================================================
   014-release.rst
   Core M7 straps at half the pitch, and the release run of commit c3796cb
   ============================================================================

==================================
014 Release
==================================

1 Change
========

Run 013 left VSS at 1.24 % of static drop against the block's 1.0 % share,
at correlator slices 6 and 3. A slice is 8.36 um wide and a net's core M7
straps stood 5.4 um apart, so each slice met one net's straps twice and the
other's once, and slices 6 and 3 met VSS once. In the flow of commit
bf2aeab the core M7 straps of each net stand 2.7 um apart (0.288 um wide,
1.062 um between VDD and VSS), so that every macro meets at least two
straps of each net. M8 and M9 keep their pitch of 5.4 um. Nothing else
changed.

The layout was first built in a clone of that flow (6 threads) and judged
there before any release run. The supply nets carry twice the via stacks
of run 013 (58,030 V6 cuts against 29,220). flow/power_grid.tcl rebuilt 40
V6 arrays of one kind at 46 nm, at rail ends that a buffer memory's halo
cuts under a strap, and the probe on the routed database found no V6 pair
under 45 nm. The power stage reports 124 stacks from M2 to M7 that other
shapes obstruct and that pdngen leaves out (180 in run 011, 4 failed cuts
in run 013). A sign-off run with ``--only ir``
in its own folder gave 0.45 % on VDD and 0.62 % on VSS, and the timing-model
check failed on the hold arcs of the same four AXI inputs as before.

2 Layout
========

The figures of the layout stages are given in the following table beside
those of run 013.

=====================================  ====================  ====================
Figure                                 Run 013               Run 014
=====================================  ====================  ====================
Global routing overflow, first         5,786 tracks          7,424 tracks
Global routing overflow, final         0                     0
Router markers                         0                     0
Setup, worst (func, SS, final stage)   43.3 ps               36.9 ps
Hold, worst (func, FF, final stage)    5.5 ps                4.8 ps
clk_core insertion max                 302.4 ps              310.2 ps
Skew, clk_core / clk_cfg / clk_fab     32.5 / 24.5 / 9.6     34.0 / 24.3 / 9.8
clk_cfg mean arrival to clk_core's     -9.8 ps               -13.7 ps
Clock transition, worst                42.6 ps               43.6 ps
Trunk share, clk_core / cfg / fab      97.7 / 95.6 / 96.8 %  97.7 / 95.5 / 96.7 %
Static drop VDD / VSS (--only ir)      0.79 % / 1.24 %       0.45 % / 0.62 %
=====================================  ====================  ====================

The routed picture of this layout is doc/layout_routed.png
(``make doc/layout_routed.png``).

3 Release run
=============

Commit c3796cb was cloned into a new folder with build/ linked to an empty
one. ``make layout views`` rebuilt synthesis, every layout stage and the
hand-off views at 6 threads; the DEF equals that of the layout judged
above byte for byte (md5 9ffc048d...), and the six committed views equal
the built ones. Then ``make signoff SIGNOFF_FLAGS=--record`` found the
layout and views up to date and started the sign-off command with 4 jobs.
A ``make ci`` in another clean clone of the same commit ran beside it for
its first 22 minutes (1,303 s, passed, with an empty HOME). The command
took 8,294 s, wrote its figures to runs/signoff.csv, and ended SIGNOFF FAIL
with 28 checks passed and the DRC check failed. Its check lines are the
following.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 212 s
   PASS  coverage     4 of 4 items passed, 303 s
   PASS  crossings    6 of 6 items passed, 318 s
   PASS  placement    4 of 4 items passed, 615 s
   PASS  equiv        6 of 6 items passed, 617 s
   PASS  bench        17 of 17 items passed, 1754 s
   PASS  grid         7 of 7 items passed, 1968 s
   PASS  lvs          7 of 7 items passed, 2508 s
   PASS  rtl          7 of 7 items passed, 3398 s
   PASS  parasitics   3 of 3 items passed, 3463 s
   PASS  electrical   13 of 13 items passed, 3464 s
   PASS  slack        36 of 36 items passed, 3470 s
   PASS  corners      11 of 11 items passed, 3470 s
   PASS  power        5 of 5 items passed, 3505 s
   PASS  macros       15 of 15 items passed, 3545 s
   PASS  gatesim      24 of 24 items passed, 3562 s
   PASS  ir           2 of 2 items passed, 4379 s
   FAIL  drc          3 of 5 items passed, 6386 s
           fail pending/rule/M6.W.2: nothing fails under the pending row wasaga_demod:drc:rule/M6.W.2: remove the row
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row wasaga_demod:drc:rule/V6.S.1-2-3: remove the row
   PASS  mutants      2 of 2 items passed, 6750 s
   PASS  exceptions   3 of 3 items passed, 7586 s
   PASS  constrained  19 of 19 items passed, 7588 s
   PASS  clocks       22 of 22 items passed, 7588 s
   PASS  sdc          24 of 24 items passed, 7589 s
   PASS  routing      6 of 6 items passed, 8294 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=2 bench_cycles_per_estimate=256 synth_cells=99505 die_area_um2=49385 core_area_um2=48403 cell_area_um2=19624 wire_...
   SIGNOFF FAIL wasaga_demod (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, levels, faults, record

The deck judged no marker: the DRC check failed only on the two rows that
signoff/pending still held for the faults of run 012, since nothing failed
under them any more. The rows were removed at commit a33e26c, where a run
with ``--only lock,drc`` in its own folder passed the DRC check, 3 of 3
items in 2,287 s, and a second one with ``--seed 2``, which draws 105 other
windows, passed it too (2,312 s). The whole sign-off has therefore not ended
SIGNOFF PASS on one commit.

4 Own checks
============

The project's own checks gave the following results on the build of the
release run. Every one passed but the timing-model check.

.. code-block:: text

   clock       regs macro  reg_min reg_mean  reg_max  mac_min mac_mean  mac_max    skew    slew trunks  trunk_um   m6m7_um  share
   clk_core   19735    38    276.2    291.3    310.2    288.4    295.1    304.8    34.0    43.6    187    9477.5    9255.9   97.7
   clk_cfg      611     0    260.4    277.6    284.7      0.0      0.0      0.0    24.3    36.8     63     844.9     807.2   95.5
   clk_fab      517     0    181.8    188.0    191.5      0.0      0.0      0.0     9.8    36.9     17     537.5     519.9   96.7
   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 621 of 137318 cells, 0.45% against a limit of 25.0%
   PASS chain trace: 16 chains, 20854 flip-flops
   PASS scan shift: 16 chains, 2852 shifts, 24794 bits compared
   xcheck: PASS, 215385 samples of control outputs known after reset, 12 writes, 600 reads
   cfg in        172     +5.09      84.67     79.58  cfg_wstrb[1] clk_cfg hold fall
   model check: FAIL 7 problems       (SS model, 2,948 arcs)
   cfg in        172     +2.53      53.30     50.77  cfg_wstrb[1] clk_cfg hold fall
   model check: FAIL 6 problems       (FF model, 2,948 arcs)

The workload run gives 2.000 cycles per data symbol and 256.00 cycles per
estimate, and the goals check passed 3 of 3, the die-area goal of the
frozen outline included.

5 Figures
=========

The figures of the run are given in the following table beside those of
the release run 012.

=====================================  =====================  =====================
Figure                                 Run 012 (release 1.0)  Run 014 (release 1.1)
=====================================  =====================  =====================
Cells after synthesis                  99,505                 99,505
Setup slack, worst (func, SS)          +65.0 ps               +43.7 ps
Hold slack, worst (func, FF)           +3.7 ps                +3.7 ps
Static drop VDD / VSS                  0.83 % / 1.29 %        0.45 % / 0.62 %
Power in the workload (TT)             241.7 mW               241.9 mW
Clock insertion max, clk_core          301.7 ps               310.2 ps
Clock skew, clk_core / clk_cfg         35.1 / 26.8 ps         34.0 / 24.3 ps
Trunk share on M6/M7, clk_cfg          95.8 %                 95.5 %
Router markers                         0                      0
DRC deck, judged markers               34 (M6.W.2, V6.S)      0
Cell area                              19,599 um2             19,624 um2
Coverage, lines / branches             1993/1999, 780/785     1993/1999, 780/785
Mutants caught, all / control          29/30, 19/20           29/30, 19/20
Scan flip-flops flushed                20,854                 20,854
SLVT share                             1.19 %                 0.45 %
=====================================  =====================  =====================

6 After the run
===============

A probe of the routed database (the fabric nets of flow/fabric_nets.tcl,
their wire by layer) found 0.56 um of fabric-bus wire on M6: two jogs of
0.13 to 0.18 um each, with their VIA56 pairs, on fab_out_data[75] and
fab_out_data[78] at x 56.3 um, y 4.0 to 4.5 um, over buffer memory 6,
where the router stepped off M5 although the nets are held to M2-M5. The
same probe gives 0 um for run 011 and 0.30 um for run 013. No check of
the flow looked at these layers, so the item was found only here; it
stands in signoff/pending as fabric_bus_layers. ``make fabric-check``
(flow/fabric_check.tcl) now sums the bus wire by layer and fails on any
piece outside M2-M5. On the build of this run it fails and lists the four
pieces; on that of run 012 (layout of run 011) it passes. ``make signoff``
runs it with the other own checks from now on; the release run did not.
