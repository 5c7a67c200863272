# ----------------------------------------------------------------------------
# check_hologram.py : hologram words of the corner-turn bench against the model
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))

import cgh_model  # noqa: E402


def sample(k, row, pos):
    """Synthetic row output of the bench, as {Q8, I8}."""
    a = (row * 37 + pos * 11 + ((row * pos) >> 4) + 101 * k) & 255
    b = (row * 53 + pos * 29 + ((row ^ pos) << 1) + 17 * k) & 255
    if a == 128:
        a = 129
    if b == 128:
        b = 129
    return (b << 8) | a


def field(k):
    words = [0] * cgh_model.FIELD_WORDS
    for row in range(1024):
        values = [sample(k, row, pos) for pos in range(1024)]
        for stripe in range(64):
            word = 0
            for slot in range(16):
                word |= values[16 * stripe + slot] << (16 * slot)
            words[cgh_model.field_address(row, stripe)] = word
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dump')
    args = parser.parse_args()

    seen = {}
    with open(args.dump) as handle:
        for line in handle:
            k, address, data = line.split()
            seen.setdefault(int(k), []).append((int(address, 16), int(data, 16)))

    passed = 0
    failed = 0
    for k, words in sorted(seen.items()):
        expected = cgh_model.column_pass(field(k))
        wrong = [(a, d) for a, d in words if expected[a] != d]
        addresses = {a for a, _ in words}
        if wrong or len(addresses) != len(words):
            failed += 1
            print(f'subframe {k}: {len(wrong)} of {len(words)} words wrong')
        else:
            passed += 1
            print(f'subframe {k}: {len(words)} words match')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed or not seen else 0


if __name__ == '__main__':
    sys.exit(main())
