..
   ============================================================================
   farrow.rst
   Farrow interpolator and symbol release
   ============================================================================

==========================================
Farrow interpolator (u_farrow)
==========================================

1 Design
========

The Farrow interpolator (farrow_interpolator) turns the replayed samples of
every carrier into one interpolant a symbol, at the burst's fractional delay,
and releases the interpolants to u_track on a fixed schedule. Each carrier
keeps its last three samples in flip-flops, so the unit serves 32 carriers at
once without a macro. An interpolant waits in its carrier's holding register
until the carrier's next release position comes round.

The unit reads replay_carrier, replay_size, replay_record and replay_length
with every replay sample, and the ingress holds them for the whole replay of a
burst. replay_timing is valid with replay_first only, because it is read from
the burst record, which is freed at the first data symbol and can be taken by
a new detection while the replay still runs. The unit therefore keeps the
sign and fraction of every carrier's burst in a timing register, written by
replay_first, and uses that register for the later samples. replay_first
marks replay sample 0, and replay_last is used only together with
replay_abort. The released symbols carry the fields
in the following table.

==============  ======  ==========================================================
Output          Bits    Meaning
==============  ======  ==========================================================
symbol_valid    1       one cycle a symbol, never in two consecutive cycles
symbol_carrier  5       carrier, its lowest slot
symbol_size     2       carrier size
symbol_record   5       burst record
symbol_index    10      0 to 23 for the UW, 24 on for the data
symbol_last     1       final symbol of the burst
symbol_i        10      interpolant times 3, rounded, signed
symbol_q        10      interpolant times 3, rounded, signed
symbol_lost     1       high for two cycles after an interpolant is lost (section 7)
==============  ======  ==========================================================

2 Interpolation points
======================

Replay sample r is carrier sample n_peak - 48 + r. With t = replay_timing in
[-256, 255], symbol k lies at replay position 2 + 2k + t / 256. Its cubic
needs the four samples around it, as the following table gives.

==========  ==============  ===============  ==================  ===============
Timing      Base m          Fraction u/256   Window              Completing r
==========  ==============  ===============  ==================  ===============
t >= 0      2k + 2          t                r = 2k+1 to 2k+4    2k + 4
t < 0       2k + 1          t + 256          r = 2k to 2k+3      2k + 3
==========  ==============  ===============  ==================  ===============

The fraction u is the low 8 bits of t in both cases. A per-carrier state
counts the samples of the burst as 0, 1, 2, 3, 4 and then alternates between
5 on odd and 6 on even samples. A sample completes a symbol when its state is
3 or 5 for t < 0, or 4 or 6 for t >= 0, so symbols complete on every second
sample from replay sample 3 or 4.

3 Weights and rounding
======================

With x(-1), x(0), x(1) and x(2) the window and mu = u / 256, the Lagrange
cubic at mu can be written

   y = x(0) + mu (x(1) - x(0)) + (P A + Q B) / 6,

with P = mu (1 - mu), Q = mu^2 (1 - mu), A = 3 x(0) - 2 x(-1) - x(2) and
B = x(-1) - 3 x(0) + 3 x(1) - x(2). The unit outputs 3y, which removes the
division by six. The integer terms are given in the following table.

===========  ============================  =======  ===========================
Term         Value                         Bits     Range
===========  ============================  =======  ===========================
parabola     (u (256 - u)) >> 5            10       0 to 512
cubic        (u parabola_full) >> 12       10       0 to 606, parabola_full
                                                    being u (256 - u)
three        3 x(0)                        11       -384 to 381
slope        3 (x(1) - x(0))               11       -765 to 765
curve        A                             11       -765 to 765
twist        B                             11       -1020 to 1020
===========  ============================  =======  ===========================

The output of each rail is

   total = three 2^13 + u slope 2^5 + parabola curve 2 + cubic twist + 2^12,

   symbol = total >> 13,

