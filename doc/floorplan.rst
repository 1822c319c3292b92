..
   ============================================================================
   floorplan.rst
   Outline, regions, macros, pins and supply grid
   ============================================================================

==================================
Wasaga-DEMOD floorplan
==================================

1 Outline
=========

The core is a rectangle 1.6 times as wide as it is tall, with the long side
east to west, sized so that cells and macros fill half of it. The area is
taken from synthesis, with every flip-flop counted at the size of its scan
twin, because the scan swap comes after the outline is fixed. The width is
then rounded to whole sites (0.054 um) and the height to an even number of
rows (0.27 um), so that every row pair shares its rails. A margin of 1.08 um
separates the core from the die edge, where the pins stand.

The outline was derived from the synthesis figures in the following
table, which are those of run 001-placement (EQ_TAPS = 3), and was frozen
with the RTL at commit 37736df. The flow now takes the frozen core size
from its settings (floorplan_core), checks it against the site and row
grid, and writes the utilization of the current netlist to
``2_floorplan/floorplan.txt``. The die-area goal holds the frozen outline,
so the RTL changes made since the freeze fill it further. The floorplan
check fails when the core differs from the frozen one or the utilization
lies outside 49 to 52 %, one point under the starting 50 % and two over
it. The netlist of releases 2.1 and 2.2 (one RTL) gives 104,083 cells and
21,830 registers in synthesis, and the utilization at the floorplan is
51.4 % (run 031).

==============================  ============  =====================================
Figure                          Value         Origin
==============================  ============  =====================================
Cells after synthesis           100,235       20,794 flip-flops, 92 clock gates
Cell area at synthesis          14,367 um2    Liberty area
Scan swap                       +1,515 um2    20,788 flip-flops, 0.073 um2 each
Cell area counted               15,883 um2
Macro area                      8,338 um2     8 x 702.2, 9 x 234.1, 6 x 102.1
Core area                       48,403 um2    (15,883 + 8,338) / 0.50, rounded
Core width x height             278.370 x     5,155 sites by 644 rows
                                173.880 um
Die width x height              280.530 x     core and a 1.08 um margin
                                176.040 um
Utilization at the floorplan    50.0 %        cells and macros over the core
==============================  ============  =====================================

The outline is larger than the plan's 228 x 143 um because the RTL holds
about 20,800 flip-flops against the 13,500 planned, and 100,000 cells
against 54,500. Note that the cell count excludes taps and the buffers that
placement adds.

2 Regions
=========

The core is divided from west to east in data-flow order. The regions are
shares of the core width W and are listed in the following table.

==========  ==============  ======================  ================================================
Region      Share of W      x span in this run      Contents
==========  ==============  ======================  ================================================
Input       0 to 0.45       0 to 125.3 um           burst buffer rows, u_ingress, u_cfg, chn\_ and
                                                    cfg\_ pins, fabric stage bands
Correlator  0.45 to 0.75    125.3 to 208.8 um       correlator rows, u_timing macro, u_freq
Tracking    0.75 to 1.0     208.8 to 278.4 um       tracking column, u_farrow, u_track, u_egress,
                                                    dec\_ pins
==========  ==============  ======================  ================================================

Only macros and the fabric stages are fixed to a region. The placer
arranges the logic of each unit around its macros and pins.

3 Macros
========

3.1 Rows and orientation
------------------------

Macros are found by their master name and unit, ordered by their index, and
placed by script. Every macro has its signal pins on one vertical edge,
which is the west edge in R0. A row is therefore built of pairs that face
each other over a shared channel of 12.96 um. The backs of neighbouring
pairs stand 24 to 78 nm apart on the site grid, at least the widest metal
spacing of M1 to M4, because the macros' obstructions reach their edges. In the north rows the macros are also flipped vertically, so
that the clock and control pins at the top of a macro face the middle band
from both rows.

The placement of each macro group is given in the following table.

=================  =====  ===================================================================
Group              Count  Placement
=================  =====  ===================================================================
Burst buffers      8      u_ingress, fakeram_256x64. A north row of four and a south row of
                          four, flush with the core's north, south and west edges, each row
                          as two pairs (R180 and MX north, MY and R0 south)
Correlator sums    9      u_corr, fakeregfile_64x64. Slices 0 to 4 west to east in a north
                          row from 0.45 W, slices 5 to 8 east to west in a south row ending
                          under slice 4, so that each partial-sum shift passes between
                          neighbours. Rows flush with the core edges, pins facing channels
