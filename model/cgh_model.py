# ----------------------------------------------------------------------------
# cgh_model.py : bit-exact reference model of the hologram engine
# ----------------------------------------------------------------------------

import math

POINTS      = 1024
MASK64      = (1 << 64) - 1
GOLDEN      = 0x9E3779B97F4A7C15   # replaces a zero seed
FIELD_WORDS = 1 << 16
HOLO_WORDS  = 1 << 14


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def rhu(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, m):
    if x > m:
        return m
    if x < -m:
        return -m
    return x


def bitrev10(p):
    return int(format(p, '010b')[::-1], 2)


BITREV = [bitrev10(p) for p in range(POINTS)]


# ----------------------------------------------------------------------------
# Twiddle tables
# ----------------------------------------------------------------------------

def twiddle(e, size):
    angle = 2.0 * math.pi * e / size
    return round(511 * math.cos(angle)), round(511 * math.sin(angle))


# Quarter j of a sub-block is (n1, n2) = (j >> 1, j & 1), so its exponent
# factor n1 + 2*n2 is 0, 2, 1, 3 for j = 0..3.
QUARTER_FACTOR = (0, 2, 1, 3)


def _stage_twiddles(stage):
    size = POINTS >> (2 * stage)
    quarter = size >> 2
    tables = []
    for factor in QUARTER_FACTOR:
        pairs = [twiddle(factor * n3, size) for n3 in range(quarter)]
        tables.append(([w[0] for w in pairs], [w[1] for w in pairs]))
    return tables


TWIDDLES = [_stage_twiddles(stage) for stage in range(4)]
TWIDDLE_SHIFT = (8, 9, 9, 9)


# ----------------------------------------------------------------------------
# Radix-2^2 stage
# ----------------------------------------------------------------------------

def _butterflies(qr, qi):
    q0r, q1r, q2r, q3r = qr
    q0i, q1i, q2i, q3i = qi

    # BF2I
    s0r = [(a + b + 1) >> 1 for a, b in zip(q0r, q2r)]
    s0i = [(a + b + 1) >> 1 for a, b in zip(q0i, q2i)]
    s1r = [(a + b + 1) >> 1 for a, b in zip(q1r, q3r)]
    s1i = [(a + b + 1) >> 1 for a, b in zip(q1i, q3i)]
    d0r = [(a - b + 1) >> 1 for a, b in zip(q0r, q2r)]
    d0i = [(a - b + 1) >> 1 for a, b in zip(q0i, q2i)]
    d1r = [(a - b + 1) >> 1 for a, b in zip(q1r, q3r)]
    d1i = [(a - b + 1) >> 1 for a, b in zip(q1i, q3i)]

    # trivial twiddle +j on (n1, n2) = (1, 1)
    t1r = [-v for v in d1i]
    t1i = d1r

    # BF2II
    y0r = [(a + b + 1) >> 1 for a, b in zip(s0r, s1r)]
    y0i = [(a + b + 1) >> 1 for a, b in zip(s0i, s1i)]
    y1r = [(a - b + 1) >> 1 for a, b in zip(s0r, s1r)]
    y1i = [(a - b + 1) >> 1 for a, b in zip(s0i, s1i)]
    y2r = [(a + b + 1) >> 1 for a, b in zip(d0r, t1r)]
    y2i = [(a + b + 1) >> 1 for a, b in zip(d0i, t1i)]
    y3r = [(a - b + 1) >> 1 for a, b in zip(d0r, t1r)]
    y3i = [(a - b + 1) >> 1 for a, b in zip(d0i, t1i)]

    return (y0r, y1r, y2r, y3r), (y0i, y1i, y2i, y3i)


def _multiply(xr, xi, wr, wi, shift):
    half = 1 << (shift - 1)
    yr = [min(511, max(-511, (a * c - b * d + half) >> shift))
          for a, b, c, d in zip(xr, xi, wr, wi)]
    yi = [min(511, max(-511, (a * d + b * c + half) >> shift))
          for a, b, c, d in zip(xr, xi, wr, wi)]
    return yr, yi


def _stage(re, im, stage):
    size = POINTS >> (2 * stage)
    quarter = size >> 2
    tables = TWIDDLES[stage]
    shift = TWIDDLE_SHIFT[stage]
    out_re = []
    out_im = []

    for base in range(0, POINTS, size):
        starts = [base + j * quarter for j in range(4)]
        qr = [re[s:s + quarter] for s in starts]
        qi = [im[s:s + quarter] for s in starts]
        yr, yi = _butterflies(qr, qi)

        for j in range(4):
            wr, wi = tables[j]
            zr, zi = _multiply(yr[j], yi[j], wr, wi, shift)
            out_re.extend(zr)
            out_im.extend(zi)

    return out_re, out_im


