..
   ============================================================================
   release.rst
   Release records of versions 1.3, 1.4, 2.0 and 2.1
   ============================================================================

===========================================
Wasaga-DEMOD releases 1.3, 1.4, 2.0 and 2.1
===========================================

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

4 Release 1.4
=============

Release 1.4 of Wasaga-DEMOD is commit 846b63f. It is release 1.3 with
its first metal-only change: STATUS bit 1 (symbol_lost, RW1C) reports the
loss of a held interpolant in u_farrow, and the layout revision moves to 2,
so ID reads 0x5744_0002 (interface document, section 6.4). The RTL, bench
and model change is the patch eco/symbol_lost.patch, which make applies to
a copy of the sources under build/. The layout change is made on the
routed database of release 1.3, which make rebuilds from its own scripts
byte for byte (DEF md5 db387093...), in three stages:

- flow/eco_edit.tcl with eco/symbol_lost.tcl reconnects 18 spare cells of
  eight groups and the two revision ties, and no other cell;
- flow/eco_route.tcl routes the changed nets on M2 to M4 in a session in
  which every other net near them is held as fixed shapes;
- flow/eco_splice.py adds those wires to the edited DEF, and
  flow/eco_metal.tcl writes the database, netlist and timing from it.

No cell is added, moved, resized or removed, and every layer from V4 up is
that of release 1.3. A respin for the change pays for the masks of M1, V1,
M2, V2, M3, V3 and M4: each reconnected pin needs a V1 cut with its M1
enclosure, and the flag's way of about 340 um to u_cfg needs routing in
both directions (specification, section 8.8; run 023).

In commit 846b63f, ``make eco-views`` writes the views of release 1.4
from the changed layout into build/wasaga_demod_eco1/views, and eco/views
holds the committed copies that the change's rebuilt check compares;
release 2.0 removes both. Its LEF
abstract has the pins and obstructions of release 1.3 in another order,
and its port constraints and grade script are those of release 1.3. The
two timing models are written from the changed layout.

5 Release run of 1.3 and 1.4
============================

The release run of both releases (run 024) cloned commit 846b63f into a
new folder with an empty build/ and ran ``make signoff
SIGNOFF_FLAGS=--record``. It built synthesis, the layout and the views of
release 1.3, the patched copy, its synthesis, the change and its views,
all at 6 threads, ran the sign-off command on the configuration of
release 1.3 with the own checks of both releases beside it, and then the
sign-off command on the change's configuration, each with 4 jobs. The DEF
of release 1.3 equals that of run 021 byte for byte (md5 db387093...), and
that of release 1.4 equals the layout of run 023 (md5 adf00836...). The
views of both equal the committed ones. The target took 9,985 s and
ended with exit 0.

Both configurations ended SIGNOFF PASS, and every own check of both passed
on its own database. The change's frozen, timing, routing and goals lines
and the verdicts of both are the following; the record of run 024 gives
every check line. The frozen check found 0 changes in the base layers,
pins, ports, outline and each layer from V4 to M9, and the goals 0 cells
added, removed or moved.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 426 s
   PASS  slack        36 of 36 items passed, 1387 s
   PASS  routing      6 of 6 items passed, 4845 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS wasaga_demod-eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS wasaga_demod: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst set-up path of each clock at SS and the worst hold path at FF
of release 1.4, from the command's path reports of mode func, are given in
the following table.

=========  =====  ====================================  ====================================  ========
Clock      Check  Start                                 End                                   Slack
=========  =====  ====================================  ====================================  ========
clk_core   setup  u_freq.u_cordic.step[2]               u_freq.u_cordic.x[22]                 +32.8 ps
clk_cfg    setup  cfg_araddr[4]                         u_cfg.read_data[1]                    +40.3 ps
clk_fab    setup  u_fab.g_slice[0].second_data[57]      fab_out_data[57]                      +276.0 ps
clk_core   hold   u_corr.u_peak.last_metric[12][2]      u_corr.u_peak.last_metric[18][2]/SI   +6.1 ps
clk_cfg    hold   u_cfg.response_valid                  cfg_wready                            +6.3 ps
clk_fab    hold   fab_in_data[49]                       u_fab.g_slice[0].first_data[49]       +5.7 ps
=========  =====  ====================================  ====================================  ========