Timing statistic   1      u_timing, fakeregfile_32x46. Middle band of the correlator region,
                          8.64 um below mid-height
Tracking state     all    u_track, fakeregfile_32x46. One column, one channel east of 0.75 W,
                          centred on mid-height, pins facing east to the tracking logic
=================  =====  ===================================================================

The tracking unit holds five state macros, as planned. The column takes
whatever count the RTL has.

3.2 Keep-outs
-------------

Each macro carries a 2.16 um keep-out on every side. Rows are cut around
the macro and its keep-out before the taps are placed, so no cell can stand
there. The channels between facing macros keep 8.64 um of rows, which end in
taps on both sides. A macro's x is on the site grid, and its y puts its M4
pins on the M4 tracks.

3.3 Fabric stage bands
----------------------

The fabric bus runs north to south on M5 over the burst buffer rows. The
257 registers of stage one are held in a band of 6.48 um just south of the
north buffer row, and the 257 of stage two in a band just north of the
south row, both over the x span of the fabric pins (0.12 to 0.42 W). Region
constraints hold them there. A register belongs to stage one when its D
input is reached from a fab_in\_ port, and to stage two otherwise.

3.4 Fabric bus layers
---------------------

Over the burst buffers in the bus span M4 is the macros' own, so the bus
has M5 alone there. From global routing on, every other signal net whose
route reaches into a burst buffer in the span is held to M6 and M7, and
the router is run again until no such net is left, because short M5 jogs
of crossing nets on the bus tracks stepped the bus onto M6 over burst
buffer 6 (release 1.3). The M5 track next to a buffer's pin edge takes no
via down to M4, so it is blocked along each buffer in the span, and the
bus nets are detailed-routed first. The repair stage then only checks the
bus. A bus net that still steps off M2 to M5 is routed again on its own
with the step's layer kept out around the step, and any piece left stops
the stage. Record 027 gives the figures of release 2.0.

4 Pins
======

Pins are placed by script on the M4 tracks along the west and east edges
and on the M5 tracks along the north and south edges, at the positions that
the pin table of the integration notes gives. Clock pins are on the
trunk layers, M6 on the west edge and M7 on the north and south edges. The
pins are grouped as in the following table.

========  ====================================================================================
Edge      Pins
========  ====================================================================================
West      chn\_ around clk_core and rst_core_n, centred on mid-height
East      dec\_, centred on mid-height
South     clk_cfg, rst_cfg_n and cfg\_ from the west end, fab_out\_ over the fabric span,
          scan_en, scan_mode, scan_in and scan_out at the east end
North     rst_fab_n and clk_fab just west of the fabric span, fab_in\_ over the span
========  ====================================================================================

Each fab_in\_ pin is at exactly the x of the fab_out\_ pin of the same bit.

5 Supply grid
=============

The supply grid is listed layer by layer in the following table. Signals
are routed on M2 to M7, and M8 and M9 carry supply only.

=====  ==========  ===========  ==========  ===================================================
Layer  Direction   Width (um)   Pitch (um)  Use
=====  ==========  ===========  ==========  ===================================================
M1     horizontal  0.018        0.54        rails on the rows
M2     horizontal  0.018        0.54        rails on the rows
M5     vertical    0.216        1.08        over each register file, crossing its M4 stripes
M5     vertical    0.12         2.16        over each buffer memory, crossing its M4 stripes
M6     horizontal  0.416        1.35        over each 32x46 file, joining M5 to M7
M6     horizontal  0.288        2.7         over each 64x64 correlator file, joining M5 to M7
M6     horizontal  0.288        5.4         over each buffer memory, joining M5 to M7
M7     vertical    0.288        2.7         core straps, via stacks down to the M2 rails
M8     horizontal  1.6          5.4         mesh
M9     vertical    1.6          5.4         mesh and the block's supply pins
=====  ==========  ===========  ==========  ===================================================

VDD and VSS alternate at half the pitch. At the M7 pitch of 2.7 um every
macro meets at least two straps of each net, even the narrowest (6.08 um),
so every macro grid reaches the core grid on both sides. At 5.4 um an 8.36
um correlator slice met one net's straps twice and the other's once, and the
slices that met VSS once had the worst drop of the block: 1.24 % on VSS in
run 013, against 0.62 % in run 014 at 2.7 um. The M6 straps stay over the
macros and leave M6 elsewhere to the clock trunks. Cuts between M6 and M7
are spread to 0.34 by 0.08 um, and between M8 and M9 to 0.114 um, as the
kit's deck requires. Taps stand 25 um apart, and at both ends of every row
piece.

