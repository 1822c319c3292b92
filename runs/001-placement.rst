..
   ============================================================================
   001-placement.rst
   Placement of the RTL at EQ_TAPS = 3
   ============================================================================

==================================
001 Placement at EQ_TAPS = 3
==================================

1 Run
=====

``make place`` was run on the RTL with three equalizer taps and the larger
ingress unit, from synthesis to the placement report. The outline is the
one that the floorplan script derives at 50 % utilization. Every stage
passed its run record, and the report stage passed its constraint, macro
and supply checks.

The synthesis and placement figures are given in the following table,
against the run on the earlier RTL that doc/floorplan.rst held before.

==========================  ==================  ==================
Figure                      Earlier RTL         This run
==========================  ==================  ==================
Cells after synthesis       103,624             100,235
Flip-flops                  21,238              20,794
Macros                      22                  23
Core width x height (um)    281.016 x 175.500   278.370 x 173.880
Cells placed                140,796             137,148
Cell area placed (um2)      19,219.0            18,601.8
Utilization placed          55.7 %              55.7 %
clk_core setup WNS (ps)     -19.7               0.0
clk_core hold WNS (ps)      -7.9                -5.4
clk_cfg hold WNS (ps)       -46.1 (486 ends)    -47.0 (513 ends)
==========================  ==================  ==================

2 Timing per clock
==================

Placed timing is read at the slow corner with ideal clocks. The report
(``3_place/timing.txt``) gave these lines.

.. code-block:: text

   clock      check      wns_ps       tns_ps    failing
   clk_cfg    setup         0.0          0.0          0
   clk_cfg    hold        -47.0      -3410.3        513
   clk_core   setup         0.0          0.0          0
   clk_core   hold         -5.4        -36.4          7
   clk_fab    setup         0.0          0.0          0
   clk_fab    hold          0.0          0.0          0

The clk_cfg hold misses all start at AXI inputs (cfg_rready, cfg_wdata,
cfg_wstrb). With ideal clocks the capture edge carries the whole 50 ps of
late source latency while the input keeps 0 ps, so these ends need about
50 ps of hold delay whatever the tree does. The clk_core misses are
channelizer inputs by 5 ps. Both are left to the repair after the tree.

3 Unchecked
===========

Equivalence, the floorplan check and the early sign-off were not rerun
for this record.
