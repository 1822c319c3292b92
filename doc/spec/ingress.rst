..
   ============================================================================
   ingress.rst
   Input, burst buffer and burst control unit
   ============================================================================

==============================================
Input and burst control (u_ingress)
==============================================

1 Design
========

The ingress unit registers the channelizer stream, gives every sample its
frame and carrier, and writes it to the burst buffer. It keeps the table of
32 burst records, the queue of estimate jobs, a waiting list and a replay for
each carrier, and it replays each estimated burst from the buffer to the
interpolator at the pace of the input slots. All of it runs on clk_core, and
the unit takes the synchronized core reset as a synchronous reset.

The unit is built from the modules in the following table.

=================  ===============================================================
Module             Function
=================  ===============================================================
ingress            Unit top and the five status counters
ingress_input      Input register, slot sequence, frame counter, carrier map
ingress_buffer     Eight buffer macros, write staging, port schedule, reads
ingress_records    Burst record table, allocation and the header ports
ingress_queue      Job counter, queue order and the job port
ingress_carriers   Burst states, detection hold-off, waiting lists, replays
ingress_normalize  Scaling of the timing statistic to 12 bits
ingress_counter    Saturating 16-bit counter
=================  ===============================================================

Cycles are numbered by the rising edge of clk_core that begins them. A
register loaded at edge N holds its value in cycle N, and the next edge,
N + 1, samples it. A pin sample taken at edge N is called the sample of
edge N.

A burst goes through the states in the following table. A carrier can have
several bursts in the table at once, in any of the states up to waiting, and
at most one replay.

============  ==========================================================
State         Meaning
============  ==========================================================
pending       Detected, record allocated, statistic being scaled
queued        Waiting for its estimate job
estimating    Job started, estimate not yet returned
waiting       Estimate in the record, in its carrier's waiting list
replay        Replay running, the carrier's only one
============  ==========================================================

The status outputs to the correlator and the configuration unit are decoded
from registers of the same cycle, as the following table gives.

=================  ==================================================================
Output             High for carrier c while
=================  ==================================================================
carrier_busy[c]    a burst of c is pending, queued, estimating or waiting, or the
                   replay of c runs
detect_hold[c]     a burst of c detected earlier may still be on air (section 5.1)
=================  ==================================================================

2 Input stage
=============

2.1 Slot sequence and frame counter
-----------------------------------

The chn\_ pins go straight into the input register. A sample of edge N with
chn_valid high gives tick in cycle N + 1, with tick_slot and tick_frame, and
the live\_ outputs of the same cycle. tick_slot and tick_frame hold their
values while tick is low.

The first sample after a reset is in frame 0 and is never a slot jump. Every
later sample is compared with the previous one, as the following table gives.

=========================================  ============  ============  ===========
New index s against previous index p       Frame         Slot jump     History
=========================================  ============  ============  ===========
s = p + 1 modulo 32, s not 0               kept          no            kept
s = 0 after p = 31                         advanced      no            advanced
any other s with s greater than p          kept          yes           restarted
any other s with s not greater than p      advanced      yes           restarted
=========================================  ============  ============  ===========

The frame counter has 13 bits inside the unit. Its low 8 bits are
tick_frame, its low 9 bits set the replay lags, and all 13 bits time the
detection hold-off. The history counts the frames since the last reset or
slot jump.
It starts at 0 on the frame of the first sample after a reset or of the jump
sample, and it stops at 256. A frame is complete in the buffer only when it
lies after the frame on which the history restarted (section 6.2).

A cycle without a sample moves nothing in the unit. Buffer writes, replay
reads and replay starts follow the ticks, so a gap in chn_valid delays the
replay samples by one cycle.

2.2 Carrier map and live samples
--------------------------------

A slot s can belong only to carrier s modulo 32 / k for each size, so the map
is read at the four candidates s, s AND 15, s AND 7 and s AND 3. A candidate
matches when it is enabled with the size of its candidate position. The
configuration rules allow at most one match, and the smallest size wins
otherwise. The live\_ outputs are set as the following table gives.

