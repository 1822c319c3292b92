..
   ============================================================================
   verification.rst
   Testbench runs and their checks
   ============================================================================

==================================
Wasaga-DEMOD verification
==================================

1 Testbench
===========

1.1 Design
----------

The top-level testbench (tb/wasaga_demod_tb.sv, module wasaga_demod_tb)
instantiates the block as dut with all its ports and works through those
ports alone. Each run replays a channelizer stream, configuration writes and
reset events from files, and compares every soft symbol, every header and
the registers at the end of the run with the values that the system model
(model/demod.py) gives for the same stimulus. It also checks the AXI4-Lite
transfer timing, the fabric pass-through and the behaviour of each port while
its domain is in reset, against the rules of the interface document.

The stimulus and the expected values are made by tests/cases/generate.py.
It builds each run from the waveform generator model/cases.py, runs the
system model on it and writes the run's folder. The testbench runs from the
project root and reads tests/cases/NAME/ for the run given as +test=NAME. It
writes no files and uses no DPI. Every run ends with the line BENCH PASS, or
with BENCH FAIL and the number of errors, after printing the first 20 errors.
A watchdog ends a run that has not finished 2,000 cycles after the end of
its stimulus, drain and register reads.

1.2 Clocks and resets
---------------------

The clocks are made as given in the following table. The period of clk_core
is taken from the +period_ns argument (1.0 when it is absent).

==========  ===================  =================================================================
Clock       Period               Phase
==========  ===================  =================================================================
clk_core    period_ns            First rising edge at half a period
clk_cfg     2 x period_ns        Rises in the same time step as every even rising edge of clk_core
clk_fab     1.111 x period_ns    Free running from 0.3 ns, asynchronous to both
==========  ===================  =================================================================

Edge k of a run is the k-th rising edge of clk_core from the first one at
which the stimulus is sampled, and it is a clk_cfg edge when k is even. All
three resets are asserted at 0.1 ns. rst_cfg_n and rst_fab_n are released
between edges -7 and -6 and rst_core_n between edges -4 and -3, so that
edge -3 is the first edge of clk_core that sees rst_core_n high and every
domain leaves reset with edge 0. The model starts from reset at edge 0 in
the same way. The port checks start at the eighth clk_core edge, once every
synchronizer has sampled its pin low.

A reset event at edge E of length N drives its pin low between edges E - 1
and E, at a given fraction of the period after edge E - 1, and high again at
the same fraction after edge E + N - 1. The pin is therefore seen low at
edges E to E + N - 1. By the reset sequence of the specification
(section 2.2), samples are still taken at edges E to E + 2, dec_valid is low
at edges E + 2 to E + N + 2, and the first channelizer sample after a core
reset is taken at edge E + N + 3. For a configuration reset, with L and H
the first even edges at or after E and E + N, transfers are accepted up to
edge L + 2, the readies are low at edges L + 4 to H + 4, and the first AXI
transfer after the release is accepted at edge H + 6.

1.3 Runs
--------

The runs are listed in the following table. Each is started with
+test=NAME. The lengths are in clk_core edges of stimulus.

=============  ======  ===============================================================  ==========
Run            Edges   Content                                                          Findings
=============  ======  ===============================================================  ==========
workload       19,600  Twenty carriers of 1, 2, 4 and 8 slots filling all 32 slots.     R3, R5
                       Twenty UWs end within four frames, so the estimate queue holds
                       them while the 8-slot carrier sends a second burst. Long bursts
                       then keep all 32 slots in their data sections together, and the
                       8-slot carrier ends with two bursts 80 symbols apart. Measures
                       both figures and gives the activity for power.
delays         24,400  Fractional delays of 0, 0.25 and 0.5 symbol on a 1-slot and an   R1, R2, R5
                       8-slot carrier. Three back-to-back 1-slot bursts with different
                       delays. Each 1-slot UW ends just before an 8-slot UW, so the
                       1-slot job runs first and its header leaves last. Then nine
                       pairs of bursts on 4-, 2- and 1-slot carriers, the second of
                       each pair sent right after the first one's data without a
                       preamble, at delays within 0.005 symbol of half a sample. In
                       five pairs the first peak is the later of the two samples
                       around UW symbol 23 and the second the earlier, so the second
                       UW peaks on n_end. Carrier 27 detects a longer burst between
                       the two UWs of the 1-slot pair (carrier 26).
frequency       6,600  Four 8-slot carriers at full load with frequency offsets of      R3, R4
                       -0.02, -0.007, 0.011 and 0.02 cycles a symbol, two bursts each.
