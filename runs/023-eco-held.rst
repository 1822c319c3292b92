..
   ============================================================================
   023-eco-held.rst
   Metal-only change routed with the base wires held
   ============================================================================

==================================
023 ECO with held base wires
==================================

1 Change
========

In run 022 the router changed wires on V4 to M7 of the frozen 1.3 layout.
It moves wires of other nets to make way, also under dont_touch, and lays
a new branch of a base net on the layers of that net's nearest piece of
wire. Run 023 (commit cd2fbec) routes the change in a session of its own
instead, in three stages on the 1.3 database of run 021 (DEF md5
db387093...).

- flow/eco_edit.tcl makes the netlist edits of eco/symbol_lost.tcl and
  lists the changed nets: 18 new nets, 10 nets that lost a pin (the seven
  hold nets of the groups used, the source of the read multiplexer's
  buffer and two revision ties), whose wires are removed, and 10 base nets
  that only gained pins, which keep their wires.
- flow/eco_route.tcl reads the edited DEF and turns every other net with a
  wire within 20 um of a changed net's pins into a special net with its
  wire as fixed shapes (139,467 nets held, 1,408,207 shapes). A tapped net
  gets a branch net from its pin nearest to the new pins, which carries
  the net's held wire. The 39 nets are routed on M2 to M4 (546 um, 13 s).
- flow/eco_splice.py puts the routed wires into the edited DEF, the
  branches as further paths of their base nets, and flow/eco_metal.tcl
  reads that DEF as the design and writes the database, netlist and
  timing.

The routing stage left 66 router markers, every one on a pin of a tapped
net where that net's held wire belongs to the branch net in the session
(33 shorts, and 33 pieces of M1 under its cuts that the pin does not join
there). In the spliced DEF the two are one net. The stage fails on any
other marker and on any routed shape within 1 um of a window's edge.

