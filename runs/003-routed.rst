..
   ============================================================================
   003-routed.rst
   First routed layout with the stock clock tree
   ============================================================================

==================================
003 Routed layout
==================================

1 Run
=====

``make layout`` took the placed design of run 001 through the clock tree
of run 002, global and detailed routing, fill and the GDS merge. Signals
are routed on M2 to M7, and the trunk nets (249 in the routed layout)
carry a rule for M6 and M7.

2 Global routing
================

The first routes overflowed by 1,865 tracks on 949 gcell edges, and the
extra rounds cleared them all. Overall use is 17 % of the tracks, and the
tightest spot lies in the middle band of the correlator region.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 1865 tracks on 949 gcell edges, 949 edges short of tracks.
   [INFO GRT-9011] Tightest area (166.4, 71.8) (168.7, 74.1) um: 120% of what detailed routing can fill; 0.1% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 1052511 um

The repair on routed estimates met setup and added 1,922 hold buffers to
reach its 3 ps hold margin at the fast corner.

3 Detailed routing
==================

The router left 11 markers, all of them metal spacing between the
obstructions of two macros whose backs abut (burst buffers 1 and 2, 5 and
6, correlator slices 1 and 2, 3 and 4, 6 and 7). These come from the
floorplan, which places neighbouring pairs back to back with no gap, and no
routing can clear them. A gap of one site between the backs of each pair in
flow/macros.tcl would remove them. The stage counts them apart and fails
on any other marker.

.. code-block:: text

   Violations left: 3 Metal Spacing on M1, 3 Metal Spacing on M2, 3 Metal Spacing on M3, 2 Metal Spacing on M4.
   Cells under those on the low layers: 6 fakeregfile_64x64.
   detail_route: 11 markers between abutting macros, 0 others

4 Results
=========

Timing after fill, on extracted parasitics, is given in the following table
(``final/timing.txt``). Setup is read at the slow corner and hold at both.

===========  =================  ================  ================
Clock        Setup SS (ps)      Hold SS (ps)      Hold FF (ps)
===========  =================  ================  ================
clk_core     45.9               18.0              6.7
clk_cfg      68.6               24.0              7.1
clk_fab      288.5              28.5              9.4
===========  =================  ================  ================

The clock report of the routed layout (``make clock-report``) gave these
lines. Every limit is met.

.. code-block:: text

   clock       regs macro  reg_min reg_mean  reg_max  mac_min mac_mean  mac_max    skew    slew trunks  trunk_um   m6m7_um  share
   clk_core   19668    38    285.6    301.2    319.1    301.3    309.8    316.1    33.5    40.6    185    8728.5    8519.1   97.6
   clk_cfg      610     0    303.9    311.5    321.6      0.0      0.0      0.0    17.7    36.2     44     715.1     688.0   96.2
   clk_fab      516     0    183.1    187.0    191.2      0.0      0.0      0.0     8.1    38.8     20     519.1     504.9   97.3

   clk_cfg mean register arrival minus clk_core's: 10.3 ps

The placement estimate of the clk_core latency (329 ps mean, 354 ps
maximum) was about 30 ps above the routed figure, because the trunks run on
M6 and M7, whose resistance is 60 % of the M5 that the estimate assumes.

The SLVT share is 1,081 of 137,015 cells (0.79 %). Utilization is 58.1 %
before fill, against 55.7 % placed.

5 Unchecked
===========

The routed picture shows the fabric bus on M7 over the burst buffer rows,
where the plan keeps it on M5. No layer rule holds it there yet.
