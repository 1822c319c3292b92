..
   ============================================================================
   freq.rst
   Frequency, phase and timing estimator
   ============================================================================

==========================================
Frequency estimator (u_freq)
==========================================

1 Design
========

The frequency estimator (freq_estimator) serves one estimate job at a time.
A job reads the 24 UW samples of a burst at its detected sample phase from the
burst buffer, strips the UW modulation, correlates the stripped samples at lags
1 to 8 and turns the lag angles into a frequency by weighted phase
differences. One iterative CORDIC measures all ten angles of a job: the
timing statistic, the eight lag correlations and the sum of the stripped
samples. The unit has no macro, and it returns est_valid with the three
estimates exactly 255 cycles after job_valid.

UW symbol k of a burst is sampled at carrier sample n_peak - 46 + 2k, where
n_peak = job_peak_frame * K + job_peak_lane is the peak sample and K = 1 <<
job_size is the carrier's slot count. The estimates are given in the
following table.

============  ======  ========  =====================================================
Output        Bits    Type      Meaning
============  ======  ========  =====================================================
est_freq      16      signed    carrier frequency offset, cycles a symbol times 2^16
est_phase     14      unsigned  carrier phase at UW symbol 0, units of 2 pi / 2^14
est_timing    10      signed    UW symbol k lies at n_peak - 46 + 2k + est_timing / 256
============  ======  ========  =====================================================

est_timing lies in [-256, 255]. est_record repeats job_record, and all four
outputs hold their values until the next job writes them.

2 Job schedule
==============

Cycle 0 of a job is the cycle in which job_valid is high. The job runs the
steps in the following table, where R is the cycle of the last est_read_valid.
Where a step waits for data, the cycle given is the earliest.

===========  ====================================================================
Cycle        Step
===========  ====================================================================
0            job fields registered, timing statistic loaded into the CORDIC
1            first read address formed from the peak frame and lane
2 to 25      24 read requests, one a granted cycle
16           est_timing valid
R + 2        last lag-1 product issued
R + 7        lag-1 correlation loaded into the CORDIC
R + 135      last lag-8 product issued, lags 2 to 8 taking 133 cycles back to back
R + 155      eighth lag angle done, symbol sum loaded into the CORDIC
R + 168      est_freq valid
R + 172      est_phase valid, job complete
255          est_valid
===========  ====================================================================

A lag correlation finishes at least 16 cycles after the one before it, because
lag m has 24 - m products, and the CORDIC takes 15 cycles an angle, so no lag
waits for it. The job therefore completes in cycle R + 172, and
the last sample must return by cycle 83 (READ_DEADLINE). With the ingress's
read latency of 4 cycles and no refused request, R is 29, which leaves 54
cycles for refused requests. Each macro refuses 5 cycles of 32 to the
estimator, which costs about 6 cycles for a one-slot carrier whose 24 reads
all fall on one macro. A sample returned after cycle 83 gives an unfinished
estimate in cycle 255. A job_valid during a job restarts the unit and drops the
job in progress.

3 Buffer reads
==============

The read position is a carrier sample index kept modulo 2^11. The first
position is ((job_peak_frame << job_size) + job_peak_lane - 46), and every
granted request adds 2. A position n gives the address below, and the frame
wraps with the buffer's 8-bit frame counter because only its low 8 bits are
taken.

==============  ====================================================
Field           Value
==============  ====================================================
est_read_frame  bits 7 to 0 of n >> job_size
lane            n modulo K
est_read_slot   job_carrier + lane * 32 / K
==============  ====================================================

est_read_request, est_read_frame and est_read_slot are registers. The request
is held with its address until est_read_grant is high in the same cycle, and
the next address is presented in the following cycle, so the unit asks for at
most one sample a cycle. The samples are taken in the order of the requests,
one with every est_read_valid, up to 24 a job, so the unit needs no knowledge
of the read latency.

4 Modulation strip and correlations
===================================

UW symbol k is sqrt(2) exp(j (pi / 4 + q(k) pi / 2)). Its quadrant q(k) comes
from UW_PATTERN: (I sign, Q sign) = (+, +), (-, +), (-, -) and (+, -) give q =
0, 1, 2 and 3. The stripped sample is z(k) = x(k) (-j)^q(k), a swap and
negation of the 8-bit rails, so z(k) carries the carrier phase plus pi / 4.

The correlation at lag m is

   R(m) = sum over k = m to 23 of z(k) conj(z(k - m)),  m = 1 to 8,

which is 156 complex products. A product is formed from the raw samples as
x(k) conj(x(k - m)) and turned by (-j)^(q(k) - q(k - m)) afterwards, which
gives the same integer. The products run in lag order, one a cycle, through
the five stages of the following table.

==========  =========================================================  ===============
Stage       Work                                                       Width
==========  =========================================================  ===============
Issue       lag and symbol counters, quadrant difference               5-bit indices
Fetch       two 16-bit samples from the 24-entry sample store          8-bit rails
Products    18 rows (real) and 19 rows (imaginary) to carry-save form  18 bits
Final add   carry-propagate adds, quarter-turn select and inversion    18 bits
Accumulate  R(m), the negation completed by a carry-in                 21 bits
==========  =========================================================  ===============

