..
   ============================================================================
   015-head-signoff.rst
   Whole sign-off of commit 036cec6, stopped
   ============================================================================

==================================
015 Sign-off of 036cec6, stopped
==================================

1 Run
=====

Commit 036cec6 (the flow of release 1.1 with the stale pending rows
removed and ``make fabric-check`` added) was cloned into a new folder with
build/ linked to an empty one, and ``make signoff SIGNOFF_FLAGS=--record``
rebuilt synthesis, the layout and the views at 6 threads. The DEF equals
that of run 014 byte for byte (md5 9ffc048d...). The sign-off command
started with 4 jobs.

The run was stopped at 1,838 s of the command, when the causes of both
open items had been found and their fixes judged on the layout of run 017,
since that layout makes this run's verdict moot and one whole sign-off
runs at a time. Up to then the following checks had ended, all passed;
the command gave no verdict and recorded no figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  structure    7 of 7 items passed, 129 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 338 s
   PASS  grid         7 of 7 items passed, 410 s
   PASS  placement    4 of 4 items passed, 516 s
   PASS  equiv        6 of 6 items passed, 683 s
   PASS  bench        17 of 17 items passed, 1386 s
   PASS  coverage     4 of 4 items passed, 1838 s

2 Timing-model probes
=====================

Beside this run, the hold arcs of cfg_awvalid that the timing model gives
2.2 to 5.1 ps too large were traced on the layout of run 014, in scratch
sessions of the layout tool at the slow corner.

- At both transitions 0 the model's hold time of cfg_awvalid (rise) is
  82.85 ps and the timer's 78.30 ps; the offset is the same over the
  whole table, with and without the derates (4.73 ps plain).
- Worst path: cfg_awvalid, its input buffer, the A3 pin of the AO32x1
  _127937_, six hold buffers, held_address[4]. With that path cut, model
  and timer agree within 0.07 ps. With fixed delays set on every arc of
  the path they agree; with the input buffer's alone they do not; with the
  AO32x1's A3 arc added they do (0.12 ps).
- The timer takes the fastest of the AO32x1's four A3 arcs (23.95 ps rise
  before derate); the model writer's result fits an arc about 4.7 ps
  faster, which none of them is. With the cell swapped for its SLVT twin,
  the timer gives 87.61 ps against the model's 87.05 ps.
- The open timer (OpenSTA 3.1, read from the hand-off netlist and SPEF)
  gives the same path (slack -82.64 ps against -82.56 ps) and its own
  model writer, which writes plain scalar checks, 47.80 ps against the
  plain 47.73 ps. Reading the libraries in another order or naming a
  scene for the writer changes nothing.

The fault therefore lies in the layout tool's model writer, on some arcs
of complex gates; the fix of run 017 sets each check table on the
timer's check time.
