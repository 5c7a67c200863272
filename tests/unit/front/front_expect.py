#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# front_expect.py : expected row outputs for the front-end bench
# ----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                '..', '..', '..', 'model'))
import cgh_model as model  # noqa: E402

PATTERN   = 1
COLOR     = 1
SEED      = 0x5A17C3E90B6D2F48
ROW_SHIFT = 4
ROWS      = 4


def main():
    image = model.test_image(PATTERN, COLOR)
    states = [model.subframe_seed(SEED, 0, lane) for lane in range(2)]
    for row in range(ROWS):
        lane = row % 2
        re, im, states[lane] = model.randomize(image[row], states[lane])
        re, im = model.fft1024(re, im)
        for position in range(model.POINTS):
            i8 = model.sat(re[position] << ROW_SHIFT, 127) & 0xFF
            q8 = model.sat(im[position] << ROW_SHIFT, 127) & 0xFF
            print('%02x%02x' % (q8, i8))


if __name__ == '__main__':
    main()
