..
   ============================================================================
   interface.rst
   Ports, registers and transfer timing of the block
   ============================================================================

==================================
Wasaga-DEMOD interface
==================================

1 Design
========

Wasaga-DEMOD demodulates the return link of one sub-band. It takes one
complex sample a cycle from the channelizer in a frame of 32 time slots,
finds the bursts of up to 32 carriers by their unique word (UW), and emits
6-bit soft symbols with a carrier tag and a header of estimates for every
burst. A carrier occupies 1, 2, 4 or 8 evenly spaced slots at two samples a
symbol. The block also carries the fabric's 256-bit forward-link bus from its
north edge to its south edge through two register stages.

The block has three clock domains. The datapath and burst control run on
clk_core, the AXI4-Lite configuration slave runs on clk_cfg, and the fabric
pass-through runs on clk_fab. Neither the channelizer nor the soft output has
backpressure.

2 Ports
=======

Every port of the block is listed in the following table. The clock column
gives the clock on whose rising edge an input is sampled or an output is
launched. The edge column gives the side of the die on which the pin is
placed.

==================  =====  =====  ========  =================  ==========================================
Port                Dir    Width  Clock     Edge               Description
==================  =====  =====  ========  =================  ==========================================
clk_core            in     1      none      west, mid-height   Core clock, 1.0 GHz
clk_cfg             in     1      none      south, west end    Configuration clock, clk_core divided by 2
clk_fab             in     1      none      north              Fabric clock, 900 MHz
rst_core_n          in     1      async     west, mid-height   Core reset, active low
rst_cfg_n           in     1      async     south, west end    Configuration reset, active low
rst_fab_n           in     1      async     north              Fabric reset, active low
chn_valid           in     1      clk_core  west, mid-height   A sample is present
chn_i               in     8      clk_core  west, mid-height   In-phase sample, two's complement
chn_q               in     8      clk_core  west, mid-height   Quadrature sample, two's complement
chn_slot            in     5      clk_core  west, mid-height   Slot index of the sample
dec_valid           out    1      clk_core  east, mid-height   A soft symbol is present
dec_carrier         out    5      clk_core  east, mid-height   Carrier of the symbol (its lowest slot)
dec_soft_i          out    6      clk_core  east, mid-height   Soft in-phase value, two's complement
dec_soft_q          out    6      clk_core  east, mid-height   Soft quadrature value, two's complement
dec_first           out    1      clk_core  east, mid-height   First data symbol of a burst
dec_last            out    1      clk_core  east, mid-height   Last symbol of a burst
dec_hdr             out    64     clk_core  east, mid-height   Burst header, with dec_first
cfg_awvalid         in     1      clk_cfg   south, west end    Write address valid
cfg_awready         out    1      clk_cfg   south, west end    Write address ready
cfg_awaddr          in     12     clk_cfg   south, west end    Write byte address
cfg_wvalid          in     1      clk_cfg   south, west end    Write data valid
cfg_wready          out    1      clk_cfg   south, west end    Write data ready
cfg_wdata           in     32     clk_cfg   south, west end    Write data
cfg_wstrb           in     4      clk_cfg   south, west end    Write byte strobes
cfg_bvalid          out    1      clk_cfg   south, west end    Write response valid
cfg_bready          in     1      clk_cfg   south, west end    Write response ready
cfg_bresp           out    2      clk_cfg   south, west end    Write response
cfg_arvalid         in     1      clk_cfg   south, west end    Read address valid
cfg_arready         out    1      clk_cfg   south, west end    Read address ready
cfg_araddr          in     12     clk_cfg   south, west end    Read byte address
cfg_rvalid          out    1      clk_cfg   south, west end    Read data valid
cfg_rready          in     1      clk_cfg   south, west end    Read data ready
cfg_rdata           out    32     clk_cfg   south, west end    Read data
cfg_rresp           out    2      clk_cfg   south, west end    Read response
fab_in_valid        in     1      clk_fab   north              Fabric word valid
fab_in_data         in     256    clk_fab   north              Fabric word
fab_out_valid       out    1      clk_fab   south              Fabric word valid, two cycles later
fab_out_data        out    256    clk_fab   south              Fabric word, two cycles later
scan_en             in     1      static    south, east end    Scan shift enable, 0 in function
scan_mode           in     1      static    south, east end    Test mode, 0 in function
scan_in             in     16     shift     south, east end    Scan chain inputs
scan_out            out    16     shift     south, east end    Scan chain outputs
==================  =====  =====  ========  =================  ==========================================