The change leaves the paths of release 1.3 as they were, except the read
of STATUS bit 1, which is now the worst clk_cfg set-up path. It starts at
the 900 ps input budget of cfg_araddr[4], runs through the read decode and
selection of u_cfg, and passes the new OR2x2 (spare_g01_OR2x2_0) in front
of the buffer that drives the read multiplexer. It binds at +40.3 ps,
where the base's worst clk_cfg path, the write decode into a carrier
entry, stays at +57.1 ps. The clk_core set-up path is the CORDIC rotation
of u_freq, as in release 1.3. The three flip-flops of the flag have 288
to 450 ps of set-up margin at SS and 12 to 69 ps of hold margin at FF, in
the extraction of the flow's last stage. The last cells of the path are the
following.

.. code-block:: text

   Startpoint: cfg_araddr[4] (input port clocked by clk_cfg)
   Endpoint: u_cfg.read_data[1]$_DFFE_PP_
                              0.9000    1.2870 ^ input external delay
     1    3.1735    0.0302    0.0621    1.8537 v _156006_/Y (AO332x2_ASAP7_75t_L)
     1    0.9468    0.0148    0.0287    1.9868 v _156032_/Y (AO21x1_ASAP7_75t_L)
     1    0.6757    0.0112    0.0287    2.0155 v spare_g01_OR2x2_0/Y (OR2x2_ASAP7_75t_L)
     1    5.0147    0.0223    0.0382    2.0537 v rebuffer26922/Y (BUFx4_ASAP7_75t_L)
     1    0.5396    0.0135    0.0350    2.0887 v _156033_/Y (AO22x1_ASAP7_75t_L)
                    0.0093    0.0001    2.1580 v u_cfg.read_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        2.1983   data required time
                                        0.0403   slack (MET)

The own checks of release 1.4 read its database, netlist and patched
sources. Their lines are the following.

.. code-block:: text

   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 856 of 138988 cells, 0.62% against a limit of 25.0%
   PASS fabric bus: 3912 nets, all wire on M2-M5
   138 spare flip-flops out of the chains, 3 of them in use: spare_g01_SDFHx1_0 spare_g32_SDFHx1_0 spare_g59_SDFHx1_0
   PASS chain trace: 16 chains, 20854 flip-flops
   PASS scan shift: 16 chains, 2852 shifts, 24794 bits compared
   xcheck: PASS, 215385 samples of control outputs known after reset, 12 writes, 600 reads
   model check: PASS 2948 arcs within 2 ps       (SS model)
   model check: PASS 2948 arcs within 2 ps       (FF model)

The main figures of the two releases are given in the following table.

=====================================  =====================  =====================
Figure                                 Run 024 (release 1.3)  Run 024 (release 1.4)
=====================================  =====================  =====================
Verdict of the sign-off command        SIGNOFF PASS           SIGNOFF PASS
Cells after synthesis                  99,346                 99,796
Standard cells in the layout           138,988                138,988
Spare cells in use                     0                      18 of 1,242
Setup slack, worst (func, SS)          +32.8 ps               +32.8 ps
clk_cfg setup slack (func, SS)         +57.1 ps               +40.3 ps
Hold slack, worst (func, FF)           +5.7 ps                +5.7 ps
Static drop VDD / VSS                  0.45 % / 0.61 %        0.45 % / 0.61 %
Power in the workload (TT)             242.9 mW               242.9 mW
Wire length                            836,683 um             837,123 um
Clock skew, clk_core / clk_cfg         28.2 / 35.6 ps         28.2 / 35.6 ps
Trunk share on M6/M7, clk_cfg          97.9 %                 97.9 %
Coverage, lines / branches             1994/2000, 782/787     2004/2010, 786/791
Mutants caught, all / control          29/30, 19/20           29/30, 19/20
Chains, flip-flops traced              16, 20,854             16, 20,854
=====================================  =====================  =====================

The cells after synthesis are those of each configuration's own synthesis
of its sources; the layout of release 1.4 holds the cells of release 1.3.

6 Open items
============

signoff/pending holds no item of release 1.3 or 1.4. The weaknesses that
no check fails are listed in the README. Those of release 1.4 are the
three spare flip-flops in use, which are on no scan chain, the loss of a
pending interpolant that symbol_lost does not report, and three faults of
one net's own wires that the router's wiring check finds in the change
(run 023).

7 Not covered
=============