simultaneous   33,800  32 one-slot carriers. Six bursts are served first, then 26 UWs   R3, R6
                       end in one frame. The bursts that are served match the model,
                       and the rest are dropped and counted in COUNT_DROP_AGE. Then
                       carriers 30 and 31 are disabled six edges apart while both hold
                       an interpolant. Carrier 30's abort waits in the pending
                       register, and carrier 31's abort replaces its data symbol 24,
                       so carrier 31 gives symbol 25 alone, with dec_first and the
                       header. At the end 32 UWs end in one frame and need all 32
                       records.
back_to_back   27,000  Bursts sent back to back, so that each UW ends while the         R14
                       carrier's previous burst is still replayed. An 8-slot carrier
                       on lane 2 sends three after the 32-symbol preamble, five jobs
                       behind, and another carrier's estimate arrives while the
                       second waits. After a backlog of 23 jobs a 1-slot carrier sends
                       two after the preamble, and another sends a chain without
                       preamble whose lag grows from 249 frames by 3 a burst, until
                       the burst at 258 is dropped for age. One more burst follows the
                       drop. Carriers 25 and 26 are disabled while their second burst
                       waits, which cuts the replay and removes the waiting burst.
                       Slots 8 and 24 then pass to a 2-slot carrier whose peak is on
                       lane 1.
queue_order    11,300  Fifteen 1-slot bursts take records 0 to 14. Two more arrive      none
                       between the release of records 0 and 1, take records 0 and 15,
                       and are queued behind the rest in arrival order.
reconfigure    20,200  A disable with a job queued, then a resize to 4 slots. A         R7
                       disable with the estimate running, then a resize refused
                       because the carrier is busy. Three replays cut short by a
                       disable, one of them on a 1-slot carrier whose resize is
                       refused while it is enabled and taken after the disable.
                       Refused map writes (slot overlap, carrier number, length
                       change on an enabled carrier), with STATUS.map_refused read,
                       cleared and read again. Two 8-slot replays whose final
                       sample a disable reaches. The first has negative timing,
                       so its final sample completes no symbol, and the disable
                       commits at the latest clk_cfg edge that reaches that
                       sample. The second has positive timing, and the disable
                       writes a new length at the clk_cfg edge one or two cycles
                       after the tick of its final sample. COUNT_BURSTS is read
                       after them. From edge 12,000 three 8-slot carriers detect
                       noise at THRESHOLD 0 until the records run out. A disable
                       removes ten queued bursts of carrier 0 while
                       COUNT_DROP_CONFIG is read every fourth edge. After a 4-edge
                       core reset a disable cancels carrier 1 in the cycle in which
                       its oldest queued burst takes its job. Carrier 2 goes on
                       detecting for 1,600 edges, past the return of that job's
                       estimate, which drops the burst. The next burst of carrier 2
                       takes the released record while another waits in a record
                       of twice its index.
reset_core     11,301  rst_core_n during a replay, falling 300 ps before an edge at     R8
                       which a symbol leaves, and while one estimate runs and
                       another waits (at 0.8 of a period). The symbols that leave
                       up to that edge stand. A burst starts with the first sample
                       taken after each release. AXI reads continue during the
                       reset, and the counters read 0 after it. Three slot jumps
                       each lose a data symbol, the first well before a third
                       core reset and the others one edge after the pin of a
                       fourth and a fifth is first sampled low (section 1.9).
reset_cfg       8,292  rst_cfg_n falling 500 ps before the clk_cfg edge at which a      R8
                       write is accepted, during a replay. The write commits and is
                       answered, and a read offered once the readies are low waits
                       for the release and returns the reset value. A second reset
                       falls before an odd edge while a read waits. Both reads are
                       accepted at the first edge after the release latency, and
                       the carriers are enabled again. A slot jump before the
                       second reset and one after its release each lose a data
                       symbol, and a core reset follows the second (section 1.9).
reset_fab       3,800  rst_fab_n for 3, 8 and 20 cycles at three phases, the second     R8
                       falling 212 ps before a clk_fab edge, with fabric traffic and
                       an 8-slot carrier running.
stream          9,000  Register reset values, SLVERR on unmapped addresses, byte        R15
                       strobes, response backpressure, gaps of 1 to 5 cycles in
                       chn_valid during bursts and replays, and three slot jumps
                       (forward, backward, and one inside a burst). Two writes offer
                       the address or the data channel first. An 8-slot burst at
                       amplitude 80 clips at the input. Three bursts at amplitude 10
                       are found with THRESHOLD at 90, and their timing statistic
                       needs a normalizing shift below 4. Two 4-cycle gaps one tick
                       apart while carriers 0 and 2 replay would make both wait for
                       release at once if the release positions were not delayed,
                       and gaps fill about 3 % of the cycles over the last replays.
