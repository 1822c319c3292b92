..
   ============================================================================
   016-bus-first.rst
   Fabric bus routed first, judged and dropped
   ============================================================================

==================================
016 Fabric bus routed first
==================================

1 Cause
=======

The two M6 jogs of run 014 (fab_out_data[75] and [78], x 56.3 um, y 4.0
to 4.5 um) lie over buffer memory 6, whose M4 is the macro's own. Of the
bus's M2-M5 only M5 is open there, and it runs north to south, so a bus
net that must change track has no bus layer to do it on. A listing of the
wires in a 0.6 by 1.5 um box found the cause: nets that cross the macro
east to west on M6 (net36867, net40187) change track through short M5
pieces of 0.15 to 0.17 um, on the tracks of the two bus nets, and the bus
nets stepped round them on M6. fab_out_data[78] took the track of [75],
which in turn stepped aside.

2 Attempt
=========

In a clone with the build of run 014, the bus nets were given a length
bound of the die's half perimeter in the global routing, detailed routing
and repair stages, which puts them first in both routers and makes them
give way last. The layout was rebuilt from the floorplan (the hook file
changed), at 6 threads.

- Global routing: overflow 6,673 tracks first (7,424 in run 014), 0 final.
- Detailed routing left 0.432 um of bus wire on M6 in three pieces, on
  fab_out_data[35] (x 44.6, y 25.8 um) and fab_out_data[58] (x 50.6, y
  20.4 um): the steps moved, and did not go.
- The repair stage stopped: the clock pin of clkbuf_3_0_0_clk_core
  reached 45.34 ps of transition on extracted wires, against the 45 ps
  limit, which the repair does not mend on clock nets.

The change was dropped, and the flow went back to that of release 1.1
before run 017.
