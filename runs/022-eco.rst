..
   ============================================================================
   022-eco.rst
   First metal-only change on the release 1.3 database
   ============================================================================

==================================
022 ECO of release 1.4
==================================

1 Change
========

Release 1.4 adds STATUS.symbol_lost and moves the layout revision to 2 on
the routed database of release 1.3 (run 021, DEF md5 db387093...), which
the base's make rebuilds byte for byte. The source patch
(eco/symbol_lost.patch) passes the sign-off command's lock, design and
bench checks on the patched copy (12 of 12 runs); the same new checks fail
all twelve runs on the 1.3 RTL (ID 0x5744_0001), and the STATUS reads of
slot_jump, reset_cfg and reset_core.

The gate-level patch was counted on the synthesized 1.3 netlist (15 cells)
and proved equal to the patched RTL there with the equivalence tool, which
also failed it with the set and clear swapped, with bit 1 read from the
delay stage and with the revision tie left. Layout repair rebuilt many
cones of the routed netlist (633 remapped cells), so the nets of the patch
were found again on the routed netlist by their simulated function and each
proved equal, as a cone, to its synthesized net; a wrong read decode and a
wrong reset net were seen to fail that proof. eco/symbol_lost.tcl names
those routed nets and checks each by its driver's type. The routed 1.3
netlist with the same edits was proved equal to the patched RTL (40 s,
with hints from a synthesis of the patched sources) and, register by
register, to the patched synthesized netlist; the wrong read decode fails
the second proof (NOT-EQUIVALENT) and leaves the first undecided (exit 2).

2 Layout
========

make eco-layout took the spares given in the following table. The flag's
first repeater stands beside its flip-flop, since the QN of SDFHx1 drives
only about 20 um under the 70 ps limit; a first try with four repeaters
evenly spaced from the middle of u_farrow left three pins over the limit
(101.2 ps at the fourth repeater's input, 84.1 ps at the flip-flop's QN).

=========================  ===========  ======================================
Spares                     Groups       Use
=========================  ===========  ======================================
NOR2x1, OAI21x1, SDFHx1    g32          loss event, two-cycle flag, delay stage
SDFHx1, BUFx6f             g59          flag register on clk_core, first repeater
BUFx6f                     g29, g26,    repeaters on the way to u_cfg, at most
                           g11, g07     70 um apart
SDFHx1, INVx2, NAND3x1,    g01          lost_status on clk_cfg, STATUS write
OAI21x1, AOI21x1, AND2x2,               decode, set and clear, read of bit 1
OR2x2
=========================  ===========  ======================================

The router left no marker, and the flow's extraction gives the following
worst slacks (clk_cfg set-up is the new flag path, from clk_core).

.. code-block:: text

   scene  group      check    worst_ps       tns_ps  failing
   ss     clk_cfg    setup        18.2          0.0        0
   ss     clk_cfg    hold         24.3          0.0        0
   ss     clk_core   setup        24.9          0.0        0
   ss     clk_core   hold         20.4          0.0        0
   ff     clk_cfg    hold          6.9          0.0        0
   ff     clk_core   hold          6.1          0.0        0

Every own check passed on the patched build (make eco-check): clock report
(clk_cfg trunk 97.9 %, offset 20.3 ps), SLVT 0.62 %, fabric bus on M2-M5,
16 chains with 20,854 flip-flops traced and shifted and the three spare
flip-flops in use (spare_g01_SDFHx1_0, spare_g32_SDFHx1_0,
spare_g59_SDFHx1_0) listed outside them, the four-state run of the patched
sources, and both timing models within 2 ps in 2,948 arcs.

3 Frozen layers
===============

The sign-off command's [frozen] check compares the change with the 1.3 DEF
on the layers it names. Held on every layer above M4, it failed as given in
the following table, in the last of the tries below.

