..
   ============================================================================
   timing.rst
   Timing estimator
   ============================================================================

==========================================
Timing estimator (u_timing)
==========================================

1 Design
========

The timing estimator (timing_estimator) keeps a squared-magnitude timing
statistic for every carrier in its two-sample-per-symbol form. Every live
sample adds one complex term to the statistic of its carrier, and the
updated statistic is output on stat_* exactly 8 cycles after the live
sample, in the cycle of a detection of the same sample. u_ingress stores the
statistic of the sample that reveals a UW peak, and u_freq turns its angle
into the burst's fractional timing. The two 23-bit sums of each carrier
are held in one rf_1r1w_32x46 addressed by carrier. The unit has the ports
given in the following table.

======================  =====  =========  ===============================================
Port                    Width  Direction  Use
======================  =====  =========  ===============================================
clk, rst_n              1      in         clk_core and its synchronized reset
live_valid              1      in         live sample in this cycle
live_carrier            5      in         carrier, its lowest slot
live_size               2      in         carrier size, not used
live_phase              1      in         sample phase, carrier sample index k AND 1
live_first              1      in         first sample since enable or reset
live_i, live_q          8      in         sample, two's complement
stat_valid              1      out        statistic of the live sample 8 cycles earlier
stat_carrier            5      out        carrier of that sample
stat_i                  23     out        real sum, signed
stat_q                  23     out        imaginary sum, signed
======================  =====  =========  ===============================================

2 Statistic
===========

2.1 Terms
---------

Each sample x(k) = I + jQ is first quantized to 6 bits as in the
correlator (y = min(31, (x + 2) >> 2) on each rail). With x(k-1) the
previous quantized sample of the same carrier, the terms are::

   T_I(k) = 16 (-1)^k (I(k)^2 + Q(k)^2)
   T_Q(k) = 16 (-1)^k (I(k) I(k-1) + Q(k) Q(k-1))

where (-1)^k is +1 for live_phase 0 and -1 for live_phase 1. T_Q is
Re{x(k) x*(k-1)} at the same scale as T_I, and the factor 16 gives the sums
four fraction bits for the leak. Both terms lie within plus or minus
32,768.

The previous sample comes from a 32-entry register array indexed by
carrier (12 bits an entry, 384 flip-flops), written by every live sample.
It gives x(k-1) of a carrier of any size without regard to the other
carriers' slots or to gaps in the input, and takes the place of a delay
line of slots tapped at 32/k.

2.2 Update
----------

Each sum is updated as::

   S <- S + T - (S >>> 6)

with an arithmetic shift, which rounds the leak towards minus infinity.
A restart writes the term alone (S <- T), and the restart term T_Q uses
x(k-1) = 0. A restart is taken on live_first and on the first sample of a
carrier since rst_n, so no sum depends on a word that was not written since
reset. The leak bounds each sum by 64 x 32,769 = 2,097,216, below 2^22, and
forgets with a time constant of 64 samples (32 symbols).

2.3 Word
--------

The macro word of carrier c is at address c and holds the sums as given in
the following table.

==========  ==========  ==================================
Bits        Field       Format
==========  ==========  ==================================
22:0        stat_i      real sum, two's complement
45:23       stat_q      imaginary sum, two's complement
==========  ==========  ==================================

3 Pipeline
==========

Cycle 0 is the cycle in which live_valid is high. The work of each cycle is
given in the following table.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
0      live inputs registered
1      quantization, previous sample read and written, restart decided
2      squares I^2 and Q^2 and products I I' and Q Q'
3      sums I^2 + Q^2 and I I' + Q Q'
4      sign (-1)^k
5      macro read, addressed by the cycle 5 registers, write registers
       compared with the carrier
6      read data or forwarded word registered
7      leaky update of both sums
8      stat_* valid, macro write of the same word
=====  ===================================================================

The terms are complete before the read. The word is read in cycle 5 and
written in cycle 8. In an unbroken stream the next sample of a carrier comes
at least 4 cycles later and reads after the write, but a slot jump can bring
it 1 to 3 cycles after the last one, before that write. The write registers
(stat_*) are therefore compared with the carrier of the sample in cycles 5,
6 and 7, and the word of a match replaces the word read, as given in the
following table. Where several samples of the carrier are ahead, the latest
one wins, so every sample updates the sum that the sample before it wrote.

==========  ===========  ========================================================
Distance    Compared in  Word used
==========  ===========  ========================================================
3 cycles    cycle 5      held in a 46-bit forwarding register and registered in
                         cycle 6 in place of the read data
2 cycles    cycle 6      registered in place of the read data
1 cycle     cycle 7      taken by the leaky update in place of the registered sum
==========  ===========  ========================================================

The previous-sample array is read and written in cycle 1 and closes its
update in one cycle.

4 Timing offset
===============

4.1 Angle of the statistic
--------------------------

During the timing preamble a carrier with symbol instants at
t = (n + tau) T carries x(k) = (1 + j) B cos(pi (k/2 - tau)) at sample
k = 2t/T. Over N samples, then::

   sum (-1)^k |x(k)|^2          =  N B^2 cos(2 pi tau)
   sum (-1)^k Re{x(k) x*(k-1)}  = -N B^2 sin(2 pi tau)

so the statistic S = stat_i + j stat_q is N B^2 exp(-j 2 pi tau), and its
angle theta = atan2(stat_q, stat_i) gives the symbol instants at carrier
samples k = -theta/pi modulo 2. The angle refers to the sample index
itself: theta = 0 puts the symbol instants on the phase-0 samples and
theta = pi on the phase-1 samples.

4.2 Offset from the peak
------------------------

Relative to a detected peak of phase p (detect_phase), the symbol instant
lies at d samples, with d wrapped into [-1, 1)::

   d = -theta/pi - p

so the interpolation instant of UW symbol k is at carrier sample
n_peak - 46 + 2k + d. In the units of est_timing (1/256 sample), wrapped
into [-256, 255], this is::

   est_timing = round(-256 theta / pi) - 256 p

The statistic to use is the one on stat_* in the cycle of detect_valid,
that is, of the sample after the peak. The same angle applies to stat_i and
stat_q after the common right shift of the job normalization.

4.3 Accuracy
------------

The model was run with bursts of 32 preamble symbols, the UW and data,
raised-cosine pulses with a roll-off of 0.35, Es/N0 = 12 dB on the
definition of the specification's signal range (section 1.1) and frequency
offsets up to 0.02 cycles a symbol. The error of d against the true symbol
instant, for three bursts at each timing, is given in the following table.

=============  ====================  ====================
Timing         1-slot carrier        8-slot carrier
=============  ====================  ====================
0 symbol       0.070 sample          0.029 sample
0.25 symbol    0.029 sample          0.049 sample
0.5 symbol     0.048 sample          0.119 sample
=============  ====================  ====================

Over 160 bursts at eight timings from 0 to 0.875 symbol, the error was
0.050 sample RMS and at most 0.138 sample. The two carrier sizes differ only in their noise, because the
statistic follows the carrier's own sample sequence.

5 Figures
=========

The unit has 805 flip-flops after synthesis: 384 for the previous samples,
32 carrier flags, 46 for the read data, 46 for the forwarding register and
the rest in the pipeline, whose last stage is also the macro write register.
A unit synthesis at the slow corner with the late derate gave 3,613 cells
and met 1.0 GHz by its own estimate of the layout, which is not a sign-off
figure. The longest stage is the 23-bit leaky update in cycle 7, from the
forwarding select to the write registers.
