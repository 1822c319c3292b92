..
   ============================================================================
   028-release-2.1-flow.rst
   Clock skew as specified, and the layout flow of the release 2.1 netlist
   ============================================================================

==========================================================
028 Clock skew as specified, and the release 2.1 flow
==========================================================

1 Aim
=====

Release 2.1 lays out anew the RTL with six mends at the ports, and its
clock report holds skew to the definition of the specification (section
8.6): the spread of late arrivals within 40 ps, and the spread plus the
derate spread below the first branch, or the worst pair of sinks if that
is larger, within 80 ps. The runs of this record were made at 6 threads
(4 for the trials of single stages) on development builds, from commit
14ea82f (the release 2.0 sources) up to commit 3bd2a1b. Their scripts were
copies of the stage scripts, and only what the flow keeps is committed.

2 The release 2.0 layout under the new report
=============================================

The release 2.0 flow rebuilt the layout of release 2.0 from an empty build
in 10 min 10 s, with the DEF of run 027 (md5 67dd31d0...). The new clock
report fails it on clk_core, as given in the following table (ps).

=========  ======  ======  =====  ===========  ====  ====================
Clock      Spread  Derate  Sum    Worst pair   Skew  First branch
=========  ======  ======  =====  ===========  ====  ====================
clk_core   43.1    48.3    91.3   78.8         91.3  output of the root
clk_cfg    29.4    37.7    67.1   58.0         67.1  ..
clk_fab    10.1    25.7    35.9   33.4         35.9  output of the root
=========  ======  ======  =====  ===========  ====  ====================

The spread sat in a tail: 1 % of the clk_core sinks came before 304.5 ps
and 1 % after 332.9 ps, against 298.6 and 341.7 ps at the ends. The latest
sinks lay under u_track gates 3 and 5, each with one buffer under the gate
that drove four or five leaf buffers; the earliest under a gate of u_freq.

3 Spread on the release 2.0 netlist
===================================

Each trial ran the clock-tree or the global-routing stage alone on the
release 2.0 placement. The tree builder's own skew figure counts the clock
gates' pins too and reads higher than the report's spread.

=========================================================  ======================================
Trial                                                      Result
=========================================================  ======================================
Tree builder and rebalancing bounded at 30 ps (60 before)  builder's figure 40.5 ps (43.9); same
                                                           first tree; report's spread at the
                                                           tree stage 25.8 ps, 39.7 ps on global
                                                           routes
Rebalancing without timing, or judged by skew, 4 rounds    builder's figure 41.5 ps, no further
Own sizing of stages on global routes, window +-13 ps      spread 39.7 to 46.4 ps in six rounds:
                                                           a larger stage slows its siblings
                                                           through its input load
The same, leaf drivers only, a round kept if it narrows    no round kept
Lone buffer under a late gate taken out on global routes   39.7 to 33.8 ps (u_track gates 3, 5)
Leaf clusters of 64 within 80 um, BUFx24 in the list       994 leaf buffers, 9 to 11 stages,
                                                           latency 300 to 330 ps at the tree
                                                           stage; dropped
=========================================================  ======================================

Only the buffer removal is kept (flow/clock_trim.tcl, floorplan document,
section 9.4), with the bound of the tree builder at the 40 ps of the
spread.

4 The release 2.1 netlist
=========================

Synthesis gives 104,083 cells and 21,830 registers (99,469 and 20,866 for
release 2.0), which fill 51.4 % of the frozen core at the floorplan. The
flow of release 2.0 stopped on it at three stages; each fix below went into
the next run.

* Tree stage: two macro clock buffers of u_corr slice 0 started at 48.4
  and 45.5 ps of transition, over the 45 ps limit, on nets whose drivers
  stood far from them. A buffer over 40 ps is now hung on the net above
  the ungated leaf buffer whose driver lies nearest it. A first version
  that took any trunk net moved macros up the tree and raised the
  estimated clk_core skew from 48.6 to 78.4 ps. On the release placement
  no buffer needs it.
* Global routing: the repair rounds left three BUFx2 chains at 75 to
  81 ps. Ten rounds with a slew margin growing by 2 % a round diverged to
  68 violators. Drivers of the nets still over a limit are now sized up a
  step, or get a BUFx8 beside them at their largest size (flow/sizing.tcl).
