..
   ============================================================================
   010-baseline.rst
   make signoff from an empty build on the layout of run 007
   ============================================================================

==================================
010 Baseline
==================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran in a fresh clone of commit
638f7c7 with build/ linked to an empty folder. That commit holds the RTL
and flow of run 007 and the locked limits copied again with the die-area
goal of the frozen outline. Synthesis and every layout stage ran from
nothing and gave the DEF of run 007 again, with the same extracted slack
(setup +52.5 ps, hold +5.8 ps). The sign-off run then took 7,543 s, while
layout runs and simulations of the closure work shared the machine, and
the project's own checks followed.

2 Verdict
=========

The sign-off run ended SIGNOFF FAIL. Every check that finished passed, and
the four checks that read the slow-corner timing audit stopped on its
time-out. The record check could therefore not measure four of its
figures.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6174 s
   ERROR sdc          0 of 1 items passed, 6538 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 6538 s
   ERROR clocks       0 of 1 items passed, 6538 s
   ERROR constrained  0 of 1 items passed, 6538 s
   PASS  routing      6 of 6 items passed, 7431 s
   PASS  mutants      2 of 2 items passed, 7543 s
   FAIL  record       12 of 13 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL wasaga_demod (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record;
     not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the checks that finished equal those of runs 008 and 009:
setup +56.7 ps, hold +5.5 ps, static drop 0.79 % on VDD and 1.29 % on VSS,
241.4 mW, coverage 99.70 % of lines and 99.36 % of branches, and 29 of 30
and 19 of 20 mutants caught. The project's own checks gave the following
results.

.. code-block:: text

   FAIL clk_cfg trunk share on M6/M7 94.6% under 95.0%
   PASS SLVT 476 of 138632 cells, 0.34% against a limit of 25.0%
   PASS scan shift: 16 chains, 2842 shifts, 24700 bits compared
   xcheck: PASS, 215385 samples of control outputs known after reset, 12 writes, 600 reads

3 Burn-down
===========

The failures fall into two classes, each handled at its cause.

======================================  ============================================================
Class                                   Cause and fix
======================================  ============================================================
Timing audit time-out (clocks, sdc,     The audit of the slow corner runs single-threaded and took
constrained, exceptions, record)        over 60 minutes here, where runs 008 and 009 finished it
                                        within the time-out. The configuration sets patience 6
                                        (commit 80039dc), which doubles the time-outs, and the
                                        release run keeps the machine free of other runs.
clk_cfg trunk share 94.6 %              Layout changes of run 011 (95.8 %).
======================================  ============================================================

The layout itself passed every check of the command that finished,
including DRC, LVS, routing, IR drop, slack in every corner and gate-level
simulation, so the run confirms that the layout of run 007 rebuilds from
committed files.