The fabric output pins are placed on the south edge over the same x span as
the fabric input pins, east of the AXI pins. The reset pins of clk_core and
clk_fab are placed beside their clocks. In the RTL scan_out is tied low, and
the chains are stitched in the layout.

3 Clocks and resets
===================

3.1 Clocks
----------

The clocks and the input and output delays allowed at their ports are given
in the following table.

==========  ========  ==================  ==========  ===========
Clock       Period    Ports               Input       Output
==========  ========  ==================  ==========  ===========
clk_core    1.000 ns  chn\_, dec\_        350 ps      450 ps
clk_cfg     2.000 ns  cfg\_               900 ps      900 ps
clk_fab     1.111 ns  fab\_               500 ps      500 ps
==========  ========  ==================  ==========  ===========

clk_cfg is made from clk_core by the chip's clock generator. Its rising
edges coincide with every other rising edge of clk_core, and its edge may
arrive at the pin from 0 to 50 ps after the clk_core edge. Paths between the
two domains are synchronous and have no synchronizer. clk_fab is
asynchronous to both, and no signal crosses between clk_fab and the other
domains. In shift mode scan_en and scan_mode are 1 and all three clocks run
at 5.000 ns. There are 16 scan chains: 14 on clk_core, one on clk_cfg and
one on clk_fab.

3.2 Resets
----------

Each reset pin is sampled at the rising edges of its own domain's clock, and
both its assertion and its release act only at those edges. In test mode
(scan_mode at 1) the synchronizers are bypassed and the pins act directly.

The timing is counted in rising edges of the domain's clock. Edge E is the
first edge that samples the pin low and edge H the first that samples it
high again. Transfers are still taken at E and E + 1, and the valid and ready
outputs of the domain fall after E + 1, so no transfer is taken from E + 2
until the release. The logic is held in reset at edges E + 3 to H + 2, and
the first transfer is taken at H + 3. A pin change within the setup window
of an edge can move the whole sequence by one edge. The outputs never
change between edges because of a reset. The release latency of each reset
is given in the following table, counting H as edge 1.

==========  ========  ============================================  =========
Reset       Clock     First transfer after release                  Latency
==========  ========  ============================================  =========
rst_core_n  clk_core  channelizer sample taken                      4 edges
rst_cfg_n   clk_cfg   AXI address or data accepted                  4 edges
rst_fab_n   clk_fab   fabric word taken                             4 edges
==========  ========  ============================================  =========

A write or read accepted at E + 1 takes effect, but its response is not
given, and the master must discard it with its own reset. A write accepted at
E is answered at E + 1 and is then undone by the reset. The outputs are
unknown at power-up until the second edge with the pin low, so each pin must
be held low for at least four edges of its clock with the clock running.

Each reset acts on its own domain, except that rst_core_n also clears
STATUS.symbol_lost (section 6.4). The effects are given in the following
table.

==========  ===============================================================================
Reset       Effect while asserted
==========  ===============================================================================
rst_core_n  Burst state, the estimate queue, the waiting lists, the detection hold-off,
            the burst records, the pipelines and the counters are cleared. Samples
            are ignored and dec_valid is low. The configuration registers keep their
            values, except STATUS.symbol_lost, and AXI accesses continue. BUSY and the
            counters read 0 from clk_core edge E + 4 on.
rst_cfg_n   Every register returns to its reset value, which disables every carrier and
            sets every generation to 0. cfg_awready, cfg_wready, cfg_arready, cfg_bvalid
            and cfg_rvalid are low, and a transfer or response that was pending is dropped.
rst_fab_n   Both fabric valid bits are cleared and fab_out_valid is low. The fabric data
            registers are cleared to 0.
==========  ===============================================================================

Note that a configuration reset with the core running disables every carrier
in the middle of its traffic. The core then treats each carrier that was
enabled as disabled (section 8.2), even where its generation was already 0.
The macro contents are never cleared, and no output depends on a macro word
that has not been written since the last core reset.

4 Channelizer input
===================

