..
   ============================================================================
   specification.rst
   Block specification with floorplan and clocking
   ============================================================================

==================================
Wasaga-DEMOD specification
==================================

1 Design
========

1.1 Function
------------

Wasaga-DEMOD is the return-link demodulator of one sub-band. The chip holds
eight instances, one for each sub-band, in the arrangement of identical and
independent demodulators described in GENSTAR FDMA/TDMA digital demodulator
architecture, section "Uplink digital channelizer demodulator overview".

The channelizer delivers one complex sample (8-bit I and Q) every cycle of
clk_core, with a 5-bit slot index, in a frame of 32 time slots. A carrier
occupies 1, 2, 4 or 8 evenly spaced slots and is sampled at two samples a
symbol. Up to 32 carriers share the frame. A burst has the format given in
the following table.

===============  ==========  =================================================================
Section          Symbols     Content
===============  ==========  =================================================================
Preamble         32          QPSK symbols alternating between +(1+j) and -(1+j)
Unique word      24          QPSK symbols from UW_PATTERN in wasaga_pkg, symbol k in bits
                             2k + 1 (sign of I) and 2k (sign of Q), 1 for negative
Data             length      QPSK symbols, length configured per carrier
===============  ==========  =================================================================

The block is designed for the signal range given in the following table.

==================================  ==================================================
Quantity                            Range
==================================  ==================================================
Amplitude                           about 40 a rail, samples within -127 to 127
Es/N0                               12 dB or more, with Es the signal power at a
                                    symbol instant and N0 the noise power of one
                                    complex sample (at 40 a rail, 12 dB is noise of
                                    10.0 rms a rail)
Frequency offset                    up to 0.02 of the symbol rate
Timing offset and carrier phase     any
Data length                         16 to 300 symbols
==================================  ==================================================

The block finds each burst by its UW, estimates its timing, frequency and
phase once, and then replays it from a buffer through an interpolator, a
derotator, an equalizer and a phase loop. It emits 6-bit soft I and Q values
of the data symbols with the carrier number and a 64-bit header of the
burst's estimates. The block also carries the fabric's 256-bit forward-link
bus from its north edge to its south edge through two register stages.
Configuration comes over a 32-bit AXI4-Lite slave.

1.2 Burst processing
--------------------

A burst passes through the block in six steps.

1. Live path. Every sample is written to the burst buffer, quantized to
   6 bits for the UW correlator, and added into its carrier's timing
   statistic.
2. Detection. When the correlation metric of a carrier and sample phase
   reaches the threshold at a local maximum, u_ingress allocates a burst
   record, stores the UW position, the timing statistic and the carrier's
   configuration generation in it, and queues an estimate job. Further
   detection on that carrier is held off while the burst is on air.
3. Estimation. u_freq takes the jobs in arrival order, one every 256 cycles.
   It reads the 24 UW samples from the buffer and returns the fractional
   delay, the frequency offset and the phase of the burst into its record.
4. Replay. An estimated burst waits in its carrier's list until the replay
   ahead of it has ended. u_ingress then checks that the first frame the
   replay needs is still in the buffer and that the generation is unchanged,
   and otherwise drops the burst and counts it. The replay runs a fixed
   number of frames behind the input, reading slot s of the old frame in the
   cycle in which slot s of the new frame arrives.
5. Symbol release. u_farrow forms one interpolant a symbol and holds it until
   the release position of its carrier, so that symbols reach the back end
   at most every second cycle.
6. Tracking. u_track derotates, equalizes and slices each symbol and closes
   the phase loop, data-aided over the UW and decision-directed over the
   data. u_egress outputs the data symbols only, with the header on the
   first, and frees the record.

1.3 Throughput
--------------

The block never stalls the channelizer, and it has no backpressure towards
the decoder. Its sustained rates are given in the following table.

=============================  ====================================================
Quantity                       Rate
=============================  ====================================================
Input                          one sample every cycle
Soft output                    at most one symbol every two cycles
Burst estimates                one started every 256 cycles while jobs wait
Symbols of a k-slot carrier    one every 64 / k cycles in an unbroken stream
=============================  ====================================================

With all 32 slots in data sections the output carries one symbol every two
cycles, because every carrier is replayed at its arrival rate of 32 samples a
frame at two samples a symbol.

1.4 Parameters
--------------

The build parameters are held in wasaga_pkg and listed in the following
table.

==================  =======  ===============================================================
Parameter           Value    Note
==================  =======  ===============================================================
EQ_TAPS             3        Equalizer taps, 3 to 5, set by the size rule (section 7.1)
SLOTS, CARRIERS     32       Slots a frame, carriers a sub-band
RECORDS             32       Burst records
UW_SYMBOLS          24       UW length in symbols
LEN_BITS            10       Data length field, 0 to 1,000 symbols. Larger values are not
                             supported
GEN_BITS            3        Configuration generation, modulo 8
METRIC_BITS         13       Correlation metric and threshold
STAT_BITS           23       Timing statistic sums, I and Q
SYMBOL_BITS         10       Interpolant and tracked symbol, I and Q
==================  =======  ===============================================================

EQ_TAPS is the parameter that moves the size most, by about 3,000 cells and
444 flip-flops a tap. It changes neither the throughput nor the number of
macros.

1.5 Units
---------

The block is synthesized flat as one level, wasaga_demod. Its units are
listed in the following table in data-flow order.

=========  ===================  ==============================================================  =====================
Instance   Module               Function                                                        Macros
=========  ===================  ==============================================================  =====================
u_ingress  ingress              Input register, carrier map, buffer writes and reads, burst     8 x fakeram_256x64
                                records, detection hold-off, estimate queue, waiting lists,
                                replay, drop counters
u_corr     uw_correlator        Transposed UW partial sums per carrier and sample phase,        9 x fakeregfile_64x64
                                peak metric and threshold
u_timing   timing_estimator     Squared-magnitude timing statistic per carrier                  1 x fakeregfile_32x46
u_freq     freq_estimator       One job a burst: UW reads, lags 1 to 8, CORDIC for the          none
                                frequency, phase and timing estimates
u_farrow   farrow_interpolator  Cubic Farrow interpolant a symbol, release schedule             none
u_track    tracking             Derotator, LMS equalizer, slicer, loop filter, NCO table        5 x fakeregfile_32x46
u_egress   egress               Soft symbols, carrier tag and header                            none
u_cfg      config_regs          AXI4-Lite slave, registers, status                              none
u_fab      fabric_pipe          Two 257-bit register stages on clk_fab                          none
=========  ===================  ==============================================================  =====================

Macros are reached only through the wrappers sram_sp_256x64, rf_1r1w_64x64
and rf_1r1w_32x46. Clock gates are clock_gate instances, and reset
synchronizers are sync_reset instances.

Each unit has a chapter of its own, which gives its function, its fixed
latencies and its own limits. The chapters follow the block-level sections
of this specification in data-flow order.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has three clock domains, given in the following table.

==========  ========  =====================  ======================================================
Clock       Period    Pin                    Contents
==========  ========  =====================  ======================================================
clk_core    1.000 ns  west edge, mid-height  Datapath, burst control, all 23 macros
clk_cfg     2.000 ns  south edge, west end   AXI4-Lite slave and its registers
clk_fab     1.111 ns  north edge, by fab_in  Fabric pass-through only
==========  ========  =====================  ======================================================

The chip's clock generator divides clk_core by two to make clk_cfg and
delivers it on its own pin, with its rising edges on every other rising edge
of clk_core. The clk_cfg edge may arrive at its pin from 0 to 50 ps after
the clk_core edge at its pin.

The constraints (constraints/func.sdc) declare clk_cfg as a clock on its own
pin with twice the period of clk_core and its first edge at time 0, so the
paths between the two domains are timed as synchronous and have no
synchronizer. The pin window is applied as source latency of clk_cfg, 0 ps
early and 50 ps late. clk_cfg is not declared as a clock generated from
clk_core, because the sign-off tool rejects a source latency on a generated
clock. The sign-off configuration (signoff/wasaga_demod.toml) lists the two
clocks as related (related_clocks), because they come from one source.
Inside the block the clk_cfg tree is padded at its root until the
fast-corner hold slack of the paths between the two domains is even in both
directions (section 8.7), and its mean register arrival must lie within
30 ps of that of clk_core.

A configuration register written at clk_cfg edge E drives the core from the
clk_core cycle that starts at E, so the first clk_core edge to capture the
new value is E + 1.

clk_fab is asynchronous to both other clocks, and no signal crosses between
clk_fab and the other domains.

2.2 Resets
----------

