..
   ============================================================================
   track.rst
   Derotator, equalizer and phase loop
   ============================================================================

==========================================
Tracking (u_track)
==========================================

1 Design
========

The tracking unit (tracking) takes each interpolated symbol, rotates it by
its carrier's NCO phase, passes it through an EQ_TAPS-tap symbol-spaced LMS
equalizer and slices it. The slicer error adapts the equalizer, and the
phase error drives a second-order loop whose NCO sets the rotation of the
carrier's later symbols. Both are trained on the burst itself, data-aided
over the 24 UW symbols and decision-directed over the data. Every symbol,
UW symbols included, leaves on tracked_* a fixed 10 cycles after it arrives.

The per-carrier state is split by how soon it is needed again. The loop
registers (phase, integrator, next sine and cosine) are flip-flops beside
the derotator, so the loop has no macro read in it. The equalizer taps and
the delay line are held in the five rf_1r1w_32x46 macros, read once per
symbol and written once per symbol, with forwarding so that no update is
lost. The taps and the delay line sit in separate macros because the delay
line is written back six cycles before the taps.

The unit's modules are listed in the following table.

=====================  =================================================================
Module                 Function
=====================  =================================================================
tracking               Symbol control, burst start, loop registers, state macros and
                       their forwarding, tracked outputs
derotator              Symbol times the conjugate NCO phasor, 2 stages
equalizer              Complex FIR over the current symbol and the delay line, 3 stages
slicer                 Decision, LMS error and phase detector, 1 stage
loop_filter            Proportional and integral terms and the integrator, 2 stages
nco                    Phase accumulator and sine-cosine lookup, 2 stages
state_merge            LMS tap update, tap forwarding and both write-backs
sincos_table           Quarter-wave table, combinational
product_sum            Radix-4 Booth rows of a sum of products, reduced to carry-save form
carry_save_reducer     Three-to-two reduction of rows to a sum and a carry
=====================  =================================================================

Every multiplier is split into a partial-product stage, which ends in a
carry-save pair, and a final-adder stage. Each stage is planned at about 12
levels of simple gates, within the 880 ps of raw SS logic of a 1.0 GHz
stage. The unit has not been synthesized yet, so this is an estimate.

2 Number formats
================

The signals of the datapath have the formats given in the following table.
Every value is two's complement unless it is marked unsigned.

=====================  ======  =================  =============================================
Signal                 Bits    Unit or scale      Nominal value
=====================  ======  =================  =============================================
symbol_i, symbol_q     10      3 x sample LSB     120 per rail at a sample amplitude of 40
est_phase              14      2 pi / 2^14        unsigned, phase at UW symbol 0
est_freq               16      2^-16 cycle        per symbol
Phase P                14      2 pi / 2^14        unsigned, wraps
Integrator F           18      2 pi / 2^18        per symbol, wraps
Cosine c, sine s       8       1 / 127            -127 to 127
Derotated x            8       sample LSB x 0.74  30 per rail
Tap w                  10      1 / 256            -2 to 511/256, unit tap 256
Equalized y            10      tracked LSB        64 per rail after adaptation
Error e                8       y LSB              0
Phase error p          12      y LSB              0
=====================  ======  =================  =============================================

The derotator output is close to the sample scale, so an 8-bit delay line
entry keeps four times headroom for noise and clipping. With the unit tap
the equalizer gives y = 2x, about 60 per rail, and the LMS update pulls it to
the slicer reference of 64, so the soft output at the default soft_shift of
2 sits at 16 with room to 31.

3 Arithmetic
============

3.1 Rounding and saturation
---------------------------

Every rounding in the unit is half up, so round(v / 2^n) is
(v + 2^(n-1)) >> n with an arithmetic shift, and v itself when n is 0. sat8 and sat10 clip to
the 8-bit and 10-bit two's complement ranges. Every sum below is formed
exactly, because the carry-save widths (19, 21 and 18 bits) hold the largest
magnitudes (131,328, 655,424 and 98,304), so the model can use plain
integers.

3.2 Derotator
-------------

The symbol r is multiplied by the conjugate phasor c - js of the rotation
in force for it.

   x_i = sat8((r_i c + r_q s + 256) >> 9)

   x_q = sat8((r_q c - r_i s + 256) >> 9)

3.3 Sine and cosine
-------------------

The table index is P[13:5], with quadrant P[13:12] and offset o = P[11:5].
The quarter table holds T(j) = round(127 sin(2 pi (j + 0.5) / 512)) for j = 0
to 127, from 1 to 127. The half-step offset makes the mirrored index the bit
complement ~o.