A sample is taken at every rising edge of clk_core at which chn_valid is
high. chn_i and chn_q are 8-bit two's complement values and chn_slot is the
slot index. While chn_valid is low the other chn\_ inputs are ignored and may
be unknown. At most one sample arrives a cycle.

The slot index counts from 0 to 31 over the valid samples of a frame. The
frame counter (8 bits) advances when the index is not greater than that of
the previous sample, which is normally slot 0 after slot 31. A sample whose
index is not the previous index plus 1 (modulo 32) is a slot jump. It
increments COUNT_SLOT_JUMP, and the stream realigns on the new index. A cycle
with chn_valid low delays the whole pipeline by a cycle, because the replay of
stored bursts follows the input slots. Gaps of any length and spacing cost no
symbol.

Carrier c of size k (1 << size slots) owns the slots c + j * 32 / k for
j = 0 to k - 1, and c must be less than 32 / k. Sample n of the carrier is
slot lane j of frame f, with n = f * k + j, and its sample phase is n modulo 2.

5 Soft output
=============

5.1 Symbols
-----------

Every output symbol is a data symbol of a detected burst. The outputs are
launched from registers on clk_core and are valid in a cycle with dec_valid
high. dec_valid is never high in two consecutive cycles.

========================  ========================================================================
Output                    Value in a cycle with dec_valid high
========================  ========================================================================
dec_carrier               Carrier number (its lowest slot)
dec_soft_i, dec_soft_q    Tracked symbol (10 bits) shifted right by LOOP.soft_shift, rounded half
                          up and saturated to -32 to 31
dec_first                 1 on the first data symbol of the burst
dec_last                  1 on the last symbol of the burst
dec_hdr                   Burst header (section 5.3) when dec_first is 1, otherwise 0
========================  ========================================================================

A burst of length L data symbols gives exactly L output symbols, with
dec_first on the first and dec_last on the last. A burst ended early by a
disable gives fewer symbols, and its last one carries dec_last. A burst that
ends before its first data symbol gives no output at all.

5.2 Output schedule
-------------------

Symbols of a carrier are released from the interpolator on a fixed
schedule. The tick position of a sample is p = 32 * (frame modulo 2) + slot.
A symbol of carrier c is released at a tick whose position is 2 * s, where s
is one of the carrier's slots, and appears on the dec\_ outputs a fixed
number of cycles later. A k-slot carrier therefore gets k release positions
in every 64 ticks, evenly spaced, which is one symbol every 64 / k cycles in
an unbroken stream. The symbols of different carriers interleave, and the
headers of different carriers can leave in an order other than that of their
detection.

5.3 Header
----------

The 64-bit header word is given on dec_hdr with the first data symbol of the
burst. Its fields are listed in the following table.

=======  =========  ==========  ================================================================
Bits     Field      Format      Meaning
=======  =========  ==========  ================================================================
15:0     freq       signed      Carrier frequency offset in cycles per symbol, times 2^16
29:16    phase      unsigned    Carrier phase at UW symbol 0, in units of 2 pi / 2^14
39:30    timing     signed      Timing in samples, Q2.8, from -256 to 255
52:40    metric     unsigned    UW correlation metric at detection, at least THRESHOLD
55:53    gen        unsigned    Carrier generation when the burst was detected
63:56    frame      unsigned    Frame of the peak sample, low 8 bits
=======  =========  ==========  ================================================================

The peak sample (carrier sample n_peak) holds UW symbol 23 at the detected phase,
and UW symbol 0 lies 46 samples earlier. The interpolation instant of UW
symbol k is carrier sample n_peak - 46 + 2 * k + timing / 256.

6 Registers
===========

6.1 Register map
----------------

The registers are 32 bits wide at 12-bit byte addresses. They are listed in
the following table. Address bits 1 and 0 are ignored. Reserved bits read 0
and ignore writes.

===============  ==================  =======  =============  ======================================
Offset           Register            Access   Reset          Contents
===============  ==================  =======  =============  ======================================
0x000            ID                  RO       0x5744_000R    Block code and layout revision R
0x004            THRESHOLD           RW       0x0000_0104    Detection threshold
0x008            LOOP                RW       0x0000_2884    Loop and output shifts
0x00C            STATUS              RW1C     0x0000_0000    Sticky status
0x010            BUSY                RO       core           Busy status of every carrier
0x020            COUNT_DETECT        RO       core           Detections accepted into a record
0x024            COUNT_DROP_RECORD   RO       core           Detections dropped, no free record
0x028            COUNT_DROP_AGE      RO       core           Bursts dropped, replay start too old
0x02C            COUNT_DROP_CONFIG   RO       core           Bursts removed by a disable or a
                                                             generation mismatch