The register-file grids have no halo. A macro grid's straps stop at the halo
of every other macro, so with the 2.16 um halo two abutting files lost the
M6 straps of a 4.5 um band around their common edge, and with them the M7
strap of one net that crosses that band: correlator slices 6 and 7 reached
VSS through one M7 strap each. The halo also cut the rails at the row ends,
and where such an end fell under an M7 strap the via stack got a row of V6
cuts 34 nm apart, against the deck's 45 nm. Without the halo the rails reach
the whole strap and every stack has one long V6 cut. The rows are still cut
by the taps' halo. The buffer memories keep their grid's halo, and
flow/power_grid.tcl respaces any V6 array under 45 nm that a halo still
makes (40 vias in the layout of run 014, none in that of run 013). The 32x46
files' M6 straps are 0.416 um wide at half the pitch of run 012's 0.864 um
straps, which broke the 0.640 um maximum width of M6.

The grid is sized by the static drop limit of 2 % (14 mV at 0.7 V) with the
macro power of the specification added to each macro. The 64x64 and 32x46
register files draw 9.5 and 7.5 mW in the workload on 19 and 11 short M4
stripes, and the five tracking files stand in one column with their
logic around them, which makes that column the worst place of the block.
The 32x46 files therefore have four times the M5 and M6 metal of the
buffer memories' grid, whose M5 and M6 the fabric bus crosses. The
correlator files have the dense M5 but narrow M6, because signals along the
correlator rows cross the slices on M6, and with wide M6 straps there the
global routes over a slice reached 126 % of what detailed routing can
fill. M8 and M9 keep a pitch of 5.4 um, so each M7 strap meets an M8 strap of
its net every 5.4 um.
With M8 and M9 at 21.6 um and one macro grid for all macros, the drop was
20.6 % on VDD, almost all of it between the register files and the M8 mesh
(run 006 gives the steps from there).

6 Scan chains
=============

After the floorplan every flip-flop but those of the reset synchronizers is
swapped for its scan twin (DFFHQNx* to SDFHx*, which keep the D and QN pins).
After global placement the chains are stitched by location. The flip-flops
of each clock domain are cut into as many strips of equal count, west to
east, as the domain has chains. Each chain runs north through the west half
of its strip and back south through the east half, snaking across 5.4 um
bands, so that it starts and ends near the scan pins. SDFHx1 has only a QN
output, so the data inverts at every stage of a chain.

The chains of this run are given in the following table.

==========  ========  ======  ======================
Domain      Chains    Ports   Length
==========  ========  ======  ======================
clk_core    14        0-13    1,404 or 1,405
clk_cfg     1         14      608
clk_fab     1         15      514
==========  ========  ======  ======================

7 Spare cells
=============

From release 1.3 the stage script flow/spares.tcl adds 69 groups of spare
cells after the chains are stitched, outside the macro rows and channels,
the fabric stage bands and the clock pins (specification, section 8.8).
Their flip-flops stay out of the chains with the scan enable held low, and
the floorplan check counts them apart (138 in run 021).

8 Checks
========

The continuous integration runs the floorplan check
(``tests/floorplan_check.py``) on the placed design and the flow's
settings. It holds the design to the aspect ratio and the starting
utilization (50 % within one point), the rows, orientation, order and
channels of every macro group, the fabric bands, the keep-outs, the pin
edges and the fabric bit alignment, the signal and supply layers, and the
count, balance and completeness of the scan chains. It was shown to fail on
a placed DEF in which one dec\_ pin had been moved to the north edge.

9 Clock trees
=============

9.1 Structure
-------------

Each clock has a buffered tree from its pin, built by the tree builder
after placement from BUFx12f, BUFx16f and BUFx24, with a BUFx24 at the
root, leaf clusters of at most 48 sinks within 60 um, a transition aim of
36 ps and a skew bound of 40 ps, the budget of the spread (specification,
section 8.4, which gives the reason for leaving out the smaller buffers,
and section 8.6). Every clock gate stands where the tree builder hangs
it, and the 38 macro clock pins get a BUFx16f each at the depth of the
registers. The stages from the pin to each sink in the release layout
(run 031) are given in the following table.

