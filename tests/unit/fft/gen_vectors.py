#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py : stimulus and expected vectors for the FFT testbench
# ----------------------------------------------------------------------------
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from cgh_model import fft1024  # noqa: E402

SIZE  = 1024
TAG_W = 17
FLUSH = 1200


def pattern(name, rng):
    if name == "random":
        return ([rng.randint(-127, 127) for _ in range(SIZE)],
                [rng.randint(-127, 127) for _ in range(SIZE)])
    if name == "plus":
        return [127] * SIZE, [127] * SIZE
    if name == "minus":
        return [-127] * SIZE, [-127] * SIZE
    if name == "alternate":
        re = [127 if n % 2 == 0 else -127 for n in range(SIZE)]
        return re, [-v for v in re]
    # (1 + j) rotated by a quarter turn per quarter block, the largest
    # first-twiddle output (359)
    turn = {"rotate": 1, "rotate_back": 3}[name]
    steps = [(1, 1), (-1, 1), (-1, -1), (1, -1)]
    pick = [steps[((n >> 8) * turn) % 4] for n in range(SIZE)]
    return [127 * a for a, _ in pick], [127 * b for _, b in pick]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # ------------------------------------------------------------------------
    # Stream: idle lead-in, back-to-back blocks, restarts after idle gaps (the
    # second one seven samples into an idle block), flush
    # ------------------------------------------------------------------------
    stream = []

    def idle(count):
        for _ in range(count):
            stream.append((0, 0, rng.randint(-127, 127), rng.randint(-127, 127), None))

    def block(name):
        tag = rng.randint(1, (1 << TAG_W) - 1)
        re, im = pattern(name, rng)
        out_re, out_im = fft1024(re, im)
        for n in range(SIZE):
            stream.append((int(n == 0), tag, re[n], im[n], (tag, out_re[n], out_im[n])))

    idle(100)
    for name in ["random", "plus", "minus", "alternate", "rotate", "rotate_back", "random"]:
        block(name)
    idle(1500)
    block("random")
    idle(2 * SIZE + 7)
    block("random")
    block("plus")
    idle(FLUSH)

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------
    # Input positions follow the pipeline counter, which restarts on a first
    # sample and otherwise wraps into an idle block with a zero tag.
    args.out.mkdir(parents=True, exist_ok=True)
    position = SIZE - 1
    with open(args.out / "stimulus.hex", "w") as stimulus, \
         open(args.out / "expected.hex", "w") as expected:
        for index, (first, tag, re, im, result) in enumerate(stream):
            position = 0 if first else (position + 1) % SIZE
            last = int(index == len(stream) - 1)
            word = (last << 34) | (first << 33) | (tag << 16) | ((re & 0xFF) << 8) | (im & 0xFF)
            stimulus.write(f"{word:09x}\n")
            word = (int(position == 0) << 47) | (position << 20)
            if result is not None:
                out_tag, out_re, out_im = result
                word |= (1 << 48) | (out_tag << 30) | ((out_re & 0x3FF) << 10) | (out_im & 0x3FF)
            expected.write(f"{word:013x}\n")
    print(f"{len(stream)} samples, {sum(s[4] is not None for s in stream)} checked outputs")


if __name__ == "__main__":
    main()
