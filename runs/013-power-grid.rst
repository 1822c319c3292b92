..
   ============================================================================
   013-power-grid.rst
   Power-grid fixes for the DRC faults of run 012 and release run 1.1
   ============================================================================

==================================
013 Power grid
==================================

1 Causes
========

Run 012 found two faults of the power grid in the DRC deck. Both were
traced on the database of the power stage with a short scratch script that
lists the supply wires and cuts by layer.

- M6.W.2: the M6 straps of the 32x46 register-file grid were 0.864 um
  wide, and M6 allows 0.640 um at most. The technology LEF lists 0.032,
  0.160, 0.288, 0.416 and 0.544 um as the widths of wide M6.
- V6.S.1-2-3: the 44 via stacks from the M2 rails to the core M7 straps
  where a rail ended under a strap had a row of two to four 32 nm V6 cuts
  34 nm apart (vias via6_7_198_36_1_3 and via6_7_252_36_1_4), against
  45 nm. Where a rail crosses the whole strap, the stack has one long cut
  (via6_7_288_54_1_1) and no such row. The rails ended under a strap
  because the register-file grids' halo of 2.16 um cut them at the halo
  edge, 90 nm inside the strap at x 175.176 um.

The same listing showed why VSS had the worst static drop at correlator
slices 7 and 6 (9.05 mV in run 012). A macro grid's straps stop at the halo
of every other macro. Slices 7 and 6 abut, so each lost the M6 straps of a
4.5 um band around their common edge, and with them the VSS M7 strap at x
164.3 um that crosses that band. Slice 7 reached VSS through one M7 strap
(40 V6 cuts), against two for VDD (80 cuts).

2 Changes
=========

The flow of commit d765ba3 changes flow/power_grid.tcl and flow/cts.tcl.

- The 64x64 and 32x46 register-file grids have no halo. Their straps then
  span each file's whole outline, and the core rails reach the whole M7
  strap at the row ends. The rows are still cut by the taps' halo. The
  buffer memories keep their grid's halo.
- The M6 straps of the 32x46 files are 0.416 um wide at a pitch of 1.35 um
  (0.832 um of metal for each net in 2.7 um, against 0.864 um before).
- After pdngen, a V6 array with cuts under 45 nm apart is rebuilt with
  cuts 46 nm apart in the same span. In this layout the stage log counts
  none.
- The placement moved a little with the new grid, and at the tree stage
  seven clock pins of carrier-map registers reached 45.0 to 45.6 ps, above
  the 45 ps limit: their gates drove 16 registers over 51 and 53 um without
  a buffer. Such gate-driven groups are now limited to 50 um. One gate of
  clk_cfg drives its registers itself (nine in run 011).

The probe on the routed database found no pair of V6 cuts under 45 nm
among the 29,220 cuts of the supply nets (107 pairs in the power stage of
run 011), and M6 supply wires 0.054, 0.288 and 0.416 um wide only. The power stage reports 4
failed vias, VSS cuts from M4 to M5 at the east edge of four tracking files
that would have touched other shapes (180 obstructed core stacks in run
011).

3 Layout
========

``make layout`` at 6 threads built the layout in the main build, and a
fresh clone of commit 5ce5d9e rebuilt it byte for byte (DEF md5
3ac0fcd8...). The router left no marker. The figures of the layout stages
are given in the following table beside those of run 011.

=====================================  ====================  ====================
Figure                                 Run 011               Run 013
=====================================  ====================  ====================
Global routing overflow, first         4,656 tracks          5,786 tracks
Global routing overflow, final         0                     0
Router markers                         0                     0
Setup, worst (func, SS, final stage)   57.4 ps               43.3 ps
Hold, worst (func, FF, final stage)    5.7 ps                5.5 ps
Gates driving registers themselves     9                     1
clk_core insertion max                 301.7 ps              302.4 ps
Skew, clk_core / clk_cfg / clk_fab     35.1 / 26.8 / 11.7    32.5 / 24.5 / 9.6
clk_cfg mean arrival to clk_core's     +8.7 ps               -9.8 ps
Clock transition, worst                41.8 ps               42.6 ps
Trunk share, clk_core / cfg / fab      97.7 / 95.8 / 96.8 %  97.7 / 95.6 / 96.8 %
=====================================  ====================  ====================

A sign-off run with ``--only ir`` on this layout (its own folder) gave a
static drop of 0.79 % on VDD and 1.24 % on VSS. The worst VSS pins are now
those of correlator slice 6 (8.70 mV) and slice 3 (7.57 mV); slice 7 fell
from 9.05 to 5.73 mV. Each 8.36 um slice meets the core M7 straps of one
net twice and of the other once, since a net's straps stand 5.4 um apart,
and slices 6 and 3 meet VSS once.

4 Release run, stopped
======================

Commit 5ce5d9e (this flow and the models of this layout) was cloned into a
new folder with an empty build/. ``make layout views`` rebuilt the layout
and views, and ``make signoff SIGNOFF_FLAGS=--record`` started the sign-off
command with 4 jobs. The six committed views equalled the built ones. The
run was stopped at 4,160 s, before the DRC deck, the mutants and the timing
audit had ended, to free the machine for the layout of run 014, whose M7
pitch answers the drop above. Up to then the following checks had ended,
all passed; the command gave no verdict and recorded no figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  size         2 of 2 items passed, 93 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  crossings    6 of 6 items passed, 351 s
   PASS  grid         7 of 7 items passed, 620 s
   PASS  bench        17 of 17 items passed, 621 s
   PASS  lvs          7 of 7 items passed, 1169 s
   PASS  equiv        6 of 6 items passed, 1576 s
   PASS  coverage     4 of 4 items passed, 1847 s
   PASS  placement    4 of 4 items passed, 2054 s
   PASS  power        5 of 5 items passed, 2830 s
   PASS  rtl          7 of 7 items passed, 2854 s
   PASS  electrical   13 of 13 items passed, 2957 s
   PASS  parasitics   3 of 3 items passed, 2966 s
   PASS  macros       15 of 15 items passed, 2967 s
   PASS  slack        36 of 36 items passed, 2974 s
   PASS  corners      11 of 11 items passed, 2974 s
   PASS  ir           2 of 2 items passed, 3394 s
   PASS  gatesim      24 of 24 items passed, 4160 s

The timing-model check of this layout, run in the main build, failed on
the same hold arcs as in run 012 (cfg_awvalid, cfg_wvalid, cfg_wstrb[0] and
cfg_wstrb[1], up to 5.1 ps at SS and 2.5 ps at FF). Probes on the build of
run 012 gave the SS model's offset on the rising hold arc of cfg_awvalid as
4.5 ps at every point of its table that was tried (clock transitions of 0,
20 and 40 ps with data transitions of 0, 20 and 40 ps), and the block's own
hold times unchanged with scan_en and scan_mode free. The worst paths of the
failing inputs run through the A3 pin of AO32 gates behind the input buffer
of a high-fanout net; that of cfg_awaddr[5], which agrees, through a B1
pin. The cause in the model writer is not found.