Each domain has an active-low reset pin (rst_core_n, rst_cfg_n, rst_fab_n).
The pin is sampled by a sync_reset in its own domain like any asynchronous
input, so that both its assertion and its release reach the domain only at
clock edges. The sync_reset is a chain of three flip-flops without reset
(first_stage, second_stage and third_stage). The first two are the
synchronizer, and the third delays its output by one edge. No register of
the block has an asynchronous reset, because the ASAP7 scan flip-flops have
none. The two outputs of the sync_reset are given in the following table.

============  ==============================  ==============================================
Output        Value                           Use
============  ==============================  ==============================================
sync_reset_n  third stage                     Synchronous reset of every other register and
                                              term of every clock gate enable
port_enable   second stage AND third stage    Term of the domain's handshake outputs
============  ==============================  ==============================================

Three rules follow from the synchronous reset:

* the synchronized reset is ORed into the enable of every clock gate, so that
  gated registers see clock edges while in reset,
* valid bits stay on ungated clocks,
* the handshake outputs (cfg_awready, cfg_wready, cfg_arready, cfg_bvalid,
  cfg_rvalid, dec_valid and fab_out_valid) are ANDed with port_enable, which
  falls one edge before the synchronized reset and rises with it. No port
  takes a transfer while the logic behind it is in reset, and a transfer
  taken at the last open edge is completed by logic that is not yet in reset.

The sequence is counted in rising edges of the domain's clock. Edge E is the
first edge that samples the pin low, and edge H the first that samples it
high again, so a pin that is low for N edges gives H = E + N. The sequence is
given in the following table.

================  ==================================================================
Edge              Event
================  ==================================================================
E, E + 1          Transfers and samples are taken as before the reset. The handshake
                  outputs do not change with the pin.
After E + 1       port_enable and the handshake outputs are low.
E + 2             No transfer. The logic runs and completes a transfer taken at E + 1.
After E + 2       sync_reset_n is low.
E + 3 to H + 2    The registers take their reset values, N edges in all.
After H + 2       sync_reset_n, port_enable and the handshake outputs rise.
H + 3             First transfer accepted, first channelizer sample and first fabric
                  word taken.
================  ==================================================================

The release latency is therefore four edges, counting H as edge 1. A pin
change within the setup window of an edge can be sampled at that edge or at
the next one. The second stage gives a metastable first stage a cycle to
settle, and the whole sequence then moves by one edge but is never split,
because no other register sees the pin. Note that a response due at E + 2 for
a transfer taken at E + 1 (cfg_bvalid or cfg_rvalid) is not shown. The
synchronizer flip-flops are unknown at power-up, so the handshake outputs are
known after the second edge with the pin low and the registers after the
fourth. Each pin must be held low for at least four edges of its clock with
the clock running. The latency seen at the ports is given in the interface
document (section 3.2).

Each reset acts on its own domain, except that rst_core_n also clears
STATUS.symbol_lost in u_cfg. The effect at the ports is given in the
interface document (section 3.2), and the effect inside the block in the
following table.

==========  ============================================================================
Reset       Effect inside the block
==========  ============================================================================
rst_core_n  Every core register is cleared, including the burst records, the estimate
            queue, the waiting lists, the hold-off, the busy status and the counters.
            The correlator warm-up and the first update of each timing statistic
            start again after the release. The configuration registers keep their
            values, except STATUS.symbol_lost, which is held at 0.
rst_cfg_n   The u_cfg registers return to their reset values. The core sees every
            carrier disabled from the next clk_core cycle and handles each carrier that
            was enabled as disabled. Other core state is kept.
rst_fab_n   The u_fab valid bits and data registers are cleared. Nothing else changes.
==========  ============================================================================

Macro contents are never cleared. No output may depend on a macro word that
has not been written since the last core reset, which the four-state reset
simulation checks.

2.3 Modes
---------

The block has two sign-off modes, given in the following table.

=======  ==================  ========================  =====================
Mode     scan_en, scan_mode  Clock periods             Use
=======  ==================  ========================  =====================
func     0, 0                1.000, 2.000, 1.111 ns    Operation
shift    1, 1                5.000 ns each             Scan shift at 200 MHz
=======  ==================  ========================  =====================

In shift mode the reset synchronizers pass their pin directly, and the clock
gates are enabled through their test input. Chains never mix domains, so
shift needs no lock-up latches.

3 Interfaces and latencies
==========================

3.1 Ports
---------

The ports are specified in the interface document (doc/interface.rst), with
the registers and the transfer timing. Their grouping, edges and budgets are
summarized in the following table. The budgets count from the mean clock
arrival at the block's registers of that domain.

================  =============================================  ===============  ========  =================
Interface         Ports                                          Edge             Clock     Budget
================  =============================================  ===============  ========  =================
Channelizer       chn_valid, chn_i, chn_q, chn_slot              west             clk_core  input 350 ps
Soft output       dec_valid, dec_carrier, dec_soft_i,            east             clk_core  output 450 ps
                  dec_soft_q, dec_first, dec_last, dec_hdr
Configuration     AXI4-Lite cfg\_ (12-bit address, 32-bit data)  south, west end  clk_cfg   900 ps in and out
Fabric in         fab_in_valid, fab_in_data                      north            clk_fab   input 500 ps
Fabric out        fab_out_valid, fab_out_data                    south            clk_fab   output 500 ps
Test              scan_en, scan_mode, scan_in, scan_out          south, east end  shift     shift constraints
Resets            rst_core_n, rst_cfg_n, rst_fab_n               by their clocks  none      asynchronous
================  =============================================  ===============  ========  =================

3.2 Time base
-------------

All core units see one time base. Edges are numbered from the first clk_core
edge after the stimulus starts (edge 0), which is also a clk_cfg edge. A
tick is a cycle in which a channelizer sample is taken. u_ingress registers
the chn\_ pins and drives tick, tick_slot and tick_frame one cycle after the
pin sample. The 8-bit frame counter advances when the slot index wraps.
Carrier c with k = 1 << size slots owns the slots c + j * 32 / k for lane j
= 0 to k - 1. Its sample n in frame f and lane j is n = f * k + j, and the
sample phase is n modulo 2.

A held interpolant of carrier c is released 11 cycles after the tick whose
position p = 32 * (tick_frame modulo 2) + tick_slot equals 2 * s for a slot s
of carrier c, which is when an interpolant completed at that tick would be
written. A k-slot carrier thus has k release positions every 64 ticks,
evenly spaced. No release is made in the cycle after a release. A slot jump
can put two even positions on consecutive ticks, and the carrier of the
second one then waits for its next release position. Two symbols therefore
never reach u_track in consecutive cycles.

Estimate jobs start on a free-running 256-cycle counter that counts cycles,
not ticks, and restarts with rst_core_n. A job starts in a cycle in which the
counter is 0 and the queue is not empty.

3.3 Fixed latencies
-------------------

The latencies between units are fixed, and the estimator's buffer reads are
the only transfer between units with a handshake. The latencies are given in
the following table in clk_core cycles.

=========================================  =======  ===========================================
From, to                                   Cycles   Note
=========================================  =======  ===========================================
chn\_ pin sample to tick and live\_         1        Input register in u_ingress
live sample to detect pulse                8        LIVE_TO_DETECT, reports the peak sample
live sample to updated statistic           8        Same cycle as a detect of the same sample
detect pulse to carrier_busy high          2
detect pulse to detect_hold high           2
job_valid to est_valid                     255      JOB_TO_ESTIMATE
job start to job start                     256      JOB_PERIOD, while jobs wait
est_read_grant to est_read_valid           4        Samples return in grant order
tick to its replay sample                  5
completing replay sample to release        7        READY_LATENCY, at the earliest
tick to its release position               11       TICK_DELAY, 5 to the replay sample and 6
release position to symbol_valid           1
symbol_valid to tracked_valid              10       OUTPUT_LATENCY
tracked_valid to dec_valid                 3        EGRESS_LATENCY
record index to record data                1        record_a from u_track, record_b from u_egress
=========================================  =======  ===========================================

A data symbol therefore leaves on dec_valid 13 cycles after its symbol_valid.
The time from a replay sample to the release of its symbol depends on the
release schedule.

The record ports and dec_hdr carry the 64-bit header word given in the
interface document (section 5.3).

3.4 Fabric pass-through
-----------------------

u_fab passes the fabric bus through two register stages on clk_fab and has
no connection to the rest of the block. Its port timing is given in the
interface document (section 9) and its registers and gates in the
configuration chapter. The repair adds buffers on the bus between the
stages, as section 8.3 gives.

4 Memories
==========

4.1 Macros
----------

The 23 macros are the kit's fake SRAM views. Their Liberty holds one typical
view only, so their timing is derated as section 6 gives, and every figure
that rests on them is an estimate. Their use is given in the following table.

=================  =================  =====  ============================  =====  ==================================
Use                Macro              Count  Word                          Depth  Access
=================  =================  =====  ============================  =====  ==================================
Burst buffer       fakeram_256x64     8      four 16-bit samples           256    one write and four replay reads a
                                                                                  frame, estimator reads in between