============  ==============================================================
Output        Value
============  ==============================================================
live_valid    tick, and the slot belongs to an enabled carrier
live_carrier  lowest slot of the carrier
live_size     size field of the carrier
live_lane     s divided by 32 / k
live_phase    n modulo 2, with n = frame * k + lane
live_first    first sample of the carrier since its enable or the last reset
live_i/q      chn_i and chn_q of the sample
============  ==============================================================

live_first is taken from one flag for each carrier. The flag is cleared in
every cycle in which the carrier's map_enable is low and by the reset, and it
is set by a live sample of the carrier.

The map is read in the cycle before the tick, so a change committed at
clk_cfg edge E first applies to the sample whose tick is in cycle E + 1,
which is the sample taken at clk_core edge E.

3 Burst buffer
==============

3.1 Word map and port schedule
------------------------------

Macro m holds slots m, m + 8, m + 16 and m + 24 of one frame in the word at
address frame (the low 8 bits). A sample is 16 bits, I in the upper byte and Q
in the lower, and it is placed as the following table gives.

============  =========  =========  =========  =========
Word bits     63:48      47:32      31:16      15:0
============  =========  =========  =========  =========
Slot          m + 24     m + 16     m + 8      m
Source        tick       staging 2  staging 1  staging 0
============  =========  =========  =========  =========

All macro inputs come from registers. A tick in cycle T claims macro T_slot
AND 7 for cycle T + 2, whether or not a replay uses it, and a tick of slot m +
24 claims macro m for the word write in cycle T + 1. With an unbroken stream
and slot 0 at tick cycle 0, macro m is used as the following table gives.

=======================  ==================================  ===========
Use                      Cycles of the frame (modulo 32)     Count
=======================  ==================================  ===========
Replay read              m + 2, m + 10, m + 18, m + 26        4
Word write               m + 25                              1
Estimator read           every other cycle                   27
=======================  ==================================  ===========

The replay read of a tick and the write of the next tick's word fall in one
cycle. They meet on one macro only when a slot jump puts two samples of one
macro on consecutive ticks. The read then wins and the word is not written.
That word belongs to the frame of the jump, which no replay may use.

The unit bench case meet jumps from slot 24 to slot 0 and from slot 2 to
slot 26, each during a replay. It checks that each abort sample is the one
that arrived in the tick before the jump, and reads back the word written
across the first jump.

3.2 Write staging
-----------------

Slots m, m + 8 and m + 16 are held in three 16-bit staging registers of
macro m until the word is written. Slot m + 24 is written straight from the
register that follows the tick register. A staging register that a slot jump
skipped keeps its older sample, and the word takes that value.

3.3 Estimator reads
-------------------

est_read_grant is combinational. It is high when est_read_request is high,
the unit is out of reset and the macro of est_read_slot is not claimed for the
next cycle. The estimator holds its request until the grant. A grant in cycle
G reads the macro in cycle G + 1, and est_read_valid is high in cycle G + 4
with the sample, so reads return in grant order.

The read is checked against the staging registers in cycle G + 1. When the
macro's staging holds samples of the requested frame and its word has not yet
been written, a slot of lanes 0 to 2 is returned from its staging register. A
read therefore returns the sample as written. A read of a sample that has not
yet arrived returns the older contents of its place, and so does a read of a
slot m + 24 sample in the cycle of its own tick.

4 Burst records
===============

A record holds a burst from its detection until the output stage frees it
with record_free, or until the unit drops the burst. The fields are listed in
the following table. Bits 63 to 0 form the header word of the record ports.

==========  ======  ===========================================================
Bits        Width   Field
==========  ======  ===========================================================
63:56       8       Frame of the peak sample, detect_frame
55:53       3       Carrier generation when the detection was accepted
52:40       13      detect_metric
39:30       10      est_timing, 0 before the estimate
29:16       14      est_phase, 0 before the estimate
15:0        16      est_freq, 0 before the estimate
23:0        24      Scaled statistic, {stat_q, stat_i}, until the estimate
separate    5       Carrier
==========  ======  ===========================================================

A detection takes the free record with the lowest index. A record freed by
record_free in cycle t is free for a detection decided in cycle t + 1 or
later, and a record dropped by the unit is free from the cycle after the
drop. record_a_index and record_b_index in cycle t give
record_a_data and record_b_data in cycle t + 1, with the contents of cycle t.
The output stage frees a record at the first data symbol, while the replay of
the burst may still run. The replay therefore keeps its carrier and record
index in its own state, and replay_timing is valid with replay_first only.