Two further changes came from the limits of the first layout of this
method. The OR of STATUS bit 1 now sits in front of the buffer that drives
the read multiplexer (rebuffer26922), so the multiplexer's input keeps its
wire. The routes on M2 to M4 put two nets over the 70 ps transition limit,
and a spare BUFx4f takes each, as given in the following table (slow
corner, extraction of the flow's last stage).

================================  ===============  ========  ========
Pin                               Net              Without   With
================================  ===============  ========  ========
spare_g59_SDFHx1_0/D              two-cycle flag   81.6 ps   26.4 ps
_100627_/Y (AND2x2)               _022616_         71.6 ps   55.4 ps
_161463_/D                        _022616_         72.3 ps   55.6 ps
spare_g01_NAND3x1_0/C             _022616_         73.4 ps   36.9 ps
================================  ===============  ========  ========

The change now takes the 18 spare cells given in the following table
(build/wasaga_demod_eco1/eco/eco_cells.txt).

=========================  ===========  ======================================
Spares                     Groups       Use
=========================  ===========  ======================================
NOR2x1, OAI21x1, SDFHx1,   g32          loss event, two-cycle flag, delay
BUFx4f                                  stage, flag's wire to g59
SDFHx1, BUFx6f             g59          flag register on clk_core, first repeater
BUFx6f                     g29, g26,    repeaters on the way to u_cfg
                           g11, g07
BUFx4f                     g02          low half of the STATUS decode
SDFHx1, INVx2, NAND3x1,    g01          lost_status on clk_cfg, STATUS write
OAI21x1, AOI21x1, AND2x2,               decode, set and clear, read of bit 1
OR2x2
=========================  ===========  ======================================

2 Frozen layers
===============

The layers above M4 changed as given in the following table.

==============================  ========  ========  ========
Run                             V4, M5    V5, M6    V6, M7
==============================  ========  ========  ========
022, routed on the database     13, 13    5, 5      4, 4
023, routed with held wires     0, 0      0, 0      0, 0
==============================  ========  ========  ========

The sign-off command, run with ``--only frozen,routing`` on the ECO build
(6 jobs, 944 s), gave the following lines. The one failed item of frozen
is the pending row of the layers, which had nothing left to hold.

.. code-block:: text

   FAIL  frozen       14 of 15 items passed, 292 s
           fail pending/layer/*: nothing fails under the pending row wasaga_demod-eco1:frozen:layer/*: remove the row
   PASS  routing      6 of 6 items passed, 940 s

A comparison of the net sections of the 1.3 and 1.4 DEFs, by a script
kept outside the repository, finds no cell
added, removed or moved, 18 nets added and 22 changed, and only M1 to M4
segments and VIA12, VIA23 and VIA34 cuts in the changed nets. A respin of
the change therefore pays for the masks of M1, V1, M2, V2, M3, V3 and M4.
No fewer will do: every reconnection of a cell pin needs a V1 cut and its
M1 enclosure, and the flag's 340 um way to u_cfg needs both directions of
routing (M2 and M4 horizontal, M3 vertical).

3 Timing
========

The last stage of the flow gives the following worst slacks (extraction
of the flow). The clk_cfg set-up path is the new read of STATUS bit 1.

.. code-block:: text

   scene  group      check    worst_ps       tns_ps  failing
   ss     clk_cfg    setup        28.9          0.0        0
   ss     clk_cfg    hold         24.3          0.0        0
   ss     clk_core   setup        24.9          0.0        0
   ss     clk_core   hold         20.4          0.0        0
   ff     clk_cfg    hold          6.9          0.0        0
   ff     clk_core   hold          6.1          0.0        0

4 Sign-off and own checks
=========================

A whole sign-off run of the change's configuration on the ECO build (4
jobs, without --record) gave the following lines before the kernel stopped
it for memory after 2,565 s, when the two runs of the first release run
of both releases started beside it. drc, gatesim, mutants, exceptions,
clocks, constrained, sdc, ir, goals and record had not ended. The one
failed item of frozen is the pending row.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 145 s
   PASS  placement    4 of 4 items passed, 161 s
   PASS  crossings    6 of 6 items passed, 277 s
   PASS  grid         7 of 7 items passed, 302 s
   PASS  design       14 of 14 items passed, 302 s
   PASS  bench        17 of 17 items passed, 515 s
   PASS  equiv        6 of 6 items passed, 537 s
   FAIL  frozen       14 of 15 items passed, 608 s
   PASS  coverage     4 of 4 items passed, 616 s
   PASS  lvs          7 of 7 items passed, 980 s
   PASS  rtl          7 of 7 items passed, 1534 s
   PASS  electrical   13 of 13 items passed, 1932 s
   PASS  parasitics   3 of 3 items passed, 1935 s
   PASS  slack        36 of 36 items passed, 1940 s
   PASS  corners      11 of 11 items passed, 1940 s
   PASS  power        5 of 5 items passed, 2141 s
   PASS  macros       15 of 15 items passed, 2565 s

The same memory limit also stopped the base's run in that first release
run, which ran both configurations side by side. make signoff now runs
them one after the other (commit 846b63f), and the release run of both is
run 024.

``make eco-check`` passed every own check on the ECO build: clock report
(clk_cfg trunk 97.9 %, offset +20.4 ps, slew 43.5 ps), SLVT 0.62 %, fabric
bus on M2-M5 (3,912 nets), 16 chains with 20,854 flip-flops traced and
shifted with the three spare flip-flops in use listed outside them, the
four-state run, and both timing models within 2 ps in 2,948 arcs.

5 Checks seen to fail
=====================

The routing stage stopped on an edited DEF with an M1 stub of a held net
(_042262_) laid across the pins of the change's NAND3: 69 markers, 3 of
them not on pins of tapped nets (``Short, net:_042262_
net:net24282__branch``). flow/eco_splice.py stopped on a routed DEF with a
via that the edited DEF does not define, and on one whose branch of
_022616_ had no wire.

6 Not covered
=============

A branch joins its base net on a cell pin, so the net's wire is two trees
joined by the pin's M1 shape. The sign-off's LVS, routing and parasitics
checks read it as one net, and the flow's extraction times it; no other
tool was tried on it. The routing stage takes markers that name only a
tapped net and its branch, on that net's pins, as those of the session,
without a second look at their geometry. The flow's last stage runs no
router check on the spliced DEF; the sign-off's routing and DRC checks
judge it. The router's wiring check (check_wiring, run by hand on the
database of the change) finds three faults of one net's own wires, where
the base of release 1.3 has none: an overlap and a loop of _022616_ on M2
at its branch pin (_148318_/A3, 38.5 um, 56.0 um), and a tie of write_commit
(net24282) on M3 at 25.5 um, 45.5 um, where its branch lies on its own
held wire. No check of the sign-off command fails them, and they carry no
current of another net, but they are left in the layout.
