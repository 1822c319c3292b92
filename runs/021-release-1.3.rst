..
   ============================================================================
   021-release-1.3.rst
   Release run of release 1.3
   ============================================================================

==================================
021 Release 1.3
==================================

1 Run
=====

Commit db60216 was cloned into a new folder with an empty build/, and
``make signoff SIGNOFF_FLAGS=--record`` built synthesis, the layout and the
views at 6 threads, ran the sign-off command with 4 jobs, and then the
project's own checks and the leakage report. The DEF equals that of run 020
byte for byte (md5 db387093...), and the views equal the committed ones.
The target took 5,690 s and ended with exit 0.

2 Sign-off
==========

The command took 5,184 s, wrote its figures to runs/signoff.csv and ended
SIGNOFF PASS. Its check lines are the following.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 109 s
   PASS  crossings    6 of 6 items passed, 179 s
   PASS  placement    4 of 4 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 507 s
   PASS  coverage     4 of 4 items passed, 858 s
   PASS  bench        17 of 17 items passed, 903 s
   PASS  lvs          7 of 7 items passed, 1483 s
   PASS  rtl          7 of 7 items passed, 1757 s
   PASS  grid         7 of 7 items passed, 1850 s
   PASS  parasitics   3 of 3 items passed, 1916 s
   PASS  electrical   13 of 13 items passed, 1916 s
   PASS  slack        36 of 36 items passed, 1922 s
   PASS  corners      11 of 11 items passed, 1922 s
   PASS  power        5 of 5 items passed, 2009 s
   PASS  gatesim      24 of 24 items passed, 2103 s
   PASS  macros       15 of 15 items passed, 2675 s
   PASS  ir           2 of 2 items passed, 2936 s
   PASS  drc          3 of 3 items passed, 3982 s
   PASS  mutants      2 of 2 items passed, 4382 s
   PASS  exceptions   3 of 3 items passed, 4633 s
   PASS  clocks       22 of 22 items passed, 4635 s
   PASS  constrained  19 of 19 items passed, 4635 s
   PASS  sdc          24 of 24 items passed, 4636 s
   PASS  routing      6 of 6 items passed, 5184 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=2 bench_cycles_per_estimate=256 synth_cells=99346 die_area_um2=49385 core_area_um2=48403 cell_area_um2=19857 wire_length_um=8.3668e+05 power_mw=242.92 period_ns=1 setup_slack_ns=0.032844 hold_slack_ns=0.005728 timed_endpoints=87273 exceptions=8 excepted_endpoints=9460 max_delays_ns=9.111
   SIGNOFF PASS wasaga_demod: 29 passed; not applicable: frozen, antenna, levels, faults, record

The spare cells passed the structure, equivalence, gate simulation and
placement checks with no entry in the configuration. The DRC deck ran on
105 of the die's 522 windows and judged no marker. One mutant of each set
survives (29 of 30 and 19 of 20 caught), as in run 018.

3 Worst paths
=============

The worst set-up path of each clock at SS and the worst hold path at FF,
from the command's path reports of mode func, are given in the following
table.

=========  =====  ====================================  ====================================  ========
Clock      Check  Start                                 End                                   Slack
=========  =====  ====================================  ====================================  ========
clk_core   setup  u_freq.u_cordic.step[2]               u_freq.u_cordic.x[22]                 +32.8 ps
clk_cfg    setup  cfg_awaddr[4]                         u_cfg.g_carrier[0].length_q[5]        +57.1 ps
clk_fab    setup  u_fab.g_slice[0].second_data[57]      fab_out_data[57]                      +276.0 ps
clk_core   hold   u_corr.u_peak.last_metric[12][2]      u_corr.u_peak.last_metric[18][2]/SI   +6.1 ps
clk_cfg    hold   u_cfg.response_valid                  cfg_wready                            +6.3 ps
clk_fab    hold   fab_in_data[49]                       u_fab.g_slice[0].first_data[49]       +5.7 ps
=========  =====  ====================================  ====================================  ========

