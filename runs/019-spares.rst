..
   ============================================================================
   019-spares.rst
   First layouts with the revision ties and the spare cells
   ============================================================================

==================================
019 Spare cells
==================================

1 Layouts
=========

The RTL of commit ff9a6a7 takes the low half of ID from tie cells (32 cells
more than release 1.2), and commit 0f2e636 adds the spare-cell stage. Each
layout below ran the whole flow from synthesis at 6 threads in a build of
its own. Release 1.2 (commit 9601457) was rebuilt beside them as the layout
without spares, and its DEF came out byte for byte that of run 018 (md5
b409326e...).

=========================  =============  =============  =============  =============
Figure                     1.2 rebuilt    ties only      spares         gates moved
=========================  =============  =============  =============  =============
Commit                     9601457        ff9a6a7        0f2e636        not kept
clk_core tree depth        8 to 9         9 to 10        9 to 10        9 to 10
clk_cfg tree depth         7              4 to 5         5              5
clk_cfg pad buffers        2              6              6              6
Stage reached              GDS            global route   GDS            GDS
Setup, clk_core SS (ps)    +36.9          not reached    +30.3          +35.1
Hold, FF (ps)              +4.8           not reached    +6.6           +2.9
clk_cfg trunk (um)         844.9          not reached    661.5          671.1
clk_cfg trunk on M6/M7     95.5 %         not reached    94.3 %         94.3 %
clk_cfg offset (ps)        -13.5          not reached    +27.4          +27.1
=========================  =============  =============  =============  =============

The layout with the ties only stopped at global routing on ten clock pins
over the 45 ps limit (47.64 ps at u_track.loop_phase[8][7], 45.85 ps at the
input of clkbuf_3_0__f_clk_cfg). The layout with spares passed every limit
of the flow and every own check but the clock report, which failed on the
clk_cfg trunk share. Its spares all survived the repair steps (1,242 cells
and 69 hold ties in the final DEF).

2 Cause
=======

Both layouts of the new RTL have a clk_core tree one level deeper than
release 1.2 (9 to 10 against 8 to 9), about 20 ps later at its registers,
and a clk_cfg tree of 4 or 5 levels against 7. The tree stage then needs 6
pad buffers at the clk_cfg root instead of 2 to even out the hold slack of
the two crossing directions, and the clk_cfg mean arrival ends 27 ps after
clk_core's, 3 ps inside the 30 ps limit.

The lower-layer wire of the clk_cfg trunk is about the same in both
(37.7 um in release 1.2, 37.6 um with spares), since it is the via stacks,
about 0.3 um a pin. What changed is the length: the 30 gate nets of
release 1.2 are 346.9 um long on the router's M6 and M7 detours around
short half-perimeters (66.8 um in all), while those of the spare layout are
177.6 um, most of them a few microns beside their gates. The share of this
compact domain therefore rests on the router's detours, and the tree
builder's choice of depth moves it by a point.

3 Attempts
==========

Three changes were tried on the spare layout, each from the clock tree on.

- Sink clusters of 64 instead of 48, to bring clk_core back to 8 or 9
  levels: the depth stayed 9 to 10 with 766 buffers, and the stage stopped
  on three unconstrained ends. Dropped.
- Gates that stand in the middle of their registers moved beside their
  driving buffer (28 gates), so that the gate nets carry the way to the
  registers on M6 and M7: the clk_cfg trunk grew to 671.1 um and the share
  stayed 94.3 %, since the driver nets shrank by about as much. Dropped.
- A second tree call for clk_cfg alone with clusters of 16: the second call
  rebuilt clk_core as well (skew 314.6 ps, slew 1,008 ps). Dropped.

Run 020 gives the change that was kept.

4 Not covered
=============

These layouts were judged by the flow's own reports and the clock report
only. No sign-off run was made on them.
