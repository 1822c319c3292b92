..
   ============================================================================
   024-release-1.4.rst
   Release run of releases 1.3 and 1.4
   ============================================================================

==================================
024 Releases 1.3 and 1.4
==================================

1 Run
=====

Commit 846b63f was cloned into a new folder with an empty build/, and
``make signoff SIGNOFF_FLAGS=--record`` built synthesis, the layout and
the views of release 1.3, then the patched copy of the sources, its
synthesis, the three ECO stages and the views of release 1.4, all at 6
threads. It ran the sign-off command on the configuration of release 1.3
(4 jobs) with the own checks of both releases beside it, and then on the
change's configuration (4 jobs). The target took 9,985 s and ended with
exit 0.

The DEF of release 1.3 equals that of run 021 byte for byte (md5
db387093...), and that of release 1.4 equals the layout of run 023 (md5
adf00836...). The views of both equal the committed ones (rebuilt, 6 of 6
in each configuration).

A first release run of commit cb56ca9 ran the two configurations side by
side, with a sign-off run of run 023 still going. The kernel stopped the
run of release 1.3 and that of run 023 for memory (15 and 20 GB each), so
commit 846b63f runs the two configurations one after the other.

2 Sign-off of release 1.3
=========================

The command took 4,237 s, left runs/signoff.csv as it was (the figures of
run 021) and ended SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1514 s
   PASS  drc          3 of 3 items passed, 3685 s
   PASS  routing      6 of 6 items passed, 4011 s
   PASS  mutants      2 of 2 items passed, 4237 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wasaga_demod: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Sign-off of release 1.4
=========================

The command took 5,106 s, wrote the first 15 figures of the change's
configuration to runs/signoff.csv and ended SIGNOFF PASS. Its check lines
are the following.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 124 s
   PASS  crossings    6 of 6 items passed, 174 s
   PASS  design       14 of 14 items passed, 240 s
   PASS  frozen       14 of 14 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 605 s
   PASS  coverage     4 of 4 items passed, 678 s
   PASS  bench        17 of 17 items passed, 712 s
   PASS  grid         7 of 7 items passed, 790 s
   PASS  lvs          7 of 7 items passed, 792 s
   PASS  parasitics   3 of 3 items passed, 1382 s
   PASS  electrical   13 of 13 items passed, 1382 s
   PASS  slack        36 of 36 items passed, 1387 s
   PASS  corners      11 of 11 items passed, 1387 s
   PASS  rtl          7 of 7 items passed, 1468 s
   PASS  power        5 of 5 items passed, 1539 s
   PASS  macros       15 of 15 items passed, 1667 s
   PASS  ir           2 of 2 items passed, 2082 s
   PASS  gatesim      24 of 24 items passed, 2687 s
   PASS  drc          3 of 3 items passed, 3919 s
   PASS  exceptions   3 of 3 items passed, 3956 s
   PASS  constrained  19 of 19 items passed, 3957 s
   PASS  clocks       22 of 22 items passed, 3958 s
   PASS  sdc          24 of 24 items passed, 3959 s
   PASS  routing      6 of 6 items passed, 4845 s
   PASS  mutants      2 of 2 items passed, 5106 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wasaga_demod-eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen items base_layers, pins, ports, outline and the ten layers V4
to M9 each found 0 changes, and the goals 0 cells added, removed and moved
(0 resized, 39 nets rerouted). The wire on M5, M6 and M7 is that of
release 1.3 to the micron (161,750, 57,882 and 40,106 um), and the change
adds 169 um on M3 and 319 um on M4 and takes 48 um off M2, where the hold
nets of the seven groups used were routed anew.

4 Worst paths of release 1.4
============================

The worst set-up path of each clock at SS and the worst hold path at FF,
from the command's path reports of mode func, are given in the following
table.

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

Only the clk_cfg set-up path differs from release 1.3 (+57.1 ps there, the
write decode into a carrier entry). The read of STATUS bit 1 now passes the
new OR2x2 in front of the buffer of the read multiplexer, one cell more
than the read of the other bits; it binds at +40.3 ps, against +33.7 ps in
run 022, where the OR2x2 followed that buffer. The three flip-flops of the
flag have 288 to 450 ps of set-up margin at SS and 12 to 69 ps of hold
margin at FF in the flow's extraction.

5 Own checks
============

The own checks of both releases passed, each on its own database,
netlist and sources. Those of release 1.4 gave the following lines; those
of release 1.3 equal the lines of run 021.

.. code-block:: text

   clock       regs macro  reg_min reg_mean  reg_max  mac_min mac_mean  mac_max    skew    slew trunks  trunk_um   m6m7_um  share
   clk_core   19804    38    301.5    313.9    327.6    308.7    319.4    329.7    28.2    40.8    270   10879.3   10561.2   97.1
   clk_cfg      680     0    313.7    334.2    349.3      0.0      0.0      0.0    35.6    43.5     72    2123.3    2077.8   97.9
   clk_fab      517     0    187.5    194.2    197.8      0.0      0.0      0.0    10.3    34.2     24     576.0     560.4   97.3
   clk_cfg mean register arrival minus clk_core's: 20.4 ps
   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 856 of 138988 cells, 0.62% against a limit of 25.0%
   PASS fabric bus: 3912 nets, all wire on M2-M5
   138 spare flip-flops out of the chains, 3 of them in use: spare_g01_SDFHx1_0 spare_g32_SDFHx1_0 spare_g59_SDFHx1_0
   PASS chain trace: 16 chains, 20854 flip-flops
   PASS scan shift: 16 chains, 2852 shifts, 24794 bits compared
   xcheck: PASS, 215385 samples of control outputs known after reset, 12 writes, 600 reads
   model check: PASS 2948 arcs within 2 ps       (SS model)
   model check: PASS 2948 arcs within 2 ps       (FF model)
   logic cells                  1753.964      101.354     (leakage uW, SS and FF)
   spare cells                    15.525        0.995

6 Figures
=========

The figures of the two configurations are given in the following table.

=====================================  ===============  ===============
Figure                                 Release 1.3      Release 1.4
=====================================  ===============  ===============
Cells after synthesis                  99,346           99,796
Standard cells in the layout           138,988          138,988
Spare cells in use                     0                18
Cell area (um2)                        19,857           19,857
Wire length (um)                       836,683          837,123
Setup, worst (func, SS)                +32.8 ps         +32.8 ps
Hold, worst (func, FF)                 +5.7 ps          +5.7 ps
clk_cfg setup, worst (func, SS)        +57.1 ps         +40.3 ps
Power, workload at TT                  242.9 mW         242.9 mW
Static drop VDD / VSS                  0.45 / 0.61 %    0.45 / 0.61 %
Timed ends                             87,273           87,279
Coverage, lines                        1994 of 2000     2004 of 2010
Coverage, branches                     782 of 787       786 of 791
Mutants caught, all / control          29/30, 19/20     29/30, 19/20
=====================================  ===============  ===============

The cells after synthesis are those of each configuration's own
synthesis (files.synth); the layout of release 1.4 holds the same cells
as that of release 1.3.

7 Not covered
=============

As in run 021, no scan capture pattern is simulated, the DRC deck judged a
sample of the windows, and the macros have typical-only views. The flag
logic of release 1.4 is on no scan chain. The three faults of one net's
own wires that the router's wiring check finds in the change (run 023)
are not judged by any check of this run.