5 Detection and estimate queue
==============================

5.1 Detection
-------------

A detect_valid pulse in cycle t is taken with stat_i and stat_q of the same
cycle, and decided in cycle t + 1 on the state of that cycle, as the
following table gives.

==========================================  ==================================================
Carrier c in cycle t + 1                    Outcome
==========================================  ==================================================
detect_hold[c] high                         Ignored, not counted
map_enable[c] low                           Ignored, not counted
Cancelled, with bursts before their         Ignored, not counted
replay (section 8)
Otherwise, a record free                    Accepted: pending from cycle t + 2, COUNT_DETECT
Otherwise, no record free                   Dropped, COUNT_DROP_RECORD
==========================================  ==================================================

An accepted burst stores its size, generation and peak lane in its record's
fields, and the first replay frame, which is the peak frame less 48 / k
(48 samples) in 9 bits. The statistic is scaled with

   r = max(0, bitlength(max(abs(I), abs(Q))) - 11),   stat = I >> r, Q >> r

with arithmetic shifts and bitlength(0) = 0. The scaled value always fits in
12 bits. It is written to the record at edge t + 4, and the burst is queued
from cycle t + 4.

A detection that is accepted or dropped for lack of a record holds off
further detection on its carrier until the burst has passed on air.
detect_hold[c] is high from cycle t + 2 and ends with the carrier's first
live sample whose index n = frame * k + lane exceeds

   n_end = n_peak + 2 * length + 47

where n_peak is the reported peak sample and length is map_length of the
carrier in cycle t + 1. For that sample in tick cycle X, detect_hold[c] is
low from cycle X + 2. It is also low from the cycle after one in which
map_enable[c] is low, and the core reset clears it. The index is counted with
the 13-bit frame counter, which spans the longest hold, 2,093 frames on a
one-slot carrier at length 1,023.

The last data sample of the burst is n_peak + 2 * length + 1. The
correlator window of a peak p takes every second sample from p - 46 to p, so
the window of a peak before n_end holds data of this burst, and such a peak
can pass the threshold. At the reset threshold the system model finds such
peaks one and two samples after the last data sample in two of the eight
200-symbol bursts of the frequency run. The window of a peak at n_end holds
the last data sample in the place of UW symbol 0 and samples after the burst
in the other 23 places. On an 8-slot carrier without a gap in chn_valid, the
sample after n_end comes four cycles after sample n_end, and the hold is low
when the correlator samples it for the peak at n_end - 1 that sample n_end
reveals, so that peak is taken as well. Its window holds the last data
symbol in the place of UW symbol 0. In 600 model bursts at Es/N0 = 12 dB with
random timing and phase, frequency offsets up to 0.02 and lengths of 16 to
200 symbols, the windows of n_end - 1 and n_end reached a metric of at most
120 where noise followed the burst and 240 where the 32-symbol preamble of
the next burst followed without guard time. The windows of the 12 samples
after n_end, which hold no data sample, reached 124 and 242.

The UW of a burst sent right after this one, without preamble or guard time,
ends 2 * length + 48 samples after the UW of this one. Each peak lies within
0.76 sample of its UW symbol 23 (correlator chapter, section 7), so the next
peak comes at n_end at the earliest, and the sample that reveals it ends the
hold in time for its detection. It comes on n_end when this peak is the
later of the two samples around UW symbol 23 and the next peak the earlier,
which a delay near half a sample brings about. In 600 such pairs of model
bursts the next peak came 47 to 49 samples after n_peak + 2 * length. With
the 32-symbol preamble in between, the next UW peaks about 65 samples after
n_end.

detect_hold is high from the tenth cycle after the live sample that found the
peak. The correlator samples its hold-off input in the seventh cycle after a
live sample (correlator chapter), and the next sample of the carrier comes at
least four cycles after the one that found the peak, so the correlator holds
off that sample and every later one. The first row of the table catches a
detection that the correlator passed before the hold was set, which only a
slot jump can bring about. A live sample whose tick is in cycle t + 1 or
t + 2 is compared with the end of the carrier's previous hold and releases
nothing.