==========  ===========  ===========
Quadrant    Sine         Cosine
==========  ===========  ===========
0           +T(o)        +T(~o)
1           +T(~o)       -T(o)
2           -T(o)        -T(~o)
3           -T(~o)       +T(o)
==========  ===========  ===========

3.4 Equalizer
-------------

Sample x_0 is the current derotated symbol and x_k the one k symbols
earlier on the same carrier, zero before symbol 0. With complex taps w_k,

   y = sat10((sum over k of w_k x_k + 64 + 64 j) >> 7)

where the real and imaginary parts are rounded and saturated separately.

3.5 Slicer and phase detector
-----------------------------

The decision d = d_i + j d_q has d_i and d_q of plus or minus 1. For symbol
index k below 24 they come from UW_PATTERN (bit 2k + 1 is the I sign and bit
2k the Q sign, 1 meaning negative). From index 24 on they are the signs of
y, with 0 taken as positive.

   e_i = sat8(64 d_i - y_i),  e_q = sat8(64 d_q - y_q)

   p = d_i y_q - d_q y_i

p is Im(y conj(d)), twice the reference amplitude times the sine of the
phase error, and it needs no multiplier.

3.6 Loop filter and NCO
-----------------------

The shifts kp, ki and mu are loop_kp_shift, loop_ki_shift and lms_mu_shift.
The proportional term is round(16 p / 2^kp) modulo 2^14, and the integral
term round(128 p / 2^ki) modulo 2^18. Each symbol then updates its carrier's
loop registers as follows.

   P <- (P + round(F / 16) + proportional) mod 2^14

   F <- (F + integral) mod 2^18

The phase step uses the integrator before the update, and the next rotation
is the table value of the new P.

At the reference amplitude p is about 128 times the phase error in radians,
so the defaults (kp 4, ki 8) give a proportional gain of about 0.05 and an
integral gain of about 0.0015 per symbol. That is a damping of about 0.6 and
a loop noise bandwidth of about 0.02 of the symbol rate.

3.7 LMS update
--------------

For each tap k the update is

   w_k <- sat10(w_k + round(e conj(x_k) / 2^(mu + 2)))

with the real and imaginary parts rounded and saturated separately. The
tap it is added to is the newest one written for the carrier (section 6).

4 Pipeline
==========

Cycle 0 is the cycle in which symbol_valid is high, and the symbol is in
stage k in cycle k. The stages are given in the following table.

=====  ===========  =====================  ====================================================
Cycle  Stage        Module                 Work
=====  ===========  =====================  ====================================================
1      Entry        tracking               Control flags, record_a_index
2      Header       tracking               record_a_data registered at symbol 0
3      Start        tracking               Table of est_phase, phase of symbol 1
4      Read         tracking               Rotation read, table of the symbol 1 phase, P and F
                                           written at symbol 0
5      D1           derotator              Booth rows to carry-save, macros read, rotation
                                           written at symbol 0
6      D2           derotator              Final add, scale and saturate, macro data
                                           registered through the forward multiplexer
7      E1           equalizer              Booth rows per tap to carry-save, delay line
                                           write word
8      E2           equalizer              Sum over taps in carry-save, delay line written
9      E3           equalizer              Final add, scale and saturate
10     Slice        slicer                 tracked_* out, decision, error, phase error
11     Filter       loop_filter, nco,      Loop terms, P and F read, LMS rows to carry-save
                    state_merge
12     Accumulate   loop_filter, nco,      F and P updated, LMS final add and shift
                    state_merge
13     Table        nco, state_merge       Sine and cosine of P, P and F written, taps merged
14     Write        tracking, state_merge  Rotation written, taps written
=====  ===========  =====================  ====================================================

The phase loop runs from the derotator input in cycle 5 to the rotation
written at the end of cycle 14, which is 10 cycles of the 14 allowed. It is
derotator 2, equalizer 3, slicer and phase detector 1, loop filter 1, NCO
and table 2 and the write 1. Counting the read in cycle 4, a rotation
written by one symbol is used by a symbol of the same carrier that arrives
11 or more cycles later.

The unit has 15 clock gates. Stage k's registers share one gate, enabled by
the stage's valid bit ORed with !rst_n, and one more gate serves the macro
data registers, enabled only for a symbol that read the macros. The valid
bits, the carriers' data flags (section 8), the loop registers and the macro
write enables are on the ungated clock.

