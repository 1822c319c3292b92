# ============================================================================
# track.py
# Bit-accurate model of derotator, equalizer and loop
# ============================================================================

import os
import re

_PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                        "..", "rtl", "common", "wasaga_pkg.sv")


def _package_value(name):
    with open(_PACKAGE) as handle:
        text = handle.read()
    match = re.search(r"\b" + name + r"\s*=\s*(?:\d+'h)?([0-9A-Fa-f_]+)\s*;", text)
    if match is None:
        raise ValueError("%s not found in %s" % (name, _PACKAGE))
    digits = match.group(1).replace("_", "")
    return int(digits, 16) if "'h" in match.group(0) else int(digits)


EQ_TAPS = _package_value("EQ_TAPS")
UW_PATTERN = _package_value("UW_PATTERN")
UW_SYMBOLS = 24

# Cycles from symbol_valid to tracked_valid
OUTPUT_LATENCY = 10

# A symbol sees the loop update of an earlier symbol of its burst when
# their release edges are at least this far apart
PHASE_VISIBLE = 11

# The same for the equalizer taps written at the merge stage
TAPS_VISIBLE = 8

# Slicer reference amplitude per rail and unit reference tap (Q2.8)
REFERENCE = 64
UNIT_TAP = 256

PHASE_MASK = (1 << 14) - 1

# round(127 * sin(2 pi (j + 0.5) / 512)), j = 0..127
SINE_TABLE = (
    1, 2, 4, 5, 7, 9, 10, 12, 13, 15, 16, 18, 19, 21, 22, 24,
    26, 27, 29, 30, 32, 33, 35, 36, 38, 39, 41, 42, 44, 45, 46, 48,
    49, 51, 52, 54, 55, 56, 58, 59, 61, 62, 63, 65, 66, 67, 69, 70,
    71, 72, 74, 75, 76, 78, 79, 80, 81, 82, 84, 85, 86, 87, 88, 89,
    90, 91, 93, 94, 95, 96, 97, 98, 99, 100, 101, 102, 102, 103, 104, 105,
    106, 107, 108, 109, 109, 110, 111, 112, 112, 113, 114, 114, 115, 116, 116, 117,
    118, 118, 119, 119, 120, 120, 121, 121, 122, 122, 123, 123, 123, 124, 124, 124,
    125, 125, 125, 126, 126, 126, 126, 126, 126, 127, 127, 127, 127, 127, 127, 127,
)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    """Arithmetic right shift, rounding half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sincos(phase):
    """Cosine and sine of a 14-bit phase, 8-bit signed."""
    index = (phase & PHASE_MASK) >> 5
    quadrant = index >> 7
    offset = index & 127
    sine = SINE_TABLE[127 - offset if quadrant & 1 else offset]
    cosine = SINE_TABLE[offset if quadrant & 1 else 127 - offset]
    if quadrant & 2:
        sine = -sine
    if (quadrant ^ (quadrant >> 1)) & 1:
        cosine = -cosine
    return cosine, sine


def derotate(symbol_i, symbol_q, cosine, sine):
    real = symbol_i * cosine + symbol_q * sine + 256
    imag = symbol_q * cosine - symbol_i * sine + 256
    return saturate(real >> 9, 8), saturate(imag >> 9, 8)


def equalize(taps, line):
    real = 64
    imag = 64
    for (tap_i, tap_q), (x_i, x_q) in zip(taps, line):
        real += tap_i * x_i - tap_q * x_q
        imag += tap_i * x_q + tap_q * x_i
    return saturate(real >> 7, 10), saturate(imag >> 7, 10)


def decision(index, y_i, y_q):
    if index < UW_SYMBOLS:
        sign_i = (UW_PATTERN >> (2 * index + 1)) & 1
        sign_q = (UW_PATTERN >> (2 * index)) & 1
    else:
        sign_i = int(y_i < 0)
        sign_q = int(y_q < 0)
    return 1 - 2 * sign_i, 1 - 2 * sign_q


def initial_taps(taps=EQ_TAPS):
    return [(UNIT_TAP, 0)] + [(0, 0)] * (taps - 1)


def phase_step(integrator):
    """Integrator (2 pi / 2^18 per symbol) to a 14-bit phase step."""
    return (integrator >> 4) + ((integrator >> 3) & 1)


def track_burst(symbols, size, freq, phase, kp, ki, mu, release_edges=None,
                taps=EQ_TAPS, trace=None):
    """Tracked 10-bit (I, Q) for each symbol of one burst.

    symbols are the (i10, q10) values with symbol_index 0, 1, ...; freq and
    phase are the header's est_freq (signed) and est_phase; kp, ki and mu
    are loop_kp_shift, loop_ki_shift and lms_mu_shift.  release_edges gives
    the cycle of each symbol_valid; by default the carrier's own spacing of
    64 >> size cycles is used.  A list given as trace receives the rotation
    phase and the taps used by each symbol.
    """
    count = len(symbols)
    if release_edges is None:
        release_edges = [index * (64 >> size) for index in range(count)]
    for earlier, later in zip(release_edges, release_edges[1:]):
        if later - earlier < 2:
            raise ValueError("symbols closer than two cycles")

    integrator = wrap(freq * 4, 18)
    accumulator = phase & PHASE_MASK
    entry_phase = (accumulator + phase_step(integrator)) & PHASE_MASK

    phases = []
    written = []
    line = [(0, 0)] * (taps - 1)
    outputs = []
    for index, (symbol_i, symbol_q) in enumerate(symbols):
        edge = release_edges[index]

        # Rotation from the newest loop update already written
        if index == 0:
            rotation = phase & PHASE_MASK
        else:
            rotation = entry_phase
            for earlier in range(index - 1, -1, -1):
                if edge - release_edges[earlier] >= PHASE_VISIBLE:
                    rotation = phases[earlier]
                    break
        cosine, sine = sincos(rotation)
        x = derotate(symbol_i, symbol_q, cosine, sine)

        # Taps from the newest merge already written
        used = initial_taps(taps)
        for earlier in range(index - 1, -1, -1):
            if edge - release_edges[earlier] >= TAPS_VISIBLE:
                used = written[earlier]
                break

        if trace is not None:
            trace.append((rotation, used))

        vector = [x] + line
        y_i, y_q = equalize(used, vector)
        outputs.append((y_i, y_q))

        # Slicer, error and phase detector
        d_i, d_q = decision(index, y_i, y_q)
        error_i = saturate(REFERENCE * d_i - y_i, 8)
        error_q = saturate(REFERENCE * d_q - y_q, 8)
        phase_error = d_i * y_q - d_q * y_i

        # Loop filter and NCO
        proportional = round_shift(phase_error << 4, kp)
        integral = round_shift(phase_error << 7, ki)
        accumulator = (accumulator + phase_step(integrator) + proportional) & PHASE_MASK
        integrator = wrap(integrator + integral, 18)
        phases.append(accumulator)

        # LMS update on top of the previous merge
        base = written[-1] if written else initial_taps(taps)
        update = []
        for (tap_i, tap_q), (x_i, x_q) in zip(base, vector):
            real = error_i * x_i + error_q * x_q
            imag = error_q * x_i - error_i * x_q
            update.append((saturate(tap_i + round_shift(real, mu + 2), 10),
                           saturate(tap_q + round_shift(imag, mu + 2), 10)))
        written.append(update)

        line = vector[:taps - 1]

    return outputs