slot_jump      22,300  Six slot jumps while replays of 8-, 4- and 2-slot carriers are   R19
                       in their data: slot 24 to slot 0, slot 2 to slot 26, 8 to 14,
                       28 to 6, 3 to 16 and 2 to 26 again. The first slot 2 to slot 26
                       meets the replay read of slot 2 and the word write on macro 2,
                       and the abort symbol of the 8-slot replay comes from that read.
                       Each of the first four jumps brings the release positions of
                       two carriers that hold an interpolant on consecutive ticks. The
                       UW lanes set the phase of each pair, and the generator requires
                       from the model that every such jump skips a release and that,
                       without the rule, dec_valid would be high in consecutive cycles
                       after it. The fifth jump releases carrier 0 two cycles after
                       carrier 1, which no unbroken stream does. The sixth loses a
                       data symbol (section 1.9). Eight more jumps then bring two
                       samples of one carrier 1 to 3 cycles apart. Carriers 1, 3
                       and 2 build a large timing statistic on a 64-symbol preamble
                       at THRESHOLD 0x1FFF, are disabled and enabled again, and jump
                       onto their next slot 1, 3 and 2 cycles after the restart
                       sample. Carrier 5 jumps onto its next slot in a preamble. The
                       header timing of the four bursts that follow depends on the
                       forwarded sums. At THRESHOLD 380, carrier 0 jumps onto its
                       next slot 1 cycle after its UW peak, and carriers 3, 4 and 7
                       jump from UW symbol 10 onto the slot of the same phase 1, 2
                       and 3 cycles later. Each of these four UWs is detected only
                       through the forwarded correlator state, and the jump drops it
                       for age.
=============  ======  ===============================================================  ==========

The fabric pass-through carries traffic and is checked in every run. The
finding R8 is also covered by the four-state reset run, and R2 by the
gate-level runs from random starts, which are outside this bench.

1.4 Checks
----------

The checks made in every run are listed in the following table.

=========================  ===========================================================================
Check                      Rule
=========================  ===========================================================================
Soft symbols               Every symbol with dec_valid high is the next expected symbol of its carrier
                           (dec_carrier), with equal dec_soft_i, dec_soft_q, dec_first and dec_last.
                           The interleaving of carriers is free.
Headers                    dec_hdr equals the next expected header of the carrier when dec_first is
                           high, and is 0 on other symbols.
Symbol count               No symbol comes on a carrier whose expected symbols are used up, and none
                           is left over at the end.
Burst length               Every burst closed by dec_last has exactly as many symbols, counted from its
                           dec_first, as the expected burst of its carrier in the same order.
Output rate                dec_valid is never high in two consecutive cycles (a concurrent assertion).
Registers at the end       After the drain every register that the model reports is read over AXI
                           and compared in all 32 bits, and an unmapped read answers 0 with SLVERR.
Configuration transfers    Each write or read is accepted at exactly its stated edge, address and data
                           at the same edge unless one is offered first. A channel offered first is
                           accepted first, and its ready stays low until the write commits. The
                           response comes one clk_cfg cycle later, stays valid until taken, and
                           carries the stated code. Reads compare the data under a mask.
Reset of clk_cfg           At every clk_cfg edge at which rst_cfg_n was low two or three edges before,
                           cfg_awready, cfg_wready, cfg_arready, cfg_bvalid and cfg_rvalid are low.
Reset of clk_core          At every clk_core edge at which rst_core_n was low two or three edges before,
                           dec_valid is low.
Fabric                     The bench follows the two stages, reset at every clk_fab edge at which
                           rst_fab_n was low three edges before. fab_out_valid equals the second
                           stage's valid bit, low where the pin was low two or three edges before, and
                           fab_out_data equals the second stage's data at every edge.
Handshake stability        None of the seven handshake outputs changes within the output budget before
                           a rising edge of its clock (900 ps for cfg\_\*, 450 ps for dec_valid and
                           500 ps for fab_out_valid), whatever the reset pins do.
=========================  ===========================================================================

The edge at which the model emits each symbol is kept in the expected file.
The bench prints the range of the difference between the block's edges and
the model's, without judging it, because the specification fixes the order
and the values of the symbols but not every latency.

1.5 Figures
-----------

The workload run prints the two figures of the specification.

FIGURE cycles_per_symbol is counted on the outputs. A full-load window opens
at the edge after the last of the workload's carriers (which together own
all 32 slots) has emitted its dec_first, and closes at the first dec_last of
any of them. Only whole release periods of 64 cycles from the start of the
window are counted. The figure is the number of cycles in those periods
divided by the number of symbols emitted in them. In a period in which every
carrier is in its data section each slot position releases one symbol, so
the figure is 2.0 when no symbol is missed.