0x030            COUNT_SLOT_JUMP     RO       core           Slot jumps on the channelizer
0x034            COUNT_BURSTS        RO       core           Bursts whose last symbol was output
0x100 + 4 * c    CARRIER[c]          RW, RO   0x0000_0000    Map entry of carrier c, c = 0 to 31
===============  ==================  =======  =============  ======================================

The fields of the registers are listed in the following table. The reset
values of THRESHOLD and LOOP are the THRESHOLD_RESET and \*_SHIFT_RESET
parameters of wasaga_pkg. The counters are 16 bits wide, saturate at 0xFFFF
and are cleared by rst_core_n, and their upper 16 bits read 0.

=============  ======  ================  ======  =======  ===================================================
Register       Bits    Field             Access  Reset    Description
=============  ======  ================  ======  =======  ===================================================
ID             31:16   block             RO      0x5744   Block code
ID             15:0    revision          RO      R        Layout revision, 1 to 3 (section 6.4)
THRESHOLD      12:0    detect_threshold  RW      260      A UW peak is detected when its metric is at least this
LOOP           3:0     loop_kp_shift     RW      4        Phase loop proportional gain, as a right shift
LOOP           7:4     loop_ki_shift     RW      8        Phase loop integral gain, as a right shift
LOOP           11:8    lms_mu_shift      RW      8        Equalizer step size, as a right shift
LOOP           15:12   soft_shift        RW      2        Right shift from tracked to soft symbols
STATUS         0       map_refused       RW1C    0        Set when a CARRIER write was refused
STATUS         1       symbol_lost       RW1C    0        Set when the interpolator lost a symbol, from revision 2
BUSY           31:0    carrier_busy      RO      core     Bit c is CARRIER[c].busy
COUNT\_\*      15:0    count             RO      0        Event count, changed at the edge given in the
                                                          ingress chapter, section 10, or for COUNT_BURSTS
                                                          in the output chapter, section 4
CARRIER[c]     0       enable            RW      0        Carrier is enabled
CARRIER[c]     2:1     size              RW      0        The carrier has 1 << size slots
CARRIER[c]     13:4    length            RW      0        Data symbols in each burst, 0 to 1,000. Larger
                                                          values are not supported
CARRIER[c]     18:16   generation        RO      0        Advanced by every disable, modulo 8
CARRIER[c]     31      busy              RO      core     A burst detected and not yet replayed, or a replay running
=============  ======  ================  ======  =======  ===================================================

A LOOP write committed at clk_cfg edge E applies to every symbol whose
dec_valid is high in cycle E + 2 or later.

6.2 Access rules
----------------

A read of a mapped address returns OKAY. A read of an unmapped address
returns 0 with SLVERR, and a write to it is ignored with SLVERR. A write to
a read-only register is ignored with OKAY. Byte strobes apply to every
writable field, and bytes with their strobe low keep their value. A STATUS
bit is cleared by a write of 1 with its byte strobe high.

BUSY, the busy bits and the counters are taken from the core at the clk_cfg
edge that accepts the read. A read of any register returns its value from
before any write that commits at the same edge.

6.3 CARRIER writes
------------------

The byte strobes are merged first, so a write that leaves byte 0 unwritten
carries the present enable bit. The merged value is then taken or refused by
the rules in the following table, using the busy status at the committing
edge. A refused write leaves the register unchanged, sets STATUS.map_refused
and still returns OKAY.

================================  ====================================================================
Present state and written value   Outcome
================================  ====================================================================
enabled, enable 0                 Taken. The generation advances by 1 modulo 8, and size and length
                                  are stored as written.
disabled, enable 0                Taken. Size and length are stored and the generation is unchanged,
                                  also while the carrier is busy.
enable 1                          Refused when any of the conditions below holds, otherwise taken.
================================  ====================================================================

A write with enable 1 is refused when one of the following holds:

* the carrier is busy,
* the carrier is enabled and the size or the length would change,
* c is not less than 32 / k for the new size,
* a slot of the carrier at the new size is owned by another carrier that is
  enabled or busy.

For the last rule, carrier d is taken to own the slots s for which
s modulo (32 / k) equals d modulo (32 / k), with k from the size stored in
CARRIER[d]. For a carrier that could be enabled at its stored size these are
exactly its slots. An enable that changes nothing on an enabled carrier that
is not busy is taken without effect. Note that a write of enable 1 to a busy
carrier is refused even when it would change nothing.

The core sees a change made at clk_cfg edge E from the clk_core cycle that
starts at E, so the first clk_core edge to capture it is E + 1. A sample
taken at clk_core edge N has its tick in cycle N + 1 (ingress chapter,
section 2.1). The map is read in the cycle before the tick, so a change
committed at clk_cfg edge E first applies to the sample whose tick is in
cycle E + 1, which is the sample taken at clk_core edge E.

6.4 Symbol loss and layout revision
-----------------------------------

Each carrier's next symbol waits in its own holding register until the
carrier's release position (section 5.2), and one symbol of any carrier can
wait in a shared pending register. Aborted replays or slot jumps close
together can bring a symbol while its carrier's holding register is still
occupied and the pending register is taken. If the pending register holds a
symbol of another carrier, the held symbol is replaced and lost. If it holds
an earlier symbol of the same carrier, that symbol is replaced and lost. In
both cases the burst lacks that symbol number, and STATUS.symbol_lost is
set. Where the lost symbol is the burst's first data symbol, the next data
symbol carries dec_first and the header, and the burst record is freed with
it.

The interpolator raises a loss flag for two clk_core cycles after the
clk_core edge that takes the replacing symbol. One of the two edges that
sample the flag is a clk_cfg edge, and that edge sets symbol_lost. A read
accepted at it still returns 0 in bit 1. The bit is cleared by a write of 1
to bit 1 with strobe 0 high, by rst_cfg_n and by rst_core_n.

The core reset clears both flag registers and holds symbol_lost at 0 at
every clk_cfg edge at which the core logic is in reset (clk_core edges
E + 3 to H + 2, section 3.2), whatever the flag. The pin is low for at least
four edges, so the logic is in reset at two clk_cfg edges or more. The bit
therefore reads 0 after both resets in either order, also where rst_core_n
is applied after the release of rst_cfg_n. A loss taken near the start of a
core reset has the outcome given in the following table. A loss taken at
edge E or earlier sets the bit as usual, and the reset then clears it.

==============================  ==========================================================
Edge that takes the loss        Outcome
==============================  ==========================================================
E + 1, with E + 2 a clk_cfg     Set at E + 2 and cleared at E + 4. A read accepted at E + 4
edge                            returns 1 in bit 1.
E + 1, with E + 3 a clk_cfg     Not set, because the clear at E + 3 wins over the flag.
edge
E + 2                           Not set. The flag reaches only E + 3, which is in reset.
E + 3 or later                  No loss is flagged while the core logic is in reset.
==============================  ==========================================================

The low half of ID is the layout revision. It numbers the mask sets of the
block and their metal-only revisions in one sequence, as the following
table gives. Each bit comes from a tie cell with an idle tie of the other
value beside it, so that a metal-only revision can move the bit.

========  =======  ==============================================  ===========  ===============================
Revision  Release  Layers                                          ID           symbol_lost
========  =======  ==============================================  ===========  ===============================
1         1.3      full mask set                                   0x5744_0001  not present, bit 1 reads 0
2         1.4      metal revision of release 1.3, M1 to M4 and     0x5744_0002  held symbols, kept by
                   V1 to V3                                                     rst_core_n
3         2.0      full mask set                                   0x5744_0003  held and pending symbols,
                                                                                cleared by rst_core_n
3         2.1      full mask set                                   0x5744_0003  as release 2.0
3         2.2      full mask set                                   0x5744_0003  as release 2.0
========  =======  ==============================================  ===========  ===============================

Releases 2.1 and 2.2 keep the ties of revision 3, so that ID does not tell
them from release 2.0.

Software must read ID before it takes a 0 in bit 1 of STATUS as the absence
of a loss, because revision 1 reads 0 there whatever is lost.

7 AXI transfer timing
=====================

