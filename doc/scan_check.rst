..
   ============================================================================
   scan_check.rst
   Shift simulation of the scan chains
   ============================================================================

==================================
Wasaga-DEMOD scan shift check
==================================

1 Design
========

The scan shift check simulates a stitched gate-level netlist in shift mode
and flushes a pattern through all 16 chains at once. It runs in two steps.
A static trace (tb/scan/chain_trace.py) first follows every chain through
the netlist and works out its polarity. The bench (tb/scan/tb_scan_shift.sv,
module tb_scan_shift) then shifts the pattern in at every scan_in bit and
compares every scan_out bit with it. Both steps run even when the trace
fails, and the check passes only when both pass.

The bench drives the block as given in the following table.

=======================================  =======================================================
Input                                    Value
=======================================  =======================================================
scan_en, scan_mode                       1
clk_core, clk_cfg, clk_fab               One 200 MHz clock (5.000 ns), all three in phase
rst_core_n, rst_cfg_n, rst_fab_n         1 throughout
scan_in[15:0]                            The pattern below, changed while the clock is low
Other inputs                             0
=======================================  =======================================================

Shift needs no reset, because the scan flip-flops have none and take SI
whenever scan_en is high. With scan_mode high the synchronized resets follow
the pins, so the resets are simply held released. Running the three clocks
in phase is allowed because no chain mixes domains.

The netlist runs in four states from unknown flip-flops. The gates are the
kit's models, which name only the RVT cells, so the check copies them under
the build folder for the L, SL and R names. The macros come from tb/models.
The flip-flops and clock gates come from tb/scan/scan_cells.sv, whose outputs
change 20 ps after the clock edge. Every gate, buffer and clock gate has zero
delay, so this keeps a stage on a deeper or gated clock from taking its
neighbour's new value.

2 Chain trace
=============

The trace starts at scan_in[c] and follows each net through buffers and
inverters to the SI pin of the next scan flip-flop, then on from its QN,
until it reaches scan_out[c]. Every stage inverts, because the scan
flip-flop (SDFH) has only a QN output, and an inverter on a link adds one
more inversion. A chain is therefore inverted when its count of inverting
stages is odd. The trace writes each chain's length, from the chain report,
and its polarity, from the netlist, into a header that the bench includes.

The trace fails on any of the following:

- a link that reaches no SI pin, more than one, or a flip-flop already in
  the chain
- a chain that ends at another chain's scan_out or at none
- a first or last flip-flop, or a length, that differs from the chain report
- a chain report that does not list exactly the chains of the scan_in bus
- a scan flip-flop that is in no chain

3 Pattern and rule
==================

F is the length of the longest chain, and the run has 2F + 32 shifts. The
bit shifted into scan_in[c] is given in the following table.

==================  ===================================================
Shift               Bit into scan_in[c]
==================  ===================================================
0 to F - 1          Bit 1 of (shift + c), which is 0011 repeated
F to 2F + 31        1 at shift F + 1 + c (a walking one), else 0
==================  ===================================================

Each chain gets its own phase of 0011 and its own walking-one position, so
two chains whose links are exchanged do not pass. The bench samples scan_out
while the clock is low, after a given number of shifts. From shift L on,
where L is the chain's length, scan_out[c] must equal the pattern bit
shifted in L shifts earlier, inverted for an inverted chain. An unknown
value counts as a mismatch. Each chain is compared over 2F + 33 - L shifts,
which always covers the whole 0011 segment and the walking one. Any
mismatch fails the chain. The bench then ends with an error, and otherwise
prints the line PASS scan shift.

4 Running
=========

The check is run from the project root with

.. code-block:: sh

   make scan-check SCAN_NETLIST=NETLIST SCAN_CHAINS=REPORT

With the default netlist, make first brings the routed layout up to date.
The make variables are listed in the following table.

=============  ===========================================  =================================
Variable       Default                                      Meaning
=============  ===========================================  =================================
SCAN_NETLIST   build/wasaga_demod/final/wasaga_demod.v      Routed netlist to simulate
SCAN_CHAINS    build/wasaga_demod/3_place/scan_chains.txt   Chain report of the stitch stage
SCAN_DIR       build/wasaga_demod/scan                      Cell copies, header, trace and log
SCAN_TIMEOUT   600                                          Seconds before the run is stopped
=============  ===========================================  =================================

The chain report is written when the chains are stitched, so it also serves
the netlists of later stages. Spare flip-flops (spare_g*_SDFHx1_*) stand
outside the chains with their scan enable held low by their group's tie
cell, and the trace lists how many there are and which of them a
metal-only change has put to use. A later stage that reorders or breaks a chain
makes the trace fail. The check fails when a file or cell model is missing,
when the trace cannot read a line of the report or netlist, when the run
times out, and when the log lacks the PASS line.

5 Results
=========

The check passes on the routed netlist of release 2.2 (run 031). The routed
netlist drives each scan_out port through an output buffer, and the trace
takes a port net that a buffer drives as the chain's end. The chains are
given in the following table.

======  =========  ======  ========  ==============  ==========
Chain   Clock      Length  Inverted  Bits compared   Mismatches
======  =========  ======  ========  ==============  ==========
0       clk_core   1478    no        1513            0
1       clk_core   1478    no        1513            0
2       clk_core   1479    yes       1512            0
3       clk_core   1478    no        1513            0
4       clk_core   1479    yes       1512            0
5       clk_core   1478    no        1513            0
6       clk_core   1479    yes       1512            0
7       clk_core   1478    no        1513            0
8       clk_core   1478    no        1513            0
9       clk_core   1479    yes       1512            0
10      clk_core   1478    no        1513            0
11      clk_core   1479    yes       1512            0
12      clk_core   1478    no        1513            0
13      clk_core   1479    yes       1512            0
14      clk_cfg    609     yes       2382            0
15      clk_fab    514     no        2477            0
======  =========  ======  ========  ==============  ==========

The 16 chains hold all 21,821 scan flip-flops, and the run takes 2,990
shifts and compares 26,035 bits. No link carries an inverter, so each
polarity follows from the length. The 130 spare flip-flops stand outside
the chains, and none is in use. A run takes about 4 seconds, of which the
simulation takes 1 to 3.

The check was also run on edited copies of the routed netlist, with the
outcomes given in the following table.

=============================================  ============================================
Edit                                           Outcome
=============================================  ============================================
SI of stage 700 of chain 3 left undriven       Trace fails at stage 700 and finds the 779
                                               flip-flops after it in no chain. Chain 3
                                               fails with all 1,513 bits wrong and unknown.
Links into stage 900 of chains 5 and 6         Trace fails on both chains, each ending at
exchanged                                      the other's scan_out. Each fails in the
                                               bench with 742 bits wrong.
Inverter added on a link of chain 14           Trace finds chain 14 not inverted, and the
                                               bench passes.
Polarity of chain 15 flipped in the header     Chain 15 fails with all 2,477 bits wrong.
Link into the output buffer of scan_out[3]     Trace fails at the end of chain 3. Chain 3
cut                                            fails with all 1,513 bits wrong and unknown.
=============================================  ============================================

6 Not covered
=============

The check covers shifting alone. No ATPG patterns are generated or run, and
no capture cycle is simulated, so the D paths, the functional enables of
the clock gates and the reset bypass under scan_mode are not tested in scan.
The simulation has no delays, so shift timing at 200 MHz rests on static
timing in the shift mode. The synchronizer flip-flops are outside the chains,
and the macros are not tested.
