..
   ============================================================================
   egress.rst
   Soft output and header
   ============================================================================

==========================================
Output (u_egress)
==========================================

1 Design
========

The output unit (egress) turns the tracked data symbols into 6-bit soft
values with their carrier tag, puts the burst header on the first data
symbol of each burst, and releases the burst record once its header has been
read. UW symbols enter the unit but are not output. The unit has 160
flip-flops and no clock gate.

2 Soft values
=============

Each rail of a tracked symbol v (10 bits) gives the soft value

   soft = sat6(round(v / 2^soft_shift))

where round is half up, (v + 2^(n-1)) >> n with an arithmetic shift for a
shift n of 1 or more, and sat6 clips to -32 to 31. At the slicer reference of
64 and the default soft_shift of 2, a clean symbol gives 16.

3 Pipeline
==========

Cycle 0 is the cycle in which tracked_valid is high. The unit's stages are
given in the following table.

=====  ==============================================================================
Cycle  Work
=====  ==============================================================================
1      tracked_* registered, record_b_index driven with tracked_record, soft values
       formed with soft_shift
2      Data symbols registered with their soft values, record_b_data arrives,
       record_free high when the record is released
3      dec_* registered, dec_hdr loaded from record_b_data at the first data symbol,
       count_bursts updated
=====  ==============================================================================

dec_valid is high in cycle 3 for a data symbol, 13 cycles after its
symbol_valid. The latency is fixed, so dec_valid follows the spacing of the
symbols and is never high in two consecutive cycles. dec_hdr is 0 on every
symbol but the first data symbol of a burst.

4 Record release and count
==========================

record_free is high in cycle 2, with record_free_index, for the first data
symbol of a burst (tracked_first), after its header read in cycle 1. This is
symbol_index 24, or the next data symbol where the interpolator lost symbol
24 (tracking chapter, section 8), which then carries dec_first and the
header. A burst that ends before its first data symbol releases its record
with its last symbol, and gives no output.

count_bursts is 16 bits and stops at 0xFFFF. It counts the bursts whose last
symbol was output, and it changes at the edge that loads dec_last.

5 Reset
=======

rst_n clears the valid bits, record_free and count_bursts. dec_valid is the
output valid register ANDed with port_enable from the clk_core sync_reset,
which falls one edge before rst_n and rises with it. Counted from the first
edge E that samples rst_core_n low, symbols leave at E and E + 1, dec_valid
is low from E + 2, and the unit is reset from E + 3. A symbol loaded into the
output register at E + 1 or E + 2 is not transferred, although count_bursts
takes its dec_last, and the reset then clears the count. The data registers
load only with a valid symbol and are not reset.
