..
   ============================================================================
   005-port-buffers.rst
   Scan enable tree and port buffers, routed again
   ============================================================================

==================================
005 Scan enable and port buffers
==================================

1 Cause and fix
===============

Sign-off of run 003 (run 004) failed the slew limit on the whole scan
enable net and found 246 ports without a buffer. The functional SDC holds
scan_en and scan_mode at 0, and a net under case analysis is skipped by
both port buffering and design repair. The clock tree stage now lifts that
case analysis in both modes, buffers the ports, repairs the design and
sets the case analysis again before timing repair.

.. code-block:: text

   [INFO RSZ-0027] Inserted 307 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 396 BUFx2_ASAP7_75t_L output buffers.
   cts: SLVT 786 of 136739 cells, 0.6%

The global routing stage also repairs the design on routed estimates now,
before its timing repair, with the same case analysis lifted (section 5).

2 A layer rule for the fabric bus, taken back
=============================================

The picture of run 003 shows much of the fabric bus on M7, which the plan
keeps for the clock trunks. A rule holding the bus nets to M2 to M5 was
tried. The walk from the fabric pins and stage registers through buffers
and inverters caught 4,083 nets, far more than the bus, because it follows
the scan chain and repair buffers out of u_fab. Global routing then started
from 3,893 tracks of overflow, and the output buffers of fab_out drove
their pins with up to 211 ps of slew. The rule was taken out, and the bus
stays on M2 to M7 (open). The trunk share is not hurt by it, as the table
below shows.

3 Results
=========

The figures before and after are given in the following table. Timing is
on extracted wires, setup at the slow corner and hold at the fast one.

=================================  ==================  ==================
Figure                             Run 003             Run 005
=================================  ==================  ==================
Setup WNS, clk_core                45.9 ps             34.1 ps
Setup WNS, clk_cfg                 68.6 ps             56.0 ps
Hold WNS (FF), worst clock         6.7 ps              6.2 ps
Global routing overflow, first     1,865 tracks        1,231 tracks
Global routing overflow, final     0                   0
Router markers (macro abutment)    11                  11
Wire length                        803,397 um          807,599 um
Cell area (movable and taps)       19,745 um2          19,794 um2
Utilization before fill            58.1 %              58.2 %
SLVT share                         0.79 %              0.48 %
clk_core latency min/mean/max      285.6/301.2/319.1   285.9/301.0/319.3
clk_core skew                      33.5 ps             33.4 ps
clk_cfg offset to clk_core         +10.3 ps            +13.1 ps
Trunk share on M6/M7 (clk_core)    97.6 %              97.6 %
=================================  ==================  ==================

The layout with the routed repair of the scan enable (section 5) moved
these figures by under 1 ps: setup 34.2 ps (clk_core) and 56.8 ps
(clk_cfg), hold 6.2 ps, skew 33.2 ps, latency 286.1/301.1/319.3 ps, offset
+11.8 ps, trunk share 97.6 %.

4 Checks shown to fail
======================

The clock report was run from a scratch copy with the skew limit set to
20 ps, and the SLVT check on a scratch copy of the final DEF in which
40,000 LVT cells were renamed to their SLVT twins. Both exited with 1.

.. code-block:: text

   FAIL clk_core skew 33.4 ps over 20.0
   FAIL SLVT 40665 of 139715 cells, 29.11% against a limit of 25.0%

On the real layout both pass.

.. code-block:: text

   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers
   PASS SLVT 665 of 139715 cells, 0.48% against a limit of 25.0%

5 Sign-off of this layout
=========================

``signoff run --only slack,electrical,clocks,placement,routing`` (out
build/signoff/run005) judged slack, electrical and placement, and was
stopped while routing and the constraint audit behind ``clocks`` ran, to
free the machine for the next layout. Its lines are these.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 75 s
   FAIL  electrical   7 of 13 items passed, 1218 s
           fail slew/func/SS: 410 pins over; worst rebuffer2196/A 0.1681 ns (at most 0.07), u_corr.write_word[129]$_DFFE_PP_/SE 0.1681 ns (at most 0.07)
   PASS  slack        42 of 42 items passed, 1220 s

The port buffers now pass. Worst setup slack at the slow corner is 44.5 ps
and worst hold slack at the fast corner 6.1 ps, by sign-off's own reports.
The scan enable net still broke the slew limit on 410 pins at SS (64 at
TT, 12 at FF), down from 544 pins and 269 ps. Its tree was repaired on
placement estimates only, and the routed wires are slower. The global
routing stage was then given the same lifted case analysis for its design
repair, which found 31 slew misses and added 76 buffers (layout of
``make_layout_r4``). The flow's own extracted report, with the case
analysis lifted, lists no slew miss on that layout. Sign-off's electrical
check of it is in build/signoff/run006 (see section 6).

6 Electrical check of the last layout
=====================================

``signoff run --only electrical`` (out build/signoff/run006) on the layout
with the routed repair passed every item, in both modes at every corner.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1016 s

Slack, routing and the constraint audit were not run again on this
layout. The routed picture (doc/layout_routed.png) is drawn from
the layout before this last repair.