FIGURE cycles_per_estimate is measured on two bursts of the 8-slot carrier 0.
The first ends its UW one frame before 19 other bursts, and its job is the
first of the queue. The second ends its UW 1,600 cycles later, while those
jobs still wait, and its job is the 20th after the first. The queue is
never empty in between, so the two jobs start 20 job periods apart. The
figure is the difference of the edges of their dec_first symbols divided by
20. Both bursts have the same lane, delay and length, and their jobs start
a multiple of 64 cycles apart, so the replay start and the release schedule
add the same latency to both. A job period that is not a multiple of 64
cycles would show with an error of at most 64 / 20 cycles.

1.6 Files
---------

Each run folder holds the files listed in the following table. Every file
starts with a comment line and a line holding the format word 5744ca5e and
the number of entries, so that a missing or short file fails the run. All
numbers are hexadecimal.

=============  ==============================================================================
File           Entry
=============  ==============================================================================
run.hex        Full-load carrier mask, estimate carrier (ffffffff for none), its two burst
               numbers counted from 0, the job periods between them, drain cycles
stimulus.hex   One line for each edge, v_ss_ii_qq: chn_valid, chn_slot, chn_i and chn_q
events.hex     edge, kind, address, data, mask, lead, response, ready delay
expected.hex   edge, carrier, soft_i, soft_q, first, last for each output symbol in the
               model's order
headers.hex    carrier and header for each dec_first in the model's order
status.hex     register offset and value at the end of the run
=============  ==============================================================================

The event kinds and the meaning of their fields are given in the following
table.

====  ==========  ============================================================================
Kind  Event       Fields
====  ==========  ============================================================================
1     write       Address, data and byte strobes (mask bits 3 to 0) accepted at the edge. The
                  write valids rise after edge minus lead, so a lead above 2 holds the write
                  across a reset. Mask bits 5 and 4 at 1 or 2 offer the address or the data
                  channel alone after edge minus lead, and the other one after edge minus 2.
                  Response code and the clk_cfg cycles that cfg_bready stays low.
2     read        Address accepted at the edge, expected data under the mask, response code,
                  and the clk_cfg cycles that cfg_rready stays low. Not passed to the model.
3     reset_core  rst_core_n low for lead edges, changing at response / 256 of a period
4     reset_cfg   rst_cfg_n, as for kind 3
5     reset_fab   rst_fab_n, as for kind 3
====  ==========  ============================================================================

The model takes the writes as (edge, 'write', (address, value)), where the
value is the register's content after the byte strobes are merged, and the
resets as (edge, 'reset_core', N) and likewise. Where a read's value depends
on the job schedule, the generator takes it from a model run of the stimulus
up to the read's edge.

The waveforms follow the burst format of the specification: 32 preamble
symbols alternating between +(1+j) and -(1+j), the 24-symbol UW read from
UW_PATTERN in rtl/common/wasaga_pkg.sv, and random QPSK data. Symbols are
shaped with a root-raised-cosine pulse of roll-off 0.35 over 8 symbols each
side at two samples a symbol, scaled to 40 at the symbol instant, then
delayed, rotated by the frequency offset and phase, given Gaussian noise at
the run's Es/N0, rounded and saturated to -127 to 127. The generator counts
Es over all samples of the pulse, so its esn0_db of 14 to 20 dB is an Es/N0
of 11.8 to 17.8 dB as the specification defines it (section 1.1). All
random values come from fixed seeds, so the files are reproduced exactly.

1.7 Regenerating
----------------

The files under tests/cases/ are generated and are not edited by hand. After
a change to the model or to the waveform generator they are rewritten from
the project root with

.. code-block:: sh

   python3 tests/cases/generate.py

which fails without writing expected files when model/demod.py is missing.
It also fails a run whose model result does not show what the run is built
to exercise. The checks are listed in the following table.

=============  ==================================================================================
Run            Condition on the model's result
=============  ==================================================================================
every run      The last symbol comes at least 100 edges before the end, and BUSY reads 0
workload       Every burst is detected and served, the two measured jobs lie exactly 20 jobs
               apart with jobs starting every 256 cycles between them, and the full-load window
               is at least 512 cycles long
delays         Every burst is served, an 8-slot header leaves before the first 1-slot header, and
               the header timing of every burst gives its fractional delay (twice the delay in
               samples, modulo one sample) within 1/8 sample. Every UW of the pairs is detected,
               each second UW peaks at n_end or later and at least three on n_end, and the model
               with a hold one sample longer misses exactly those. Carrier 27 is detected between
               the two UWs of carrier 26, and its hold-off ends after the second