taken as bits 22 to 13 of a 24-bit sum. It differs from 3y by at most 0.66
units, which is the rounding and the truncation of the weights. Because the
sum of the weight magnitudes is at most 1.25, at mu = 0.5, the output stays
within [-480, 480] and needs no saturation. A QPSK symbol of 40 a rail
appears at about 120.

4 Pipeline
==========

A replay sample runs through the stages of the following table. Cycle 0 is
the cycle in which replay_valid is high.

=====  ===================================  ====================================================
Cycle  Sample path                          Weight path
=====  ===================================  ====================================================
0      input register                       burst timing selected, written at replay_first
1      sample state read and written,       rows of u (256 - u), carry-save
       symbol completion decided
2      delay                                parabola final add, 15 bits
3      delay                                rows of u parabola, carry-save
4      history read, modified and written,  cubic final add, parabola and cubic truncated
       three, slope, curve and twist
5      30 rows to carry-save form, a rail
6      24-bit final add, interpolant into
       the holding or pending register
=====  ===================================  ====================================================

An interpolant may be released from cycle 7 on, so READY_LATENCY is 7. The
release positions follow the ticks with the same latency (section 7). Each
multiplication forms its rows in one stage and adds them in the next. The rows
of the signed terms carry their own bits only, with the sign bit inverted, and
one constant row takes back the sign weights together with the rounding
constant.

5 History
=========

Each carrier has a 48-bit history of its last three samples behind its own
clock gate, enabled by a sample of that carrier in cycle 4 ORed with !rst_n,
with scan_en as the test enable. In cycle 4 the history of the sample's carrier
is read as x(-1), x(0) and x(1), the sample itself is x(2), and the history
is written with x(0), x(1) and x(2). On replay_first the history is read as
zero, so a new burst never sees the samples of the one before it. The widest
carrier has a sample every 4 cycles, so the read-modify-write in one cycle
needs no forwarding. The per-carrier state of section 2 is read and written in
cycle 1 on the same grounds.

6 Symbol numbers and burst end
==============================

Each carrier keeps the number of its newest interpolant. The first interpolant
of a burst is numbered 0 and each later one takes the number after its
predecessor. An interpolant is flagged last when its number is 23 +
replay_length, which is the final symbol of a burst replayed to its end. For
t >= 0 it completes on the final replay sample, and for t < 0 on the sample
before it. replay_length must not exceed 1000, so that the last number fits 10
bits.

A replay sample with replay_abort and replay_last ends the burst early. It
always completes an interpolant, which is flagged last. The interpolant is
taken from the history and the abort sample as if a symbol completed there,
with the burst's fraction. Its number follows the last one produced, or is 0
when none was. An abort in replay samples 0 to 2 interpolates over the zeros
of the cleared history.

The ingress never sets replay_abort on the final sample of a replay
(ingress chapter, section 8). A disable or a slot jump that reaches only
that sample therefore leaves the burst whole, with its last flag on number
23 + replay_length, and for t < 0 the final sample completes no interpolant.

7 Release
=========

A held interpolant of carrier c is released at a position p = 32
(tick_frame modulo 2) + tick_slot that is even and whose p / 2 is a slot of
c. The positions are taken from the ticks delayed by TICK_DELAY = 11 cycles,
which is the latency from a tick to the write of its interpolant, 5 cycles
from the tick to its replay sample in the ingress (ingress chapter, section
6.3) and 6 cycles in this unit. The delay line holds an even-position flag and
p / 2 for each of the 11 cycles. The unit tries slot s = p / 2 against the
four carriers that could own it, s, s modulo 16, s modulo 8 and s modulo 4,
each with its held size. Overlapping carriers are never enabled together, so
at most one matches. The release is made in the cycle in which the delayed
tick comes out of the line, and symbol_valid and its fields are registered
and appear in the cycle after it.