The imaginary part a_q b_i - a_i b_q is formed as a_q b_i + a_i (~b_q) + a_i,
because ~b_q = -b_q - 1, so no operand is negated before the rows. A product
is at most 2 * 128^2 = 2^15 in magnitude and a lag has at most 23 of them, so
R(m) fits 21 bits. The sum S of the 24 stripped samples is accumulated in 13
bits as the samples arrive.

5 CORDIC
========

The CORDIC works in vectoring mode on 23-bit x and y and accumulates the angle
in 18 bits, in units of 2^-18 cycle. A vector with negative x is first turned
by a quarter turn, with the angle set to +2^16 for y >= 0 and to -2^16
otherwise. Fourteen iterations i = 0 to 13 follow, one a cycle. Each adds or
subtracts y >> i and x >> i, shifted arithmetically, and the table value
round(2^18 atan(2^-i) / (2 pi)) given below.

============  ======================================================================
Iterations    Angle constants
============  ======================================================================
0 to 6        32768, 19344, 10221, 5188, 2604, 1303, 652
7 to 13       326, 163, 81, 41, 20, 10, 5
============  ======================================================================

Only the angle is used, so the gain of 1.6468 is not removed. It sets the
headroom instead. The inputs are scaled as in the following table, so that
every vector stays below 2^20 sqrt(2) and its grown x below 2^22.

==================  ===================  ==========================
Vector              Input bits           Scaling
==================  ===================  ==========================
Timing statistic    12 and 12, signed    shifted left by 9
R(1) to R(8)        21 and 21, signed    none
Symbol sum S        13 and 13, signed    shifted left by 8
==================  ===================  ==========================

The residual angle after 14 iterations is below atan(2^-13), or 1.3 units of
est_freq.

6 Frequency
===========

The frequency is the weighted sum of the lag phase differences,

   est_freq = sum over m = 1 to 8 of w(m) (theta(m) - theta(m - 1)),  theta(0) = 0,

where theta(m) is the angle of R(m) and each difference is wrapped to a signed
18-bit value. The weights are those of the Mengali and Morelli estimator for
L0 = 24 symbols and N = 8 lags,

   w(m) = 3 ((L0 - m)(L0 - m + 1) - N (L0 - N)) / (N (4 N^2 - 6 N L0 + 3 L0^2 - 1)),

which the following table gives together with their fixed-point values
W(m) = round(2^14 w(m)). The W(m) add up to exactly 2^14, so a pure frequency
offset is estimated without bias from the weights.

=====  ==========  =========
Lag    w(m)        W(m)
=====  ==========  =========
1      0.191336    3135
2      0.170578    2795
3      0.150722    2469
4      0.131769    2159
5      0.113718    1863
6      0.096570    1582
7      0.080325    1316
8      0.064982    1065
=====  ==========  =========

Each difference is multiplied by W(m) bit-serially, one bit a cycle, into a
33-bit sum that is held behind its own clock gate. The sum is in units of
2^-32 cycle, so

   est_freq = saturate16((sum + 2^15) >> 16),

with the shift arithmetic and the result limited to [-32768, 32767]. The
estimate is unambiguous for offsets below half a cycle a symbol.

7 Phase
=======

The sum S of the stripped samples has the phase of the middle of the UW,
between symbols 11 and 12, as long as 24 times the offset stays below half a
cycle, which holds over the specification's range of 0.02. The phase at UW
symbol 0 follows by taking back 11.5 symbols of rotation and the pi / 4 of the
strip. In units of 2^-18 cycle, with alpha the angle of S,

   start = (alpha - 46 est_freq - 2^15) modulo 2^18,

   est_phase = ((start + 8) >> 4) modulo 2^14.

46 est_freq is formed from four shifted copies of est_freq in one cycle, and
the phase in the next.

8 Timing
========

The timing statistic has the real part sum (-1)^n x(n) conj(x(n)) and the imaginary
part sum (-1)^n Re{x(n) conj(x(n - 1))}, both at the same scale, where n is the
carrier sample index. For symbol centres at carrier samples 2j + d, the
alternating preamble gives the two parts as A cos(pi d) and -A sin(pi d), so
the statistic's angle is -pi d and d = -angle / pi samples, modulo 2. The
peak sample n_peak has the sample phase p = n_peak modulo 2, so the centres lie
d - p samples from the detected samples. In units of 2^-18 cycle, with beta
the angle of the statistic,

   rounded = ((beta + 256) >> 9) modulo 512,

   est_timing = the 9-bit value (-rounded - 256 p) modulo 512, sign-extended,

which places the result in [-256, 255]. p is bit 0 of job_peak_frame for a
one-slot carrier and bit 0 of job_peak_lane otherwise.

The mapping was checked on synthetic bursts with a 32-symbol preamble, the
24-symbol UW and data, at fractional delays over two samples and on both
sample phases. It agrees with the timing model's offset to within half a unit
of est_timing. On the alternating preamble the relation is exact, while random
symbols in the statistic's window add a bias below 0.01 symbol.

