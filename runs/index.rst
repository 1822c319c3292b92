..
   ============================================================================
   index.rst
   Table of the layout runs
   ============================================================================

==================================
Wasaga-DEMOD runs
==================================

1 Runs
======

The runs that decided something are listed in the following table, each
with its record. Run 000 compared synthesis at each EQ_TAPS, runs 001 to
006 used the RTL of commit 37736df (EQ_TAPS = 3), and run 007 the RTL of
commit 9a994fa with the fixes for findings R18 and R19, and runs 011 to
018 the RTL of commit 117a9e4 with the fix for R15.
Setup is read at the slow corner and hold at the fast one, on placement
estimates before routing and on extracted wires after it. Cell area counts
standard cells and taps without fill.

===  =============  =======  ========  ========  ========  =========  ===============  ==========  ==========  ======
Run  Name           RTL      Stage     WNS (ps)  TNS (ps)  Hold (ps)  Overflow         DRC         Cell (um2)  Util.
===  =============  =======  ========  ========  ========  =========  ===============  ==========  ==========  ======
000  size           37736df  synth     none      none      none       not routed       not routed  14,367      50.0 %
001  placement      37736df  placed    0.0       0.0       -47.0      not routed       not routed  18,602      55.7 %
002  clock-tree     37736df  tree      0.0       0.0       5.1        not routed       not routed  19,646      57.9 %
003  routed         37736df  GDS       45.9      0.0       6.7        0 (1,865 first)  11          19,745      58.1 %
004  signoff-full1  37736df  sign-off  met       met       met        as run 003       as run 003  19,745      58.1 %
005  port-buffers   37736df  GDS       34.1      0.0       6.2        0 (1,231 first)  11          19,794      58.2 %
006  power-grid     37736df  GDS       45.0      0.0       5.9        0 (7,310 first)  11          19,639      58.3 %
007  review-fixes   9a994fa  GDS       52.5      0.0       5.8        0 (5,471 first)  11          19,604      58.2 %
008  signoff-full3  9a994fa  sign-off  56.7      0.0       5.5        as run 007       0 (deck)    19,604      58.2 %
009  signoff-full4  9a994fa  sign-off  56.7      0.0       5.5        as run 007       0 (deck)    19,604      58.2 %
010  baseline       9a994fa  sign-off  56.7      0.0       5.5        as run 007       0 (deck)    19,604      58.1 %
011  closure        117a9e4  GDS       57.4      0.0       5.7        0 (4,656 first)  0           not kept    not kept
012  release        117a9e4  sign-off  65.0      0.0       3.7        as run 011       34 (deck)   19,599      58.1 %
013  power-grid     117a9e4  GDS       43.3      0.0       5.5        0 (5,786 first)  0           not kept    not kept
014  release        117a9e4  sign-off  43.7      0.0       3.7        0 (7,424 first)  0 (deck)    19,624      58.2 %
015  head-signoff   117a9e4  stopped   as 014    as 014    as 014     as run 014       not run     as 014      as 014
016  bus-first      117a9e4  GDS       not kept  not kept  not kept   0 (6,673 first)  0           not kept    not kept
017  bus-repair     117a9e4  GDS       36.9      0.0       4.8        as run 014       0           not kept    not kept
018  release        117a9e4  sign-off  43.7      0.0       3.7        as run 014       0 (deck)    19,624      58.2 %
019  spares         ff9a6a7  GDS       30.3      0.0       6.6        1 (107 first)    0           record      record
020  spare-clocks   ff9a6a7  GDS       24.9      0.0       6.1        1 (26 first)     0           record      record
021  release-1.3    ff9a6a7  sign-off  32.8      0.0       5.7        as run 020       0 (deck)    19,857      58.7 %
022  eco            patched  ECO       18.2      0.0       6.1        as run 021       0           19,857      58.7 %
023  eco-held       patched  ECO       24.9      0.0       6.1        as run 021       0 (held)    19,857      58.7 %
024  release-1.4    patched  sign-off  32.8      0.0       5.7        as run 023       0 (deck)    19,857      58.7 %
025  clock-plan     03bfd83  tree      record    record    record     not routed       not routed  record      record
026  trial-rev4     9d2f40f  ECO       as 027    as 027    as 027     as run 027       0 (held)    as 027      as 027
027  release-2.0    9d2f40f  sign-off  42.7      0.0       5.4        0 (13185 first)  0 (deck)    19,980      58.9 %
028  flow-2.1       5a815c6  GDS       9.7       0.0       6.5        0 (0 first)      0 (router)  as 029      as 029
029  release-2.1    f7004ff  sign-off  22.9      0.0       6.0        as run 028       0 (deck)    20,891      60.8 %
030  flow-2.2       5a815c6  GDS       14.2      0.0       6.1        0 (10714 first)  0 (router)  as 031      as 031
031  release-2.2    97686ab  sign-off  27.1      0.0       4.0        as run 030       0 (deck)    20,791      60.6 %
===  =============  =======  ========  ========  ========  =========  ===============  ==========  ==========  ======

The placed hold figure of run 001 is taken with ideal clocks, where the 50
ps source latency of clk_cfg falls on the capture edge alone. The DRC
column counts the router's markers, all of which lie between abutting
macros (see run 003). Run 004 is the whole sign-off of run 003, which met
setup and hold in all 42 slack items on its own extraction and passed the
kit's DRC deck. The cell areas of runs 006 and 007 are those of the
placement report at global routing, before the last repair. Run 008 is
the whole sign-off of run 007, on its own extraction, whose only failure
(crossings) came from the configuration and passed alone once mended. Run
009 repeated it with the mended entries and ended SIGNOFF PASS.