frequency      Both bursts of every carrier are served
simultaneous   The first 32 UWs are all detected, 1 to 4 of them are dropped for age and the rest
               are served. Exactly one interpolant is lost, the held symbol 24 of carrier 31, and
               it is flagged. Between the disables and the last 32 UWs only carrier 31 gives
               output, one symbol with dec_first, dec_last and a header. The last 32 UWs are
               detected into 32 different records, none is dropped for lack of a record, and
               each is served or dropped for age
back_to_back   Every burst is detected. At least nine bursts whose UW ends during the carrier's
               previous replay have their estimate before that replay ends. The lags along the
               chain grow by exactly 3 frames, and only the last one exceeds 255 and is dropped
               for age. The disables remove exactly the waiting bursts of carriers 25 and 26, and
               the 2-slot peak is on lane 1
queue_order    Every burst is served, the two late bursts take records 0 and 15, and their
               estimates come in arrival order
reconfigure    Before edge 12,000 at least two bursts are dropped for configuration, carriers 0,
               1, 2, 3 and 5 give 5, 2, 1, 1 and 1 bursts, and those of carriers 0 and 5 are each
               closed by dec_last. STATUS.map_refused is set at the end. The two bursts disabled
               at their final sample have negative and positive header timing, give exactly
               their length of data symbols with dec_last on the last alone, and have their
               disables where the run places them. COUNT_BURSTS, read after them, equals the
               number of dec_last symbols. The records run out before carrier 0 is disabled at
               edge E, and ten of its queued bursts are removed at edges E + 4 to E + 22. For
               the disable of carrier 1 at edge E, the job that starts as carrier 1 is
               cancelled is its own, at least three other queued bursts are removed at edges
               E + 4, E + 6 and so on, and the burst of the job is dropped when its estimate
               returns. The first burst accepted after that drop takes the dropped record R,
               and a burst queued in record 2R or 2R + 1 at the drop has the issue of its job
               and the start of its replay as its next events
reset_core     Carrier 0 gives at least 3 bursts and carrier 1 at least 1. Exactly three
               interpolants are lost, all held data symbols after the first. The first is
               flagged before the STATUS read that expects it. The others are taken one edge
               after the first low edge E of the fourth and the fifth reset, and set the bit
               at E + 2 in the fourth and not at all in the fifth
reset_cfg      Carrier 0 gives at least 2 bursts and carrier 1 at least 1. Exactly two
               interpolants are lost, both held data symbols after the first, one flagged
               before the STATUS read ahead of the second configuration reset and one after
               its release, ahead of the STATUS read before the core reset
reset_fab      All three bursts are served
stream         Three slot jumps are counted, and carriers 0, 1 and 2 give 3, 1 and 3 bursts. No
               interpolant is lost, and every burst whose replay no slot jump cuts has all 24
               data symbols. The model with the release positions taken from the undelayed
               ticks loses a data symbol
slot_jump      Fourteen slot jumps are counted, and dec_valid is never high in consecutive
               cycles. The first four jumps and the sixth each skip a release, and without the
               rule the first four give symbols in consecutive cycles. After the fifth, carrier
               0 leaves two cycles after carrier 1. Exactly one interpolant is lost, a held data
               symbol after the first, and it sets the bit at the edge that the STATUS reads
               expect. The live samples hold the close pairs of the last eight jumps in their
               order, with a restart first where planned and the same phase for the UW jumps.
               Each burst after a restart or preamble jump gives 20 data symbols, and the model
               without forwarding in the timing estimator gives it another header timing. Each
               UW of those jumps is detected, gets its job and is dropped for age, and the model
               without forwarding of the correlator state that its jump meets detects nothing
               on that carrier
=============  ==================================================================================

1.8 Coverage and mutants
------------------------

Line and branch coverage and the mutant check are taken over all runs
together with

.. code-block:: sh

   signoff run signoff/wasaga_demod.toml --only coverage,mutants -j 3

Both checks also run in ``make ci`` on every landing, beside the lock,
design and bench checks, and a clean clone took 1,258 s for the whole CI
target at commit 39350f0.

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and a mutant counts as caught when a run fails or hangs. The bars are
26 of 30 and 14 of 20, and 90 % of the lines and of the branches. The
results of the rounds are given in the following table. Each round after
the first added stimulus or checks for the survivors and uncovered points of
the round before. Rounds 3 and 4 count without the excluded points given
below. Round 5 is the whole sign-off run 008 on the RTL with the fixes for
R18 and R19. The exclusions in state_merge and tracking were dropped for
it, because after a slot jump one carrier's symbols can come closer than
its release positions, and only the one in freq_estimator remains. Round 6
is the release run 012, on the RTL with the fix for R15 and the stream run
with its chn_valid gaps. Round 7 is release 2.0, with STATUS.symbol_lost
and its core reset in the RTL and the loss checks of section 1.9 in the
runs. Round 8 is release 2.1 (run 029), with the six mends at the ports
and their directed scenarios in the runs; its survivors are mutant 3
(tracking.sv, line 299) and mutant 105, which inverts the condition of
the gen write at a carrier's own detection (ingress_carriers.sv, line
947), the change of the row for 104 below. Round 9 is run 032, on the
same RTL with the reconfigure run's longer detection after the estimate
drop, and has the same survivors.