Correlator sums    fakeregfile_64x64  9      24 partial sums of 12-bit     64     read, add and write on each sample
                                             I and Q, across nine macros          of its carrier and phase
Timing statistic   fakeregfile_32x46  1      23-bit I and Q sums           32     read, add and write on each sample
Tracking state     fakeregfile_32x46  5      230 bits across five macros   32     one read and one write a symbol
=================  =================  =====  ============================  =====  ==================================

The macros keep read data in an output register, valid the cycle after the
address. The single-port buffer macro returns the old word on a read in a
write cycle. The register files return the old word on a read of the address
written in the same cycle, and their read data is unknown after a cycle with
read_enable low, so it is registered only on a real read.

4.2 Burst buffer
----------------

Macro m (0 to 7) holds slots m, m + 8, m + 16 and m + 24, and its address is
the 8-bit frame number, so the buffer holds 256 frames. The word map is given
in the following table.

=======  ==========  ===========================================
Bits     Slot        Written from
=======  ==========  ===========================================
15:0     m           staging register 0
31:16    m + 8       staging register 1
47:32    m + 16      staging register 2
63:48    m + 24      the register after the tick register
=======  ==========  ===========================================

A sample holds I in its upper byte and Q in its lower. An 8-slot carrier's
frame lies in two words and a 4-slot carrier's in one. The word is written in
the cycle after its last slot arrives.

Each macro has 32 cycles a frame. The write takes one of them, in a cycle in
which the replay reads no sample of that macro, and the replay takes four
(one for each slot). The remaining 27 cycles serve the estimator's reads,
which u_ingress grants in a free cycle. A read of a sample still in the
staging registers is answered from them.

4.3 Correlator sums
-------------------

The correlator works on samples quantized to 6 bits, so I and Q lie in
-32 to 31. Each UW symbol contributes plus or minus I plus or minus Q to a
partial sum, which is at most 64 in magnitude. Twenty-four such terms reach
at most 24 x 64 = 1,536, which fits the 12-bit signed range of -2,048 to
2,047. The 24 partial sums of I and Q then take 24 x 2 x 12 = 576 bits, which
is nine 64-bit macro words. An entry is addressed by carrier (its lowest
slot) and sample phase, which gives 32 x 2 = 64 entries. A sample that a
slot jump brings before the write of the previous sample of its carrier and
phase takes that entry through forwarding (correlator chapter, section 4).

4.4 Timing statistic
--------------------

The timing statistic of a carrier is held as two 23-bit sums in one 46-bit
word. The real sum accumulates (-1)^k times the squared magnitude of sample k,
and the imaginary sum accumulates (-1)^k times Re{x(k) x*(k-1)}, both scaled
by 16. The previous sample x(k-1) of each carrier is kept in a 32-entry
flip-flop array. The update is leaky (the sum plus the new term less the sum
divided by 64), which keeps each sum within 2,097,216 in magnitude, below
2^22. The first update after a carrier is enabled or after a core reset
writes the term alone. A sample that a slot jump brings before the write of
its carrier's previous sample takes that word through forwarding (timing
chapter, section 3), so no update is lost.

4.5 Tracking state
------------------

The equalizer state of a carrier lies at the carrier's address in the five
tracking macros. The taps are held in macros 0 to 2 and the delay line in
macros 3 and 4, because the line is written back six cycles before the
taps. Tap k is placed in macro k modulo 3 from bit 20 (k div 3), and
delay-line entry k (the symbol k + 1 back) in macro 3 + (k modulo 2) from
bit 16 (k div 2), each with I in its lower half and Q in its upper half.
Spreading the fields in this way keeps all five macros in use at every
EQ_TAPS. The bits used in each macro are given in the following table, with
EQ_TAPS written T.

=====  ====================================  =======  =======  =======
Macro  Contents                              T = 3    T = 4    T = 5
=====  ====================================  =======  =======  =======
0      taps 0 and 3, 10-bit I and Q          20       40       40
1      taps 1 and 4                          20       20       40
2      tap 2                                 20       20       20
3      delay-line entries 0 and 2, 8-bit     16       32       32
       I and Q
4      delay-line entries 1 and 3            16       16       32
=====  ====================================  =======  =======  =======

Every size fits the 46-bit word, and no burst fields are stored, because the
record, the symbol number and the last flag travel with each symbol. A
symbol reads its carrier's words once on entry and writes the delay line and
the taps once each. A symbol that arrives before the write of the carrier's
previous symbol takes the written word through forwarding, so no update is
lost.

4.6 Flip-flop state
-------------------

The per-carrier state that is read or updated with every sample or symbol,
and the burst records, are held in flip-flops rather than in macros. They
are listed in the following table.

========================================  =================  ============
State                                     Bits               Flip-flops
========================================  =================  ============
NCO phase, loop integrator, next sine     14 + 18 + 16,      1,536
and cosine                                32 carriers
Farrow history, three 16-bit samples      48, 32 carriers    1,536
Symbol holding registers                  20, 32 carriers    640
Farrow burst timing, sign and fraction    9, 32 carriers     288
Timing statistic previous samples         12, 32 carriers    384
Burst records                             64, 32 records     2,048
Total                                                        6,432
========================================  =================  ============

The phase loop is kept out of the macros so that no macro read latency lies
inside it. The Farrow history does not fit a 46-bit word and must close its
read-modify-write within the 4-cycle sample spacing of an 8-slot carrier.

5 Timing budgets
================

5.1 Cycle budgets
-----------------

The microarchitecture holds the cycle budgets given in the following table.
The last column gives the figure of the unit chapter.

=============================  ===================================  ======================================  ====================
Item                           Budget                               Reason                                  Design
=============================  ===================================  ======================================  ====================
Correlator read-modify-write   under 8 cycles from read to write    An 8-slot carrier revisits its entry    3 cycles
                                                                    every 8 cycles. Closer samples after
                                                                    a slot jump are forwarded.
Timing statistic               under 4 cycles from read to write    An 8-slot carrier has a sample every    3 cycles
                                                                    4 cycles. Closer samples after a slot
                                                                    jump are forwarded.
Farrow history                 1 cycle                              Same sample spacing, and no macro.      1 cycle
Phase loop                     14 cycles from derotator input to    Requirement.                            10 cycles
                               the corrected rotation
Rotation update                from symbol n + 2 on an 8-slot       Symbols of an 8-slot carrier come       n + 2 and n + 1
                               carrier, n + 1 on the others         every 8 cycles.
LMS update                     from symbol n + 2 on an 8-slot       One read and one write a symbol, with   n + 1 on every size
                               carrier, n + 1 on the others         forwarding.
Tracking macro ports           one read and one write a cycle       The release schedule gives a symbol     half the cycles
                                                                    every two cycles at most.               at most
Output rate                    dec_valid never high in two          No release in the cycle after a         by construction
                               consecutive cycles                   release.
Estimate job                   one started every 256 cycles, none   24 UW reads, 156 complex products for   255 cycles, last
                               longer                               lags 1 to 8, 10 CORDIC angles.          read by cycle 83
=============================  ===================================  ======================================  ====================

The phase loop takes derotator 2 cycles, equalizer 3, slicer and phase
detector 1, loop filter 1, NCO and table 2, and the write of the rotation 1.
The loop registers are flip-flops, so no macro read latency lies inside it.

5.2 Stage delay
---------------

A stage at the slow corner has the period less the set-up uncertainty, with
cell delays derated by 1.05 for OCV and 1.05 for aging. The budget of one
register-to-register stage is derived in the following table from the SS
Liberty of the kit.

========================================================  =========
Item                                                      Value
========================================================  =========
Period                                                    1,000 ps
Set-up uncertainty, 3 % of the period                     30 ps
Late cell derate, 1.05 x 1.05                             1.1025
SS delay before derating, 970 / 1.1025                    880 ps
Clock-to-output, SDFHx1 at 5 fF                           88 ps
Set-up time, SDFHx1                                       about 30 ps
Logic and wire left in a stage, SS before derating        about 760 ps
========================================================  =========

About 760 ps is 12 to 14 levels of simple gates. An 8 x 8 multiplier does not
fit with margin, so every multiplier is split into a partial-product stage
and a final-adder stage, and an adder wider than about 16 bits takes a stage
of its own.

5.3 Macro timing
----------------

The macro views give the figures in the following table. They are taken from
the kit's Liberty of the three macros, which share the same values.

=================================  ===========  ===============================================
Item                               Value        Use
=================================  ===========  ===============================================
Clock-to-output, typical view      218 ps       as characterized
Clock-to-output, late at SS        252 ps       218 x 1.10 x 1.05
Clock-to-output, early             196 ps       218 x 0.90
Input set-up                       50 ps        every corner
Input hold                         50 ps        every corner
Clock pin capacitance              25 fF        one pin on the buffer macro, two on the
                                                register files
