#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : self-test of the hologram reference model
# ----------------------------------------------------------------------------

import math
import os
import random
import sys
import unittest

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                '..', '..', 'model'))
import cgh_model as model  # noqa: E402

N = model.POINTS


# ----------------------------------------------------------------------------
# Floating-point reference and error bound
# ----------------------------------------------------------------------------

GAIN = (511 / 256) * (511 / 512) ** 3 / N
SHIFT = (8, 9, 9, 9)

INDEX = numpy.arange(N)
IDFT = numpy.exp(2j * numpy.pi * numpy.outer(INDEX, INDEX) / N)


def quantized_twiddle(e, size):
    angle = 2 * math.pi * e / size
    return round(511 * math.cos(angle)), round(511 * math.sin(angle))


def reference(re, im):
    x = numpy.array(re, dtype=float) + 1j * numpy.array(im, dtype=float)
    return GAIN * (IDFT @ x)


def error_bound():
    # Worst-case magnitude of the complex error against reference().  Every
    # rounding adds at most sqrt(2)/2, a butterfly never enlarges an error
    # bound, and each multiplier scales it by |W| and adds the quantization
    # error of W acting on the largest ideal value at that point.
    step = math.sqrt(2) / 2
    peak = 127 * math.sqrt(2)
    bound = 0.0
    for stage in range(5):
        bound += 2 * step
        if stage == 4:
            break
        size = N >> (2 * stage)
        scale = 2.0 ** SHIFT[stage]
        w_max = 0.0
        w_err = 0.0
        for e in range(size):
            wr, wi = quantized_twiddle(e, size)
            angle = 2 * math.pi * e / size
            w_max = max(w_max, math.hypot(wr, wi))
            w_err = max(w_err, math.hypot(wr - 511 * math.cos(angle),
                                          wi - 511 * math.sin(angle)))
        bound = bound * w_max / scale + peak * w_err / scale + step
        peak *= 511 / scale
    return bound


# ----------------------------------------------------------------------------
# Sample-by-sample transform written from the arithmetic rules
# ----------------------------------------------------------------------------

def literal_fft(re, im):
    re = list(re)
    im = list(im)
    for stage in range(5):
        size = N >> (2 * stage)
        half = size // 2
        quarter = size // 4
        for base in range(0, N, size):
            for n in range(base, base + half):
                a, b = n, n + half
                re[a], re[b] = model.rhu(re[a] + re[b], 1), model.rhu(re[a] - re[b], 1)
                im[a], im[b] = model.rhu(im[a] + im[b], 1), model.rhu(im[a] - im[b], 1)
            for n in range(base + half + quarter, base + size):
                re[n], im[n] = -im[n], re[n]
            for n in list(range(base, base + quarter)) + \
                    list(range(base + half, base + half + quarter)):
                a, b = n, n + quarter
                re[a], re[b] = model.rhu(re[a] + re[b], 1), model.rhu(re[a] - re[b], 1)
                im[a], im[b] = model.rhu(im[a] + im[b], 1), model.rhu(im[a] - im[b], 1)
            if stage == 4:
                continue
            shift = SHIFT[stage]
            for n in range(base, base + size):
                offset = n - base
                n1 = offset // half
                n2 = (offset % half) // quarter
                n3 = offset % quarter
                wr, wi = quantized_twiddle(n3 * (n1 + 2 * n2), size)
                pr = re[n] * wr - im[n] * wi
                pi = re[n] * wi + im[n] * wr
                re[n] = model.sat(model.rhu(pr, shift), 511)
                im[n] = model.sat(model.rhu(pi, shift), 511)
    return re, im


# ----------------------------------------------------------------------------
# Whole subframe in numpy, one transform per array row
# ----------------------------------------------------------------------------

BITREV = numpy.array([int(format(p, '010b')[::-1], 2) for p in range(N)])