=========  ======  ==========================================
Clock      Sinks   Stages from the pin (sinks)
=========  ======  ==========================================
clk_core   20,804  8 (9,536), 9 (10,515), 10 (753)
clk_cfg    677     9 (34), 10 (380), 11 (263)
clk_fab    517     5 (5), 6 (512)
=========  ======  ==========================================

The tree builder chooses the depth from its clustering, so it moves with
the placement and the register count. A clk_core tree of fixed depth was
tried three ways for release 2.0 (record 025) and is not part of the
flow.

9.2 Latency
-----------

The path to the latest clk_core register of the release layout is given
in the following table, at SS with the grade derates on extracted wires.
Wire is the delay from the previous stage's output to the stage's input.

=====  ===========  ======  ====  ====  ==========
Stage  Cell         Net     Wire  Cell  Cumulative
                    (um)    (ps)  (ps)  (ps)
=====  ===========  ======  ====  ====  ==========
1      BUFx24       66.6    13.7  34.8  48.5
2      BUFx12f      72.3    6.6   26.8  82.0
3      BUFx12f      83.4    10.9  31.5  124.3
4      BUFx16f      60.0    5.6   29.0  159.0
5      BUFx16f      32.2    3.7   26.8  189.4
6      BUFx16f      47.6    5.3   32.4  227.2
7      BUFx24       84.0    3.6   38.2  269.0
8      BUFx24       63.4    4.3   40.5  313.9
Pin    SDFHx1       82.6    6.5   ..    320.4
=====  ===========  ======  ====  ====  ==========

The latest register hangs on an ungated leaf buffer, 8 stages from the
pin, and arrives at 320.4 ps, 29.6 ps under the 350 ps limit, which the
clock report passes. The deeper branches are built of shorter stages: the
latest registers 9 and 10 stages deep arrive at 318.6 and 318.7 ps, and
the latest gated register at 314.8 ps (9 stages). The latest macro clock
pin is reached in 318.0 ps. The first net of the tree that drives more
than one stage is the output of stage 2, below which the specification's
derate spread is taken (section 8.6).

9.3 Trunk share budget
----------------------

The trunk is every clock net that drives a buffer or a gate, held to M6
and M7 from the tree stage on, and at least 95 % of its wire must lie
there. What lies below is the via stack from each trunk pin up to M6,
about 0.3 um a pin (run 019). The share is therefore budgeted as one less
0.3 um times the trunk pins over the trunk length. The spare flip-flops
that hang on clk_cfg, one in each of the 64 spare groups, are sinks of the
clk_cfg tree like any register, and they spread its trunk over the core.
The budget and the measured share of the release layout are given in the
following table.

=========  ==========  ========  ======  ========  ==============
Clock      Trunk pins  Length    Budget  Measured  Budget over 95
=========  ==========  ========  ======  ========  ==============
clk_core   1,068       8,845 um  96.4 %  97.4 %    1.4 points
clk_cfg    286         2,749 um  96.9 %  97.7 %    1.9 points
clk_fab    71          669 um    96.8 %  97.7 %    1.8 points
=========  ==========  ========  ======  ========  ==============

The measured share lies about a point above the budget on every clock,
because a trunk pin on M6 or M7 takes less than the full stack. The clock
report gives both, and fails on a measured share under 95 %.

9.4 Gate-driven registers
-------------------------

The tree builder hangs a buffer or a small subtree under each clock gate.
Where a lone buffer stands under the gate, and the gate, sized to ICGx8DC,
drives that buffer's registers itself within 40 ps of transition,
computed at SS on the placement estimates, the buffer is taken out; the
5 ps to the 45 ps limit covers the extracted wires, which read up to 3.5 %
slower. In the release layout the tree builder left a lone buffer under 3
gates, 2 of them are taken out at the tree stage, and the worst clock
transition of clk_cfg is 38.6 ps (clock report).

The placement estimate misses the detours of global routes, on which a
gated branch can come out a stage too deep. On the global routes the
lone buffer under a gate is therefore taken out where every sink below it
lies above the median latency and one lies more than 13 ps above it, if
the gate, sized to ICGx8DC, then drives the buffer's loads within 40 ps;
otherwise it stays (flow/clock_trim.tcl). In the release layout no branch
qualified. On the release 2.0 netlist the same rule took out two buffers
and the clk_core spread on global routes fell from 39.7 to 33.8 ps
(record 028).