=====  =====  ============  ============  ==============  ====================================
Round  Runs   All mutants   Control       Lines           Branches
=====  =====  ============  ============  ==============  ====================================
1      10     26 of 30      16 of 20      1,974 of 1,991  768 of 784
2      11     28 of 30      19 of 20      1,983 of 1,991  772 of 784
3      11     28 of 30      19 of 20      1,983 of 1,989  773 of 777
4      12     29 of 30      19 of 20      1,983 of 1,989  773 of 777
5      12     29 of 30      19 of 20      1,981 of 1,987  778 of 783
6      12     29 of 30      19 of 20      1,993 of 1,999  780 of 785
7      12     29 of 30      19 of 20      2,008 of 2,014  788 of 793
8      12     29 of 30      19 of 20      2,044 of 2,050  813 of 818
9      12     29 of 30      19 of 20      2,044 of 2,050  813 of 818
=====  =====  ============  ============  ==============  ====================================

Most drawn mutants act on one carrier or one record of an unrolled loop, so
each survivor of round 1 was answered on that carrier or record. The
survivors and the stimulus that catches them are listed in the following
table.

======  ===================================================  =================================================
Mutant  Change                                               Caught by
======  ===================================================  =================================================
11      Bit 0 of the stage 12 carrier held at 1 in the       slot_jump (the jump from slot 3 to slot 16
        refresh compare of stage 13                          releases carrier 0 two cycles after carrier 1)
14      Record 15 also taken as oldest when record 0 is      queue_order (records 0 and 15 queued together,
        queued before it                                     record 0 first)
21      Statistic shift of u_normalize held at 4 or more     stream (weak bursts, whose header timing changes)
91      Hold-off end of carrier 26 taken from every          delays (carrier 27 is detected between the two
        detection                                            UWs of a 1-slot pair on carrier 26, and its
                                                             hold-off ends after the second)
93      Head lane of carrier 8 reloaded from the refill      back_to_back (2-slot carrier 8 with its peak
        record in every cycle                                on lane 1)
102     removal_waiting of carrier 25 inverted               back_to_back (waiting bursts of carriers 25 and
                                                             26 removed by a disable)
======  ===================================================  =================================================

One-line faults outside the draw are answered in the same way. The
following table lists them with the run that fails on each, from run 032.

==============================================  ==================================================
Fault                                           Caught by
==============================================  ==================================================
Estimate drop's term of release_mask compares   reconfigure, 13 errors from edge 19279 (carrier 2
the dropped record with bits 4 to 1 of the      goes on detecting after the drop of record 1; its
record index (ingress_carriers.sv, line 912)    next burst takes record 2, which holds its queued
                                                burst)
Removal term of release_mask, the same change   back_to_back, 7 errors
(line 911)
Age-drop term of release_mask, the same change  simultaneous, 3 errors, and reconfigure, 22 errors
(line 913)
==============================================  ==================================================

Two mutants survive every round because no input can show them. They are
listed in the following table.

======  ===================================================  =================================================
Mutant  Change                                               Reason
======  ===================================================  =================================================
3       The entry write of loop_sine for carrier 22 also     Carrier 22 can have one slot only, so the loop
        enables the loop write                               write of symbol 0 replaces the word 50 cycles
                                                             before symbol 1 reads it.
104     gen of one carrier follows the map except at its     gen differs from the map only after a disable and
        own detection                                        a new enable, which the map refuses while the
                                                             carrier is busy, and cancel acts on nothing of a
                                                             carrier that is not busy.
======  ===================================================  =================================================

One uncovered point is excluded in signoff/wasaga_demod.toml, with its
reason. The negative saturation of est_freq cannot be reached, because the
lag weights are positive and sum to 2^14 and no phase difference is below
-2^17. The tap refresh of state_merge and the missed delay line write of
u_track need two symbols of one carrier 2 to 7 cycles apart. One carrier's
release positions are at least 8 cycles apart in a stream without slot
jumps, but a slot jump can bring them closer, and the slot_jump run releases
carrier 0 twice 4 cycles apart. Their exclusions were therefore dropped,
and round 5 counts those points.

The points that stay uncovered are listed in the following table.

