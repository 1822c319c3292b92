..
   ============================================================================
   032-reconfigure-run.rst
   Test checks of the reconfigure run with the estimate drop's record reuse
   ============================================================================

==========================================
032 Reconfigure run with record reuse
==========================================

1 Run
=====

Commit aa60672 changes the stimulus of the reconfigure run alone: carrier
2 is disabled 1,600 edges after the cancel of carrier 1 (40 before), so it
goes on detecting noise past the return of the estimate of carrier 1's
cancelled job, and the run is 20,200 edges long (18,600 before). The RTL,
the netlist and the layout are those of release 2.2. The generator notes
for the run:

.. code-block:: text

   reconfigure: 20200 edges, 327 symbols; removals at edges 16004 to 16022
   and 18000 to 18006, the burst of the job at edge 17998 dropped at 18256
   from record 1, taken again at edge 18417, record 2 served after the drop

``signoff run signoff/wasaga_demod.toml --only
lock,design,bench,mutants,coverage -j 8`` ran on that commit, with its
own output folder, in 377 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 18 s
   PASS  coverage     4 of 4 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 375 s
   SIGNOFF PARTIAL wasaga_demod (not signed off): 5 passed

Coverage is 2,044 of 2,050 lines and 813 of 818 branches, and the mutant
check caught 29 of 30 drawn mutants and 19 of 20 in control logic, the
survivors being mutants 3 and 105 as in run 031. The layout checks were
not run; those of run 031 stand, because no input of the layout changed.

2 The fault at the estimate drop
================================

The fault compares the dropped record with bits 4 to 1 of the record index
in the estimate drop's term of release_mask (rtl/ingress/ingress_carriers.sv,
line 912). It releases records 2R and 2R + 1 in place of record R, and
none for R of 16 or more. The top-level bench was run on a copy of the RTL
with that line changed and on the unchanged RTL, one simulator run for
each of the twelve runs.

.. code-block:: text

   unchanged RTL, reconfigure      BENCH PASS
   fault, reconfigure              BENCH FAIL 13 errors
   ERROR cycle 19295 edge 19279: carrier 2 symbol 319: soft 2 3 first 1 last 0, expected 3 0 1 0
   ERROR cycle 19295 edge 19279: carrier 2: header 304020e841aaff6c, expected 29401e10020d011c

The other eleven runs pass on the fault, as all twelve did with the
reconfigure stimulus of release 2.2. In the faulty copy, carrier 2's burst
at edge 18417 takes record 2, which holds a queued burst of carrier 2, so
that burst never comes out and the next bursts of carrier 2 carry other
headers and symbols.

3 Checks seen to fail
=====================

The two new generator conditions of the run were each seen to fail on a
copy of the system model. With the fault copied into the model, the first
fails: ``first burst after the drop of record 1 at edge 18256: [(18417,
'accept', 2, 2)]``. With a model that releases R, 2R and 2R + 1, the
second fails: ``no burst queued in record 2 or 3 at the drop of record 1
is served after it``.

4 Probe of the other release terms
==================================

The same change of bits 4:0 to 4:1 in the removal term (line 911) and in
the age-drop term (line 913) of release_mask was each run through the
twelve runs with the new stimulus. The removal fault fails back_to_back
(7 errors), and the age-drop fault fails simultaneous (3 errors) and
reconfigure (22 errors). Neither needed a new test.
