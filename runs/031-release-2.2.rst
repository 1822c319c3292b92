..
   ============================================================================
   031-release-2.2.rst
   Release run of release 2.2
   ============================================================================

==================================
031 Release run of release 2.2
==================================

1 Run
=====

The release run cloned commit 97686ab into a new folder beside the
repository, with an empty build/, at 19:50 and ran ``make signoff
SIGNOFF_FLAGS=--record`` at the default of 8 threads. Synthesis, the
layout, the hand-off views and the own checks took about 18 minutes; the
DEF (md5 c9bb8bc2...) equals that of the layout of record 030, and the
six committed views equal the ones built. The sign-off command ran with 4
jobs, the own checks beside it, and ended with **SIGNOFF PASS** after
7,478 s; the target ended at 22:10 (8,369 s in all) with exit 0. The lock
check ran in this folder and passed.

The sign-off command's check lines are the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    7 of 7 items passed, 134 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  grid         7 of 7 items passed, 573 s
   PASS  bench        17 of 17 items passed, 1052 s
   PASS  coverage     4 of 4 items passed, 1158 s
   PASS  placement    4 of 4 items passed, 1352 s
   PASS  lvs          7 of 7 items passed, 2258 s
   PASS  electrical   13 of 13 items passed, 2457 s
   PASS  parasitics   3 of 3 items passed, 2464 s
   PASS  slack        36 of 36 items passed, 2473 s
   PASS  corners      11 of 11 items passed, 2473 s
   PASS  rtl          7 of 7 items passed, 2532 s
   PASS  power        5 of 5 items passed, 2911 s
   PASS  gatesim      24 of 24 items passed, 4598 s
   PASS  macros       15 of 15 items passed, 4750 s
   PASS  ir           2 of 2 items passed, 5215 s
   PASS  drc          3 of 3 items passed, 6103 s
   PASS  exceptions   3 of 3 items passed, 6112 s
   PASS  constrained  19 of 19 items passed, 6114 s
   PASS  clocks       22 of 22 items passed, 6115 s
   PASS  sdc          24 of 24 items passed, 6115 s
   PASS  routing      6 of 6 items passed, 7211 s
   PASS  mutants      2 of 2 items passed, 7478 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=2 bench_cycles_per_estimate=256 synth_cells=1.0406e+05 die_area_um2=49385 core_area_um2=48403 cell_area_um2=20791 wire_length_um=8.9918e+05 power_mw=246.45 period_ns=1 setup_slack_ns=0.02711 hold_slack_ns=0.003952 timed_endpoints=91143 exceptions=8 excepted_endpoints=9605 max_delays_ns=9.111
   SIGNOFF PASS wasaga_demod: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures were written to runs/signoff.csv by ``--record``. Other item
lines of the run, quoted from its report:

.. code-block:: text

   size/cells          1.0242e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   electrical/slew     0 pins over; worst load_slew52336/A 0.06267 ns (at most 0.07) (func and shift, SS)
   ir/drop/VDD         0.44957 % (at most 2), 3.15 mV
   ir/drop/VSS         0.615 % (at most 2), 4.3 mV
   drc/deck            ran 258 rules; the deck ran on 105 of the die's 522 windows; 266434 markers
                       lie in 16 rules that stock blocks break too, and are not judged
   coverage/lines      99.707 % (at least 90), 2044 of 2050 covered
   coverage/branches   99.389 % (at least 90), 813 of 818 covered
   mutants/all         96.667 % (at least 85), 29 of 30 caught
   mutants/control     95 % (at least 70), 19 of 20 caught
   rtl/registers       21816 of 21830 registers' next states proved equal to the RTL
   power/total         246.4 mW on the run test=workload, mode func, corner TT
   placement           utilisation 60.6 %, 147,653 placed cells, cell area 20,790.9 um2

The worst set-up path of each clock at SS and the worst hold path at FF,
from the sign-off command's timing reports of mode func, are given in the
following table.

=========  =====  ==========================================  ==============================================  ========
Clock      Check  Startpoint                                  Endpoint                                        Slack
=========  =====  ==========================================  ==============================================  ========
clk_core   setup  u_track.u_nco.accumulator_next[10]          u_track.u_nco.sine_next[5]                      +27.1 ps
clk_cfg    setup  cfg_araddr[3]                               u_cfg.read_data[10]                             +56.5 ps
clk_fab    setup  u_sync_fab.third_stage                      u_fab.g_slice[3].u_gate_second.u_cell           +256.4 ps
clk_core   hold   u_farrow.position_slot[5][1]                u_farrow.position_slot[6][1]                    +4.0 ps
clk_cfg    hold   u_cfg.g_carrier[16].length_q[8]             u_cfg.g_carrier[19].length_q[8]                 +6.8 ps
clk_fab    hold   fab_in_data[18]                             u_fab.g_slice[0].first_data[18]                 +4.0 ps
=========  =====  ==========================================  ==============================================  ========

The clk_core set-up path runs from the NCO's accumulator through a chain
of repair buffers into its sine register. Its launch register hangs
behind u_track clock gate 12 (u_track.g_gate[12]), 9 stages from the pin,
and its clock pin is reached 314.4 ps after the edge (late). The hold paths are
bound by the hold repair's margin at FF.

2 Own checks
============

The own checks gave the following lines.

.. code-block:: text

   PASS skew, spread, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 389 of 147653 cells, 0.26% against a limit of 25.0%
   PASS fabric bus: 4239 nets, all wire on M2-M5
   130 spare flip-flops out of the chains, 0 of them in use
   PASS chain trace: 16 chains, 21821 flip-flops
   PASS scan shift: 16 chains, 2990 shifts, 26035 bits compared
   xcheck: PASS, 214728 samples of control outputs known after reset, 12 writes, 601 reads, 3 STATUS reads
   model check: PASS 2948 arcs within 2 ps       (SS model)
   model check: PASS 2948 arcs within 2 ps       (FF model)

The clock report's tables read as follows (ps).

.. code-block:: text

   clock       regs macro  reg_min reg_mean  reg_max  mac_min mac_mean  mac_max    skew    slew
   clk_core   20766    38    288.0    303.3    320.4    299.8    311.1    318.0    76.6    42.2
   clk_cfg      677     0    296.2    313.6    325.1      0.0      0.0      0.0    70.1    38.6
   clk_fab      517     0    187.4    212.2    216.6      0.0      0.0      0.0    53.7    34.8

   clock      spread  derate     sum   pairs    skew  first_branch
   clk_core     32.4    44.2    76.6    70.3    76.6  clknet_1_0_0_clk_core
   clk_cfg      28.8    41.3    70.1    59.6    70.1  clknet_1_0_0_clk_cfg
   clk_fab      29.2    24.4    53.7    44.7    53.7  clknet_1_0_0_clk_fab
   clk_cfg mean register arrival minus clk_core's: 10.4 ps
   clk_core latest sink 320.4 ps, 29.6 ps under the 350.0 ps limit (aim 30.0 ps)

   clk_core  8 stages: 9536, 9 stages: 10515, 10 stages: 753
   clk_cfg   9 stages: 34, 10 stages: 380, 11 stages: 263
   clk_fab   5 stages: 5, 6 stages: 512

The leakage at SS is 1,802.2 uW in the logic cells and 14.7 uW in the
1,235 spare cells and ties (102.9 and 0.9 uW at FF). The repair stage
routed 2 fabric bus nets again in one round, with no router marker left.

3 Not run
=========

The metal-only stages (``make eco-trial``) were not run on this layout;
they last ran on the layout of release 2.1 (record 029, section 3).