=================================  ===========  ===============================================

A macro output therefore leaves about 720 ps of the derated stage, so it is
registered before any logic. A macro input needs 50 ps of hold at every
corner, so it is driven from a flip-flop, and the hold repair adds a delay
cell where the clock-to-output of that flip-flop falls short.

6 Grade
=======

6.1 Corners and derates
-----------------------

The block is signed off at a 15-year continuous-duty grade. Set-up is signed
off at SS (0.63 V, 100 C), and hold at SS and FF. The derates of the kit's
three corners are given in the following table.

======  =================================  ==========  ==========
Corner  Item                               Late        Early
======  =================================  ==========  ==========
SS      cells, OCV and aging               1.1025      0.95
SS      macros, typical view and aging     1.155       0.90
TT      cells                              1.05        0.95
TT      macros                             1.10        0.90
FF      cells                              1.05        0.95
FF      clock-path cells for hold, aging   1.0815      ..
FF      macros                             1.10        0.90
all     nets                               1.05        0.95
======  =================================  ==========  ==========

6.2 Limits
----------

The other limits of the grade are given in the following table.

================================  ==================================================
Item                              Limit
================================  ==================================================
Set-up uncertainty                3 % of the period (30, 60 and 33.3 ps, shift 150 ps)
Hold uncertainty                  8 ps
Maximum transition, data nets     70 ps
Maximum transition, clock nets    45 ps
Clock trunks                      M6 and M7, at least 95 % of trunk wire length
Signal layers                     M1 to M7
Supply layers                     M8 and M9
SLVT cells                        at most 25 % of cells, planned 15 %
================================  ==================================================

Synthesis maps to LVT only. SLVT is allowed in timing repair alone, and the
project's own script reports its share.

6.3 Set-up script
-----------------

The grade set-up script (flow/grade.tcl) derives the settings from the
installed kit at build time. It reads the units and the slow-corner voltage
and temperature from the cell Liberty, finds every macro whose only view is
characterized away from that corner and treats it as typical-only, and
checks that M6 and M7 are a horizontal and a vertical routing layer. It
writes the derates of each corner role, the transition limits, and the kit
views and layers for the flow.

7 Size
======

7.1 Estimate
------------

The planned size at EQ_TAPS = 4 is given in the following table. It is an
estimate, and the first synthesis replaces it.

=========  ==========  ========
Unit       Flip-flops  Cells
=========  ==========  ========
u_ingress       4,100    13,000
u_corr          1,300     7,000
u_timing          600     2,500
u_farrow        2,600     7,000
u_freq            900     7,000
u_track         2,500    13,000
u_egress          200     1,000
u_cfg             800     3,000
u_fab             514     1,000
Total          13,500    54,500
=========  ==========  ========

EQ_TAPS is chosen after the first synthesis so that the count comes nearest
50,000. The estimate lies above that figure because the per-carrier state of
section 4.6 is held in flip-flops.

7.2 Outline
-----------

The outline follows from the cell and macro areas at 50 % utilization,
counted as cells and macros over the core. The derivation is given in the
following table.

===========================================================  ===============
Item                                                         Area
===========================================================  ===============
13,500 scan flip-flops at 0.36 um2                           4,860 um2
41,000 other cells at 0.075 um2                              3,075 um2
8 x fakeram_256x64 at 16.72 x 42.0 um                        5,618 um2
9 x fakeregfile_64x64 at 8.36 x 28.0 um                      2,107 um2
6 x fakeregfile_32x46 at 6.08 x 16.8 um                      613 um2
Cells and macros                                             16,273 um2
Core at 50 %                                                 32,546 um2
Core at 1.6 to 1, long side east-west                        228 x 143 um
===========================================================  ===============

This planned core of 228 x 143 um is used for the budgets of sections 8 and
9. The flow computes the outline from each synthesis of the block, as the
floorplan chapter (doc/floorplan.rst) gives, and that outline replaces the
planned one.

7.3 Unit syntheses
------------------

Five units were synthesized alone, each at the slow corner with the 1.1025
late derate, and their chapters give the results. They are listed in the
following table against the plan.

=========  ============  ============  ==============  ==============
Unit       Planned       Planned       Synthesized     Synthesized
           cells         registers     cells           registers
=========  ============  ============  ==============  ==============
u_ingress  13,000        4,100         36,639          8,312
u_corr     7,000         1,300         12,423          2,673
u_timing   2,500         600           3,613           805
u_farrow   7,000         2,600         11,617          3,487
u_freq     7,000         900           5,309           952
Sum        36,500        9,500         69,601          16,229
=========  ============  ============  ==============  ==============

These five units alone exceed the plan's 50,000 cells. The u_ingress figures
are those of the unit with its waiting lists and the on-air hold-off. The
u_farrow run predates the burst timing registers, which add 288 flip-flops.
The other units were not synthesized alone. The tracking chapter estimates
3,618 flip-flops at EQ_TAPS = 3, and u_egress has 160, u_cfg 608 and u_fab
514.

7.4 Block synthesis
-------------------

The first synthesis of the whole block was made at EQ_TAPS = 4, before the
waiting lists and the on-air hold-off were added to u_ingress and the burst
timing registers to u_farrow. Its figures and the outline that the flow
derived from them are given in the following table, from the floorplan
chapter.

==============================  =====================================
Figure                          Value
==============================  =====================================
Cells                           103,624
Flip-flops                      21,238
Clock gates                     92
Core at 50 % utilization        281.0 x 175.5 um
==============================  =====================================

The count is about twice the 50,000 cells of the rule of section 7.1, and
one tap moves it by about 3 %, so EQ_TAPS is set to 3, the smallest value
allowed. The RTL has changed since that run. EQ_TAPS = 3 removes about
3,000 cells and 444 flip-flops, the u_ingress unit synthesis has grown from
24,074 cells and 6,137 registers to the figures of section 7.3, and u_farrow
has 288 more flip-flops. The figures and the outline of this section are
therefore replaced by the next synthesis of the block.

7.5 Cells added after synthesis
-------------------------------

Synthesis does not count the cells that the clock tree and the hold repair
add. They are estimated in the following table.

=========================================================  ===========
Item                                                       Cells
=========================================================  ===========
Clock tree, clk_core (section 8.5), ICGx4 gates            about 550
Stage below the gates, ICGx1 gates                         about 110
Clock trees, clk_cfg and clk_fab                           about 60
Hold cells on macro inputs, 1,642 timed pins, one each     about 1,640
Hold cells on short clk_cfg to clk_core paths              a few hundred
=========================================================  ===========

About 2,500 cells, or 2,600 with ICGx1 gates, must therefore be added to the
synthesized count when it is compared with 50,000.

8 Floorplan and clock structure
===============================

8.1 Regions
-----------

The core is divided from west to east in data-flow order. The regions are
given in the following table as shares of the core width W.

==========  =========  =====================================================================================
Region      x span     Contents
==========  =========  =====================================================================================
Input       0 to 0.45  chn\_ input registers at the west edge. The eight burst buffers in a north row of
                       four and a south row of four, flush with the north and south core edges. Each row is
                       two mirrored pairs whose pins face one shared channel. u_ingress in the middle band,
                       and u_cfg at its south-west end next to the AXI pins.
Correlator  0.45 to    u_corr's nine macros in a north row of five and a south row of four, in word-slice
            0.75       order with their pins facing shared channels. u_timing's macro and u_freq in the
                       middle band.
Tracking    0.75 to 1  u_farrow, u_track with its five macros in one column facing its logic, and u_egress
                       at the east edge by the dec\_ pins.
==========  =========  =====================================================================================

The signal pins of every macro lie on one vertical edge in M4, so a mirrored
pair shares one channel. A buffer pair brings 278 pins into its channel,
which takes about 12 um when their wires use half the M3 and M5 tracks. A buffer row is then four macros of 16.72 um and
two channels, about 94 um of the 103 um of the input region. The south-west
corner therefore holds a macro, so u_cfg sits in the middle band just north
of the south row, and the AXI wires cross the row on M5.

8.2 Pins
--------

Pins are placed by script from the floorplan, on the sides given in the
following table.

======  ==============================================================================
Edge    Pins
======  ==============================================================================
West    clk_core and rst_core_n at mid-height, with the chn\_ pins grouped around them
East    dec\_ pins grouped at mid-height
South   clk_cfg, rst_cfg_n and the cfg\_ pins at the west end, then fab_out\_ over the
        same x span as fab_in\_, then the scan\_ pins at the east end
North   fab_in\_ pins, with clk_fab and rst_fab_n beside them
======  ==============================================================================