def _last_stage(re, im):
    # With M = 4 every quarter is a single sample, so quarter j of all 256
    # sub-blocks is the stride-4 slice starting at j.
    qr = [re[j::4] for j in range(4)]
    qi = [im[j::4] for j in range(4)]
    yr, yi = _butterflies(qr, qi)

    out_re = [0] * POINTS
    out_im = [0] * POINTS
    for j in range(4):
        out_re[j::4] = yr[j]
        out_im[j::4] = yi[j]
    return out_re, out_im


def fft1024(re, im):
    """Inverse 1,024-point DFT, natural order in, bit-reversed order out."""
    re = list(re)
    im = list(im)
    for stage in range(4):
        re, im = _stage(re, im, stage)
    return _last_stage(re, im)


# ----------------------------------------------------------------------------
# Phase randomizer
# ----------------------------------------------------------------------------

def xorshift64(x):
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


def subframe_seed(seed, frame, lane):
    state = (seed ^ ((frame & 0xFFFF) << 48) ^ (lane & 1)) & MASK64
    return state if state else GOLDEN


PHASE_COS = [round(127 * math.cos(2.0 * math.pi * phi / 64)) for phi in range(64)]
PHASE_SIN = [round(127 * math.sin(2.0 * math.pi * phi / 64)) for phi in range(64)]


def randomize(amplitudes, state):
    """Return I, Q and the generator state, one beat per amplitude."""
    out_i = []
    out_q = []
    for amplitude in amplitudes:
        state = xorshift64(state)
        phi = state >> 58
        out_i.append((amplitude * PHASE_COS[phi] + 128) >> 8)
        out_q.append((amplitude * PHASE_SIN[phi] + 128) >> 8)
    return out_i, out_q, state


# ----------------------------------------------------------------------------
# Test image
# ----------------------------------------------------------------------------

def amplitude(pattern, color, row, column):
    return (37 * row + 11 * column + ((row * column) >> 4)
            + 101 * pattern + 53 * color) & 0xFF


def test_image(pattern, color):
    return [[amplitude(pattern, color, row, column) for column in range(POINTS)]
            for row in range(POINTS)]


# ----------------------------------------------------------------------------
# Field words
# ----------------------------------------------------------------------------

def field_address(row, stripe, page=0):
    return (page << 16) | (row << 6) | stripe


def pack_word(re, im):
    word = 0
    for slot in range(16):
        word |= (((im[slot] & 0xFF) << 8) | (re[slot] & 0xFF)) << (16 * slot)
    return word


def unpack_word(word):
    re = []
    im = []
    for slot in range(16):
        i8 = (word >> (16 * slot)) & 0xFF
        q8 = (word >> (16 * slot + 8)) & 0xFF
        re.append(i8 - 256 if i8 & 0x80 else i8)
        im.append(q8 - 256 if q8 & 0x80 else q8)
    return re, im


# ----------------------------------------------------------------------------
# Row pass
# ----------------------------------------------------------------------------

def row_pass(image, seed, f, row_shift, lanes=2):
    """Return the 65,536 field words of one page, indexed by {row, stripe}."""
    if lanes not in (1, 2):
        raise ValueError('lanes must be 1 or 2')
    if not 0 <= row_shift <= 7:
        raise ValueError('row_shift must be in 0..7')

    states = [subframe_seed(seed, f, lane) for lane in range(lanes)]
    field = [0] * FIELD_WORDS

    for row in range(POINTS):
        lane = row % lanes
        re, im, states[lane] = randomize(image[row], states[lane])
        re, im = fft1024(re, im)

        # shift and saturate
        re = [sat(v << row_shift, 127) for v in re]
        im = [sat(v << row_shift, 127) for v in im]

        for stripe in range(64):
            lo = 16 * stripe
            field[field_address(row, stripe)] = pack_word(re[lo:lo + 16],
                                                          im[lo:lo + 16])
    return field


# ----------------------------------------------------------------------------
# Column pass
# ----------------------------------------------------------------------------

def column_pass(field):
    """Return the 16,384 hologram words, indexed by {column, word}."""
    holo = [0] * HOLO_WORDS

    for stripe in range(64):
        slots_re = [[] for _ in range(16)]
        slots_im = [[] for _ in range(16)]
        for row in range(POINTS):
            re, im = unpack_word(field[field_address(row, stripe)])
            for slot in range(16):
                slots_re[slot].append(re[slot])
                slots_im[slot].append(im[slot])

        for slot in range(16):
            out_re, _ = fft1024(slots_re[slot], slots_im[slot])
            column = BITREV[16 * stripe + slot]
            for word in range(16):
                value = 0
                for bit in range(64):
                    if out_re[BITREV[64 * word + bit]] >= 0:
                        value |= 1 << bit
                holo[(column << 4) | word] = value
    return holo


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def hologram(entry, color, lanes=2):
    """Hologram words of one subframe entry of a case file."""
    # COLOR = 3 is stored as written and selects color 2
    image = test_image(entry['pattern'], min(color & 3, 2))
    field = row_pass(image, int(entry['seed'], 16), entry['f'],
                     entry['row_shift'], lanes)
    return column_pass(field)
