..
   ============================================================================
   029-release-2.1.rst
   Release run of release 2.1
   ============================================================================

==================================
029 Release run of release 2.1
==================================

1 Run
=====

The release run was started three times on commit f7004ff, each time with
``make signoff SIGNOFF_FLAGS=--record`` in a new clone. Only the third ran
to its end, and its figures are the ones given in this record.

The first start (05:53, empty build/) built synthesis, the layout and the
hand-off views at 6 threads in about 9 minutes, with the DEF (md5
41b2e1ab...) equal to that of the layout judged before the run (record
028) and the views equal to the committed ones. At 06:09 the kernel
stopped the sign-off command for want of memory (a python3 process of 15
GB), after its first nine checks had passed: two more sign-off runs of the
project, on other configurations and folders, ran beside it. The target
ended with exit 2; the own checks had run to their end.

The second start (07:05) ran the sign-off command alone on the same build,
which the target found up to date. It had passed 20 checks, gatesim the
last of them, when the machine was shut down, and its folder was lost with
the machine.

The third start cloned commit f7004ff on a new machine into a new folder
with an empty build/ at 09:44. Synthesis, the layout and the views took
about 9 minutes at 6 threads; the DEF (md5 41b2e1ab...) again equals that
of record 028, and the six committed views equal the ones built. The
sign-off command started at about 09:53 with 4 jobs, the own checks beside
it, and ended at 10:58 (3,982 s) with **SIGNOFF PASS**. The target ended
at 10:59 with exit 1, because the clock report fails (section 2). The
clone lies in a folder with no copy of the locked limits beside it, so the
lock check was not applicable in it; ``signoff run
signoff/wasaga_demod.toml --only lock`` on the repository passed it (2 of
2 items), and ``signoff lock`` ended LOCK PASS.

The sign-off command's check lines are the following.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  crossings    7 of 7 items passed, 168 s
   PASS  design       14 of 14 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  bench        17 of 17 items passed, 429 s
   PASS  lvs          7 of 7 items passed, 639 s
   PASS  coverage     4 of 4 items passed, 1001 s
   PASS  rtl          7 of 7 items passed, 1053 s
   PASS  grid         7 of 7 items passed, 1100 s
   PASS  power        5 of 5 items passed, 1497 s
   PASS  electrical   13 of 13 items passed, 1610 s
   PASS  parasitics   3 of 3 items passed, 1612 s
   PASS  slack        36 of 36 items passed, 1617 s
   PASS  corners      11 of 11 items passed, 1617 s
   PASS  macros       15 of 15 items passed, 1667 s
   PASS  ir           2 of 2 items passed, 1839 s
   PASS  gatesim      24 of 24 items passed, 2202 s
   PASS  drc          3 of 3 items passed, 2844 s
   PASS  exceptions   3 of 3 items passed, 3430 s
   PASS  constrained  19 of 19 items passed, 3431 s
   PASS  clocks       22 of 22 items passed, 3431 s
   PASS  sdc          24 of 24 items passed, 3432 s
   PASS  routing      6 of 6 items passed, 3854 s
   PASS  mutants      2 of 2 items passed, 3982 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_symbol=2 bench_cycles_per_estimate=256 synth_cells=1.0406e+05 die_area_um2=49385 core_area_um2=48403 cell_area_um2=20891 wire_length_um=8.9223e+05 power_mw=245.96 period_ns=1 setup_slack_ns=0.02294 hold_slack_ns=0.006014 timed_endpoints=91143 exceptions=8 excepted_endpoints=9605 max_delays_ns=9.111
   SIGNOFF PASS wasaga_demod: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The figures were written to runs/signoff.csv by ``--record``. Other item
lines of the run, quoted from its report:

.. code-block:: text

   size/cells          1.0242e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   electrical/slew     0 pins over; worst load_slew55550/A 0.06744 ns (at most 0.07) (func and shift, SS)
   ir/drop/VDD         0.44957 % (at most 2), 3.15 mV
   ir/drop/VSS         0.615 % (at most 2), 4.3 mV
   drc/deck            ran 258 rules; 0 markers judged; the deck ran on 105 of the die's 522 windows
   coverage/lines      99.707 % (at least 90), 2044 of 2050 covered
   coverage/branches   99.389 % (at least 90), 813 of 818 covered
   mutants/all         96.667 % (at least 85), 29 of 30 caught
   mutants/control     95 % (at least 70), 19 of 20 caught
   rtl/registers       21816 of 21830 registers' next states proved equal to the RTL
                       (14 of 68404 compare points rest on 20000 random cycles, in u_farrow.u_rail_i)
   placement           utilisation 60.8 %, 145,107 placed cells, cell area 20,890.5 um2