5 Loop registers
================

Each carrier has a 14-bit phase P, an 18-bit integrator F and the 16-bit
sine and cosine of its next rotation, 1,536 flip-flops in all. They have no
reset, because a burst start writes them before any symbol reads them.

The rotation is read in cycle 4 with a 32-way multiplexer. P and F are read
in cycle 11, updated in cycle 12 and written at the end of cycle 13. When a
symbol of the same carrier is in cycle 13 during the read, its new P and F
are taken instead of the registers, so the chain of updates is complete for
any spacing of two cycles or more. The new sine and cosine are written at the
end of cycle 14.

A burst start (symbol_index 0) writes its carrier's registers twice. In
cycle 4 P takes est_phase and F takes 4 est_freq. In cycle 5 the rotation
registers take the table value of est_phase + round(est_freq / 4), which is
the rotation of symbol 1 while the update of symbol 0 is still in flight.
Symbol 0 itself is rotated by the table value of est_phase. A burst start
takes precedence over a loop write to the same carrier in the same cycle.

6 Equalizer state
=================

6.1 Word map
------------

The taps occupy macros 0 to 2 and the delay line macros 3 and 4. Tap k is
placed in macro k mod 3 and delay-line entry k in macro 3 + (k mod 2), so
that every one of the five macros holds state at each EQ_TAPS from 3 to 5.
The layout is given in the following table. Bits above the fields are
written as zero.

===========  ===============================================================
Macro        Field
===========  ===============================================================
0 to 2       tap k with k mod 3 = m: I in bits 20j to 20j + 9 and Q in
             20j + 10 to 20j + 19 of macro m, where j = k div 3
3 and 4      delay-line entry k (the symbol k + 1 back) with k mod 2 = m - 3:
             I in bits 16j to 16j + 7 and Q in 16j + 8 to 16j + 15 of
             macro m, where j = k div 2
===========  ===============================================================

The taps use 60, 80 or 100 bits and the delay line 32, 48 or 64 bits at
EQ_TAPS = 3, 4 or 5. The record, index and last flag travel with each symbol,
so no burst fields are stored.

6.2 Read and write-back
-----------------------

All five macros are read in cycle 5 at the symbol's carrier, except at a
burst start. The data is registered at the end of cycle 6. The delay line
write word (x_0 to x_(EQ_TAPS-2)) is formed in cycle 7 and written in
cycle 8. The merged taps are formed in cycle 13 and written in cycle 14. All
macro inputs come straight from registers. Each macro sees at most one read
and one write per symbol, so at most one of each per cycle.

6.3 Forwarding
--------------

A read misses a write made in its own cycle or the next one. The write
registers still hold such a word in cycle 6, so a 2:1 multiplexer in front
of the data register takes it when its carrier matches. It is the only logic
between a macro output and its register.

From cycle 7 to cycle 12 the taps that a symbol carries to the merge are
replaced by the written taps whenever its carrier is written. At the merge
in cycle 13 they are therefore the newest taps written for the carrier, and
the symbol's update is added to them, so no update is lost at any spacing.

The delay line is written back three cycles after the macro read. A symbol
that arrives two or more cycles after the previous one of its carrier reads
that symbol's line, directly or through the forward multiplexer, so the
delay line is always exact.

6.4 Burst start
---------------

A symbol uses the initial taps (w_0 = 256, the others 0) when it is a burst
start, or when symbol 0 of its carrier is in stages 8 to 13 while it is in
cycle 6. In the second case the stored taps belong to an older burst. A burst
start also uses a zero delay line. Tap 0, the newest symbol, is the
reference, so the equalizer adds no delay and the loop sees the symbol it
has just rotated. It corrects post-cursor interference only.

7 Update visibility
===================

With t_n the cycle of symbol n's symbol_valid, the state that symbol m of a
burst uses is given in the following table. j is the newest earlier symbol
of the same burst that meets the condition.

=================  ============================  =========================================
State              From symbol j with            Otherwise
=================  ============================  =========================================
Rotation           t_m - t_j >= 11               table(est_phase + round(est_freq / 4))
Taps               t_m - t_j >= 8                initial taps
Delay line         every earlier symbol          zero
P, F and merge     every earlier symbol          est_phase, 4 est_freq, initial taps
=================  ============================  =========================================

On the release schedule an 8-slot carrier has symbols every 8 cycles, so a
rotation update applies from symbol n + 2 and a tap update from n + 1. On the
other sizes both apply from n + 1. Symbol 0 is always rotated by est_phase
and uses the initial taps.