=====================================  ==================================================================
Point                                  Reason
=====================================  ==================================================================
freq_estimator, positive saturation    Needs all eight lag differences within a few units of 2^-18 cycle
                                       of half a cycle, which no detectable burst gives.
ingress_counter, saturation            Needs 65,535 events of one counter, more than any run holds.
sync_reset, scan_mode bypass           scan_mode is held at 0 by the functional bench. The bypass is a
                                       test-mode path.
ingress_carriers, push and pop of one  An estimate returning in the cycle in which the only waiting burst
carrier in one cycle                   of its carrier leaves. No run aligns the two.
=====================================  ==================================================================

1.9 Symbol loss checks
----------------------

STATUS.symbol_lost and layout revision 3 are checked in the runs that
already exist, because the sign-off command takes twelve runs at most. The
checks are given in the following table, with the edges at which the reads
are accepted.

============  ===============================================================
Run           Checks
============  ===============================================================
every run     ID reads 0x5744_0003
simultaneous  Disables of carriers 30 and 31 at edges 19084 and 19090 make
              carrier 31 lose data symbol 24 at edge 19116. STATUS reads 2
              at the end of the run
slot_jump     A sixth slot jump (slot 2 to 26 at edge 13099) makes carrier 5
              lose data symbol 47 at edge 13115. STATUS reads 0 at the
              setting edge 13116 and 2 at 13122, then bit 1 is cleared and
              reads 0
reset_cfg     A loss at edge 3600 sets bit 1 (2 at 3700), and the read at
              the first accepted edge after the second rst_cfg_n (3812)
              returns 0. After that release a loss at 7695 sets it again (2
              at 7792), rst_core_n is applied at 7893, and the read at the
              first edge after the core reset (7906) returns 0
reset_core    A loss at edge 6960 sets bit 1 (2 at 7000), and the read at
              the first edge after the third core reset (7114) returns 0.
              The fourth core reset has its first low edge E at 8910 and a
              loss taken at E + 1. The bit is set at E + 2 and cleared at
              E + 4, so the read at 8914 returns 2 and the one at the first
              edge after the reset (8924) returns 0. The fifth has E at
              10701 and a loss taken at E + 1, whose flag meets the clear at
              E + 3, so the reads at 10706 and 10714 return 0
============  ===============================================================

The four-state run (``make sim-xcheck``) releases rst_cfg_n first and
applies rst_core_n only afterwards, with the core running from its unknown
state until then. It reads STATUS at the first clk_cfg edge after that core
reset and after the core reset in mid-traffic, and at the first accepted
transfer after the configuration reset in mid-traffic. The run fails unless
bit 1 reads exactly 0 in all three reads, and counts as not exercised
unless all three are made. With the core reset's clear and the
configuration reset both taken out of the bit, the three reads return an
unknown bit 1 and the run fails. Note that an unknown flag does not set the
bit in four-state simulation, so this run cannot show a loss from the core's
unknown state. reset_cfg gives the same order of resets with a real loss.

On the release 1.4 sources (commit 846b63f with its source patch applied)
with these cases every run fails on ID 0x5744_0002. reset_core also fails its reads at 7114, 8924,
10706 and 10714 and reset_cfg its read at 7906, which all return 2, and
both fail the STATUS value at the end. With the revision of those sources
changed to 3 and nothing else, the ten other runs pass, and reset_core and
reset_cfg fail on exactly those reads. With a loss that wins over the core
reset's clear in u_cfg, reset_core fails its read at 10706 alone. The
four-state run passes on the release 1.4 sources, for the reason given
above.

The configuration unit bench checks the set, hold and clear rules of bit 1,
a read at the setting edge, the set winning over a clear by a write, the
core reset clearing bit 1 and not bit 0, and the core reset winning over a
loss at the same edge. With the release 1.4 logic, whose core reset leaves
the bit alone, it fails the two reads after the core reset, and with a loss
that wins over the core reset it fails the second of them. The Farrow unit
bench compares symbol_lost with the model in every cycle of its five runs.
farrow_jump loses 25 interpolants, 19 held and 6 pending, and all are
flagged. The release 1.4 interpolator fails it in the 12 cycles of the six
pending losses.

A pending interpolant replaced by a later one of its own carrier is not
reached in the top-level runs. It needs three interpolants of one carrier
out at once, and every replay that runs at a slot jump ends with its first
sample from the cycle before the jump on, so a carrier can have only its
held interpolant and the abort interpolant out. No configuration of 4,000
random ones with one or two slot jumps, run through the system model, lost a
pending interpolant. The loss is therefore checked in the Farrow unit bench
alone, whose jumps do not end the replays.

2 Unit benches
==============

2.1 Tracking unit
-----------------