A dropped detection sets the hold too, so that the rest of a burst that found
no free record raises no further detection.

5.2 Queue and jobs
------------------

The job counter has 8 bits. It reads 0 in reset and counts every cycle out of
reset. The queue keeps its records in the order in which they were queued, by
an order bit for each pair of records, so that a cancelled record can leave
from any place. In the cycle in which the counter reads 254, the oldest queued
record is selected. If there is one, its job fields are registered in the
cycle that reads 255, and job_valid is high in the cycle that reads 0. At
that edge the record leaves the queue and the burst becomes estimating.
job_size and job_peak_lane come from the burst's own fields. job_record,
job_carrier, job_size, job_peak_frame, job_peak_lane and the scaled statistic
hold until the next job.

5.3 Estimates
-------------

An est_valid pulse in cycle e is taken in cycle e + 2 if its record is
estimating. If the carrier of the record is cancelled in cycle e + 2
(section 8), the burst is dropped and counted. Otherwise the estimates are
written to the record at edge e + 3, and the burst joins the tail of its
carrier's waiting list at the same edge. Any other est_valid is ignored.

Jobs start in queue order and every estimate returns 255 cycles after its
job, so the bursts of one carrier join its waiting list in the order in which
they were detected.

6 Replay
========

6.1 Start and lag
-----------------

The waiting list of a carrier links its waiting bursts through their records.
The first replay frame, peak lane and size of the list head are copied into
the carrier's registers, so that a tick can check the head with one lookup.
A burst that joins an empty list is the head from the edge at which it joins.
When the head leaves the list in cycle D, by its start, an age drop or a
removal, the next burst is the head from cycle D + 2. A burst that joins in
the cycle in which the only burst of the list leaves is the head from cycle
D + 1.

The replay of a burst starts at carrier sample n_peak - 48, which is lane
j0 = peak lane of the first replay frame f0. Only the head of the list can
start. It is checked at each tick of its carrier whose lane is j0. The check
is made in cycle T + 2 for a tick in cycle T, and the replay starts when all
of the following hold.

* The tick is not a slot jump.
* In cycle T the burst is the head and no replay of the carrier runs.
* In cycle T + 2 the burst is still the head, no replay of the carrier runs
  and the carrier is not cancelled.
* No slot jump is in the tick register in cycle T + 1 or T + 2.
* The lag L = tick frame - f0, counted in 9 bits, passes the age check.

When the check fails only on the age, the burst is dropped, counted in
COUNT_DROP_AGE and taken from the list. A replay whose last sample is
decided in cycle D (D = T + 2 for the tick T of the last sample) runs until
cycle D, and ticks from cycle D + 1 on see the carrier free. A burst is
therefore checked at the first tick of lane j0 in or after the latest of the
following cycles, and this gives the smallest lag it can have.

* e + 3, for its estimate in cycle e.
* D + 1, for the last sample of the carrier's previous replay decided in
  cycle D.
* P + 2, for the burst ahead of it in the list leaving in cycle P.

The replay then reads slot s of frame f - L at each tick of frame f and slot
s of the carrier, and L stays fixed until the replay ends.

When a burst follows the previous one on air without a preamble, its UW
symbol 0 is the sample after the previous burst's last data sample, so its
first replay sample comes two samples before the previous replay's last one.
Its lag is then larger than the previous lag by at least 3 / k frames rounded
up, which is one frame on an 8-slot carrier and three on a one-slot carrier.
A run of such bursts lets the lag grow until a burst leaves the buffer and is
dropped at its check. With the 32-symbol preamble between bursts, the first
replay sample lies 62 samples after the previous replay's last one, and the
lag need not grow.

6.2 Buffer age check
--------------------

The lag L is legal when

   1 <= L <= 255   and   L < H

where H is the history of the tick (section 2.1), stopped at 256. L <= 255
keeps the replay's frame from being overwritten, because frame f - L is
written again only at frame f - L + 256. L < H requires the first replay
frame to lie after the frame of the last reset or slot jump. The 9 bits of L
are exact while a burst is checked fewer than 512 frames after its first
replay frame. Without a slot jump a burst is checked at most about 322 frames
after it. Its detection comes at most 49 frames after f0. Its job starts
within 33 job periods of the detection, because at most 31 records queue
ahead of it, and the estimate follows 255 cycles later, at most 273 frames
after the detection. The previous replay of the carrier ends at most 256
frames after f0. A slot jump drops every burst older than itself.

