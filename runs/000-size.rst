..
   ============================================================================
   000-size.rst
   Cell count against EQ_TAPS
   ============================================================================

==================================
000 Size and EQ_TAPS
==================================

1 Run
=====

The first synthesis of the full RTL (commit 1dd0dc5, EQ_TAPS = 4) gave
103,624 cells and 21,238 flip-flops against the plan's estimate of about
50,000 cells and 13,500 flip-flops. That run mapped 22 macros, because the
tracking unit packed its taps and delay line into the low macros and
synthesis dropped the fifth, whose read data nothing used. The tap and
delay-line entries were then spread over the five macros by index (commit
6f1f30f), so that all 23 macros hold state at every EQ_TAPS.

EQ_TAPS may be 3, 4 or 5. The RTL of commit 37736df was synthesized at each
value with the flow's own script (``make synth`` with a copy of the package
under build/), and the counts are given in the following table.

========  ========  ==========  ============  ==========  ========
EQ_TAPS   Cells     Registers   Inverters     Area (um2)  Macros
========  ========  ==========  ============  ==========  ========
3         100,235   20,794      19,888        14,367      23
4         103,586   21,238      19,922        14,900      23
5         106,139   21,682      20,747        15,304      23
========  ========  ==========  ============  ==========  ========

One tap costs about 2,950 cells and 444 flip-flops. EQ_TAPS = 3 comes
nearest the estimate and was chosen. The throughput and the state macros do
not change with it.

2 Why the count is twice the estimate
=====================================

About 20,000 of the cells are inverters on flip-flop outputs. The kit's
scan flip-flop has only an inverted output, synthesis keeps every register
in its RTL polarity, and the flop's output is then inverted once. The unit
figures of the specification's size table account for most of the rest:
u_ingress (about 36,600 cells and 8,300 registers with the per-carrier
waiting lists), u_farrow (about 11,600 cells and 3,800 registers) and
u_track hold more per-carrier state than planned. The locked cell bar of
100,000 planned cells allows 150,000 in the synthesized netlist, which
the count meets.

3 Not checked
=============

The EQ_TAPS = 4 and 5 netlists were not placed. The EQ_TAPS = 3 figures
come from the synthesis of a clean checkout of commit 37736df's RTL.
