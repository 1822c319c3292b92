..
   ============================================================================
   030-release-2.2-flow.rst
   Clock trees of larger buffers, the layout flow of release 2.2
   ============================================================================

==========================================================
030 Clock trees of larger buffers, the release 2.2 flow
==========================================================

1 Aim
=====

The clock report of release 2.1 (run 029) fails the clk_core insertion
delay: the latest sink arrives 352.0 ps after the pin at SS, against the
350 ps limit of the specification (section 8.4). Release 2.2 lays out the
same RTL and netlist again, with the latest clk_core sink at 350 ps or
less, the skew of section 8.6 at 80 ps or less and the spread of late
arrivals at 40 ps or less, all as the clock report judges them. The runs
of this record were made at 8 threads (4 or 2 for the trials of the tree
stage alone) on a development build, from commit dad62a4 (the release 2.1
sources) to commit 3cd7f6c. The trials' scripts were copies of the tree
stage, and only what the flow keeps is committed.

2 The tree of release 2.1
=========================

The tree stage of release 2.1, rebuilt on an empty build, gives the same
clk_core tree as run 029. The tree builder reports 623 leaf buffers under
20,766 sinks, 10 and 11 stages from the pin, and a latency of 312.8 to
333.6 ps by its own estimate. Walked level by level from the pin, the tree
begins with three single buffers in a chain (nets of 42, 61 and 59 um),
and its fourth to sixth levels drive 1.2 to 2.5 loads on average: more
than half of its levels carry the clock across the core, each with a
BUFx6f, BUFx8, BUFx12f or BUFx16f, and the slew aim of 36 ps ends each
such stage after about 60 um. The path to the latest sink in run 029
held nine buffers above its clock gate (floorplan document of release
2.1, section 9.2).

3 Trials on the tree stage
==========================

Each trial ran the tree builder alone on the release 2.1 placement, with
the flow's arguments changed as given, and is judged on the tree
builder's own figures for clk_core (latency without derates, on placement
estimates). The kept line is the last of the table.

=============================================  ======  =======  ===========  =====  =====
Trial                                          Leaf    Stages   Latency      Skew   Slew
                                               bufs             (ps)         (ps)   (ps)
=============================================  ======  =======  ===========  =====  =====
Flow of release 2.1                            623     10-11    312.8-333.6  20.8   36.5
Longest distance between buffers 100 or 150    623     10-11    same tree    20.8   36.5
Skew bound 60 ps                               623     10-11    same tree    20.8   36.5
Slew aim 40 ps                                 625     9-10     303.4-319.6  16.1   40.2
Leaf clusters of 64 within 80 um               1,074   9-10     299.5-326.5  26.9   35.9
BUFx24 added, as root and in the list          578     9-10     308.1-325.1  17.0   42.6
The same with rules on half the levels         578     9-10     same tree    17.0   42.6
BUFx24 added, clusters of 64 within 80 um      879     9-12     358.5-386.5  28.0   41.2
BUFx24 added, slew aim 38 ps                   608     7-9      279.5-310.5  31.0   41.4
BUFx8 to BUFx24, BUFx24 root                   659     9-10     308.7-331.7  23.0   36.4
BUFx16f and BUFx24, BUFx24 root                574     8-10     290.9-309.0  18.1   35.9
BUFx12f to BUFx24, BUFx16f root                598     8-11     290.8-309.9  19.1   36.2
BUFx12f, BUFx16f and BUFx24, BUFx24 root       593     8-10     288.1-303.7  15.6   36.2
=============================================  ======  =======  ===========  =====  =====

The distance between buffers and the skew bound do not change the tree.
A wider slew aim or larger clusters save a stage, but the first takes the
slew at the registers over the aim and the second makes a third more leaf
buffers, and together with BUFx24 they go the other way. Every list
without BUFx6f and BUFx8 gives 8 to 10 stages and a latest sink 25 to 30
ps earlier, at the slew aim: the smaller buffers end their stages sooner.
The kept list has the lowest latency and skew of those, and its first
levels branch at once below the root instead of passing the clock down a
chain of single buffers.

4 The layout
============

The layout flow with the kept tree stopped twice, and each fix went into
the next run.

* Tree stage: three macro buffers of u_corr slices 0 and 1 started at
  85.8 to 95.0 ps of transition. The tree of larger buffers has 63 nets
  above its ungated leaf buffers, against 153 in release 2.1, for the 38
  macro clock pins, which stand in pairs (wclk and rclk). With one macro
  buffer a net, chosen by the nearest leaf buffer, the pins of u_corr
  slices 0 and 1 found only drivers 83 to 131 um away. The net is now
  chosen by the distance of its driver, and takes two macro buffers at
  most (2.3 fF each at their inputs); no macro buffer then needed a
  second net, and the nearest drivers stand 16.8 to 28.0 um from the
  u_corr pins.
* Global routing: after four sizing rounds one data net stayed at
  78.5 ps, against 70 ps, each round having sized its driver a step. With
  up to eight rounds the sizing took 4, 6 and then 1 cell a round, and
  ended after the eighth round with none.

The resulting layout (DEF md5 c9bb8bc2...) is the one that run 031
rebuilds. The layout flow took about 14 minutes from the placed database
to the GDS at 8 threads. Its final timing reads, at SS, +14.2 ps of setup
slack on clk_core, +50.9 ps on clk_cfg and +234.3 ps on clk_fab, and at FF
+6.1 ps of hold on clk_core, +7.0 ps on clk_cfg and +6.1 ps on clk_fab.
The clock report passes, with the figures of the following table (ps).

=========  ======  ======  =====  ==========  ====  ======  =====  =====
Clock      Spread  Derate  Sum    Worst pair  Skew  Latest  Slew   Share
=========  ======  ======  =====  ==========  ====  ======  =====  =====
clk_core   32.4    44.2    76.6   70.3        76.6  320.4   42.2   97.4 %
clk_cfg    28.8    41.3    70.1   59.6        70.1  325.1   38.6   97.7 %
clk_fab    29.2    24.4    53.7   44.7        53.7  216.6   34.8   97.7 %
=========  ======  ======  =====  ==========  ====  ======  =====  =====

The clk_core registers stand 8 (9,536), 9 (10,515) and 10 (753) stages
from the pin, the clk_cfg registers 9 to 11 and the clk_fab registers 5
and 6. The latest clk_core sink is a register under an ungated leaf
BUFx24, 8 stages deep, 29.6 ps under the limit against the 30 ps margin
aim. The clk_cfg mean register arrival lies 10.4 ps after clk_core's.

The clk_core tree now branches at the output of its second stage (the
third in run 029), and the clk_cfg tree, with one pad buffer instead of
two, at the output of its third (the fifth in run 029). Below the first
branch the derate spread therefore grows against release 2.1, although
the latency falls: 44.2 ps on clk_core (45.8 ps in run 029, where the
branch was one stage lower) and 41.3 ps on clk_cfg (32.0 ps), both over
the 35 ps budget of that row, while the skew stays within its 80 ps
limit. The clk_fab tree, which had 5 stages in release 2.1 and a spread
of 6.1 ps, has 5 and 6 with a spread of 29.2 ps, within the 40 ps
budget. These figures were not worked on further: the insertion delay,
the skew and the spread were what release 2.2 had to meet.