The DRC deck judges a sample of the die's windows (a fifth of its 522
windows of 10 um). No capture cycle of the scan chains is simulated, and
the flag logic of release 1.4 is outside the chains. The power and drop
rest on typical-only macro models with the power of the specification
added to each macro, so they are estimates. Release 1.4 is one metal-only
change; the 1,224 spare cells that it leaves free are only checked to be
placed, clocked and held.

8 Release 2.0
=============

Release 2.0 of Wasaga-DEMOD is commit 9d2f40f, a full-layer revision on
the frozen outline. Release 1.4's change is ordinary source in it, with
the fixes of review findings F1 and F4: STATUS.symbol_lost is set by every
held or pending interpolant that u_farrow replaces, the two clk_core
registers of the event take the core reset, u_cfg clears the flag while
the core's synchronized reset is active, and ID reads 0x5744_0003
(interface document, section 6.4). The change's make targets, sign-off
configuration and views are gone, so the release has one configuration,
signoff/wasaga_demod.toml. Releases 1.3 and 1.4 are rebuilt from commit
846b63f, whose ``make signoff`` runs both (run 024).

The layout was built anew from synthesis, with these changes of the flow:

- the fabric bus keeps to M2 to M5 from global routing on, the nets that
  cross the burst buffers in the bus span held to M6 and M7 (floorplan
  document, section 3.4; F3);
- detailed routing, the repair on extracted wires and fill end with no
  router marker and no fault of a net's own wires by the router's wiring
  check;
- the clock tree is built without BUFx4 at a transition aim of 36 ps, a
  gate drives its registers itself where its computed transition at SS
  stays within 40 ps, and the clock report gives the trunk-share budget
  from pin count and length (floorplan document, section 9; F2);
- 64 groups of spare cells are placed on the new placement, one of them
  inside a macro channel, with the revision ties for revision 3
  (integration notes, section 11).

The LEF abstract, the port constraints and the grade script equal those
of releases 1.3 and 1.4 byte for byte, so the pins, their geometry and the
outline are unchanged. The two timing models are written from the new
layout. The metal-only stages stay for a change on the spare cells of
revision 3, and the trial of run 026 moved the revision ties from 3 to 4
through them, with the sign-off command's frozen and routing checks
passing.

9 Release run of 2.0
====================

The release run (run 027) cloned commit 9d2f40f into a new folder with an
empty build/ and ran ``make signoff SIGNOFF_FLAGS=--record``, which built
synthesis, the layout and the views at 6 threads, ran the sign-off command
with 4 jobs and the project's own checks beside it. The DEF equals that of
the layout judged before the run byte for byte (md5 67dd31d0...), and the
views equal the committed ones. The target took 5,079 s and ended with exit
0. The sign-off command ended SIGNOFF PASS, and every own check passed. Its
check lines and the own checks' lines are the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 176 s
   PASS  crossings    6 of 6 items passed, 211 s
   PASS  grid         7 of 7 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  coverage     4 of 4 items passed, 278 s
   PASS  placement    4 of 4 items passed, 744 s
   PASS  bench        17 of 17 items passed, 756 s
   PASS  lvs          7 of 7 items passed, 1301 s
   PASS  power        5 of 5 items passed, 1562 s
   PASS  parasitics   3 of 3 items passed, 1656 s
   PASS  electrical   13 of 13 items passed, 1656 s
   PASS  slack        36 of 36 items passed, 1661 s
   PASS  corners      11 of 11 items passed, 1661 s
   PASS  rtl          7 of 7 items passed, 1832 s
   PASS  macros       15 of 15 items passed, 1885 s
   PASS  ir           2 of 2 items passed, 2335 s
   PASS  gatesim      24 of 24 items passed, 2414 s
   PASS  drc          3 of 3 items passed, 3403 s
   PASS  mutants      2 of 2 items passed, 3878 s
   PASS  exceptions   3 of 3 items passed, 4112 s
   PASS  constrained  19 of 19 items passed, 4112 s
   PASS  clocks       22 of 22 items passed, 4113 s
   PASS  sdc          24 of 24 items passed, 4113 s
   PASS  routing      6 of 6 items passed, 4360 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS wasaga_demod: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 543 of 141757 cells, 0.38% against a limit of 25.0%
   PASS fabric bus: 4334 nets, all wire on M2-M5
   128 spare flip-flops out of the chains, 0 of them in use
   PASS chain trace: 16 chains, 20857 flip-flops
   PASS scan shift: 16 chains, 2852 shifts, 24791 bits compared
   xcheck: PASS, 214728 samples of control outputs known after reset, 12 writes, 601 reads, 3 STATUS reads
   model check: PASS 2948 arcs within 2 ps       (SS model)
   model check: PASS 2948 arcs within 2 ps       (FF model)

