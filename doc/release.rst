..
   ============================================================================
   release.rst
   Release record of version 1.2
   ============================================================================

==================================
Wasaga-DEMOD release 1.2
==================================

1 Release
=========

Release 1.2 of Wasaga-DEMOD is commit 9601457. It holds the RTL of commit
117a9e4 (EQ_TAPS = 3, with the fixes for findings R15, R18 and R19), the flow
that builds the layout of run 018 on the frozen outline (core 278.370 x
173.880 um, die 280.530 x 176.040 um), the committed views of that layout,
the sign-off configuration and an empty pending list. Later commits add
the records of the release run and documents only.

Release 1.1 (commit c3796cb, run 014) left two items open: the timing
models gave the hold arcs of four AXI inputs 2.2 to 5.1 ps above the
block's own, and the fabric bus had 0.56 um of wire on M6. Release 1.2
closes both at their cause (runs 015 to 017):

- the layout tool's model writer timed some arcs of complex gates faster
  than its own timer (an AO32x1 on the hold path of cfg_awvalid about
  4.7 ps fast). Each set-up and hold table of both models is now moved so
  that its first point, at transitions of 0, equals the timer's check time
  there; the writer's steps in transition are kept
  (flow/views_model.tcl, flow/model_derate.py);
- over the buffer memories only M5 of the bus's M2-M5 is open, and nets
  that crossed the macros on M6 changed track through short M5 pieces on
  the bus's tracks. The repair stage now holds such crossing nets to M6-M7
  and routes them and the bus net again (flow/eco.tcl); routing the bus
  first, tried before, moved the steps and broke a clock transition limit
  (run 016).

The placement, tree and every cell are those of release 1.1; only the
wires of 17 nets differ.

2 Release run
=============

The release run (run 018) cloned commit 9601457 into a new folder with an
empty build/ and ran ``make signoff SIGNOFF_FLAGS=--record``, which built
synthesis, the layout and the views at 6 threads, ran the sign-off command
with 4 jobs and then the project's own checks. The DEF equals that of the
layout judged before the run (run 017) byte for byte (md5 b409326e...),
and the views equal the committed ones. The target took 9,684 s and ended
with exit 0. The verdict lines are the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 151 s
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
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS wasaga_demod: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 621 of 137318 cells, 0.45% against a limit of 25.0%
   PASS fabric bus: 3742 nets, all wire on M2-M5
   PASS chain trace: 16 chains, 20854 flip-flops
   PASS scan shift: 16 chains, 2852 shifts, 24794 bits compared
   xcheck: PASS, 215385 samples of control outputs known after reset, 12 writes, 600 reads
   model check: PASS 2948 arcs within 2 ps       (SS model)
   model check: PASS 2948 arcs within 2 ps       (FF model)

The DRC deck ran on 105 of the die's 522 windows and judged no marker. The
block is signed off at its targets on the frozen outline: the sign-off
command ended SIGNOFF PASS and every project check that the target runs
passed. The main figures of the run are given in the following table
beside those of the release run of 1.1.

=====================================  =====================  =====================
Figure                                 Run 014 (release 1.1)  Run 018 (release 1.2)
=====================================  =====================  =====================
Verdict of the sign-off command        SIGNOFF FAIL (stale    SIGNOFF PASS
                                       pending rows)
Cells after synthesis                  99,505                 99,505
Setup slack, worst (func, SS)          +43.7 ps               +43.7 ps
Hold slack, worst (func, FF)           +3.7 ps                +3.7 ps
Static drop VDD / VSS                  0.45 % / 0.62 %        0.45 % / 0.62 %
Power in the workload (TT)             241.9 mW               241.9 mW
Clock insertion max, clk_core          310.2 ps               310.2 ps
Clock skew, clk_core / clk_cfg         34.0 / 24.3 ps         34.0 / 24.3 ps
Trunk share on M6/M7, clk_cfg          95.5 %                 95.5 %
Fabric bus wire outside M2-M5          0.56 um                0
Router markers                         0                      0
DRC deck, judged markers               0                      0
Cell area                              19,624 um2             19,624 um2
Coverage, lines / branches             1993/1999, 780/785     1993/1999, 780/785
Mutants caught, all / control          29/30, 19/20           29/30, 19/20
Scan flip-flops flushed                20,854                 20,854
SLVT share                             0.45 %                 0.45 %
Model check, SS / FF arcs within 2 ps  2,941 / 2,942          2,948 / 2,948
=====================================  =====================  =====================

3 Views
=======

``make views`` builds the views given in the following table from the
routed layout into build/wasaga_demod/views. The LEF, the two timing models,
the port constraints and the grade script are also committed in views/,
and the sign-off's rebuilt check holds them equal to the built ones (run
018: 6 of 6). The LEF and port constraints are those of release 1.0, since
the outline, pins and constraints did not change; the two models are new,
with the check tables set on the timer.

======================  ==============================  ================================================
View                    File                            Made by, and what it leaves out
======================  ==============================  ================================================
GDS                     wasaga_demod.gds                The merged layout as signed off. The fake
                                                        macros are empty cells
Netlist                 wasaga_demod.v                  write_verilog with supply connections, without
                                                        fill and tap cells
Netlist with fill       wasaga_demod_physical.v         The same with every physical-only cell
LEF abstract            wasaga_demod.lef                write_abstract_lef with the occupied layers
                                                        closed over the die, checked for M9 supply
                                                        pins, pins on their edges and M1 to M7 closed
Timing model, set-up    wasaga_demod_ss_eol.lib         write_timing_model at SS with the grade's late
                                                        derates (5 % aging on OCV, 10 % on the macros),
                                                        func mode only, clock-to-output derates added
                                                        by flow/model_derate.py
Timing model, hold      wasaga_demod_ff.lib             The same at FF with the 3 % capture-clock
                                                        derate
SPEF                    wasaga_demod_ss.spef, _tt, _ff  One extraction with the kit's single rule set
Port constraints        wasaga_demod_func.sdc,          write_sdc of each mode with ideal clocks,
                        wasaga_demod_shift.sdc          drivers, loads and the clk_cfg window
Grade set-up script     wasaga_demod_grade.tcl          Derates and transition limits of each corner
                                                        role, sourced by each SDC
Trunk-layer report      wasaga_demod_trunk_layers.txt   Trunk wire of each clock by layer and net
======================  ==============================  ================================================

The timing-model check (``make model-check``) compares each model with
static timing of the routed block at the same corner and derates, at a
clock transition of 30 ps, a data transition of 20 ps and a load of 4 fF,
against a tolerance of 2 ps. In the release run all 2,948 arcs of each
model agree; the largest difference is -1.62 ps (SS) and -1.79 ps (FF), on
the set-up arc of fab_in_data[88]. The check tables are set on the timer's
check times at transitions of 0, so the compared point tests the writer's
steps in transition rather than the anchor itself. The model step stops
on a check arc without a time and on a line that it cannot read; both were
seen to fail so.
``make model-check-fault`` shows the check failing on a copy with one arc
moved by 5 ps, on a copy without the dec\_ arcs and on a cut file.

4 Open items
============

signoff/pending is empty: no item of the sign-off command or of the
project's checks is open. The weaknesses that no check fails are listed in
the README.

5 Not covered
=============

The DRC deck judges a sample of the die's windows (a fifth of its 522
windows of 10 um); the V6 spacing and M6 width of the supply grid were
also checked over the whole routed database by a scratch probe, which is
not a sign-off check. No capture cycle of the scan chains is simulated. The
power and drop rest on typical-only macro models with the power of the
specification added to each macro, so they are estimates.
