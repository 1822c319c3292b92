..
   ============================================================================
   release.rst
   Release record of version 1.1
   ============================================================================

==================================
Wasaga-DEMOD release 1.1
==================================

1 Release
=========

Release 1.1 of Wasaga-DEMOD is commit c3796cb. It holds the RTL of commit
117a9e4 (EQ_TAPS = 3, with the fixes for findings R15, R18 and R19), the flow
that builds the layout of run 014 on the frozen outline (core 278.370 x
173.880 um, die 280.530 x 176.040 um), the committed views of that layout
and the sign-off configuration. Later commits remove the pending rows that
the release run found stale, add a pending row for the fabric bus, and add
the records of the release run and documents.

Release 1.0 (commit 80039dc, run 012) failed the DRC deck on two faults of
the power grid. Release 1.1 changes the power grid and one bound of the
tree stage, and with them the placement and tree (runs 013 and 014):

- the M6 straps over the 32x46 register files are 0.416 um wide at a pitch
  of 1.35 um, since 0.864 um broke the 0.640 um maximum width of M6;
- the register-file grids have no halo, so that abutting files keep their
  straps and no rail ends under an M7 strap with a row of V6 cuts 34 nm
  apart; any V6 array under 45 nm that a buffer memory's halo still makes
  is rebuilt at 46 nm;
- the core M7 straps of each net stand 2.7 um apart, so that every macro
  meets at least two of each net; this brought the VSS drop from 1.24 % to
  0.62 %;
- gate-driven register groups are bounded at 50 um, since groups of 51 and
  53 um broke the 45 ps clock transition on the new placement.

2 Release run
=============

The release run (run 014) cloned commit c3796cb into a new folder with an
empty build/, ran ``make layout views`` and then
``make signoff SIGNOFF_FLAGS=--record``, which found the layout and views
up to date and went on to the sign-off command and the project's own
checks. The DEF equals that of the layout judged before the run byte for
byte (md5 9ffc048d...), and the views equal the committed ones. The verdict
lines are the following.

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

The deck ran 258 rules on 105 of the die's 522 windows and judged no marker.
The DRC check failed only on the two rows that signoff/pending still held
for the faults of release 1.0, since nothing failed under them any more.
Commit a33e26c removes those rows and the VSS drop row; a run with ``--only
lock,drc`` at that commit, in its own folder, passed the DRC check, 3 of 3
items in 2,287 s, and a second one with ``--seed 2``, which draws 105 other
windows, passed it too (2,312 s). No whole sign-off run has ended SIGNOFF
PASS on one commit, so the block is not signed off.

The main figures of the run are given in the following table beside those
of the release run of 1.0.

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

3 Views
=======

``make views`` builds the views given in the following table from the
routed layout into build/wasaga_demod/views. The LEF, the two timing models,
the port constraints and the grade script are also committed in views/,
and the sign-off's rebuilt check holds them equal to the built ones (run
014: 6 of 6). The LEF and port constraints are those of release 1.0, since
the outline, pins and constraints did not change.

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
against a tolerance of 2 ps. In the release run 2,941 of the 2,948 arcs
of the SS model and 2,942 of the FF model agree. The hold arcs of
cfg_awvalid, cfg_wvalid, cfg_wstrb[0] and cfg_wstrb[1] lie 2.2 to 5.1 ps
(SS) and 2.3 to 2.5 ps (FF) above the block's own, which is pessimistic for
the chip.
``make model-check-fault`` shows the check failing on a copy with one arc
moved by 5 ps, on a copy without the dec\_ arcs and on a cut file.

4 Open items
============

The open items stand in signoff/pending, each with its figure and reason,
as given in the following table.

=====================================  ===============================================================
Row                                    Figure and reason
=====================================  ===============================================================
timing_model_check                     hold arcs of cfg_awvalid, cfg_wvalid, cfg_wstrb[0] and
                                       cfg_wstrb[1] 2.2 to 5.1 ps (SS) and 2.3 to 2.5 ps (FF)
                                       pessimistic against the 2 ps tolerance; cause in the model
                                       writer not found
fabric_bus_layers                      0.56 um of M6 on the fabric bus: two jogs on fab_out_data[75]
                                       and [78] over buffer memory 6, where the router stepped off
                                       M5 although the bus is held to M2-M5 (0 um in run 011);
                                       make fabric-check, added after the release run, fails on it
=====================================  ===============================================================

5 Not covered
=============

The DRC deck judges a sample of the die's windows (a fifth of its 522
windows of 10 um); the V6 spacing and M6 width of the supply grid were
also checked over the whole routed database by a scratch probe, which is
not a sign-off check. No capture cycle of the scan chains is simulated. The
power and drop rest on typical-only macro models with the power of the
specification added to each macro, so they are estimates.
