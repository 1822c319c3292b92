..
   ============================================================================
   release.rst
   Release records of versions 1.3 and 1.4
   ============================================================================

==================================
Wasaga-DEMOD releases 1.3 and 1.4
==================================

1 Release 1.3
=============

Release 1.3 of Wasaga-DEMOD is commit db60216. It is release 1.2 (commit
9601457, run 018) with a base that a metal-only change can use:

- the low half of ID, the layout revision (0x0001), comes from tie cells
  behind the layout_revision wrapper, with a tie of the other value kept
  beside each bit, so that the metal layers alone can move any bit (commit
  ff9a6a7, the one RTL change of the release);
- 69 groups of spare cells, 1,242 cells with 69 hold ties, placed by
  flow/spares.tcl after the scan chains are stitched (specification,
  section 8.8), with one flip-flop of each group on clk_cfg (run 020).

The outline, pins, constraints and every limit are unchanged. The layout
was placed, clocked and routed anew, since the spare cells and the ties
move every cell a little.

2 Release run of 1.3
====================

The release run (run 021) cloned commit db60216 into a new folder with an
empty build/ and ran ``make signoff SIGNOFF_FLAGS=--record``, which built
synthesis, the layout and the views at 6 threads, ran the sign-off command
with 4 jobs and then the project's own checks. The DEF equals that of the
layout judged before the run (run 020) byte for byte (md5 db387093...),
and the views equal the committed ones. The target took 5,690 s and ended
with exit 0. The sign-off command ended SIGNOFF PASS with 29 checks passed
(frozen, antenna, levels, faults and record not applicable), and every own
check passed. Its check lines, the worst paths of each clock and the own
checks' lines are given in the record of run 021; the last lines are the
following.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1922 s
   PASS  drc          3 of 3 items passed, 3982 s
   PASS  routing      6 of 6 items passed, 5184 s
   SIGNOFF PASS wasaga_demod: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 856 of 138988 cells, 0.62% against a limit of 25.0%
   PASS fabric bus: 3912 nets, all wire on M2-M5
   138 spare flip-flops out of the chains, 0 of them in use
   PASS chain trace: 16 chains, 20854 flip-flops
   PASS scan shift: 16 chains, 2852 shifts, 24794 bits compared
   xcheck: PASS, 215385 samples of control outputs known after reset, 12 writes, 600 reads
   model check: PASS 2948 arcs within 2 ps       (SS model)
   model check: PASS 2948 arcs within 2 ps       (FF model)

The worst set-up path at SS is that of clk_core, +32.8 ps, from the step
count of the CORDIC in u_freq to its x register (AO222 operand selection
and a 22-bit MAJx2 carry). clk_cfg's is +57.1 ps, from cfg_awaddr[4] (900
ps budget) through the write decode into a carrier entry, and clk_fab's
+276.0 ps. The worst hold at FF is +5.7 ps on a fabric input
(fab_in_data[49]), +6.1 ps on a clk_core scan link and +6.3 ps on the
cfg_wready output. The main figures are given in the following table beside
those of release 1.2.

=====================================  =====================  =====================
Figure                                 Run 018 (release 1.2)  Run 021 (release 1.3)
=====================================  =====================  =====================
Verdict of the sign-off command        SIGNOFF PASS           SIGNOFF PASS
Cells after synthesis                  99,505                 99,346
Standard cells in the layout           137,318                138,988
Spare cells with their hold ties       none                   1,311
Setup slack, worst (func, SS)          +43.7 ps               +32.8 ps
Hold slack, worst (func, FF)           +3.7 ps                +5.7 ps
Static drop VDD / VSS                  0.45 % / 0.62 %        0.45 % / 0.61 %
Power in the workload (TT)             241.9 mW               242.9 mW
Leakage at SS                          1,729.4 uW             1,769.6 uW
Clock insertion max, clk_core          310.2 ps               327.6 ps
Clock skew, clk_core / clk_cfg         34.0 / 24.3 ps         28.2 / 35.6 ps
Trunk share on M6/M7, clk_cfg          95.5 %                 97.9 %
clk_cfg mean arrival to clk_core's     -13.5 ps               +20.4 ps
Cell area                              19,624 um2             19,857 um2
Utilization (sign-off placement)       58.2 %                 58.7 %
Coverage, lines / branches             1993/1999, 780/785     1994/2000, 782/787
Mutants caught, all / control          29/30, 19/20           29/30, 19/20
SLVT share                             0.45 %                 0.62 %
=====================================  =====================  =====================

3 Views
=======

``make views`` builds the views given in the following table from the
routed layout into build/wasaga_demod/views. The LEF, the two timing models,
the port constraints and the grade script are also committed in views/,
and the sign-off's rebuilt check holds them equal to the built ones (run
021: 6 of 6). The LEF and port constraints are those of release 1.0, since
the outline, pins and constraints did not change; the two models are new,
written from the layout with the spare cells.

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
model agree; the largest difference is -1.64 ps (SS) and -1.80 ps (FF), on
the set-up arc of fab_in_data[88]. The check tables are set on the timer's
check times at transitions of 0, so the compared point tests the writer's
steps in transition rather than the anchor itself. The model step stops
on a check arc without a time and on a line that it cannot read; both were
seen to fail so.
``make model-check-fault`` shows the check failing on a copy with one arc
moved by 5 ps, on a copy without the dec\_ arcs and on a cut file.

4 Release 1.4, not yet released
===============================

Release 1.4 is the metal-only change of STATUS.symbol_lost and layout
revision 2 on the routed database of release 1.3. Its source patch, ECO
script and configuration are in the repository, and run 022 built and
judged it on the build of release 1.3: the change takes 16 spare cells and
no other cell changes, the own checks all pass on the patched build, and
the sign-off command passed 29 checks and failed frozen (wires above M4
that the router changed) and record (no row yet). Until a release run of
both releases from a clean checkout ends SIGNOFF PASS for both, release
1.4 is not signed off, and signoff/pending lists what is open.

5 Open items of 1.3
===================

signoff/pending holds no item of release 1.3: no item of the sign-off
command or of the project's checks is open. The weaknesses that no check
fails are listed in the README.

6 Not covered
=============

The DRC deck judges a sample of the die's windows (a fifth of its 522
windows of 10 um). No capture cycle of the scan chains is simulated. The
power and drop rest on typical-only macro models with the power of the
specification added to each macro, so they are estimates. The spare cells
are checked to be placed, clocked and held, not used; their use is the
change of release 1.4.