def numpy_fft(re, im):
    rows = re.shape[0]
    for stage in range(5):
        size = N >> (2 * stage)
        quarter = size // 4
        q_re = re.reshape(rows, N // size, 4, quarter)
        q_im = im.reshape(rows, N // size, 4, quarter)

        # BF2I
        s_re = (q_re[:, :, 0:2] + q_re[:, :, 2:4] + 1) >> 1
        s_im = (q_im[:, :, 0:2] + q_im[:, :, 2:4] + 1) >> 1
        d_re = (q_re[:, :, 0:2] - q_re[:, :, 2:4] + 1) >> 1
        d_im = (q_im[:, :, 0:2] - q_im[:, :, 2:4] + 1) >> 1

        # +j on the last quarter
        d_re[:, :, 1], d_im[:, :, 1] = -d_im[:, :, 1], d_re[:, :, 1].copy()

        # BF2II
        y_re = numpy.empty_like(q_re)
        y_im = numpy.empty_like(q_im)
        for low, pair in ((0, s_re), (2, d_re)):
            y_re[:, :, low] = (pair[:, :, 0] + pair[:, :, 1] + 1) >> 1
            y_re[:, :, low + 1] = (pair[:, :, 0] - pair[:, :, 1] + 1) >> 1
        for low, pair in ((0, s_im), (2, d_im)):
            y_im[:, :, low] = (pair[:, :, 0] + pair[:, :, 1] + 1) >> 1
            y_im[:, :, low + 1] = (pair[:, :, 0] - pair[:, :, 1] + 1) >> 1

        # twiddle multiplier
        if stage < 4:
            n1 = numpy.array([0, 0, 1, 1])[:, None]
            n2 = numpy.array([0, 1, 0, 1])[:, None]
            e = numpy.arange(quarter)[None, :] * (n1 + 2 * n2)
            w = numpy.vectorize(quantized_twiddle)(e, size)
            shift = SHIFT[stage]
            p_re = y_re * w[0] - y_im * w[1]
            p_im = y_re * w[1] + y_im * w[0]
            y_re = numpy.clip((p_re + (1 << (shift - 1))) >> shift, -511, 511)
            y_im = numpy.clip((p_im + (1 << (shift - 1))) >> shift, -511, 511)

        re = y_re.reshape(rows, N)
        im = y_im.reshape(rows, N)
    return re, im


def numpy_subframe(pattern, color, seed, frame, row_shift, lanes):
    rows, columns = numpy.mgrid[0:N, 0:N]
    amp = (37 * rows + 11 * columns + ((rows * columns) >> 4)
           + 101 * pattern + 53 * color) % 256

    # phases, lane l on rows r with r mod lanes = l
    phi = numpy.zeros((N, N), dtype=numpy.int64)
    mask = (1 << 64) - 1
    for lane in range(lanes):
        x = seed ^ ((frame & 0xFFFF) << 48) ^ lane or 0x9E3779B97F4A7C15
        sequence = []
        for _ in range(N * N // lanes):
            x ^= (x << 13) & mask
            x ^= x >> 7
            x ^= (x << 17) & mask
            sequence.append(x >> 58)
        phi[lane::lanes] = numpy.array(sequence).reshape(N // lanes, N)
    angle = 2 * numpy.pi * numpy.arange(64) / 64
    cos = numpy.array([round(127 * math.cos(a)) for a in angle])
    sin = numpy.array([round(127 * math.sin(a)) for a in angle])

    # row pass, field[r, p] at output position p
    out_re, out_im = numpy_fft((amp * cos[phi] + 128) >> 8, (amp * sin[phi] + 128) >> 8)
    field_re = numpy.clip(out_re << row_shift, -127, 127)
    field_im = numpy.clip(out_im << row_shift, -127, 127)

    # column pass, one array row per field position
    col_re, _ = numpy_fft(field_re.T.copy(), field_im.T.copy())
    bits = col_re[:, BITREV] >= 0
    holo = [0] * (N * 16)
    for position in range(N):
        column = BITREV[position]
        for word in range(16):
            chunk = bits[position, 64 * word:64 * word + 64]
            holo[column * 16 + word] = int(sum(int(b) << i for i, b in enumerate(chunk)))
    return field_re, field_im, holo


# ----------------------------------------------------------------------------
# Stimuli
# ----------------------------------------------------------------------------

def tone(frequency, level=120):
    angle = [2 * math.pi * frequency * n / N for n in range(N)]
    return ([round(level * math.cos(a)) for a in angle],
            [round(level * math.sin(a)) for a in angle])


def stimuli():
    rng = random.Random(7)
    cases = {
        'impulse':   ([127] + [0] * (N - 1), [0] * N),
        'dc':        ([127] * N, [-127] * N),
        'tone 37':   tone(37),
        'tone 511':  tone(511),
        'two tones': tuple(numpy.add(tone(3, 60), tone(700, 60)).tolist()),
        'random':    ([rng.randint(-127, 127) for _ in range(N)],
                      [rng.randint(-127, 127) for _ in range(N)]),
        'extremes':  ([rng.choice((-127, 127)) for _ in range(N)],
                      [rng.choice((-127, 127)) for _ in range(N)]),
    }
    return cases


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

class TransformTest(unittest.TestCase):

    def test_against_float_dft(self):
        bound = error_bound()
        for name, (re, im) in stimuli().items():
            out_re, out_im = model.fft1024(re, im)
            got = numpy.array([out_re[model.BITREV[k]] + 1j * out_im[model.BITREV[k]]
                               for k in range(N)])
            error = numpy.abs(got - reference(re, im)).max()
            self.assertLessEqual(error, bound, '%s: error %.2f, bound %.2f'
                                 % (name, error, bound))

    def test_against_literal_rules(self):
        for name, (re, im) in stimuli().items():
            self.assertEqual(model.fft1024(re, im), literal_fft(re, im), name)

    def test_output_range(self):
        for name, (re, im) in stimuli().items():
            out_re, out_im = model.fft1024(re, im)
            self.assertLessEqual(max(map(abs, out_re + out_im)), 511, name)

    def test_tables_have_no_halves(self):
        for size in (1024, 256, 64, 16):
            for e in range(size):
                value = 511 * math.cos(2 * math.pi * e / size)
                self.assertGreater(abs(abs(value) % 1 - 0.5), 1e-3)
        for phi in range(64):
            value = 127 * math.cos(2 * math.pi * phi / 64)
            self.assertGreater(abs(abs(value) % 1 - 0.5), 1e-3)


class RandomizerTest(unittest.TestCase):

    def test_xorshift_by_hand(self):
        self.assertEqual(model.xorshift64(1), 0x40822041)
        self.assertEqual(model.xorshift64(0x40822041), 0x100041060C011441)
        self.assertEqual(model.xorshift64(1 << 63), 0x8100000000000000)

    def test_seed_rule(self):
        seed = 0x0123456789ABCDEF
        self.assertEqual(model.subframe_seed(seed, 0x1234, 1), 0x1317456789ABCDEE)
        self.assertEqual(model.subframe_seed(seed, 0x10001, 0), 0x0122456789ABCDEF)
        self.assertEqual(model.subframe_seed(0x0005000000000001, 5, 1), model.GOLDEN)

    def test_phase_table(self):
        self.assertEqual((model.PHASE_COS[0], model.PHASE_SIN[0]), (127, 0))
        self.assertEqual((model.PHASE_COS[8], model.PHASE_SIN[8]), (90, 90))
        self.assertEqual((model.PHASE_COS[16], model.PHASE_SIN[16]), (0, 127))
        self.assertEqual((model.PHASE_COS[32], model.PHASE_SIN[32]), (-127, 0))

    def test_randomizer(self):
        state = 1
        re, im, state = model.randomize([255, 255], state)
        # x1 = 0x40822041 gives phase 0, x2 = 0x100041060c011441 phase 4
        self.assertEqual((re[0], im[0]), (127, 0))
        self.assertEqual((re[1], im[1]), (model.rhu(255 * 117, 8),
                                          model.rhu(255 * 49, 8)))
        self.assertEqual(state, 0x100041060C011441)


class MappingTest(unittest.TestCase):

    def test_subframe(self):
        seed = 0xFEDCBA9876543210
        field_re, field_im, holo = numpy_subframe(3, 2, seed, 0x8001, 4, 2)
        field = model.row_pass(model.test_image(3, 2), seed, 0x8001, 4, 2)
        self.check_field(field, field_re, field_im)

        # count mismatches instead of letting unittest diff 16,384 words
        words = model.column_pass(field)
        wrong = [a for a in range(len(holo)) if words[a] != holo[a]]
        self.assertEqual(len(words), len(holo))
        self.assertEqual(len(wrong), 0, 'first wrong hologram word at address %d'
                         % (wrong[0] if wrong else 0))

    def test_one_lane_rows(self):
        seed = 0x0000FFFF00000000
        field_re, field_im, _ = numpy_subframe(1, 0, seed, 0x10000, 6, 1)
        field = model.row_pass(model.test_image(1, 0), seed, 0x10000, 6, 1)
        self.check_field(field, field_re, field_im)

    def check_field(self, field, field_re, field_im):
        for row, stripe in ((0, 0), (1, 0), (2, 17), (513, 63), (1023, 40)):
            word = field[(row << 6) | stripe]
            for slot in range(16):
                value = (word >> (16 * slot)) & 0xFFFF
                self.assertEqual(value & 0xFF, field_re[row, 16 * stripe + slot] & 0xFF)
                self.assertEqual(value >> 8, field_im[row, 16 * stripe + slot] & 0xFF)

    def test_word_packing(self):
        re = list(range(-8, 8))
        im = [127 - 17 * i for i in range(16)]
        word = model.pack_word(re, im)
        self.assertEqual(word & 0xFFFF, ((127 & 0xFF) << 8) | (-8 & 0xFF))
        self.assertEqual(model.unpack_word(word), (re, im))

    def test_image(self):
        self.assertEqual(model.amplitude(0, 0, 0, 0), 0)
        self.assertEqual(model.amplitude(1, 2, 3, 40), (111 + 440 + 7 + 101 + 106) % 256)


if __name__ == '__main__':
    unittest.main(verbosity=2)
