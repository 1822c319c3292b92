..
   ============================================================================
   002-clock-tree.rst
   Clock trees, macro clock pins and the clk_cfg balance
   ============================================================================

==================================
002 Clock trees
==================================

1 Tree
======

The trees are the tree builder's own, bounded to 60 ps of skew and 40 ps
of slew at the sinks, with clusters of up to 48 sinks within 60 um. The
planned structure (an M6 spine with M7 ribs and clock gates on tap nets)
was not built in this run and stays open. The trunk nets, which are every
clock net that drives a buffer or a clock gate, are held to M6 and M7 by a
routing rule, and the leaf nets keep M2 to M7.

The builder reports these trees at the slow corner, before derates and
before the macros are hung on.

.. code-block:: text

   Clock net "clk_core"  Sinks 19668  Leaf buffers 583  Path depth 9 - 10
   Latency 293.6 - 315.4 ps, skew 21.8 ps, largest slew at a register 40.1 ps
   Clock net "clk_cfg"   Latency 187.8 - 209.6 ps, skew 21.8 ps
   Clock net "clk_fab"   Latency 178.4 - 186.2 ps, skew 7.8 ps

Larger cells did not shorten the tree. The trials are compared in the
following table by the late latency of clk_core at the slow corner with
the grade derates, on placement estimates.

=============================================  =========  =========  =========
Tree settings                                  Min (ps)   Mean (ps)  Max (ps)
=============================================  =========  =========  =========
BUFx4 to BUFx12f, clusters of 24 within 40 um  336.8      345.4      404.0
BUFx4 to BUFx12f, clusters of 48 within 60 um  320.7      329.2      358.4
BUFx8 to BUFx24, clusters of 64                345.7      352.6      373.1
the builder's own cell choice                  325.3      337.2      360.4
clusters of 48, buffers 100 um apart           320.7      329.2      358.4
=============================================  =========  =========  =========

The second row was kept. Its maximum in each row comes from the macros,
whose handling is described next.

2 Macro clock pins
==================

The 38 macro clock pins are taken off the clock before the tree is built
and hung on the register tree after it. Each pin loads 25 fF, which the
first attempt missed. Joined straight to the nearest leaf net, a macro
pulled that leaf and its 48 registers to 400 ps. The attempts are listed
in the following table.

===========================================================  ==============  =================
Macro hook-up                                                Max latency     Clock slew
===========================================================  ==============  =================
pins on the nearest leaf net                                 404.0 ps        not read
one BUFx12f a macro, on the net above the leaf               358.4 ps        63.9 ps routed
one BUFx16f a pin, on the net above the leaf                 351.6 ps        52.0 ps, 35 pins
one BUFx16f a pin with a feed buffer, two nets up            not read        60.6 ps
one BUFx16f a pin, on the net above the leaf, driver BUFx24  353.6 ps        40.6 ps routed
===========================================================  ==============  =================

The last row was kept. Each pin has a BUFx16f of its own in the channel
that its pins face, fed from the net that drives the nearest ungated leaf
buffer, and that net's driver is sized up to BUFx24 for the added load.
Two nets up, the long wire to the macro broke the slew limit instead.

3 Balance of clk_cfg
====================

clk_cfg enters 0 to 50 ps after clk_core, so a clk_cfg tree that runs
early costs hold on configuration paths into clk_core, and one that runs
late costs hold on status paths into clk_cfg (the read data registers).
The stage adds BUFx4 cells at the clk_cfg root until the worst hold slack
at the fast corner of the two directions is as even as one step allows.
The sweep behind that rule is given in the following table.

========  =============  =============  ===================  ===================
Buffers   cfg mean SS    core mean SS   cfg to core hold FF  core to cfg hold FF
========  =============  =============  ===================  ===================
2         273.0 ps       329.2 ps       -25.0 ps             22.8 ps
3         299.8 ps       329.2 ps       -11.7 ps             7.5 ps
4         326.6 ps       329.2 ps       1.6 ps               -7.8 ps
5         353.4 ps       329.2 ps       14.9 ps              -23.1 ps
6         380.2 ps       329.2 ps       28.2 ps              -38.4 ps
========  =============  =============  ===================  ===================

Four buffers were chosen, which leaves clk_cfg 3.4 ps ahead of clk_core at
the slow corner and 7.2 ps at the fast one. The worst miss is then 7.7 ps
on the read data registers (u_cfg.read_data), against 11.7 ps on the
carrier generation bits with three buffers, so hold repair has the
smallest misses to mend. Routed, the offset came out at +10.3 ps (run 003),
within the planned 30 ps.

4 Repair
========

The SDC is read again with the tree built, so that port budgets count from
the mean register arrival, and setup is repaired at the slow corner before
hold at both. SLVT is free in this repair alone.

.. code-block:: text

   [INFO RSZ-0094] Found 564 endpoints with setup violations.
   [INFO RSZ-0051] Resized 47797 instances: 26393 up, 0 up match, 12168 down, 9236 VT
   [INFO RSZ-0046] Found 2844 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6006 hold buffers.
   cts: SLVT 1204 of 133998 cells, 0.9%

The stage ended with no setup miss at the slow corner and 5.1 ps of hold
slack, at 57.9 % utilization. The hold ends were not sorted by kind.

5 Unchecked
===========

Equivalence of the repaired netlist was not run. The repair rebuilt 460
cones of logic, which makes that check longer.