9 Accuracy
==========

The model was run on synthetic bursts with frequency offsets drawn uniformly
up to 0.02 of the symbol rate either way and phases drawn uniformly, 300
bursts a row. The pulse is a raised cosine (rc, the matched filter output) or
a root raised cosine (rrc, as the project's cases send), with roll-off 0.35,
and the timing statistic is that of the timing model. The noise was set to
12 dB with Es counted over all samples of the symbol's pulse. On the
definition of Es/N0 in the specification's signal range (section 1.1) this is
9.4 dB for the raised cosine and 9.8 dB for the root raised cosine. The delay
is that of the symbol centres from the even carrier samples, in symbols. The
errors are given in the following table.

=====  =====  ===============  =============  ===============  ================
Pulse  Delay  Frequency RMS,   Phase RMS,     Timing RMS,      Timing mean,
              cycles/symbol    degrees        symbols          symbols
=====  =====  ===============  =============  ===============  ================
rc     0.00   0.0012           5.7            0.032            0.010
rc     0.25   0.0049           22.9           0.034            -0.003
rc     0.50   0.0011           5.1            0.033            0.009
rrc    0.00   0.0011           5.7            0.017            0.004
rrc    0.25   0.0034           16.2           0.019            -0.002
rrc    0.50   0.0011           5.6            0.016            0.003
=====  =====  ===============  =============  ===============  ================

At a delay of a quarter symbol the detected samples lie half a sample from the
symbol centres. The stripped samples then carry a fixed intersymbol term of
the UW, which biases the frequency by about -0.0096 cycle a symbol per sample
of offset with the raised cosine and -0.006 with the root raised cosine, and
the phase by about 45 and 30 degrees per sample. This bias remains without
noise and dominates the rows at 0.25. It is left to the phase loop in u_track.
Reading the samples of both phases and interpolating them to the timing
estimate would remove it, at the cost of 24 more reads and a second sample
store.

10 Registers and clock gates
============================

The unit's registers are listed in the following table.

=================================  =====  ======  ===============================================
Group                              Bits   Gated   Contents
=================================  =====  ======  ===============================================
Sample store                       384    no      24 samples of 16 bits, written once a job
Job and read requests              65     no      job fields, cycle counter, read position
Returned samples                   32     no      input register and counters
Symbol sum                         26     yes     S, 13 bits a rail
Product pipeline                   179    no      issue, fetch, carry-save and final-add stages
Lag correlation                    43     yes     R(m), 21 bits a rail, and its done flag
CORDIC                             72     no      x, y, angle, step and source
Weighted phase differences         97     yes     33-bit sum gated, difference and weight shifters
Estimates                          62     no      outputs, 46 est_freq and job flags
Total                              960
=================================  =====  ======  ===============================================

Three clock gates serve the accumulators: the symbol sum (enabled by a
returned sample), the lag correlation (enabled by a product in the accumulate
stage) and the weighted sum (enabled by a set weight bit). Each enable is ORed
with !rst_n and with job_valid where the accumulator is cleared, and each test
enable is scan_en.

11 Timing closure
=================

Every stage holds at most one carry-propagate adder, and no multiplier
finishes in the stage that forms its rows. The longest stages are given in the
following table.

==========================  ===========================================================
Stage                       Logic
==========================  ===========================================================
Products                    AND rows and six carry-save levels for 19 rows
Accumulate                  21-bit add with carry-in
CORDIC iteration            13-place arithmetic shift, 23-bit add and 18-bit angle add
Weighted sum                33-bit add
Frequency rounding          33-bit add and saturation
Read address                11-bit add with shifts by the carrier size
==========================  ===========================================================

Synthesis of the unit alone, at the slow corner with the 1.1025 late derate,
gives 5,309 cells, of which 952 are registers, and meets the 1.0 ns clock by
its own estimate of the layout. The slowest path ends at the lag accumulator.
These figures are estimates until the block's synthesis replaces them.

12 Model
========

model/freq.py holds the bit-accurate model. estimate(uw_samples, stat_i12,
stat_q12, peak_phase) returns (freq, phase, timing) as the integers of
est_freq, est_phase and est_timing, the first and last signed. uw_samples is
the list of 24 pairs (i8, q8) of carrier samples n_peak - 46 + 2k, the
statistic is given as signed integers, and peak_phase is n_peak modulo 2. The
model also gives JOB_TO_ESTIMATE (255) and READ_DEADLINE (83).

The unit bench in tb/unit/freq drives the unit with model vectors through a
stand-in for the buffer read port. The stand-in returns each sample a fixed
latency after its grant and refuses requests as a macro does (5 cycles of 32),
at random, or in one cycle of two or three. The bench compares every estimate
bit for bit, checks est_valid in cycle 255 only, checks that a request holds
its address until granted and that 24 reads are granted a job, and checks that
the job has finished when est_valid rises. It covers all four carrier sizes,
frames that wrap, random and extreme samples and statistics, and read
latencies of 1, 4 and 8 cycles. A last sample returned in cycle 83 passes and
one returned in cycle 84 fails.