No release is made in a cycle in which symbol_valid is high, that is, in the
cycle after a release. In a stream without slot jumps the even positions are
at least two ticks apart and the rule never acts. A slot jump can put two
even positions on consecutive ticks, for example slot 24 followed by slot 0,
or slot m followed by slot m + 24. The carrier of the second position then
keeps its interpolant until its next release position. Two symbols never
leave in consecutive cycles, whatever the slot sequence.

A k-slot carrier has a sample every 32 / k ticks, completes an interpolant
every 64 / k ticks and has a release position every 64 / k ticks. An
interpolant completed at tick T is written in the cycle in which tick T
leaves the delay line, and can be released at the first release position
after T, which comes at most 64 / k ticks later, at the tick that completes
its successor. It is therefore released at the latest in the cycle in which
its successor is written, and that release reads the register before the
write. A gap in chn_valid holds back the delayed ticks and the writes by the
same number of cycles, so the spacing is counted in ticks and holds for gaps
of any length and spacing. Without an abort or a slot jump, a holding register
never holds two symbols of one carrier.

Two cases break this spacing. An abort can complete an interpolant one sample
after the previous one, and a release skipped after a slot jump holds its
carrier back by 64 / k ticks. In both, an interpolant can complete while its
predecessor still waits. The unit resolves this in the cycle of the write,
as the following table gives.

=============================================  ====================================================
Condition in the write cycle                   Outcome
=============================================  ====================================================
Holding register free or released now, and     written to the holding register
the pending register holds no interpolant of
the carrier
Otherwise, pending register free or leaving    written to the pending register
now
Otherwise, pending register holding an         written to the pending register, and the earlier
earlier interpolant of the carrier             interpolant is lost
Otherwise                                      replaces the held interpolant, which is lost
=============================================  ====================================================

The single pending register holds the interpolant with its number, flag,
record and size. In the cycle in which its carrier's held interpolant is
released, it moves into the holding register.

A held interpolant is lost when two carriers wait at once, which takes two
aborts or a slot jump close together. A pending interpolant is lost when one
carrier has three interpolants out. That takes a replay that runs on through
slot jumps, so that skipped or jumped-over release positions hold the
carrier back while two more of its interpolants complete. In the block the
ingress ends every running replay with an abort at its first sample from a
tick in the cycle before the jump or later (ingress chapter, section 9). A
carrier then has only its held interpolant and the abort interpolant out,
and no run of the block loses a pending interpolant. Only the unit bench
reaches the case, in its farrow_jump run (section 9). Every loss falls on a
burst that a disable or a slot jump cuts in any case. The older interpolant
is the one lost, so the last flag of a burst survives, and the symbol
numbers show the gap.

Every loss, of a held or a pending interpolant, is reported on symbol_lost,
which u_cfg records in STATUS.symbol_lost (configuration chapter, section
4). The loss event is a write that finds the pending register taken and
not leaving, which covers the last two rows of the table:

   lost_now = write_valid AND NOT to_holding AND pending_valid AND NOT pending_leaves.

The event is registered twice, and symbol_lost is the OR of the two stages,
so it is high in the two cycles after the write. clk_cfg rises on every
other clk_core edge, so each loss is sampled at exactly one clk_cfg edge.
Both registers take the core reset, and u_cfg clears STATUS.symbol_lost
while the core is in reset, so that no event from the unknown state before
the first core reset is left in the bit.

8 Registers
===========

The unit's registers are listed in the following table.

=================================  =====  ======  ===============================================
Group                              Bits   Gated   Contents
=================================  =====  ======  ===============================================
Sample history                     1,536  yes     three 16-bit samples, 32 carriers
Holding registers                  640    no      20-bit interpolant, 32 carriers
Held fields                        608    no      number, record, size, valid and last flags
Sample state                       96     no      3 bits, 32 carriers
Burst timing                       288    no      sign and fraction, 32 carriers
Input register and delay           179    no      replay fields and sample, cycles 0 to 3
Weight path                        155    no      rows in carry-save form, parabola, cubic
Rails                              184    no      difference terms and carry-save sums, I and Q
Produce delay                      50     no      fields of the interpolant, cycles 5 and 6
Position delay                     66     no      even-position flag and slot, 11 cycles
Pending register                   44     no      one interpolant and its fields
Output                             44     no      symbol_* registers
Loss flag                          2      no      loss event and its delay
Total                              3,892          3,890 in release 1.3
=================================  =====  ======  ===============================================