The slave takes one write and one read at a time. Write address and write
data may arrive in either order or together. The first to arrive is held and
its ready goes low until the write is complete. A write commits at the edge
at which both are present, and the register takes its new value at that
edge. The two ready outputs are high when no write is held or waiting for
its response. The ready and valid outputs depend only on registers and the
synchronized reset, never on a valid or ready input in the same cycle.

The cycles of a write with both channels offered together and cfg_bready
high are listed in the following table. Edge E is a rising edge of clk_cfg.

====================  ==========================================================================
Edge                  Event
====================  ==========================================================================
E                     cfg_awvalid, cfg_awready, cfg_wvalid and cfg_wready high: the write
                      commits and the register is updated
after E               cfg_bvalid high with cfg_bresp, cfg_awready and cfg_wready low
E + 1                 Response taken
after E + 1           cfg_bvalid low, cfg_awready and cfg_wready high
E + 2                 Earliest commit of the next write
====================  ==========================================================================

A read follows the same pattern. The address accepted at edge E is decoded
and the data registered at E, cfg_rvalid is high with cfg_rdata and cfg_rresp
from E until the edge at which cfg_rready is high, and cfg_arready is low
while cfg_rvalid is high. Each channel pair therefore carries at most one
transfer every two clk_cfg cycles. cfg_bresp and cfg_rresp are OKAY (0b00)
or SLVERR (0b10). cfg_rdata holds its last value while cfg_rvalid is low, and
is undefined after a configuration reset until the first read.

8 Shared resources
==================

8.1 Requests at one address
---------------------------

Wherever two requests can meet on one register, the outcome is fixed as in
the following table.

===========================================  =============================================================
Case                                         Outcome
===========================================  =============================================================
Read and write accepted at the same edge     Both complete. The read returns the value before the write,
                                             whatever the addresses.
Write against a status read                  The read returns BUSY, the busy bit and the counters as
                                             sampled at the accepting edge, and the register contents from
                                             before the write.
Refused CARRIER write against a STATUS read  The read returns map_refused from before the refusal.
STATUS clear against a refusal               Cannot meet: only one write commits at an edge.
Read at the edge that sets symbol_lost       The read returns symbol_lost from before the edge, and a
                                             read accepted at a later edge returns 1.
Clear of bit 1 at the edge that sets it      The set wins, and symbol_lost stays 1.
Loss during rst_cfg_n                        A loss sampled at clk_cfg edges E to H + 2 leaves
                                             symbol_lost at 0 after the release.
Loss against rst_core_n                      symbol_lost is cleared at the first clk_cfg edge in core
                                             reset and held at 0 to its end. A loss taken at clk_core
                                             edge E + 1 sets it for one clk_cfg cycle where E + 2 is a
                                             clk_cfg edge (section 6.4).
Both resets, in either order                 symbol_lost reads 0 after both, also where rst_core_n is
                                             applied after the release of rst_cfg_n.
Address first, data first                    The order is free. The write commits when the later one is
                                             accepted.
Counter increment against a read             The read returns the count as driven at the accepting edge.
Write during rst_core_n                      Taken. The core sees it once its reset is released.
Access during rst_cfg_n                      Accepted up to E + 1 as in section 3.2, then not until H + 3.
===========================================  =============================================================

8.2 Map changes against traffic
-------------------------------

A carrier is busy from the detection of a burst until the end of its
replay, and as long as any later burst of it waits for its estimate or its
replay. The busy bit of a replay falls in cycle T + 3, T being the tick
cycle of its last sample. A refused map write changes nothing in the core.
The outcomes of a change made at edge E against a carrier's own traffic are
given in the following table.

==========================================  ============================================================
Case                                        Outcome
==========================================  ============================================================
Disable against a queued burst              The burst is removed and counted in COUNT_DROP_CONFIG.
Disable against an estimate in progress     The estimate completes, and the burst is dropped and
                                            counted in COUNT_DROP_CONFIG when it returns.
Disable against a waiting burst             The burst is removed in its list order and counted in
                                            COUNT_DROP_CONFIG. Its replay does not start.
Disable against a running replay            The replay ends at the next symbol, which is flagged as last
                                            (dec_last). If no data symbol was output, nothing is output
                                            and the record is freed.