The clk_core set-up path is the CORDIC rotation of u_freq: the step count
selects the shifted operand through AO222 cells (0.22 ns after the
register) and a 22-bit carry of MAJx2 cells takes 0.29 ns. In release 1.2
the worst was the removal priority chain of u_ingress.u_carriers, about 25
levels of OA331 and AO331 from cancel[29]; with the new placement it is no
longer the worst. The clk_cfg path is the 900 ps AXI input budget
followed by the write decode into a carrier entry. The three hold ends
are a scan link (QN to SI with no cell between), an AXI output and a
fabric input, each padded to the hold margin of the flow.

.. code-block:: text

   Startpoint: u_freq.u_cordic.step[2]$_DFFE_PP_
   Endpoint: u_freq.u_cordic.x[22]$_DFFE_PP_
                    0.0332    0.0016    0.3279 ^ u_freq.u_cordic.step[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     2    0.9452    0.0192    0.0542    0.6213 v _146154_/Y (AO222x2_ASAP7_75t_L)
     2    1.5805    0.0169    0.0313    0.7905 ^ _160599_/Y (MAJx2_ASAP7_75t_L)
     1    1.0736    0.0143    0.0342    1.1789 v _165366_/Y (MAJx2_ASAP7_75t_L)
                    0.0193    0.0001    1.2396 v u_freq.u_cordic.x[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        1.2724   data required time
                                        0.0328   slack (MET)

4 Own checks
============

The project's own checks, run by the same target on the same build, all
passed.

.. code-block:: text

   clock       regs macro  reg_min reg_mean  reg_max  mac_min mac_mean  mac_max    skew    slew trunks  trunk_um   m6m7_um  share
   clk_core   19804    38    301.5    313.9    327.6    308.7    319.4    329.7    28.2    40.8    270   10879.3   10561.2   97.1
   clk_cfg      680     0    313.7    334.2    349.3      0.0      0.0      0.0    35.6    43.5     72    2123.3    2077.8   97.9
   clk_fab      517     0    187.5    194.2    197.8      0.0      0.0      0.0    10.3    34.2     24     576.0     560.4   97.3
   clk_cfg mean register arrival minus clk_core's: 20.4 ps
   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 856 of 138988 cells, 0.62% against a limit of 25.0%
   PASS fabric bus: 3912 nets, all wire on M2-M5
   138 spare flip-flops out of the chains, 0 of them in use
   PASS chain trace: 16 chains, 20854 flip-flops
   PASS scan shift: 16 chains, 2852 shifts, 24794 bits compared
   xcheck: PASS, 215385 samples of control outputs known after reset, 12 writes, 600 reads
   fab in       1028     -1.64     -23.06    -21.42  fab_in_data[88] clk_fab setup rise
   model check: PASS 2948 arcs within 2 ps       (SS model)
   fab in       1028     -1.80     -24.04    -22.24  fab_in_data[88] clk_fab setup fall
   model check: PASS 2948 arcs within 2 ps       (FF model)
   standard cells               138988      19856.8
   spare cells                    1311        172.0
   logic cells                  1753.965      101.354     (leakage uW, SS and FF)
   spare cells                    15.614        0.998

5 Figures
=========

The figures of the run are given in the following table beside those of
release run 018 of release 1.2.

=====================================  ==============  ==============
Figure                                 Run 018 (1.2)   Run 021 (1.3)
=====================================  ==============  ==============
Cells after synthesis                  99,505          99,346
Standard cells in the layout           137,318         138,988
Spare cells and hold ties              none            1,311
Cell area (um2)                        19,624          19,857
Wire length (um)                       811,224         836,683
Setup, worst (func, SS)                +43.7 ps        +32.8 ps
Hold, worst (func, FF)                 +3.7 ps         +5.7 ps
Power, workload at TT                  241.9 mW        242.9 mW
Leakage at SS                          1,729.4 uW      1,769.6 uW
Static drop VDD / VSS                  0.45 / 0.62 %   0.45 / 0.61 %
clk_cfg trunk on M6/M7                 95.5 %          97.9 %
clk_cfg offset to clk_core             -13.5 ps        +20.4 ps
clk_core latest register               310.2 ps        327.6 ps
=====================================  ==============  ==============

The setup margin fell by 10.9 ps with the deeper clk_core tree of the new
placement (run 019), and the hold margin rose by 2.0 ps.

6 Not covered
=============

No scan capture pattern is simulated, the DRC deck judged a sample of the
windows, and the macros have typical-only views, as in release 1.2. The
spare cells are only checked to be present, clocked and held; their use
is shown by the change of release 1.4.