Each clock pin is placed on a trunk layer (M6 on the west edge, M7 on the
north and south edges), because the net from the pin to the root buffer is
part of the trunk. The data pins on the north and south edges lie over the
buffer rows and are placed on M5, which the macros leave free.

8.3 Fabric bus
--------------

The fabric bus crosses the input region from north to south under its pins.
The 257 fab_in\_ pins on the north edge and the 257 fab_out\_ pins on the
south edge stand on every sixth M5 track, 0.288 um apart, from 0.12 W over
about 74 um (33.4 to 107.1 um from the core's west edge). The pitch is the
largest whole number of tracks at which the pins fit into 0.12 to 0.42 W.
Each fab_in\_ pin has the x of the fab_out\_ pin of the same bit.

Stage one is placed in a band 6.48 um deep just south of the north buffer
row (123.2 to 129.7 um above the core's south edge), and stage two in a band
of the same depth just north of the south row (44.2 to 50.6 um). Both bands
span 0.12 to 0.42 W, and region constraints hold the stage registers in
them.

Every fabric port has a buffer of its own. Where the pin lies over a buffer
memory, the buffer (BUFx6f) is placed beside the row at the pin's x, just
outside the macro keep-out, so that the port net runs straight over the row
on M5. M1 to M4 are blocked by the macro, and M6 and M7 are kept for the
clock trunks. A port net of about 50 um carries about 9 fF, which a BUFx6f
drives with a transition of about 30 ps at SS, the 4 fF load of an output
port included. These buffers and their port nets are kept from the later
repairs, because the repairs would otherwise put buffers at the pins again.
A pin over a channel, or east of the rows, keeps the buffer that port
buffering placed. In run 011, 324 of the 514 fabric ports have a BUFx6f
beside a row.

The bands are about 73 um apart, and the repair buffers the wire between
them to the 70 ps limit. In run 011 a bit runs over 75 to 119 um of wire
(81 um median) and through two to six cells between its stage registers,
the reset gate of stage two included. The stage registers are left at the
size that the repair gives them (SDFHx1 and SDFHx2, with 3 of the 514 at
SDFHx4).

The router's layer range holds every net of the bus to M2 to M5, from a
fab_in\_ pin or a stage register output through buffers and gates to the
next register or a fab_out\_ pin. The range is set for global routing, at
the start of the repair on extracted wires and again after each of its
rounds, so that new buffers keep to it.
The M5 straps over the buffer rows are sparse (0.12 um every 2.16 um), so
the port nets find free tracks between them. Over the buffer memories, whose
M4 is the macros' own, only M5 of that range is open, and it runs north to
south. A net that crosses the macros east to west on M6 and changes track
through a short M5 piece can stand on a bus track there, and the bus then
steps round it on M6 (run 014: two steps of 0.13 to 0.18 um over buffer
memory 6). From release 2.0 every other signal net whose global route
reaches into a buffer memory in the bus span is held to M6 and M7, and
global routing runs again until no such net is left (704 nets in 11 routes
on the release 2.0 placement). The M5 track next to a buffer memory's pin
edge takes no via down to M4, so it is blocked along the memory, and the
bus nets are detailed-routed before the others. The repair stage only
checks the bus: a bus net with a piece outside M2 to M5 is held to the bus
layers and routed again on its own, with that layer kept out around the
piece, up to five times, the keep-outs of earlier rounds staying until the
last, and a piece left stops the stage. In the release layout of release
2.2 two repair-buffer nets of the bus stepped onto M6 beside the east edge
of buffer memory 6 (about 64 um from the core's west edge), and one round
routed both within the bus layers (run 031). make fabric-check fails on any
bus wire on M6 or M7.

8.4 Clock structure
-------------------

Each clock has a buffered tree of its own, built by the tree builder from
the clock pin after placement. The pin net runs on M6 or M7 to a BUFx24
root buffer, and levels of BUFx12f, BUFx16f and BUFx24 branch from it down
to the leaf buffers. Smaller buffers are left out of the tree, because
each ends its stage sooner within the slew aim and so adds stages: a BUFx4
stage took 40 ps at SS against 25 to 33 ps for the larger buffers, and
with BUFx6f and BUFx8 in its list the tree builder took the clk_core
registers 10 and 11 stages deep, against 8 to 10 without them (record
030). The sinks are gathered into leaf clusters of at most 48 within
60 um, each driven by one leaf buffer. The tree builder aims at a clock
transition of 36 ps and balances the branches to a skew bound of 40 ps,
the budget of the spread (section 8.6). Every trunk net is routed at the
default width. The trees of the release layout (run 031) are given in the
following table as the tree builder reported them, before the steps that
follow; the pin net is the routed wire from the clock pin to the first
buffer.

=========  ======  =======  ============  =======  ========
Clock      Sinks   Buffers  Leaf buffers  Levels   Pin net
=========  ======  =======  ============  =======  ========
clk_core   20,766  742      593           8 to 10  66.6 um
clk_cfg    677     155      103           8 to 10  21.0 um
clk_fab    517     41       35            5 to 6   71.9 um
=========  ======  =======  ============  =======  ========

The root buffer stands where the tree builder places it, at the end of the
pin net. The clk_cfg pin net ends at its pad buffer (section 8.7).

The 92 clock gates of the RTL (section 10) stand in the trees where the
tree builder finds them. The clock_gate wrapper instantiates ICGx1, and
the tree stage sizes every gate to its load. In the release layout no gate
is left at ICGx1. There are 80 ICGx8DC, 7 ICGx6p67DC, 3 ICGx5p33DC and
2 ICGx4DC. The tree builder hangs a buffer or a small subtree below each
gate to balance its branch, and the tree stage then changes a lone buffer
below a gate in two ways.

* A gate with a small group has the lone buffer below it taken out and
  drives its registers directly as ICGx8DC, where their clock transition,
  computed at SS on the placement estimates with the gate at ICGx8DC,
  stays within 40 ps. The buffer would add a short trunk net that is
  mostly via stacks at its pins, which lowers the trunk share on M6 and
  M7. With ICGx4, with a wider group or with the gate moved to the middle
  of its registers, the clock transition passed 45 ps (45.3 and 45.6 ps
  for groups of 51 and 53 um in run 013).
* The lone buffer that the tree builder leaves beside a gate with a larger
  group is moved to the middle of its registers, unless that lies on a
  macro. The leaf net is then centred on the group, and the gate net, a
  trunk net, is routed on M6 and M7 rather than as via stacks beside the
  gate.

In the release layout the tree builder left a lone buffer below 3 gates;
2 were taken out and 1 was moved. Any other gate drives a subtree of
buffers, which the tree builder balances against the free branches. The
clk_core sinks, macro clock pins included, stand 8 (9,536), 9 (10,515)
and 10 (753) stages from the pin, gates included; a gated register is at
most 10 stages deep.

The 38 macro clock pins are taken off the clock net before the tree is
built, because the tree builder would otherwise give the macros a tree of
their own, clocked well before the registers. Once the register tree
stands, each macro clock pin gets a BUFx16f of its own, placed beside the
pin in the channel that the pins face. That buffer hangs on a net that
drives ungated leaf buffers, which puts the macro at the registers' depth:
the net whose driver lies nearest the pin, and no such net carries more
than two macro buffers. The driver of the net is sized to BUFx24 for the
added load. A macro clock pin (25 fF) loads a buffer as much as about 54
register clock pins, and two pins on one buffer or a macro buffer under
the smaller driver broke the 45 ps limit; a macro buffer's input loads
its net with 2.3 fF. The tree is then balanced again to the same
transition aim and skew bound.

The trunk is every clock net that drives a buffer or a clock gate, from the
pin net down to the nets above the leaf buffers, the nets from the gates to
the buffers below them included. The router's layer range holds every
trunk net to M6 and M7 from the tree stage on. The leaf nets, which drive
register and macro clock pins, keep the full clock range of M2 to M7. At
least 95 % of the trunk wire length of each clock must lie on M6 and M7,
and the rest is the via stacks at the trunk pins. The trunk of the release
layout is given in the following table, with its wire in um.

=========  ===========  ========  =======  =======  =======  ======
Clock      Trunk nets   M2 to M5  M6       M7       Total    Share
=========  ===========  ========  =======  =======  =======  ======
clk_core   239          230.8     4,161.8  4,452.2  8,844.8  97.4 %
clk_cfg    99           62.0      1,744.2  942.8    2,749.0  97.7 %
clk_fab    23           15.7      269.9    383.1    668.7    97.7 %
=========  ===========  ========  =======  =======  =======  ======

The via stacks at the trunk pins, about 0.3 um of M2 to M5 a pin, weigh
the same on every clock, and the share of each lies 1.4 to 1.9 points
above the budget that they give (floorplan document, section 9.3).

8.5 Clock latency budget
------------------------

The clock latency is budgeted for the frozen outline, a core of
278.370 x 173.880 um. The clk_core pin lies at mid-height on the west edge,
so the farthest sinks are up to 278 um east of it and 87 um north or south.
The tree builder covers that distance with seven buffer stages (the root
included) on trunk nets of up to about 85 um, and the leaf buffer drives
the registers.

Each stage is budgeted from the delays of the routed tree of run 031 at SS
with the grade derates (cells by 1.1025, wires by 1.05). The pin net and
root buffer are given 50 ps, since the pin net is the slowest wire of the
tree (13.7 ps on 67 um). Each of the six trunk stages below the root is
given 40 ps; on the path to the latest register they take 30.5 to 42.4 ps
of cell and wire on nets of 32 to 84 um, and the two over 40 ps are made
up by the others, as the cumulative column shows. A leaf buffer on up to
85 um of leaf net is given 45 ps, and the leaf net to the register pin
7 ps. On the macro path the BUFx24 driver of the leaf parent is given
42 ps, the macro buffer 45 ps and its net to the macro clock pin 5 ps.

The budget is set beside the path to the latest register of clk_core in
run 031 in the following table. The measured values are late arrivals at
SS on extracted wires, and the wire is the delay from the previous stage's
output to the stage's input. The last three lines give the path to the
latest macro clock pin, which shares the first six stages.

===========================  =================  ====  ====  ====  ==========  ======  ==========
Stage                        Cell               Net   Wire  Cell  Cumulative  Budget  Budget
                             (run 031)          (um)  (ps)  (ps)  (ps)        (ps)    cumulative
===========================  =================  ====  ====  ====  ==========  ======  ==========
1 Pin net and root buffer    BUFx24             66.6  13.7  34.8  48.5        50      50
2 Trunk buffer               BUFx12f            72.3  6.6   26.8  82.0        40      90
3 Trunk buffer               BUFx12f            83.4  10.9  31.5  124.3       40      130
4 Trunk buffer               BUFx16f            60.0  5.6   29.0  159.0       40      170
5 Trunk buffer               BUFx16f            32.2  3.7   26.8  189.4       40      210
6 Trunk buffer               BUFx16f            47.6  5.3   32.4  227.2       40      250
7 Trunk buffer               BUFx24             84.0  3.6   38.2  269.0       40      290
8 Leaf buffer                BUFx24             63.4  4.3   40.5  313.9       45      335
Register clock pin           SDFHx1             82.6  6.5   ..    320.4       7       342
7 Driver of the leaf parent  BUFx24             84.0  5.2   37.8  270.2       42      292
8 Macro buffer               BUFx16f            90.9  7.9   35.8  313.9       45      337
Macro clock pin              fakeregfile_32x46  4.8   4.1   ..    318.0       5       342
===========================  =================  ====  ====  ====  ==========  ======  ==========

The insertion delay of clk_core is thus budgeted at 342 ps to a register
and to a macro clock pin, 8 ps inside the 350 ps limit. The routed tree of
run 031 reaches 320.4 ps, 29.6 ps inside the limit. A further stage of the
same delays on this path would cost 30 to 42 ps, more than the 8 ps that
the budget leaves, so a branch deeper than eight stages must be built of
shorter stages, as the tree builder balances them: in run 031 the latest
free registers 9 and 10 stages deep arrive at 318.6 and 318.7 ps, and the
latest gated registers 8, 9 and 10 stages deep at 303.7, 314.8 and
306.8 ps. The clock report judges the insertion delay itself.

The clock report of run 031 gives the latencies of every clock in the
following table, at SS with the grade derates on extracted wires.

================================  ======  =======  ========  ========  ========
Clock and sinks                   Count   Minimum  Mean      Maximum   Limit
================================  ======  =======  ========  ========  ========
clk_core registers                20,766  288.0    303.3     320.4 ps  350 ps
clk_core macro clock pins         38      299.8    311.1     318.0 ps  350 ps
clk_cfg registers                 677     296.2    313.6     325.1 ps  420 ps
clk_fab registers                 517     187.4    212.2     216.6 ps  350 ps
================================  ======  =======  ========  ========  ========

The worst clock transition is 42.2 ps on clk_core, 38.6 ps on clk_cfg and
34.8 ps on clk_fab, against the 45 ps limit.

8.6 Clock skew budget
---------------------

Skew is the largest difference in clock arrival between two registers of one
domain that a timing path joins, at SS with the late derate on the launch
and the early derate on the capture after the point that their clock paths
share. It has two parts. The spread of late arrivals over the sinks of a
domain comes from the balance of the tree and its routing, and the clock
report measures it over every register and macro clock pin. The derate
spread is added on a timing path below the last stage that the two clock
paths share.

The budget against the 80 ps limit is given in the following table, beside
the clock report of the release layout (run 031). The derate spread is
taken on the path to the latest register of each clock, below the first
net of its tree that drives more than one stage, as the late less the early
arrival there less the same at that net's driver.

========================================  ======  ========  ========  ========
Contribution                              Budget  clk_core  clk_cfg   clk_fab
========================================  ======  ========  ========  ========
Spread of late arrivals after routing     40 ps   32.4 ps   28.8 ps   29.2 ps
Derate spread below the first branch      35 ps   44.2 ps   41.3 ps   24.4 ps
Reserve                                   5 ps    ..        ..        ..
Total                                     80 ps   76.6 ps   70.1 ps   53.7 ps
========================================  ======  ========  ========  ========

In the release layout the first branch of clk_core is the output of its
second stage, that of clk_cfg the output of its third (the pad buffer of
section 8.7 and the root stand above it) and that of clk_fab the output of
its second. Below it the path to the latest clk_core register holds
180.0 ps of cell delay and 38.0 ps of wire before derating, which 1.1025
less 0.95 on the cells and 1.05 less 0.95 on the wire take to about
31.2 ps; the clock report reads 44.2 ps from the arrivals, whose early and
late transitions differ as well. The rows of clk_core and clk_cfg are over
their 35 ps budget, and their totals stay within the limit because their
spreads lie 7.6 and 11.2 ps under their own 40 ps budget.

The clock report (flow/clock_report.tcl) decides. It fails a domain whose
spread of late arrivals exceeds 40 ps, or whose skew exceeds 80 ps, the
skew being the larger of the total above and the worst pair of sinks. The
worst pair is taken over every pair of sinks, joined by a timing path or
not, from the late arrival of one less the early arrival of the other less
the late less early arrival at the last stage output that their paths
share; it came to 70.3 ps, 59.6 ps and 44.7 ps in the release layout.

The tree builder is bounded by the 40 ps of the spread, within which it
keeps its own reserve for routing. Its placement estimate misses the
detours of global routes, on which gated branches can come out a stage
deep: a branch whose sinks all lie above the median and one more than
13 ps above it, under a clock gate with one buffer below it, loses that
buffer on global routes where the gate drives the loads within 40 ps of
transition (floorplan document, section 9.4). In the release layout no
branch qualified.

8.7 Configuration and fabric clocks
-----------------------------------

The clk_cfg tree serves the 608 registers of u_cfg and the 3 flip-flops of
its reset synchronizer. Its registers stand 9 to 11 stages from the pin,
the pad buffer and gates included, and the tree takes 284.5 ps from the
root buffer's input to its latest register in run 031.

The divided clock enters its pin 0 to 50 ps after clk_core (section 2.1).
Configuration paths into clk_core lose hold margin when the clk_cfg tree
runs early, and status paths into clk_cfg lose it when the tree runs late.
The tree stage therefore adds BUFx4 pad buffers at the clk_cfg root, one at
a time, until the worst hold slack at FF of the two crossing directions is
as even as one pad step allows. A pad adds about 31 ps at SS. The balance
of run 031 is given in the following table. The slacks and arrivals of
the second to fifth lines are those of the tree stage on placement
estimates, before the hold repair.

===========================================================  ===========
Figure                                                       Run 031
===========================================================  ===========
Pad buffers                                                  1
Worst hold slack at FF, clk_cfg to clk_core                  -1.1 ps
Worst hold slack at FF, clk_core to clk_cfg                  -22.8 ps
Mean register arrival, clk_cfg less clk_core, SS             +5.7 ps
Mean register arrival, clk_cfg less clk_core, FF             +0.5 ps
Mean register arrival, clk_cfg less clk_core, SS, extracted  +10.4 ps
Worst hold slack at FF, extracted, clk_cfg path group        +7.0 ps
Worst hold slack at FF, extracted, clk_core path group       +6.1 ps
===========================================================  ===========

The two trees share no cell inside the block, so no common path is
credited between them, and the hold repair pads the short crossing paths
that remain. The mean register arrival of clk_cfg must lie within 30 ps of
that of clk_core, which the clock report checks. With its pad clk_cfg
reaches 325.1 ps at most, and the 420 ps limit leaves room for three more.

The clk_fab tree serves the 514 stage registers of u_fab and the 3
flip-flops of its reset synchronizer from its pin on the north edge. The
eight slice gates each drive a small subtree, and the tree is five and six
stages deep. Its longest latency of 216.6 ps leaves 133.4 ps of the 350 ps
limit.
clk_fab is asynchronous to the other clocks, so its tree is not balanced
against them.

8.8 Spare cells
---------------

The block carries spare cells, so that a late functional change can be made
in the metal layers alone. They came with release 1.3, and each full-layer
release places them again on its own placement, at about 1 % of the cells. The
stage script flow/spares.tcl places them after the scan chains are stitched
and before detailed placement, and they stay in every later layout. Each
group holds the cells given in the following table, and one tie cell of its
own holds every spare input low.

==========================  =====  ===========================================================
Cell                        Count  Use
==========================  =====  ===========================================================
SDFHx1                      2      state, of the kind that the RTL maps to, with QN only
INVx2                       2      polarity, and the inversion behind QN
BUFx4f, BUFx6f              1, 1   repeaters for an ECO net across the block
NAND2x1, NOR2x1             1, 1   two-input gates of both polarities
AND2x2, OR2x2               1, 1   two-input gates without an inverter behind them
NAND3x1, NOR3x1             1, 1   three-input decode
AOI21x1, OAI21x1            1, 1   set, hold and clear terms of a register
XOR2x1, XNOR2x1             1, 1   compare and parity
TIEHIx1, TIELOx1            1, 1   constants, such as a revision bit
==========================  =====  ===========================================================

The groups are centred, in this order, on the registers of the control
logic where late changes are most likely (u_cfg, u_ingress.u_carriers,
u_ingress.u_queue and u_ingress.u_records, one group for every 200
registers, and u_track's loop filter and NCO), on the u_farrow holding
registers, at 40 um steps on the way from there to u_cfg, at both ends of
every macro channel, and on a 32 um grid over the core. A centre that falls
on a keep-out moves to the nearest free point, and a centre within 15 um of
an earlier one is dropped. The keep-outs are the macro rows and columns with
their channels (every macro grown by 12.96 um east and west and by its
2.16 um halo north and south), which also hold the macro clock buffers, the
fabric stage bands with a margin of 1.08 um, and 10 um around each clock
pin. The clock trunks have no channel of their own in the rows, since they
run on M6 and M7 above the cells. The fabric bus runs on M5 over the buffer
rows and reaches the rows only in its stage bands.

Every register outside the macro rows must lie within 40 um (Manhattan) of
a group, and every register in a macro channel within 50 um. The stage adds
groups over the core until the first bound holds. A long macro channel can
still hold registers more than 50 um from the groups at its ends, so the
stage then places a group in the channel itself, clear of the macros and
their halos, at the farthest such register, and repeats until the second
bound holds. It fails where a group cannot be placed, or where a channel
group would stand within 15 um of another group. Every group holds a
flip-flop of each of the two clocks, so every register of the block has a
spare flip-flop of either clock within those bounds.

One flip-flop of a group takes the clock of the registers around it, or of
the unit that the group was placed for, and the other takes clk_cfg (clk_core
in a group on clk_cfg), so that a status or control bit can be sampled in the
configuration domain where it arises. Both hang on their clock's pin net
before the tree is built, with D, SI and SE on the group's tie. The tree
builder clocks them like any register, so no register is left unclocked and
no timing end unconstrained. They carry no dont_touch, which would stop the
tree builder, and they stay out of the scan chains. The other spare cells
and the ties carry dont_touch, so that no repair step sizes or removes them.
A flip-flop with its clock tied could not be clocked later in metal only,
because a leaf net has no room for another load under the 45 ps clock
transition limit.

Each bit of the layout revision in ID comes from a wrapper
(layout_revision) that holds a high and a low tie cell, both kept through
synthesis. The stage places the idle tie of each bit beside the tie in
use, so that the bit can be moved in metal alone. The ties of releases 2.0
and 2.1 give revision 3, and a metal-only change of either moves ID to
revision 4.

The change of release 1.4 shows what the spares can build. It added
STATUS.symbol_lost for held interpolants and the layout revision 2 to
release 1.3. It was counted on the 1.3 netlist and built from nets that
already carried the needed functions: write_valid with the holding and
pending terms in u_farrow, and in u_cfg the write commit, both halves of
the STATUS write decode, the strobe and data term of the clear, the STATUS
read decode, the old read_value[1] and the clk_cfg reset. No 1.3 net
carried the STATUS write strobe alone, since synthesis folds it into the
clear of map_refused, so a NAND3 rebuilt it. The cells are given by place
in the following table.

==========================  ==========  ======  =========  =====
Cell                        u_farrow    Path    u_cfg      Total
==========================  ==========  ======  =========  =====
SDFHx1                      2                   1          3
NOR2x1                      1                              1
OAI21x1                     1                   1          2
AOI21x1, NAND3x1, AND2x2,                       1 each     5
OR2x2, INVx2
BUFx6f                                  3                  3
BUFx4f                                  1                  1
Total                       4           4       7          15
==========================  ==========  ======  =========  =====

The loss event was one NOR2 of two u_farrow nets, and the two-cycle flag
one OAI21 behind the delay flip-flop. The new STATUS bit depended on seven
signals, which gates of at most three inputs took in three cells, and its
read needed the true value of a QN-only flip-flop through an inverter and
two gates. The flag crossed about 340 um from the tracking region to u_cfg,
which the 70 ps slew limit splits into five pieces of at most about 95 um
(BUFx4f) or 110 um (BUFx6f) on M4, so four repeaters were needed. The
revision bits took no cell, because the load of each changed bit moved to
the idle tie beside it.

In the layout the change took 18 of the 1,242 spare cells, three more than
the count and at most 7 from one group. Two BUFx4f took wires that the
nearest free spares could not drive within the 70 ps limit, one from the
flag's OAI21x1 to the second clk_core flip-flop about 25 um away and one
for the branch of the STATUS write decode's low half to u_cfg. The first of
five BUFx6f repeaters stood beside the flag's flip-flop, because the QN of
SDFHx1 drives only about 20 um under the limit.

9 Power grid and IR drop
========================

9.1 Grid
--------

The supply layers are arranged as given in the following table.

=========  ==========  ====================================================================
Layer      Direction   Use
=========  ==========  ====================================================================
M1, M2     horizontal  Standard-cell rails
M4         horizontal  Supply stripes inside the macros
M5         vertical    Straps over the macro rows, joining the macros' M4 stripes, with the
                       fabric bus tracks left free
M6         horizontal  Sparse straps carrying the via stacks, clear of the clock trunks
M7         vertical    Sparse straps carrying the via stacks, clear of the clock trunks
M8         horizontal  Mesh
M9         vertical    Mesh, and the block's supply pins
=========  ==========  ====================================================================

Signals use M1 to M7, and M8 and M9 carry supply only. The burst-buffer rows
draw the most current and need the densest grid.

9.2 Static drop
---------------

The static drop is analysed with the macro power of the specification,
5 mW for each fakeram_256x64, 4 mW for each fakeregfile_64x64 and 2 mW for
each fakeregfile_32x46, which is 88 mW (about 126 mA at 0.7 V), and with the
standard cells at the activity of the workload run.

The limit is 2 % per rail, and it is shared between the block and the chip
because their drops add. The block takes 1.0 % (7 mV at 0.7 V) from its M9
pins to any cell or macro supply pin, on VDD and on VSS alike. The chip must
deliver every M9 pin within 1.0 % of nominal at the block's full static
current. The block's own analysis takes the M9 pins as ideal sources, so its
result is held against the 1.0 % share.

10 Scan and clock gating
========================

There are 16 scan chains, balanced within each domain, as given in the
following table. The chain lengths are those of the placed run of the
floorplan chapter, made from the first block synthesis.

==========  ======  =================  =====================
Domain      Chains  Scan ports         Registers a chain
==========  ======  =================  =====================
clk_core    14      scan_in[13:0]      1,436 or 1,437
clk_cfg     1       scan_in[14]        608
clk_fab     1       scan_in[15]        514
==========  ======  =================  =====================

Scan flip-flops are swapped in after the floorplan and stitched by location
after global placement. The synchronizer flip-flops stay out of the chains,
and in shift mode the synchronizers pass their pin directly. In the RTL
scan_out is tied low until the chains are stitched.

Clock gates with a test enable driven by scan_en serve the groups of
registers given in the following table. Their enables are ORed with the
synchronized reset.

=================================  ========  =====  =========================================
Registers                          Unit      Gates  Enable
=================================  ========  =====  =========================================
Carrier entries, THRESHOLD, LOOP   u_cfg     34     write of that register
Symbol sum, lag correlation,       u_freq    3      sample, product or weight of the job
weighted sum
Sample history, one a carrier      u_farrow  32     sample of that carrier
Pipeline stages, macro data        u_track   15     valid bit of the stage
Fabric data, four slices a stage   u_fab     8      valid bit feeding the stage
=================================  ========  =====  =========================================

Valid bits stay on ungated clocks. A group of more than about 120 registers
is served by several gates with one enable, so that the subtree below each
gate stays small (section 8.4). This applies to the wider pipeline stages of
u_track.

11 Limits, errors and mode changes
==================================

The cases outside normal operation and their outcomes are given in the
following table. The last column names the chapter that gives the exact
rule, and the verification document names the runs that exercise them.

=================================  ==========================================================  ===============
Case                               Outcome                                                     Exact rule
=================================  ==========================================================  ===============
Many UWs end in one frame          Jobs start every 256 cycles (8 frames). A burst whose        ingress, 6.2, 7
                                   first replay frame has left the buffer when its replay
                                   starts is dropped and counted (COUNT_DROP_AGE). Of 32
                                   one-slot bursts 25 are served, or 24 at some phases of
                                   the job counter.
Next burst of a carrier            Detection is held off while the previous burst is on air.    ingress, 5.1,
                                   A later burst waits in its carrier's list behind the         6.1, 7.2
                                   replay ahead of it. Bursts sent back to back without a
                                   preamble make the replay lag grow until one is dropped
                                   for age (COUNT_DROP_AGE).
No free burst record               The detection is dropped and counted                         ingress, 5.1
                                   (COUNT_DROP_RECORD), and detection on its carrier is held
                                   off while the burst is on air.
Disable or generation change       A queued or waiting burst is removed and counted             ingress, 8
                                   (COUNT_DROP_CONFIG), an estimating one is dropped when its
                                   estimate returns, and a running replay ends with
                                   replay_abort at its next sample, unless that sample is
                                   its final one. Detection on the carrier is ignored until
                                   those bursts are gone.
Disable during a replay            The last interpolant carries dec_last. A burst with no       farrow, 6
                                   data symbol yet gives no output.                             egress, 4
Map write touching a busy or       Refused, STATUS.map_refused set, response OKAY.              cfg, 2
enabled carrier's slots
Carrier enabled or core reset      Detection held off for 48 samples (24 symbols) while the     corr, 6
                                   sums fill.
Slot jump                          Counted (COUNT_SLOT_JUMP). A running replay ends with        ingress, 9
                                   replay_abort, and every burst still waiting is dropped at
                                   its replay check.
Interpolant replaced before its    The burst lacks that symbol number, and STATUS.symbol_lost   farrow, 7
release                            is set. Only a burst that a disable or a slot jump cuts      cfg, 4
                                   can lose one.
Gap in chn_valid                   The ticks, the replay and the release positions wait a       ingress, 2.1
                                   cycle. No symbol is lost, however long or close together     farrow, 7
                                   the gaps are.
Reset of one domain                As in section 2.2.                                           each chapter
=================================  ==========================================================  ===============

12 Verification and sign-off
============================

12.1 Testbench and sign-off
---------------------------

The self-checking testbench compares the block with the system model
(model/demod.py) bit for bit. Its runs are listed in the verification
document. The workload run measures the two throughput figures given in the
following table.

========================  ============================================================  =======
Figure                    Measured as                                                   Limit
========================  ============================================================  =======
cycles_per_symbol         cycles per emitted data symbol, all 32 slots in data          2.0
cycles_per_estimate       mean cycles between estimate starts while jobs wait           256
========================  ============================================================  =======

The design is signed off by the installed sign-off command, configured in
signoff/wasaga_demod.toml with the locked limits, and each release is
signed off with that configuration alone. make signoff rebuilds the block from a clean
checkout to GDS and the hand-off views and runs it, with the project's own
scripts beside it. They cover what the command does not measure:

* a scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after reset,
* the clock report, with skew and insertion delay per domain,
* the trunk report, with the share of trunk wire length on M6 and M7,
* the SLVT share of the cells,
* the floorplan check of utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers,
* the fabric-bus layer check, which sums the bus wire of the routed layout
  by layer and fails on any piece outside M2 to M5,
* the timing-model check, which compares each hand-off timing model with
  static timing of the routed block.

The layouts of runs 011, 014, 018 and 021 meet every clock limit, the
trunk shares included. Run 012 rebuilt the first from an empty build and
its DRC deck found two faults in the power grid; the grid of runs 013 and
014 removes both.

12.2 Releases
-------------

Release 1.2 is commit 9601457, and its release run 018 ended SIGNOFF PASS
with every project check passing. The releases since the spare cells came
in are given in the following table. The records of their release runs and
the release record give the verdicts and figures.

=======  ===============================================  ===========  ========  ===========
Release  Layers                                           ID           Commit    Release run
=======  ===============================================  ===========  ========  ===========
1.3      full mask set, with spare cells                  0x5744_0001  db60216   021, 024
1.4      metal revision of release 1.3, M1 to M4 and      0x5744_0002  846b63f   024
         V1 to V3
2.0      full mask set, on the outline, pins and ports    0x5744_0003  9d2f40f   027
         of release 1.3
2.1      full mask set, on the outline, pins and ports    0x5744_0003  f7004ff   029
         of release 1.3
=======  ===============================================  ===========  ========  ===========

Release 1.4 was a metal-only change of release 1.3 on its spare cells. It
added STATUS.symbol_lost for held interpolants and moved the layout
revision to 2 (runs 022 and 023, section 8.8). Release run 024 of commit
846b63f signed off releases 1.3 and 1.4 together, and both can still be
built from that commit. Release 2.0 is a full-layer revision, in which the
change of release 1.4 is ordinary RTL. Its loss flag also reports pending
interpolants and is cleared by the core reset (design review, F1 and F4).
The spare cells and revision ties of release 2.0 are placed anew (section
8.8). Release 2.1 is a full-layer revision of release 2.0 with six mends
at the ports (a replay's final sample, the record of a burst that loses
its first data symbol, samples of a carrier 1 to 3 cycles apart in the
timing statistic and the correlator, the removal rate of cancelled
bursts, the held length of a replay and the end of the detection hold),
laid out anew from synthesis. Its ties keep revision 3, so that ID reads
as in release 2.0.

12.3 Metal-only changes
-----------------------

A metal-only change adds, removes and moves no cell and changes no layer
above M4. It is made on the routed database of its base in four stages:

1. flow/eco_edit.tcl makes the netlist edits of the change script
   (ECO_SCRIPT) on spare cells and revision ties, and lists the changed
   nets.
2. flow/eco_route.tcl routes the changed nets on M2 to M4 in a session of
   its own, in which every other net near them is a special net with
   fixed shapes. The branch of a tapped base net runs from that net's pin
   nearest to the new pins, and the net's base wire stays a fixed shape of
   the net itself, so the router keeps the branch clear of it.
3. flow/eco_splice.py adds the routed wires to the edited DEF, each branch
   as further paths of its base net.
4. flow/eco_metal.tcl reads the spliced DEF as the design and writes the
   database, DEF, netlist and timing.

The router moves wires of other nets to make way, and starts the branch of a
base net from its nearest piece of wire on any layer, which is why the
change is routed apart (design review, R25). In the session the pin where a
branch starts belongs to the branch, and the tapped net's held wire still
lands on it. The router marks that landing as a short of the net with its
branch, which the splice makes one net again. The routing stage therefore
judges each router marker by its geometry. A marker is the session's own
only where it names one tapped net, its branch or both, and lies inside a
shape of the branch's start pin on that shape's layer. Any other marker
stops the stage.

The routing stage then runs the router's wiring check on the routed nets,
and the last stage runs it on the changed nets of the spliced design,
where each tapped net and its branch have become one net. Either stage
stops on any fault of a changed net, such as an overlap, loop or tie of
the net's own wires. Faults of nets that the change left alone are the
base's, and the last stage only counts them.

The stages stay for the next change on the spares and ties of revision 3.
make eco-trial runs them with eco/revision.tcl, which moves the layout
revision from R to R + 1 on its ties and changes nothing else, on a routed
base (ECO_BASE, by default the build's own layout) into
build/wasaga_demod_trial. The sign-off command judges the trial with
eco/trial.toml, whose [frozen] check holds the base's cells and the layers
that a metal-only change must leave alone:

.. code-block:: sh

   signoff run eco/trial.toml --only frozen,routing

The trial is not released, and make signoff and make ci do not run it.

.. include:: spec/ingress.rst

.. include:: spec/corr.rst

.. include:: spec/timing.rst

.. include:: spec/freq.rst

.. include:: spec/farrow.rst

.. include:: spec/track.rst

.. include:: spec/egress.rst

.. include:: spec/cfg.rst