Enable, resize or slot overlap while busy   Refused (section 6.3).
Detection after the disable                 Ignored and not counted.
Enable or end of a core reset mid-burst     A peak in the data of the burst on the air on the carrier's
                                            slots can be detected and output as a burst. Enable a
                                            carrier between its bursts.
==========================================  ============================================================

An enable is refused while the carrier is busy, so all bursts of a carrier
in the block share one generation, and a carrier is disabled at most once
while any of them is pending. The 3-bit generation therefore cannot return
to a pending burst's value before that burst is dropped.

8.3 Buffer macros
-----------------

The burst buffer holds 256 frames in eight single-port macros. Macro m holds
slots m, m + 8, m + 16 and m + 24 of one frame in one 64-bit word of four
16-bit samples. Each macro serves three kinds of request in the 32 cycles of
a frame, as the following table gives.

================  ========  ==========================================================================
Request           Cycles    Rule
================  ========  ==========================================================================
Write             1         In the cycle after the word's last slot, from three 16-bit staging
                            registers and the last sample
Replay read       4         Slot s of frame f - L in the cycle in which slot s of frame f arrives
Estimator read    27 free   Granted in a cycle that the write and the replay reads leave free
================  ========  ==========================================================================

In an unbroken stream the write and the replay reads never meet on one
macro, so neither waits. A slot jump can bring them together, and the read
then wins. The word that is not written belongs to the frame of the jump,
which no replay uses. The estimator holds its request until the grant. A
sample that is still in the staging registers is returned from them, so a
read always returns the sample as written. A replay starts only when its
first frame is still in the buffer, and otherwise the burst is dropped and
counted in COUNT_DROP_AGE.

8.4 Tracking macros
-------------------

The equalizer state of each carrier is held in five one-read one-write
macros at the carrier's address. Tap k lies in macro k modulo 3 and
delay-line entry k in macro 3 + (k modulo 2), so that all five macros hold
state at every EQ_TAPS. No burst fields are stored in them, because the
record, the symbol number and the last flag travel with each symbol.

Each symbol reads all five macros once on entry, writes the delay line three
cycles later and writes the merged taps at the end of its pass. Symbols
arrive at most every second cycle, so each port is used in at most half of
the cycles. A read of the address written in the same cycle returns the old
word, and a write in the read cycle or the next one is forwarded into the
read data. Written taps are also forwarded to every symbol of the carrier
that is still on its way to the merge, so no update is lost. The state
updates of symbol n are therefore used as given in the following table.

=============  ============================  ====================================
Update         8-slot carrier                1, 2 and 4-slot carriers
=============  ============================  ====================================
LMS taps       from symbol n + 1             from symbol n + 1
Delay line     from symbol n + 1             from symbol n + 1
Rotation       from symbol n + 2             from symbol n + 1
=============  ============================  ====================================

The rotation is held in flip-flops, not in the macros, and an 8-slot
carrier's next symbol arrives before the rotation of symbol n is written.

8.5 Estimate queue and waiting lists
------------------------------------

The estimate jobs are served in arrival order, one started every 256 cycles.
A detection holds off further detection on its carrier while its burst is on
air, until the carrier's sample index passes n_peak + 2 L + 47 for a data
length L. A later burst of the carrier is detected as usual. After its
estimate it waits in its carrier's list and is replayed once the replay
ahead of it has ended. If its first replay frame has left the buffer by then,
it is dropped and counted in COUNT_DROP_AGE. Bursts sent back to back without
a preamble make each replay lag grow, until one of them is dropped in this
way.

A detection with no free burst record is dropped and counted in
COUNT_DROP_RECORD, and it holds off detection on its carrier in the same way.
The 32 records are shared by all carriers, and a burst holds its record from
detection until its first data symbol is output or it is dropped.

9 Fabric pass-through
=====================

A word taken at edge E of clk_fab (fab_in_valid high) passes two register
stages. It is driven on fab_out_valid and fab_out_data after edge E + 1 and
sampled by the receiver at edge E + 2, for one cycle for each input word. The
order and the spacing of the words are kept. In a cycle with fab_out_valid
low, fab_out_data holds the last word that was output, or 0 after a fabric
reset. A word that reaches the output stage at edge E + 1 or E + 2 of a
fabric reset (section 3.2) is driven on fab_out_data with fab_out_valid low
until the reset clears it.
