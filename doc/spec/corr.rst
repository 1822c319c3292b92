..
   ============================================================================
   corr.rst
   UW correlator
   ============================================================================

==========================================
UW correlator (u_corr)
==========================================

1 Design
========

The UW correlator (uw_correlator) correlates every live sample stream with
the 24-symbol unique word. A carrier at two samples a symbol is treated as
two symbol-rate streams, one for each sample phase, and each stream keeps
the 24 partial sums of a transposed correlator in one 576-bit entry across
the nine rf_1r1w_64x64 macros. Every live sample reads the entry of its
carrier and phase, adds its signed terms, shifts the sums by one place and
writes the entry back. The completed sum gives the sample's metric. A peak
of the carrier's metric sequence that reaches the threshold is reported on
detect_* exactly LIVE_TO_DETECT = 8 cycles after the live sample that
revealed it. The unit has the ports given in the following table.

======================  =====  =========  ===============================================
Port                    Width  Direction  Use
======================  =====  =========  ===============================================
clk, rst_n              1      in         clk_core and its synchronized reset
detect_threshold        13     in         metric threshold from the THRESHOLD register
detect_hold             32     in         hold-off, one bit a carrier
live_valid              1      in         live sample in this cycle
live_carrier            5      in         carrier, its lowest slot
live_size               2      in         carrier size, 1 << size slots
live_lane               3      in         lane of the slot within the carrier
live_phase              1      in         sample phase, carrier sample index n AND 1
live_first              1      in         first sample since enable or reset
live_frame              8      in         frame of the sample (tick_frame)
live_i, live_q          8      in         sample, two's complement
detect_valid            1      out        one-cycle detection pulse
detect_carrier          5      out        carrier of the peak
detect_phase            1      out        sample phase of the peak
detect_frame            8      out        frame of the peak sample
detect_lane             3      out        lane of the peak sample
detect_metric           13     out        metric of the peak sample
======================  =====  =========  ===============================================

2 Formats
=========

2.1 Sample quantization
-----------------------

Each 8-bit rail x is rounded half up to 6 bits and saturated::

   y = min(31, (x + 2) >> 2)

with an arithmetic shift. Only x = 126 and 127 saturate, and y lies in
-32 to 31. The timing estimator uses the same quantization
(sample_quantizer).

2.2 Terms
---------

UW symbol j is u_j = a_j + j b_j with a_j = -1 when UW_PATTERN bit 2j + 1
is set and b_j = -1 when bit 2j is set, otherwise +1. A sample y = I + jQ
contributes y times the conjugate of u_j, whose real part is a_j I + b_j Q
and whose imaginary part is a_j Q - b_j I. Every term is one of four
values, S = I + Q, D = I - Q, -S and -D, which are formed once a sample. The
terms follow from the pattern bits as the following table gives.

=================  ===========  ================
Bits 2j+1, 2j      Real term    Imaginary term
=================  ===========  ================
00                 S            -D
01                 D            S
10                 -D           -S
11                 -S           D
=================  ===========  ================

S lies in -64 to 62 and D in -63 to 63, so every term fits 8 bits.

2.3 Partial sums and metric
---------------------------

For the m-th sample y(m) of a carrier and phase, the partial sums are
updated as::

   P_0(m) = c_0 y(m)
   P_j(m) = P_(j-1)(m-1) + c_j y(m)      for j = 1 to 23

where c_j is the conjugate of u_j. P_23(m) is then the full correlation
with UW symbol 23 on y(m) and symbol 0 on y(m-23), which is carrier sample
n - 46 for carrier sample n. Each partial sum holds 12-bit I and Q, because
the magnitude of each part of P_j is at most 64 (j + 1), or 1,536 for P_23.
The metric of a sample is::

   metric = |Re P_23| + |Im P_23|

which is at most 3,072 and is carried in METRIC_BITS = 13 bits.

3 Word map
==========

An entry is addressed by 2c + p for carrier c and phase p. Partial sum j
takes word bits 24j to 24j + 11 (I) and 24j + 12 to 24j + 23 (Q), and
macro m (instance gen_slice[m].u_sums) holds word bits 64m to 64m + 63. The
macros hold the partial sums given in the following table.

=====  ===========  ===========================================================
Macro  Word bits    Contents
=====  ===========  ===========================================================
0      63:0         P0, P1, P2 I, P2 Q[3:0]
1      127:64       P2 Q[11:4], P3, P4, P5 I[7:0]
2      191:128      P5 I[11:8], P5 Q, P6, P7
3      255:192      P8, P9, P10 I, P10 Q[3:0]
4      319:256      P10 Q[11:4], P11, P12, P13 I[7:0]
5      383:320      P13 I[11:8], P13 Q, P14, P15
6      447:384      P16, P17, P18 I, P18 Q[3:0]
7      511:448      P18 Q[11:4], P19, P20, P21 I[7:0]
8      575:512      P21 I[11:8], P21 Q, P22, P23
=====  ===========  ===========================================================

The shift moves every sum 24 bits up, so the new word of macro m depends on
the old words of macros m and m - 1 only. The layout places the macros in
this order. The old P23 is shifted out and its 24 bits of macro 8 are never
registered.

4 Pipeline
==========

Cycle 0 is the cycle in which live_valid is high. Every stage is one cycle,
and the work of each is given in the following table.

=====  ===================================================================  =================
Cycle  Work                                                                 Registers loaded
=====  ===================================================================  =================
0      live inputs registered, which also address the macro read            37
1      macro read, quantization, warm-up count and phase flags, peak        33 + 552
       frame and lane, write registers compared with the carrier and
       phase