6.3 Samples
-----------

A replay delivers 51 + 2 * length samples, carrier samples n_peak - 48 to
n_peak + 2 + 2 * length, one at each tick of the carrier. The first has
replay_first with replay_timing, replay_length and replay_record. The last
has replay_last. The length is the carrier's map_length in the tick cycle of
the start. It is kept in the carrier's registers and given on replay_length
with every sample of the replay, whatever the map holds after the start. A
sample of tick cycle T is on the replay\_ outputs in cycle T + 5, so at most
one sample comes in a cycle.

A replay keeps its carrier's slots after a disable, so its last sample still
comes at the carrier's next tick. Until its replay ends, no other carrier may
be enabled on those slots.

7 Supported bursts
==================

7.1 Simultaneous bursts
-----------------------

Take 32 one-slot carriers whose UWs all end in frame F, each peak sample at
lane 0, in an unbroken stream with no reset or slot jump in the 256 frames
before. Let T0 be the tick cycle of slot 0 in frame F + 1. The peak of
carrier c is found with its next sample, in the tick of cycle T0 + c, so the
burst is detected in cycle T0 + c + 8 and queued from cycle T0 + c + 12. Jobs
follow detection order. Let Z0 be the first cycle with counter 0 at or after
T0 + 14, the first job that can take burst 0, and phi = Z0 - T0 - 14, so
0 <= phi <= 255.

Job k starts in cycle Zk = T0 + 14 + phi + 256k, its estimate returns in cycle
Zk + 255, and the carrier waits from cycle Zk + 258. Carrier k has its ticks
in cycles T0 + k + 32j, in frame F + 1 + j, and its first replay frame is
F - 48. The replay is checked at the first of these ticks at or after cycle
Zk + 258, which gives

   jk = ceil((272 + phi + 255k) / 32),   Lk = 49 + jk.

Burst k is served when Lk <= 255, which is jk <= 206 or

   255k <= 6320 - phi.

k = 24 meets it when phi <= 200 and k = 25 never does. The result is given in
the following table.

=====================  ===========  ===========  ============================
Phase phi of the jobs  Served       Dropped      Lag of the last served burst
=====================  ===========  ===========  ============================
0 to 168               25           7            249 to 254
169 to 200             25           7            255
201 to 255             24           8            248 to 249
=====================  ===========  ===========  ============================

The dropped bursts are counted in COUNT_DROP_AGE when their replays are
checked. The unit bench runs this case at phi = 200 and phi = 201 and
compares every lag with the formula.

7.2 Bursts of one carrier
-------------------------

A carrier has at most one burst on air. With the shortest bursts, 24 UW and
16 data symbols sent back to back, its peaks are at least 80 samples apart,
which is 80 / k frames. A burst holds its record from detection until it is
dropped or until the output stage frees the record at its first data symbol.
A dropped burst leaves at its check, at most 273 frames after its detection
(section 6.2). A burst that starts does so with a lag of at most 255 frames,
so its first data symbol, 50 samples after f0, is replayed at most 256 frames
after its peak, and the record is free about 20 cycles later. Where the
interpolator lost symbol 24, the data symbol that replaced it in the holding
register leaves at the same release position and frees the record. Every burst
therefore holds its record for at most about 274 frames after its peak,
whatever the carrier size, and the bound per carrier is floor(274 k / 80) + 1
bursts, as the following table gives.

================  ====================
Carrier slots k   Bursts in the table
================  ====================
1                 4
2                 7
4                 14
8                 28
================  ====================

The waiting lists link records, so they set no limit of their own. Only the
table of 32 records, shared by all carriers, does. An 8-slot carrier comes
near its bound only while the estimate queue runs far behind, because one job
every 8 frames keeps up with back-to-back bursts of one carrier that last 10
frames or more. When all 32 records are held, a detection is dropped and
counted in COUNT_DROP_RECORD, as in section 5.1, and its hold-off still keeps
the rest of that burst from raising another detection.