* Global routing: taking out the buffer under u_track gate 6 without a
  check put seven leaf buffers on the gate at 48.2 ps; the removal is now a
  trial that keeps the buffer above 40 ps.
* Global routing: halving the M5 to M7 capacity over the tracking column,
  where global routing counted up to 135 % of what detailed routing can
  fill, left 26 nets over the limit; dropped.
* Repair on extracted wires: nets across the tracking column came out of
  detailed routing at up to 160 ps, driven by AND5 and OA332 cells that the
  repair cannot buffer over the macros. The repair stage now sizes logic
  cells too and adds the BUFx8 beside a driver at its largest size; sizing
  (up to eight rounds) and the bus check take turns twice. The release
  layout needed five sizing rounds.
* Repair on extracted wires: on the release 2.0 netlist with the clock
  trim, one repair-buffer net of the bus stepped onto M6 beside buffer
  memory 6 at a new place in each of five rounds. The repairs' new bus nets
  are now held to M2-M5, and the keep-outs of earlier rounds stay.
  Rerouting the 382 to 500 bus nets round each step did not converge and
  was dropped. On the release placement two nets stepped there and one
  round settled both.

5 The latest clk_core sink
==========================

The resulting layout (DEF md5 876dcd38...) passes the skew and spread of
the clock report, and its latest clk_core sink
arrives at 352.0 ps, 2.0 ps over the 350 ps limit. The tree is 10 and 11
stages deep on the 20,766 clk_core registers; the latest sinks lie under
the gate of the u_freq correlation registers, which hangs on a leaf-level
BUFx24 (35.7 ps) together with another gate, a leaf buffer and a macro
buffer. Three attempts followed.

==============================================================  ==========================================
Attempt                                                         Result
==============================================================  ==========================================
Late gate hung one net higher on global routes, kept where the  7 gates tried; for the u_freq gate the
latest sink comes earlier and the spread does not grow          latest sink went from 356.3 to 354.6 ps
                                                                and the spread from 30.3 to 32.9 ps on
                                                                global routes; none kept
Macro buffers kept off nets that feed a clock gate              the macro buffers moved to other nets,
                                                                and global routing then left six pins
                                                                over a limit and -3.2 ps of hold;
                                                                dropped
Leaf clusters of 64 with BUFx24 (section 3)                     deeper tree on the release 2.0 netlist
==============================================================  ==========================================

The insertion delay stays open (signoff/pending, README).

6 Transition margin against the sign-off extraction
==================================================

A sign-off run of the slack and electrical checks on that layout (commit
2a705e7) passed slack (36 of 36 items, setup +20.6 ps, hold +6.0 ps) and
failed 2 of 13 electrical items: its extraction read the inputs of
rebuffer40288 and rebuffer20534 at 73.1 and 72.7 ps, against 70 ps, where
the repair stage had read them within the limit. The release run of that
commit was stopped. The sizing rounds of the repair stage now hold data
transitions 6 % under the limit (commit 3bd2a1b); the layout then needed
two sizing rounds instead of five, and the same sign-off checks on it are
given in record 029.

7 Figures of the development layout
===================================

The layout of commit 3bd2a1b (DEF md5 41b2e1ab...) is the one that run
029 rebuilds. The flow's final timing of it reads, at SS, +9.7 ps of setup
slack on clk_core, +73.2 ps on clk_cfg and +275.8 ps on clk_fab, and at
FF +6.5 ps of hold on clk_core; the clock report gives the following
figures (ps).

=========  ======  ======  =====  ==========  ====  ======  =======  =====
Clock      Spread  Derate  Sum    Worst pair  Skew  Latest  Slew     Share
=========  ======  ======  =====  ==========  ====  ======  =======  =====
clk_core   33.3    45.8    79.2   73.1        79.2  352.0   42.4     97.5 %
clk_cfg    23.4    32.0    55.4   57.4        57.4  337.8   39.5     98.0 %
clk_fab    6.1     22.2    28.3   28.1        28.3  186.0   40.6     97.8 %
=========  ======  ======  =====  ==========  ====  ======  =======  =====

The clk_cfg mean register arrival lies 0.2 ps before clk_core's.