2      S, D, -S, -D, read data or forwarded entry registered                53 + 552
3      24 shifted 12-bit additions of I and Q                               595
4      macro write, magnitudes of the completed sum                         41
5      metric, carrier history read or forwarded                            46
6      threshold and local maximum compares, carrier history written        31
7      detect_hold sampled, detect outputs registered                       31
8      detect_valid high
=====  ===================================================================  =================

The entry is read in cycle 1 and written in cycle 4. In an unbroken stream
the next sample of the same carrier and phase comes at least 8 cycles later
(an 8-slot carrier has a sample every 4 cycles) and reads the written word.
A slot jump can bring it 1 to 3 cycles after the last one, before that
write, and a read in the cycle of a write to the same address returns the
old word. The write registers are therefore compared with the carrier and
phase of the sample in cycles 1, 2 and 3, and the entry of a match replaces
the entry read, as given in the following table. Where several samples of
the carrier and phase are ahead, the latest one wins, so every sample adds
to the sums that the sample before it wrote.

==========  ===========  ==========================================================
Distance    Compared in  Entry used
==========  ===========  ==========================================================
3 cycles    cycle 1      held in a 552-bit forwarding register and registered in
                         cycle 2 in place of the read data
2 cycles    cycle 2      registered in place of the read data
1 cycle     cycle 3      taken by the additions in place of the registered entry
==========  ===========  ==========================================================

Only P_0 to P_22 (552 bits) are forwarded, because the old P_23 is shifted
out. A gap in live_valid only spaces the samples further.

The carrier history (metric and rising flag of the carrier's last sample)
is read in cycle 5 and written in cycle 6. A slot jump can put the
carrier's previous sample 1 cycle ahead, in cycle 6 during the read, and
its metric and flag are then taken from the stage 6 registers and the
compare of cycle 6. A sample 2 or more cycles later reads the written
history.

5 Detection rule
================

The metrics of a carrier form one sequence m(n) over its sample index n,
with both phases interleaved. Sample n reveals a peak at sample n - 1 when

* m(n - 1) > m(n - 2),
* m(n - 1) >= m(n),
* m(n - 1) >= detect_threshold, taken in cycle 6,
* sample n is warm (section 6), and
* detect_hold[c] is low in cycle 7.

The history holds m(n - 1) and the flag m(n - 1) > m(n - 2) for each
carrier. Of a run of equal metrics, only the first can be a peak. A
detection reports the peak sample: phase NOT live_phase, and lane and frame
of sample n - 1 (lane - 1 in the same frame, or lane k - 1 of frame - 1 when
the lane is 0). The peak sample holds UW symbol 23 at the reported phase,
and UW symbol 0 lies 46 samples earlier. detect_carrier, detect_phase,
detect_frame, detect_lane and detect_metric change only with
detect_valid. Two detections of one carrier are at least two samples
apart, 8 cycles on an 8-slot carrier. The next detection of the carrier is
therefore held off when detect_hold is high 7 cycles after detect_valid.

6 Warm-up and hold-off
======================

A 6-bit count per carrier holds the number of samples since live_first,
saturated at 48. Sample n is warm when the count that it reads is 48, that
is, when at least 48 samples have passed since the first. Because P_0 takes
its term alone, P_23 holds only terms written since the first sample after
24 updates of its entry, and both entries have had them by the 48th sample
of the carrier. The model checks this from random start contents. The three
metrics of the rule then come from clean entries.

Macro contents are never cleared, and a slot jump can skip a sample so that
one phase of a carrier is updated fewer times. Each carrier therefore has
two flags, cleared by live_first, that tell which phase entries have been
written since. An entry not yet written takes zeros in place of its old
word on its first update. No output thus depends on a word that was not
written since reset, and a four-state simulation sees no unknown in the
sums. The count and the flags are cleared by rst_n, which restarts the
warm-up of every carrier, with or without live_first.

7 Unique word and threshold
===========================

UW_PATTERN is 48'hC54_D7B_0CF_505. Its aperiodic autocorrelation has a peak
of 48 and sidelobes of at most 8.94 in magnitude (14.6 dB). Its largest
correlation with the tail of the timing preamble is also 8.94. It was chosen
for low sidelobes under a frequency offset, which the metric does not
remove. At 0.02 cycles a symbol the main lobe falls to 31.8 and the largest
sidelobe is 9.1. In 1,000 model bursts at Es/N0 = 12 dB with random timing
and frequency offsets up to 0.02, the detected peak lay within 0.76 sample
of the UW symbol 23 instant, inside the range of est_timing.

THRESHOLD_RESET is 260. With the model, bursts at Es/N0 = 12 dB (on the
definition of the specification's signal range, section 1.1), amplitude 40 a
rail, frequency offsets up to 0.02 cycles a symbol and random timing
and phase give the figures in the following table (600 bursts).

=============================================  ========
Figure                                         Metric
=============================================  ========
largest metric over preamble and noise         200
smallest metric at the UW peak                 328
largest metric at the UW peak                  716
=============================================  ========

Data symbols after the UW reach 402, which is why detect_hold holds off
detection while a burst is processed.

8 Figures
=========

The unit has 2,673 flip-flops after synthesis: 1,680 for the macro read,
forwarding and write words, 448 for the carrier history, 256 for the
warm-up counts and phase flags and the rest in the pipeline. A unit
synthesis at the slow corner with the late derate gave 12,423 cells and met
1.0 GHz by its own estimate of the layout, which is not a sign-off figure.
The longest stage is the shifted addition in cycle 3, from the read data
registers and the forwarding select to the write registers.