8 Configuration changes
=======================

A carrier is cancelled in cycle t when, in cycle t - 1, its map_enable was low
or its map_generation differed from the generation stored at its latest
accepted detection. A change made at edge E therefore cancels the carrier
from cycle E + 1. The configuration unit refuses an enable while the carrier
is busy, so all bursts of a carrier in the table share one generation, and a
cancelled carrier stays cancelled until every burst before its replay is gone.
Detections on it are ignored until then (section 5.1), so that no burst of a
new generation joins a list that is being emptied.

Cancelled bursts that are queued or waiting are removed one at a time. A
removal is selected in one cycle and made in the next, one every second
cycle. The selection takes the queued burst of a cancelled carrier with the
lowest record index, and otherwise the lowest cancelled carrier whose waiting
list has a head. The queued candidates are registered, so the removal sees a
cancellation one cycle after the rest of the unit. A record that leaves the
queue at an edge, by its removal or by its job, is no candidate from that
edge on. A removal frees the record, takes a queued burst from the queue or a
waiting one from the head of its list, and counts COUNT_DROP_CONFIG. A list
loses its head at most every third cycle, because the next head is ready two
cycles after a removal. No removal is made in a cycle in which the job
counter reads 254 or 255, so the record selected for a job stays queued until
its job starts. A list head is also not removed in a cycle in which a replay
decision takes a list head, and it is then removed in a later cycle. The
outcome of a change at edge E, with the removal idle, is given in the
following table.

===============================  ==================================================================
Burst state at the change        Outcome
===============================  ==================================================================
Pending                          Becomes queued, then as queued
Queued, counter in cycle E + 3   Removed at edge E + 4 and counted. No job starts for it
neither 254 nor 255
Queued, counter in cycle E + 3   If the job that starts at the next counter 0 is its own, the
254 or 255                       burst is dropped and counted when the estimate returns.
                                 Otherwise it is removed in the cycle with counter 0
Estimating                       The estimate completes, and the burst is dropped and counted when
                                 it returns
Waiting                          Removed and counted in list order. A list head can be removed
                                 before the carrier's queued bursts. Its replay does not start
Replay                           The replay ends at its first sample whose tick is in cycle E or
                                 later. That sample carries replay_abort and replay_last. When it
                                 is the replay's final sample in any case, it carries
                                 replay_last alone, and the burst ends whole
Disabled and enabled again       The generation stays different, so the bursts are dropped as
                                 above, and detection resumes when they are gone
No burst                         Nothing. A later detection needs the carrier enabled
===============================  ==================================================================

A configuration reset disables every carrier at once. Their removals then
follow one every second cycle, queued bursts by record index and list heads
by carrier as selected above, and a queued burst that is still waiting for
its removal when the counter reads 254 gets its job and is dropped when its
estimate returns.

9 Slot jumps, gaps and resets
=============================

A slot jump is counted in COUNT_SLOT_JUMP and has the outcomes in the
following table.

==========================================  ===========================================================
Case                                        Outcome
==========================================  ===========================================================
The jump sample itself                      Written to the buffer. It starts, delivers or checks no replay
Running replay                              Ends at its first sample from a tick in cycle J - 1 or later,
                                            J being the jump tick's cycle, with replay_abort and
                                            replay_last. The replay's final sample carries
                                            replay_last alone, as in section 8
Replay check of a tick in cycle J - 2 or    Not made. The burst stays waiting
J - 1
Queued, estimating or waiting burst         Dropped at its replay check (COUNT_DROP_AGE), because its first
                                            frame is not after the jump
Slots skipped by the jump                   Their staging registers keep older samples
Jump from slot m to slot m + 24             The replay read of slot m wins its macro, and the word of
                                            the jump frame is not written (section 3.1)
Release position of the jump tick           Can be even right after an even one. u_farrow makes no
                                            release in the cycle after a release (Farrow interpolator,
                                            section 7)
==========================================  ===========================================================

The core reset clears every burst state, the queue, the records, the waiting
lists, the replays, the hold-off, the pipelines, the staging flags and the
counters, and restarts the frame counter and the job counter. The macro contents and the staging data are kept. A frame is
used for a replay only when it lies after the frame of the first sample after
the reset, so no output depends on a word not written since the reset.