=====================================  ===================================================
Try                                    Layers above M4 that changed
=====================================  ===================================================
Changed nets on M2-M4, nets that lost  V4 to M7 (38 other nets moved, and the wires of
a pin routed anew                      read_value[1] and write_commit above M4 gone)
Every other net under dont_touch       no change: 39 other nets moved
Wires of the 49,123 nets near the      2,155,189 router markers between the copies;
change copied as special wires         stopped
Only new nets on M2-M4, base nets      V4 and M5 13 changes each, V5 and M6 5, V6 and M7 4
keep their wire and get branches
As before, with the OR of bit 1 in      V4 and M5 8 changes each, V5 and M6 3, V6 and M7 2
front of the buffer that drives the
multiplexer input, so that the net to
the multiplexer keeps its wire
=====================================  ===================================================

The last try was judged by the frozen check alone, on a scratch build; the
committed ECO script is the one before it, which the sign-off run of
section 4 judged. In it the changes above M4 come from the branches of the
STATUS decode net _022616_ and of write_commit (net24282) up to M7, and
from a few neighbouring wires. The router moves wires of other nets to make way (its
``-around_routed_nets``), also under dont_touch, and routes a base net's
new branch on the layers of its nearest piece of wire, up to M7. M1 also
changes, by the bottom enclosures of the new cuts to the cell pins, which
every reconnection needs. The structure and equivalence checks of the
command pass on the patched netlist.

4 Sign-off of the change
========================

The sign-off command ran on the patched build with the change's
configuration (4 jobs, 4,692 s), without --record. It gave the following
lines.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 131 s
   PASS  bench        17 of 17 items passed, 133 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  design       14 of 14 items passed, 259 s
   PASS  coverage     4 of 4 items passed, 461 s
   PASS  crossings    6 of 6 items passed, 579 s
   FAIL  frozen       8 of 14 items passed, 623 s
   PASS  equiv        6 of 6 items passed, 814 s
   PASS  grid         7 of 7 items passed, 1290 s
   PASS  lvs          7 of 7 items passed, 1394 s
   PASS  parasitics   3 of 3 items passed, 1450 s
   PASS  electrical   13 of 13 items passed, 1450 s
   PASS  slack        36 of 36 items passed, 1456 s
   PASS  corners      11 of 11 items passed, 1456 s
   PASS  power        5 of 5 items passed, 1756 s
   PASS  rtl          7 of 7 items passed, 1980 s
   PASS  macros       15 of 15 items passed, 2198 s
   PASS  ir           2 of 2 items passed, 2456 s
   PASS  gatesim      24 of 24 items passed, 2511 s
   PASS  drc          3 of 3 items passed, 3923 s
   PASS  exceptions   3 of 3 items passed, 4441 s
   PASS  clocks       22 of 22 items passed, 4442 s
   PASS  constrained  19 of 19 items passed, 4442 s
   PASS  sdc          24 of 24 items passed, 4443 s
   PASS  routing      6 of 6 items passed, 4446 s
   PASS  mutants      2 of 2 items passed, 4692 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wasaga_demod-eco1 (not signed off): 29 passed; failed: frozen, record; not applicable: antenna, levels, faults

Every check of timing, equivalence, simulation, layout and the decks
passed. The worst set-up path at SS is that of release 1.3 (+32.8 ps,
clk_core), and the worst hold at FF +5.7 ps. The new OR2 in front of the
read multiplexer of bit 1 makes cfg_araddr[4] to u_cfg.read_data[1] the
worst clk_cfg set-up path, +33.7 ps against +57.1 ps in release 1.3. The
frozen figures are 0 cells added, removed, resized or moved and 49 nets
rerouted. frozen fails on the layers above M4 (section 3), and record
fails because runs/signoff.csv has no row of this configuration yet; both
stand in signoff/pending.

4 Not covered
=============

No release run has built both releases from a clean checkout. The
[frozen] failure stands in signoff/pending with its figures and cause; a
scratch session that holds the base wires as fixed shapes and splices the
changed nets into the patched DEF is not tried yet. Placing the u_cfg cells
of the patch beside the drivers of the nets they read chose the same
spares and changed nothing.
