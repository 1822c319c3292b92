..
   ============================================================================
   020-spare-clocks.rst
   Spare flip-flops on clk_cfg in every group
   ============================================================================

==================================
020 Spare flip-flops on two clocks
==================================

1 Change
========

Commit 5a8b9fe puts one spare flip-flop of every group on clk_cfg (on
clk_core in the four groups whose neighbourhood is clk_cfg), so that a
status or control bit can be sampled in the configuration domain wherever
it arises. The clk_cfg tree then reaches the 65 groups outside u_cfg. The
layout ran the whole flow at 6 threads in a build of its own.

2 Result
========

The clock report of the layout gives the following lines.

.. code-block:: text

   clock       regs macro  reg_min reg_mean  reg_max  mac_min mac_mean  mac_max    skew    slew trunks  trunk_um   m6m7_um  share
   clk_core   19804    38    301.5    313.9    327.6    308.7    319.4    329.7    28.2    40.8    270   10879.3   10561.2   97.1
   clk_cfg      680     0    313.7    334.2    349.3      0.0      0.0      0.0    35.6    43.5     72    2123.3    2077.8   97.9
   clk_fab      517     0    187.5    194.2    197.8      0.0      0.0      0.0    10.3    34.2     24     576.0     560.4   97.3
   clk_cfg mean register arrival minus clk_core's: 20.4 ps
   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers

The clk_cfg tree is 8 to 9 levels deep, its trunk 2,123.3 um long, and the
tree stage needs 2 pad buffers. Every other own check passed on the same
build (SLVT 0.62 %, fabric bus on M2-M5 in 3,912 nets, 16 chains with
20,854 flip-flops traced and shifted, both timing models within 2 ps of
the block in 2,948 arcs).

The figures of the layout with and without spares are given in the
following table. Release 1.2 is the rebuilt layout of run 019 (that of run
018). Leakage is that of make leakage at each corner.

=================================  ==============  ==============
Figure                             Release 1.2     This layout
=================================  ==============  ==============
Standard cells, fill aside         137,318         138,988
Spare cells and their hold ties    none            1,311
Cell area (um2)                    19,624.4        19,856.8
Spare cell area (um2)              none            172.0
Leakage at SS (uW)                 1,729.4         1,769.6
Spare leakage at SS (uW)           none            15.6
Leakage at FF (uW)                 99.4            102.4
Setup, clk_core SS (ps)            +36.9           +24.9
Hold, clk_core FF (ps)             +4.8            +6.1
clk_core latest register (ps)      310.2           327.6
=================================  ==============  ==============

The slacks are those of the flow's final stage on its own extraction. The
spare cells take 0.94 % of the cells, 0.87 % of the cell area and 0.88 % of
the leakage at SS. The clk_core tree keeps the extra level of run 019, so
its latest register arrives 17 ps later than in release 1.2, 22 ps inside
the 350 ps limit.

3 Not covered
=============

The sign-off command was not run on this build. The release run of this
layout is run 021.