The worst set-up path of each clock at SS and the worst hold path at FF of
the release run are given in the following table, from the sign-off
command's timing reports.

=========  =====  ====================================  ====================================  ========
Clock      Check  Startpoint                            Endpoint                              Slack
=========  =====  ====================================  ====================================  ========
clk_core   setup  u_freq.weight_operand[0]              u_freq.weighted_sum[32]               +42.7 ps
clk_cfg    setup  cfg_araddr[5]                         u_cfg.read_data[7]                    +71.1 ps
clk_fab    setup  u_sync_fab.third_stage                u_fab.g_slice[0].first_data[1]        +215.8 ps
clk_core   hold   u_freq.partial_imag_sum[9]            u_farrow.delay_sample[0][12]          +6.4 ps
clk_cfg    hold   u_cfg.g_carrier[10].size_q[1]         u_cfg.g_carrier[20].size_q[1]         +7.1 ps
clk_fab    hold   fab_in_data[4]                        u_fab.g_slice[0].first_data[4]        +5.4 ps
=========  =====  ====================================  ====================================  ========

The clk_core set-up path is the weighted sum of the frequency estimator,
a carry chain of MAJx2 cells. Its launch clock arrives 326.1 ps after the
edge at the pin (late), and its capture register, behind the estimator's
weight gate, 251.1 ps after the next edge (early), so the clock tree takes
75.0 ps of the cycle, 12.3 ps of which the reconvergence credit returns.
Its excerpt follows.