At a spacing of exactly 8 cycles the tap write of symbol n lands in the cycle
after the read of symbol n + 1, which takes it through the forward
multiplexer. Symbol 1 of an 8-slot burst therefore uses the taps merged by
symbol 0, never a word of the previous burst.

8 Interfaces and latency
========================

The unit's timing at its ports is given in the following table.

==========================================  =====  ================================================================
Signal                                      Cycle  Note
==========================================  =====  ================================================================
symbol_*                                    0      Registered at the end of the cycle
record_a_index                              1      symbol_record of the symbol in stage 1, driven every cycle
record_a_data                               2      Bits 15:0 (est_freq) and 29:16 (est_phase) used at symbol 0
tracked_*                                   10     Registered, tracked_valid high for one cycle per symbol
loop_kp_shift, loop_ki_shift, lms_mu_shift  11     Sampled per symbol
==========================================  =====  ================================================================

tracked_data is high from symbol_index 24 on and tracked_last with
symbol_last. tracked_first is high on the first data symbol of a burst that
reaches the unit, which is a data symbol whose carrier's previous symbol was
a UW symbol. It is symbol_index 24 unless the interpolator lost that symbol
(Farrow chapter, section 7), and otherwise the data symbol after it. Each
carrier has a flag, written by each of its symbols, that holds whether its
last symbol was a data symbol. symbol_size is not used, because the update
rules follow the actual symbol times.

The unit relies on three conditions. Symbols arrive at least two cycles
apart, which the release schedule guarantees. A burst's symbols arrive in
index order from 0 on one carrier with one record, with a gap where the
interpolator lost a symbol. A carrier's next burst starts at least 16 cycles
after the last symbol of the previous one, so that none of the older burst's
writes lands after the new burst start. The block leaves far more, because
detection on a carrier waits for the end of its replay and an estimate takes
255 cycles.

rst_n clears the valid bits, the write enables and the carriers' data flags,
so the symbols in flight are dropped and the loop registers and macros keep
their contents. A new burst writes them before it reads them.

9 Loop performance
==================

The loop was run in the model on QPSK bursts of 24 UW and 300 data symbols
at Es/N0 = 12 dB, on the definition of the specification's signal range
(section 1.1), and a sample amplitude of 40. Each burst has a random phase
and a frequency offset up to 0.02 of the symbol rate, and its estimates are
off by 0.001 of the symbol rate in frequency and up to 5 degrees in phase.
Half of the runs add a post-cursor echo of 0.2. The residual phase error is
the carrier phase less the NCO rotation plus the angle of tap 0, over the
data symbols. The results at the default shifts are given in the following
table, from 400 bursts of each kind (tb/unit/track/lock_check.py --bursts
400 --seed 2).

=========  =====  ========  ======  ===========  ===========  ==========
Carrier    Echo   Symbols   Errors  Error rate   Phase rms    Phase max
=========  =====  ========  ======  ===========  ===========  ==========
8-slot     none   120,000   17      1.4e-4       2.65 deg     11.3 deg
8-slot     0.2    120,000   26      2.2e-4       2.71 deg     12.1 deg
1-slot     none   120,000   17      1.4e-4       2.59 deg     11.0 deg
1-slot     0.2    120,000   28      2.3e-4       2.65 deg     12.1 deg
=========  =====  ========  ======  ===========  ===========  ==========

Ideal coherent QPSK at 12 dB has a symbol error rate of 6.9e-5, so the loop,
the equalizer noise and the 8-bit delay line cost about 0.4 dB. No
burst slipped. The 8-slot carrier, whose rotation lags by one more symbol,
does as well as the 1-slot carrier at these gains.

10 Size
=======

The flip-flops of the unit are estimated in the following table. One tap
adds 444.

=========================  =========  =========  =========
Group                      EQ_TAPS 3  EQ_TAPS 4  EQ_TAPS 5
=========================  =========  =========  =========
Loop registers             1,536      1,536      1,536
Control and entry          522        558        594
Derotator                  92         92         92
Equalizer                  356        440        524
Slicer and loop            140        140        140
LMS and merge              972        1,296      1,620
Total                      3,618      4,062      4,506
=========================  =========  =========  =========

The LMS group holds the taps carried from cycle 7 to the merge (120 bits per
tap), the samples carried to the update (64 per tap) and the update's
carry-save and delta registers (104 per tap).
