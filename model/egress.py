# ============================================================================
# egress.py
# Bit-accurate model of the soft symbol output
# ============================================================================

# Cycles from tracked_valid to dec_valid, and to record_free
EGRESS_LATENCY = 3
FREE_LATENCY = 2


def _soft_rail(value, soft_shift):
    if soft_shift:
        value = (value + (1 << (soft_shift - 1))) >> soft_shift
    return max(-32, min(31, value))


def soft(i10, q10, soft_shift):
    """6-bit soft I and Q from a tracked 10-bit symbol."""
    return _soft_rail(i10, soft_shift), _soft_rail(q10, soft_shift)


def burst_outputs(tracked, soft_shift, header):
    """Decoder words of one burst: (soft_i, soft_q, first, last, hdr).

    tracked holds the (i10, q10) of every symbol of the burst that reached
    the unit, in their order; the last entry carries symbol_last.  Only the
    data symbols (entry 24 on) are output, and the header goes with the
    first of them, which is symbol 24 unless the interpolator lost it.
    """
    words = []
    for index in range(24, len(tracked)):
        soft_i, soft_q = soft(tracked[index][0], tracked[index][1], soft_shift)
        first = index == 24
        last = index == len(tracked) - 1
        words.append((soft_i, soft_q, first, last, header if first else 0))
    return words