The tracking bench (tb/unit/track/tb_track.sv) drives tracking and egress
with a stimulus made by tb/unit/track/gen_vectors.py for each cycle, and
compares every tracked symbol, soft symbol and record release with
model/track.py and model/egress.py. A checker bound into tracking
(tb/unit/track/track_state_check.sv) follows each symbol from the input
ports alone and makes the checks in the following table, which do not use
the model.

=============  ===============================================================================
Check          Rule
=============  ===============================================================================
Delay line     At the equalizer (cycle 7), entry k equals the derotator output of the symbol
               k + 1 back on the same carrier and burst, or 0 before symbol 0.
Taps           At the equalizer, the taps equal the newest merge write of the same burst and
               carrier whose symbol entered 8 or more cycles earlier, else the initial taps.
Burst fields   tracked_record, tracked_data, tracked_first and tracked_last follow the
               symbol's own record, index and last flag.
Stage timing   The equalizer stage, tracked_valid and the tap write follow symbol_valid by
               exactly 7, 10 and 14 cycles, and the tap write goes to the symbol's carrier.
=============  ===============================================================================

The directed run echo covers the update visibility of the tracking
specification (section 7) on an equalizer trained by an earlier burst. Its
bursts pass a post-cursor echo of 0.3 to 0.5 at one symbol. For the first
two thirds of the run the symbols follow the release schedule, with 8-slot
carriers 0 and 1 and 4-slot carriers 2 and 3 in the echo beside six
carriers of 1 and 2 slots. Each echo carrier starts its next burst at the
first release 16 or more cycles after its previous one ends. Carriers 0
and 4 then send echo bursts at random spacings of 2 to 9 cycles, so that
symbols behind symbol 0 and the delay line forwarding are exercised. The
run is made with

.. code-block:: sh

   python3 tb/unit/track/gen_vectors.py echo DIR --cycles 9000 --seed 1 --config 4,8,6,2

and passes with 3,065 symbols in 49 bursts. The checker fails it on copies
of the design with the delay line written at the merge stage and not
forwarded, and with the tap forwarding removed, on the release schedule.
It fails it on copies with the delay line forwarding removed, the delay
line written at the merge stage, or the initial taps not used behind
symbol 0 in flight, only in the closely spaced part.

2.2 Frequency estimator and Farrow interpolator
-----------------------------------------------

``make sim-unit-freq`` makes one vector set with
tb/unit/freq/make_vectors.py (seed 1) from model/freq.py and
model/farrow.py, and runs the estimator bench
(tb/unit/freq/freq_estimator_tb.sv) on its 42 jobs and the interpolator
bench (tb/unit/freq/farrow_interpolator_tb.sv) on five streams: plain,
single-cycle chn_valid gaps, gap runs, a stale position and timing jumps.
All six runs pass (390, 413, 388, 396 and 374 symbols). With
``FREQ_VECTOR_OPTIONS=--corrupt`` one expected value of each run is
changed, and all six fail. The target stops when the vector set lacks a
run's cycle or output count.

3 Metal-only change stages
==========================

The stages of a metal-only change (specification, section 12.3) stay in
the flow for the next change on the spares of release 2.0, and a trial
change keeps them working. ``make eco-trial`` runs them with
eco/revision.tcl, which moves the layout revision in ID from R to R + 1 on
its ties alone, on the routed layout of the build or on the base named by
ECO_BASE. The trial is judged by the sign-off command with its own
configuration:

.. code-block:: sh

   signoff run eco/trial.toml --only frozen,routing

The frozen check holds the trial to its base in every cell and in every
layer that a metal-only change must leave alone, and the routing check
judges the spliced wires. The trial is not released, and its record is
run 026.

Each stage checks its own result as given in the following table, and any
check that fails stops the stage.

===========================  ===================================================================
Stage                        Check
===========================  ===================================================================
Routing (eco_route.tcl)      Every router marker of the report is read, and their number must
                             match the report's count. No marker is left but the session's own,
                             as judged by its nets and geometry (specification, section 12.3).
Routing (eco_route.tcl)      The router's wiring check on the routed nets finds no fault. Every
                             other net is special in the session and is left out.
Database (eco_metal.tcl)     The router's wiring check on the spliced design finds no fault on
                             a changed net, where each tapped net and its branch are one net.
                             Faults of other nets are the base's and are only counted. A fault
                             that names no net of the design is a failure.
Database (eco_metal.tcl)     Placement, supplies, clocks, set-up, hold, limits and routing pass
                             the same checks as the finishing stage of the layout flow.
===========================  ===================================================================

A line of the wiring check that reads neither as a fault nor as its closing
notes, or a fault count that differs from the lines read, stops either
stage, so that an unread fault never passes.