Run 010 ran make signoff from an empty build on the layout of run 007, and
its timing audit stopped on the time-out (record 010). Run 011 is the
layout with the closure fixes, and has no router marker. Run 012 is the
release run of commit 80039dc from an empty build, whose DRC deck found two
faults of the power grid (record 012); its DRC column counts the deck's
markers of those two rules. Run 013 mends both faults of the grid and was
stopped in its release run before the deck ended (record 013). Run 014
adds the denser M7 straps and is the release run of commit c3796cb, whose
setup and hold come from the sign-off command; runs 013 and 014 list their
final-stage slacks of the layout flow in their records.

Run 015 is a whole sign-off of commit 036cec6 from an empty build, which
rebuilt the layout of run 014 byte for byte and was stopped after 12
passed checks once the fixes of run 017 were judged (record 015, with the
probes of the timing model). Run 016 routed the fabric bus first, which
moved its M6 steps instead of removing them and broke a clock transition
limit in the repair stage; it was dropped. Run 017 repairs the bus's steps
after routing and sets the models' check tables on the timer, on the
layout of run 014 from the repair stage on; its slacks are those of the
final layout stage. Run 018 is the release run of commit 9601457 from an empty build; it
rebuilt the layout of run 017 byte for byte and ended SIGNOFF PASS, with
every project check passing (record 018).

Runs 019 and 020 use the RTL of commit ff9a6a7, whose ID revision comes
from tie cells. Run 019 is the first layout with spare cells (commit
0f2e636), whose clk_cfg trunk share missed the limit, with the attempts
that were dropped; run 020 puts a spare flip-flop of every group on
clk_cfg (commit 5a8b9fe) and passed every project check. Their slacks are
those of the flow's final stage, and their cell areas, given in the
records, leave out the taps. Run 021 is the release run of commit db60216
(release 1.3) from an empty build; it rebuilt the layout of run 020 byte
for byte and ended SIGNOFF PASS, with every project check passing (record
021). Run 022 is the metal-only change of release 1.4 on that database,
whose slacks are those of the ECO stage's extraction (record 022). Run 023
routes the change in a session of its own with the other nets held as
fixed shapes (commit cd2fbec), so that no layer above M4 changes; its DRC
column counts the markers of that session that do not lie on a tapped
net's own pins, and its slacks are those of the flow's last stage (record
023). Run 024 is the release run of commit 846b63f (release 1.4) from an
empty build; it rebuilt the layouts of runs 021 and 023 byte for byte, and
both sign-off configurations ended SIGNOFF PASS with every project check
of both passing (record 024). Its row gives the figures of release 1.4;
those of release 1.3 equal run 021.

Run 025 tried a clk_core tree of fixed depth on the clock-tree stage alone,
on the placements of release 1.3 and of the release 2.0 netlist, in three
ways, and judged each on the stage's own estimates (record 025); none was
kept. Run 026 is the trial change of the revision ties (revision 3 to 4)
on the layout of release 2.0 through the metal-only stages, judged by the
sign-off command's frozen and routing checks (record 026). Run 027 is the release run of
commit 9d2f40f (release 2.0) from an empty build; it rebuilt the layout
judged before the run byte for byte and ended SIGNOFF PASS, with every
project check passing (record 027). Its overflow column gives the first
global route's overflow before the nets over the burst buffers were held.

Run 028 holds the development runs of release 2.1: the release 2.0 layout
rebuilt and judged by the new clock report, the trials on the spread of
the clock trees, and the flow changes that the release 2.1 netlist needed
at the tree, global-routing and repair stages, with the three attempts on
the latest clk_core sink (record 028). Its row gives the flow's own final
timing of the layout that run 029 rebuilds.

Run 029 is the release run of commit f7004ff (release 2.1) from an empty
build; it rebuilt the layout of run 028 byte for byte (DEF md5
41b2e1ab...) and ended SIGNOFF PASS, with every project check passing but
the clock report, which fails the clk_core insertion delay alone (record
029). Its slacks and cell area are the sign-off command's.

Run 030 holds the development runs of release 2.2 on the release 2.1
netlist: the tree of release 2.1 walked level by level, the trials of the
tree builder's buffers, slew aim, clusters and bounds on the tree stage
alone, and the two stops of the layout flow with the tree of larger
buffers (record 030). Its row gives the flow's own final timing of the
layout that run 031 rebuilds, and its overflow column the first global
route's overflow before the nets over the burst buffers were held.

Run 031 is the release run of commit 97686ab (release 2.2) from an empty
build; it rebuilt the layout of run 030 byte for byte (DEF md5
c9bb8bc2...) and ended SIGNOFF PASS, with every project check passing,
the clock report included (record 031). Its slacks and cell area are the
sign-off command's.

Run 032 is not a layout run: it holds the lock, design, bench, coverage
and mutant checks of the sign-off command on commit aa60672, whose
reconfigure run shows the release of an estimate-dropped record at the
ports, and the top-level runs on a copy of the RTL with the estimate
drop's release term comparing bits 4 to 1 of the record index (record
032).