The unit takes its reset from the clk_core sync_reset, which passes the pin
three edges late. For a pin low when sampled at edges e to e + N - 1, the
samples of edges e to e + 2 are still taken, the unit is in reset at edges
e + 3 to e + N + 2, and the first sample taken after the reset is that of
edge e + N + 3, four edges after the release.

10 Latencies
============

The fixed latencies of the unit are listed in the following table. A counter
row runs from the cycle of the event to the edge at which the count changes.

===================================================  ==========
From                                                 Cycles
===================================================  ==========
Pin sample of edge N to tick and live\_ (cycle)      N + 1
Tick cycle T to its replay sample on replay\_        5
est_read_grant to est_read_valid                     4
detect_valid to carrier_busy high                    2
detect_valid to detect_hold high                     2
Tick of the sample past n_end to detect_hold low     2
detect_valid to queued                               4
Counter 254 (selection) to job_valid                 2
est_valid to waiting                                 3
List head leaving to the next head                   2
record index to record data                          1
record_free to the record free for a detection       1
detect_valid to COUNT_DETECT or COUNT_DROP_RECORD    2
Tick of a replay check to COUNT_DROP_AGE             3
Tick of a slot jump to COUNT_SLOT_JUMP               1
Removal to COUNT_DROP_CONFIG                         1
est_valid of a dropped burst to COUNT_DROP_CONFIG    3
===================================================  ==========

11 Implementation
=================

11.1 Registers
--------------

The register count from synthesis of the unit is given in the following
table. The cell count is 36,639, of which 8,312 are registers, at the slow
corner.

==============================================  ==========
Group                                           Registers
==============================================  ==========
Record headers (32 x 64)                        2,048
Record carriers                                 160
Burst fields by record (first frame, lane,      672
size, list link, estimating, removal flag)
Buffer read capture (8 x 64)                    512
Staging, staging frames, macro ports            536
Queue order bits, queued flags, selection       561
Carrier state (count, generation, list head     2,080
and tail, head fields, replay record, lag,
sample count, flags)
Detection hold-off (flag, 13-bit end frame,     544
end lane)
Input stage and carrier map                     122
Pipelines, job and record ports, counters       1,077
Total                                           8,312
==============================================  ==========

11.2 Stages
-----------

Every macro output goes into a register with no logic before it, and every
macro input is driven from a register. The logic between registers is listed
in the following table.

==================  ===========================================================================
Stage               Logic
==================  ===========================================================================
Input               Slot compare, 13-bit frame increment, history, four map candidates and
                    their 32:1 selects, priority
Tick                Carrier lookup (32:1, 70 bits), hold-off end lookup (32:1, 16 bits),
                    staging write decode, port claims
Read                8-bit read frame, 9-bit age, macro address select, 12-bit sample count
Decide              Head, ready, replay and cancel lookup (32:1), lag against history, list
                    tail compare and next-record lookup, head and count updates
Hold release        13-bit distance to the end frame, lane compare
List refill         Field lookup of the next head (32:1)
Output 3 and 4      Timing and length lookup, then the 8:1 and 4:1 sample select
Detection 1         Hold, enable and cancel lookup, lowest free record, 23-bit magnitudes,
                    12-bit hold offset
Detection 2         Leading one, 9-bit first replay frame, 13-bit end frame
Detection 3         12-position shift into the record
Queue selection     Oldest record from the order bits
Queue issue         One-hot field select, size and lane lookup by record
Estimate 1          Record to carrier lookup
Estimate 2          Estimating check, list tail lookup and link write
Removal             Registered candidates, lowest record or carrier, then the recheck
Estimator read      Claim decode to the combinational grant, staging compare, sample select
==================  ===========================================================================

Synthesis with the slow corner, a 1.1025 late derate and 30 ps of
uncertainty met the 1.0 GHz clock with 200 ps allowed at each port, by the
synthesis estimate of the layout, with 11 ps to spare. The latest path runs
from the carrier register of the decision stage through the list tail compare
into a head register. The count is an estimate until the layout is timed with
the macros' own views.