Synthesis of the unit alone, at the slow corner with the 1.1025 late derate,
gives 11,617 cells, of which 3,487 are registers, and meets the 1.0 ns clock
by its own estimate of the layout. Most cells are the per-carrier registers
with their write enables and the 32-way read selection of the history, the
held interpolant and its fields. The slowest stage is the history read with
the difference terms in cycle 4. These figures are estimates until the
block's synthesis replaces them. The synthesis run predates the burst timing
registers, which add 288 flip-flops and a 32-way selection in cycle 0, and
the position delay, which adds 66 flip-flops.

9 Model
=======

model/farrow.py holds the bit-accurate model.
interpolate_burst(samples, timing, length, abort_at=None) takes the replay
samples of one burst as pairs (i8, q8) from replay sample 0, the burst's
replay_timing and replay_length, and the replay sample number of the abort
sample or None. It returns one tuple (index, i10, q10, last,
produced_at_replay_sample_number) an interpolant. READY_LATENCY (7) is the
number of cycles from the replay_valid of the completing sample to the first
cycle in which the interpolant may be released, and release_positions(carrier,
size) gives the carrier's release positions. REPLAY_LATENCY (5) is the
number of cycles from a tick to its replay sample in the ingress, and
TICK_DELAY (11) the delay of the release positions. The class Release models
the position delay and the holding and pending registers of all carriers.
Its step(position, write) is called once a cycle with the tick position, or
None without a tick, which it uses TICK_DELAY cycles later, and with the
interpolant written at the end of that cycle, which is READY_LATENCY - 1
cycles after its replay_valid. It returns the interpolant released in the
cycle, which appears on symbol_* in the next one, and counts the release
positions skipped because of a release in the cycle before. Its lost_now
gives the interpolant replaced in the cycle, the loss that symbol_lost
flags, and lost_pending tells whether it was the pending one.

The unit bench in tb/unit/freq drives the unit cycle by cycle with an 8-slot,
a 4-slot, a 2-slot and three 1-slot carriers, each replaying up to five
bursts of random full-scale samples, back to back or apart, at timings that
include -256, -1, 0 and 255, with aborts in replay sample 2, late in a burst
and on the sample after a completing one. Its expected symbols come from the
model, release included. Each replay sample comes REPLAY_LATENCY cycles after
the tick of its slot, as the ingress delivers it. The bench compares every
symbol and its cycle bit for bit and checks that no two symbols leave in
consecutive cycles. It runs once with a tick every cycle, once with
single-cycle gaps in 3 % of the cycles and once with runs of gaps of up to 30
cycles. With seed 1 the only interpolants that wait in the pending register in
these three runs are those of the aborts on the sample after a completing
one (3, 1 and 2), and none is lost. A fourth run (farrow_stale)
changes replay_timing part way through every burst to a value of the other
sign. A unit that used it after replay_first would shift the completing
samples there and release a symbol after the last one. A fifth run
(farrow_jump) replaces 8 % of the odd slots that follow an even one with a
random even slot, so that even positions come on consecutive ticks. With
seed 1 the model skips 9 releases in it, and a unit without the rule of
section 7 fails it with symbols in consecutive cycles. Its replays run on
through the jumps without the abort that the ingress makes, so the model
loses interpolants in it (25 with seed 1), and the bench expects them lost.
The bench also compares symbol_lost with the model in every cycle of every
run. Of the 25 losses of farrow_jump, 19 replace a held interpolant and 6 a
pending one, and all are flagged. An interpolator that flags held losses
alone, as that of release 1.4 did, fails the run in the 12 cycles of the six
pending losses.
