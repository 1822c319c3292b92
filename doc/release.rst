..
   ============================================================================
   release.rst
   Release record of version 1.0
   ============================================================================

==================================
Wasaga-DEMOD release 1.0
==================================

1 Release
=========

Release 1.0 of Wasaga-DEMOD is commit 80039dc. It holds the RTL of commit
117a9e4 (EQ_TAPS = 3, with the fixes for findings R15, R18 and R19), the flow
that builds the layout of run 011 on the frozen outline (core 278.370 x
173.880 um, die 280.530 x 176.040 um), the committed views of that layout
and the sign-off configuration. Later commits add the records of the
release run and documents only.

2 Release run
=============

The release run (run 012) cloned commit 80039dc into a new folder with an
empty build/, ran ``make layout views`` and then
``make signoff SIGNOFF_FLAGS=--record``, which found the layout and views
up to date and went on to the sign-off command and the project's own
checks. The DEF equals that of run 011 byte for byte, and the views equal
the committed ones. The verdict lines are the following.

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

The main figures of the run are given in the following table.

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

3 Views
=======

``make views`` builds the views given in the following table from the
routed layout into build/wasaga_demod/views. The LEF, the two timing models,
the port constraints and the grade script are also committed in views/,
and the sign-off's rebuilt check holds them equal to the built ones (run
012: 6 of 6).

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
against a tolerance of 2 ps. In the release run 2,942 of the 2,948 arcs of
the SS model and 2,943 of the FF model agree. The hold arcs of
cfg_awvalid, cfg_wvalid and cfg_wstrb[1] lie 4.3 to 5.1 ps (SS) and 2.3 to
2.6 ps (FF) above the block's own, which is pessimistic for the chip.
``make model-check-fault`` shows the check failing on a copy with one arc
moved by 5 ps, on a copy without the dec\_ arcs and on a cut file.

4 Open items
============

The open items stand in signoff/pending, each with its figure and reason,
as given in the following table.

=====================================  ===============================================================
Row                                    Figure and reason
=====================================  ===============================================================
wasaga_demod:drc:rule/M6.W.2           8 markers: M6 straps of the 32x46 register-file grid are
                                       0.864 um wide, over the 0.640 um maximum width of M6
wasaga_demod:drc:rule/V6.S.1-2-3       26 markers: V6 cuts 32 nm apart at the east halo edge of
                                       correlator slice 6, where a core M7 strap meets the
                                       correlator grid's edge
vss_drop_share                         VSS drop 1.29 % against the block's 1.0 % share of the 2 %
                                       limit (specification, section 9.2); the 2 % limit passes
timing_model_check                     hold arcs of cfg_awvalid, cfg_wvalid and cfg_wstrb[1]
                                       4.3 to 5.1 ps (SS) and 2.3 to 2.6 ps (FF) pessimistic against
                                       the 2 ps tolerance
=====================================  ===============================================================

The two DRC rows were added after the release run, so its verdict is FAIL
rather than OPEN. Both DRC faults lie in flow/power_grid.tcl and need a new
layout and a whole sign-off run.

5 Not covered
=============

The DRC deck judges a sample of 105
of 522 windows. No capture cycle of the scan chains is simulated. The power
and drop rest on typical-only macro models with the power of the
specification added to each macro, so they are estimates.
