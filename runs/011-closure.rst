..
   ============================================================================
   011-closure.rst
   Layout with the clock, fabric and macro-spacing fixes
   ============================================================================

==================================
011 Closure
==================================

1 Changes
=========

Run 011 is the layout of the RTL with the R15 fix (commit 117a9e4) and the
flow of commit 6d7bcfb, built at 6 threads. Synthesis gives 99,505 cells
with 20,863 flip-flops (99,401 and 20,797 in run 007). The flow changes
are these:

- Macro backs stand apart by the widest spacing of M1 to M4 (24 nm, on the
  site grid). Placed edge to edge, their obstructions were 10 to 20 nm
  apart, which broke metal spacing and left 11 router markers.
- The fabric bus (3,721 nets from the fab\_ pins through the two stages) is
  held to M2-M5 by the router. Its port buffers stand beside the buffer
  rows at their pins' x as BUFx6f, kept from the repairs, so that each
  port net crosses the row on M5.
- The lone buffer that the tree builder leaves under a larger clock-gate
  group is moved to the middle of its registers, which makes the gate's
  net trunk wire on M6 and M7.
- A macro clock buffer hangs on a leaf-parent net that carries no other
  macro buffer.
- The thread count of make is pinned at 6.

2 Attempts
==========

Nine layout attempts led to the flow above. Each stop is given in the
following table with the change that it led to. Attempts 1 to 7 used the
netlist of run 007, attempts 8 and 9 the netlist with the R15 fix.

=====  ==========================================================  =====================================================
Try    Stop                                                        Change
=====  ==========================================================  =====================================================
1      Tree stage: 47.6 ps at two macro clock buffers on one       One macro buffer per leaf-parent net
       leaf-parent net
2      Global routing: 159 ps at fab_out ports, whose buffers      Fabric port buffers beside the buffer rows, at
       sat in the channels and reached the pins under the rows     their pins' x
3      Global routing: 187 ps at fab_out ports, where the repair   BUFx6f as fabric port buffer
       put load buffers at the pins again
4      Clock report: clk_core insertion 354.3 ps; the tree         Leaf clusters of 64 within 70 um tried next
       builder gave 11 levels (320 to 341 ps of its own).
       clk_cfg trunk share 95.0 %
5      Tree stage: 16 clock pins up to 54.4 ps with clusters of    Macro buffer on the net whose driver is nearest
       64 (9 levels, 280 to 306 ps), where the sparser tree left
       macro buffers far from their parent drivers
6      Tree stage: 11 clock pins up to 61.0 ps, parent drivers     Macro buffer beside the parent driver
       50 to 82 um from the macro pins
7      Tree stage: macro clock pins up to 150 ps behind a          Clusters and macro hook-up of try 1 restored
       BUFx24 driving up to 82 um
8      Tree stage (macro pins left to the tree builder, clusters   Not kept
       of 64): 7 clock pins over 45 ps, and the repair rebuffered
       the fabric port nets
9      None                                                        Fabric port buffers and their nets kept from the
                                                                   repairs (run 011)
=====  ==========================================================  =====================================================

The tree builder chose 9, 10 or 11 levels for clk_core on placements that
differed only a little, with insertion delays between 271 and 341 ps of
its own. The insertion margin of run 011 rests on the 9 levels that it
chose for this netlist, and a later netlist can move it.

3 Results
=========

The figures of the run are given in the following table beside those of
run 007. Timing is on extracted wires, setup at the slow corner and hold at
the fast one.

====================================  ==================  ==================
Figure                                Run 007             Run 011
====================================  ==================  ==================
Setup WNS, clk_core                   52.5 ps             57.4 ps
Setup WNS, clk_cfg                    79.3 ps             93.7 ps
Setup WNS, clk_fab                    276.7 ps            230.0 ps
Hold WNS (FF), worst clock            5.8 ps              5.7 ps
Slew, load and fanout violations      0                   0
Global routing overflow, first        5,471 tracks        4,656 tracks
Global routing overflow, final        0                   0
Router markers                        11                  0
Wire length (global routes)           1,058,050 um        1,037,259 um
Fabric bus wire on M6 and M7          part of the bus     0 um
SLVT share                            0.34 %              1.19 %
clk_core skew                         29.2 ps             35.1 ps
clk_core insertion max                319.9 ps            301.7 ps
clk_cfg insertion max                 325.0 ps            303.5 ps
clk_cfg offset to clk_core            +9.3 ps             +8.7 ps
Clock transition, worst               40.9 ps             41.8 ps
Trunk share on M6/M7, clk_core        97.4 %              97.7 %
Trunk share on M6/M7, clk_cfg         94.6 % (missed)     95.8 %
Trunk share on M6/M7, clk_fab         97.1 %              96.8 %
====================================  ==================  ==================

.. code-block:: text

   clock       regs macro  reg_min reg_mean  reg_max  mac_min mac_mean  mac_max    skew    slew trunks  trunk_um   m6m7_um  share
   clk_core   19735    38    266.5    284.1    301.7    281.2    288.1    295.6    35.1    39.2    187    9387.2    9167.2   97.7
   clk_cfg      611     0    276.7    292.8    303.5      0.0      0.0      0.0    26.8    41.8     55     821.9     787.7   95.8
   clk_fab      517     0    179.6    186.9    191.2      0.0      0.0      0.0    11.7    36.5     17     538.7     521.2   96.8

   clk_cfg mean register arrival minus clk_core's: 8.7 ps

   PASS skew, insertion delay, clock transition, clk_cfg offset and trunk layers

4 The clk_cfg trunk share
=========================

The trunk nets of run 007 were listed with their wire on M6/M7 and below
(trunk_nets.txt of the clock report). No trunk net drove register clock
pins: the 11 nets that the tree builder names as leaves drive 3 to 4
carrier-map gates each, and the gates sat together near the AXI decoder.
The lower-layer wire, 28.8 um, lay in the via stacks at the pins, about
0.2 um a pin, and 19.6 um of it fell on the carrier-map gates' nets, 15 of
which were a gate driving one lone buffer beside it over 1 to 4 um. The
root pads of clk_cfg could not lengthen the trunk, since the root buffer
stands 20 um from the pin.

Moving each such lone buffer to the middle of its registers raised the
share from 94.6 % to 95.0 % on the netlist of run 007 (try 4). In run 011
the carrier-map gates were placed near the middle of their registers, so
the 11 buffers that the tree stage moved went only 2 to 6 um. The share of
run 011, 95.8 %, comes mostly from the tree itself: its trunk is 821.9 um
long against 535.8 um in run 007, with 11 gates that each drive two leaf
buffers over 25 to 32 um of M6/M7, where run 007 had one buffer beside
each gate. The 34.1 um below M6 leave 7.0 um of margin to the 5 % limit.
The share therefore depends on the tree that the tree builder chooses,
and is checked on every layout by the clock report.

5 Not covered by the run
========================

The run is a layout with the flow's own reports, the clock report, the
floorplan check and the SLVT check. The whole sign-off of this layout is
the release run (runs/index.rst).