The worst set-up path of each clock at SS and the worst hold path at FF,
from the sign-off command's timing reports of mode func, are given in the
following table.

=========  =====  ==========================================  ==============================================  ========
Clock      Check  Startpoint                                  Endpoint                                        Slack
=========  =====  ==========================================  ==============================================  ========
clk_core   setup  u_track.g_back[11].control[3]               u_track.u_loop_filter.integrator[13]            +22.9 ps
clk_cfg    setup  cfg_araddr[6]                               u_cfg.read_data[10]                             +78.6 ps
clk_fab    setup  u_sync_fab.third_stage                      fab_out_valid                                   +297.5 ps
clk_core   hold   u_corr.u_peak.detect_metric[7]              u_ingress.u_carriers.detect_metric_1[2] (SI)    +6.0 ps
clk_cfg    hold   u_cfg.g_carrier[1].generation_q[2]          u_cfg.g_carrier[0].generation_q[2]              +7.1 ps
clk_fab    hold   u_fab.g_slice[0].second_data[7]             u_fab.g_slice[0].second_data[5]                 +8.0 ps
=========  =====  ==========================================  ==============================================  ========

The clk_core set-up path runs from a control word of the tracking pipe's
back stage 11, through the pipe's carrier select and an AND tree, into the
loop filter's integrator. Its launch register sits behind the clock gate
of stage 10 (333.4 ps after the edge, late), its capture register behind
that of stage 11 (277.6 ps, early), so the tree takes 55.8 ps of the cycle,
30.9 ps of which the reconvergence credit returns. Its excerpt follows.

.. code-block:: text

   Startpoint: u_track.g_back[11].control[3]$_DFF_P_ (clocked by clk_core)
   Endpoint: u_track.u_loop_filter.integrator[13]$_DFF_P_ (clocked by clk_core)
     0.3334 ^ u_track.g_back[11].control[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.4033 ^ u_track.g_back[11].control[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.8042 ^ _132804_/Y (OR2x4_ASAP7_75t_L)
     1.0946 ^ _133086_/Y (AND5x1_ASAP7_75t_L)
     1.2359 v u_track.u_loop_filter.integrator[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.2776 ^ u_track.u_loop_filter.integrator[13]$_DFF_P_/CLK (capture)
     slack (MET) 0.0229

The hold paths are bound by the hold repair's margin at FF. The worst
clk_core one ends on a scan flip-flop's SI pin, whose hold check the timer
keeps in mode func although the mode holds scan_en at 0.

2 Own checks
============

The own checks of the third start gave the following lines; those of the
first start were the same.

.. code-block:: text

   FAIL clk_core insertion delay 352.0 ps over 350.0
   PASS SLVT 595 of 145107 cells, 0.41% against a limit of 25.0%
   PASS fabric bus: 3945 nets, all wire on M2-M5
   130 spare flip-flops out of the chains, 0 of them in use
   PASS chain trace: 16 chains, 21821 flip-flops
   PASS scan shift: 16 chains, 2990 shifts, 26035 bits compared
   xcheck: PASS, 214728 samples of control outputs known after reset, 12 writes, 601 reads, 3 STATUS reads
   model check: PASS 2948 arcs within 2 ps       (SS model)
   model check: PASS 2948 arcs within 2 ps       (FF model)

The clock report fails the clk_core insertion delay alone; its skew table
reads as follows (ps).

.. code-block:: text

   clock      spread  derate     sum   pairs    skew  first_branch
   clk_core     33.3    45.8    79.2    73.1    79.2  clknet_2_0_0_clk_core
   clk_cfg      23.4    32.0    55.4    57.4    57.4  clknet_2_0_0_clk_cfg
   clk_fab       6.1    22.2    28.3    28.1    28.3  clknet_1_0__f_clk_fab
   clk_cfg mean register arrival minus clk_core's: -0.2 ps
   clk_core latest sink 352.0 ps, -2.0 ps under the 350.0 ps limit (aim 30.0 ps)

3 Metal-only stages on the layout
=================================

``make eco-trial`` ran the trial change of record 026 (revision ties 3 to
4) on the development build of the same layout (DEF md5 41b2e1ab...),
before the release run: 6 nets routed on M2 to M4 with 145,666 nets held,
no router marker and no wiring fault, and ``signoff run eco/trial.toml
--only frozen,routing`` passed frozen (14 of 14 items) and routing (6 of
6 items). It was not run again on the release run's build.