.. code-block:: text

   Startpoint: u_freq.weight_operand[0]$_DFF_P_ (clocked by clk_core)
   Endpoint: u_freq.weighted_sum[32]$_DFF_P_ (clocked by clk_core)
     0.3240 ^ clkbuf_leaf_162_clk_core/Y (BUFx16f_ASAP7_75t_L)
     0.4020 v u_freq.weight_operand[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.4753 v _144187_/Y (MAJx2_ASAP7_75t_L)
     0.7260 v _148157_/Y (MAJx2_ASAP7_75t_L)
     1.1340 ^ _172539_/Y (MAJx2_ASAP7_75t_L)
     1.1739 v u_freq.weighted_sum[32]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
     slack (MET) 0.0427

The worst clk_cfg set-up path is the read of a configuration word from
the AXI address port, +71.1 ps against +40.3 ps in release 1.4, whose
STATUS read went through the spare cells. The hold paths are bound by the
hold repair's margin at FF: the worst, +5.4 ps, is a fabric input port
into its stage-one register.

The figures of release 2.0 are set beside those of release 1.4 in the
following table.

==========================================  ==================  ==================
Figure                                      Release 1.4         Release 2.0
                                            (run 024)           (run 027)
==========================================  ==================  ==================
Setup, worst (func, SS)                     +32.8 ps              +42.7 ps
Hold, worst (func, FF)                      +5.7 ps                +5.4 ps
Cells after synthesis                       99,796                  99,469
Wire length                                 837,123 um          854,216 um
Utilisation of the core (sign-off)          58.7 %                  58.9 %
Power in the workload (TT)                  242.9 mW              243.5 mW
Leakage (sign-off corner)                   3.175 mW              3.171 mW
Static IR drop, worst rail                  0.61 %              0.61 %
clk_core latest sink (clock report)         329.7 ps            341.7 ps
clk_cfg trunk share on M6 and M7            97.9 %              98.2 %
Spare cells free                            1,224               1,152
Fabric bus wire outside M2-M5               0                   0
Router markers, faults of own wires         0 held, 3 faults    0, 0
==========================================  ==================  ==================

10 Open items of release 2.0
============================

signoff/pending holds no item of release 2.0. The clk_core tree is not of fixed depth (8 to 10 stages),
and its latest sink keeps 8.3 ps of the 350 ps insertion limit against an
aim of 30 ps; three attempts are given in record 025. The repair stage
routed one bus net again, which stepped onto M6 beside the pin edge of
burst buffer 6. No block-level run produces a pending-register
loss of u_farrow, which the Farrow unit bench alone shows.

11 Not covered in release 2.0
=============================

The DRC deck judges a sample of the die's windows. No capture cycle of the
scan chains is simulated. The power and drop rest on typical-only macro
models with the power of the specification added to each macro. The 1,152
spare cells are only checked to be placed, clocked and held, and the
metal-only stages were tried on the revision ties alone.

12 Release 2.1
==============

Release 2.1 of Wasaga-DEMOD is commit f7004ff, a full-layer revision on
the frozen outline. It mends six faults at the ports, each with a directed
scenario in the testbench that fails on the release 2.0 RTL:

- a replay's final sample is never aborted, and the length taken at the
  replay's start is held for every sample, so a disable at the end of a
  replay neither adds a symbol with a second dec_last nor takes dec_last
  away (commit 3a06260, reconfigure run);
- the timing statistic and the correlator forward their carrier words to
  samples of the same carrier 1 to 3 cycles apart, which a slot jump can
  bring (commit df912c8, slot_jump run);
- the first data symbol that reaches the block after a lost symbol 24
  carries dec_first and the header and frees the record (commit 3c53149,
  simultaneous run);
- queued bursts of a cancelled carrier leave one every second cycle, and
  the detection hold ends at n_peak + 2L + 47 (commit 5a815c6, delays and
  reconfigure runs).

The clock report judges skew as the specification defines it (section
8.6): spread of late arrivals within 40 ps, derate spread below the first
branch, their sum and the worst pair of sinks, each against the 80 ps
limit (commit 801c79a). The crossing entries name the registers behind
each reset bypass, and the shift-mode note says what the SDC does (commits
7e14772 and 2a705e7). The layout flow was changed where the larger netlist
(104,060 cells by the sign-off command's count) stopped it: the tree bound
at the spread budget, lone buffers under late gates taken out on global
routes, driver sizing after the repair rounds and a 6 % data transition
margin in them (commits 46cbf56 and 3bd2a1b, record 028). The ties keep
revision 3, so ID reads 0x5744_0003 as in release 2.0.

13 Release run of 2.1
=====================

The release run (run 029) cloned commit f7004ff into a new folder with an
empty build/ and ran ``make signoff SIGNOFF_FLAGS=--record``. The layout's
DEF equals that of the layout judged before the run byte for byte (md5
41b2e1ab...), and the views equal the committed ones. The sign-off command
ended **SIGNOFF PASS** (28 checks passed; lock, frozen, antenna, levels,
faults and record not applicable, the lock because the run's folder has no
copy of the locked limits beside it, which the repository's own lock run
passed). Every own check passed but the clock report, which fails the
clk_core insertion delay (352.0 ps against 350 ps), so the target ended
with exit 1. Record 029 gives the check lines, the worst paths and two
earlier starts that did not end. The figures of release 2.1 are set beside
those of release 2.0 in the following table.

==========================================  ==================  ==================
Figure                                      Release 2.0         Release 2.1
                                            (run 027)           (run 029)
==========================================  ==================  ==================
Setup, worst (func, SS)                     +42.7 ps            +22.9 ps
Hold, worst (func, FF)                      +5.4 ps             +6.0 ps
Cells after synthesis                       99,469              104,060
Wire length                                 854,216 um          892,229 um
Utilisation of the core (sign-off)          58.9 %              60.8 %
Power in the workload (TT)                  243.5 mW            246.0 mW
Static IR drop, worst rail                  0.61 %              0.61 %
clk_core latest sink (clock report)         341.7 ps            352.0 ps
clk_core skew (clock report)                43.1 ps (old        79.2 ps (section
                                            definition)         8.6 definition)
Spare cells                                 1,152 and 64 ties   1,170 and 65 ties
Fabric bus wire outside M2-M5               0                   0
==========================================  ==================  ==================

14 Open items of release 2.1
============================

signoff/pending holds one project item: the latest clk_core sink arrives
at 352.0 ps, 2.0 ps over the 350 ps insertion limit of the specification
(section 8.4); three attempts are given in record 028. The clk_core derate
spread below the first branch is 45.8 ps against its 35 ps budget, which
the skew of 79.2 ps still holds within 80 ps. The tree is not of fixed
depth (10 and 11 stages), and the 30 ps margin aim under the insertion
limit is missed. Synthesis gives 104,060 cells against the plan of
100,000 (EQ_TAPS = 3, the smallest build); the size check passes. The
utilization at the floorplan is 51.4 % against the 50 % of the frozen
outline. ID does not tell release 2.1 from release 2.0. The repair stage
routed two bus nets again. No block-level run produces a pending-register
loss of u_farrow, and no mutant of the loss flag is drawn.

15 Not covered in release 2.1
=============================

The DRC deck judges a sample of the die's windows (105 of 522). No capture
cycle of the scan chains is simulated. The power and drop rest on
typical-only macro models with the power of the specification added to
each macro. The macro clock rehang of the tree stage did not act on the
release placement. The metal-only stages were tried on the revision ties
alone, on the development build of the release layout.

16 Release 2.2
==============

Release 2.2 of Wasaga-DEMOD is commit 97686ab, a full-layer revision on
the frozen outline with the RTL and the netlist of release 2.1. The clock
report of release 2.1 failed the clk_core insertion delay (352.0 ps
against 350 ps), because the tree builder took the clk_core registers of
its larger netlist 10 and 11 stages from the pin. Release 2.2 builds the
clock trees of BUFx12f, BUFx16f and BUFx24 alone, with a BUFx24 root,
which takes them 8 to 10 stages deep; the macro clock buffers are hung on
the nets above the leaf buffers by the distance of their drivers, two a
net at most; and the sizing at global routing takes up to eight rounds
(commit 3cd7f6c, record 030). The flow builds at 8 threads by default,
the count at which the release layout was made (commit 97686ab). The
ports, the register map and the behaviour are those of release 2.1, and
the ties keep revision 3, so ID reads 0x5744_0003.

17 Release run of 2.2
=====================

The release run (run 031) cloned commit 97686ab into a new folder with an
empty build/ and ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads.
The layout's DEF equals that of the layout judged before the run byte for
byte (md5 c9bb8bc2...), and the views equal the committed ones. The
sign-off command ended **SIGNOFF PASS** (29 checks passed, the lock among
them; frozen, antenna, levels, faults and record not applicable). Every
own check passed, the clock report included, and the target ended with
exit 0. Record 031 gives the check lines and the worst paths. The figures
of release 2.2 are set beside those of release 2.1 in the following table.

==========================================  ==================  ==================
Figure                                      Release 2.1         Release 2.2
                                            (run 029)           (run 031)
==========================================  ==================  ==================
Setup, worst (func, SS)                     +22.9 ps            +27.1 ps
Hold, worst (func, FF)                      +6.0 ps             +4.0 ps
Cells after synthesis                       104,060             104,060
Wire length                                 892,229 um          899,185 um
Utilisation of the core (sign-off)          60.8 %              60.6 %
Power in the workload (TT)                  246.0 mW            246.4 mW
Static IR drop, worst rail                  0.61 %              0.61 %
clk_core latest sink (clock report)         352.0 ps            320.4 ps
clk_core skew (clock report)                79.2 ps             76.6 ps
clk_core stages from the pin                10 and 11           8 to 10
Spare cells                                 1,170 and 65 ties   1,170 and 65 ties
Fabric bus wire outside M2-M5               0                   0
==========================================  ==================  ==================

18 Open items of release 2.2
============================

No item stands in signoff/pending. The 30 ps margin aim under the
clk_core insertion limit is missed by 0.4 ps (29.6 ps). The derate spread
below the first branch is 44.2 ps on clk_core and 41.3 ps on clk_cfg
against its 35 ps budget, which the skews of 76.6 and 70.1 ps still hold
within 80 ps. The tree is not of fixed depth (8 to 10 stages). Synthesis
gives 104,060 cells against the plan of 100,000 (EQ_TAPS = 3, the
smallest build); the size check passes. The utilization at the floorplan
is 51.4 % against the 50 % of the frozen outline. ID does not tell release
2.2 from releases 2.0 and 2.1. The repair stage routed two bus nets again.
No block-level run produces a pending-register loss of u_farrow, and no
mutant of the loss flag is drawn.

19 Not covered in release 2.2
=============================

The DRC deck judges a sample of the die's windows. No capture cycle of the
scan chains is simulated. The power and drop rest on typical-only macro
models with the power of the specification added to each macro. The macro
clock rehang of the tree stage did not act on the release placement. The
metal-only stages were last run on the layout of release 2.1 (commit
f7004ff, record 029) and not on that of release 2.2.
