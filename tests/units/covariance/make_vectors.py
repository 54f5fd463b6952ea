#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py : slots and expected correlations for the covariance bench
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from roughy.covariance import correlations  # noqa: E402
from roughy.residual import residuals  # noqa: E402

RING_CHIPS    = 3072
CORRELATIONS  = 23
SETTING_WORDS = 32
ACC_BITS      = 36

# ----------------------------------------------------------------------------
# Slots of the run
# ----------------------------------------------------------------------------

# length_units, offset, ring_start, slot_number, channel scale, reset after
# this many cycles of the pass (0 for none). A scale of 15 bits saturates
# most residuals.
SLOTS = [
    (2,  0, 100,  0, 9,  0),
    (3,  5, 3071, 3, 9,  0),
    (10, 2, 2000, 14, 9, 0),
    (2,  1, 0,    1, 15, 0),
    (4,  4, 3069, 0, 11, 600),
    (5,  3, 1500, 7, 12, 0),
    (2,  0, 3070, 9, 9,  1),
]


def pass_cycles(lanes, length_units, offset, slot_number):
    """Cycles from start to done, from the unit document."""
    passes = -(-CORRELATIONS // lanes)
    return passes * (128 * length_units + offset // 2 + 5) + slot_number * length_units + 10


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def make_slot(rng, lanes, slot):
    length_units, offset, ring_start, slot_number, scale, reset_after = slot
    length = 256 * length_units
    code_number = rng.randrange(1 << 24)
    bits = [rng.randrange(2) for _ in range(10)]
    limit = 1 << scale
    h_re = [[rng.randrange(-limit, limit) for _ in range(6)] for _ in range(2)]
    h_im = [[rng.randrange(-limit, limit) for _ in range(6)] for _ in range(2)]
    ring = [rng.randrange(1 << 32) for _ in range(RING_CHIPS)]

    x = []
    for n in range(length):
        word = ring[(ring_start + n) % RING_CHIPS]
        x.append(tuple(signed_byte((word >> (8 * byte)) & 0xFF) for byte in range(4)))

    cfg = dict(code_number=code_number, slot_number=slot_number, format=0,
               offset=offset, S=length, loading=0)
    e_re, e_im = residuals(x, (h_re, h_im), bits, cfg)
    expect = correlations(e_re, e_im, length)

    setting = [length_units, offset, ring_start,
               sum(bit << s for s, bit in enumerate(bits)),
               code_number, slot_number,
               pass_cycles(lanes, length_units, offset, slot_number), reset_after]
    setting += [value & 0xFFFF for antenna in h_re for value in antenna]
    setting += [value & 0xFFFF for antenna in h_im for value in antenna]
    assert len(setting) == SETTING_WORDS
    return setting, ring, expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    mask = (1 << ACC_BITS) - 1

    settings, rings, expects = [], [], []
    for slot in SLOTS:
        setting, ring, expect = make_slot(rng, args.lanes, slot)
        settings += setting
        rings += ring
        for re, im in expect:
            expects += [re & mask, im & mask]

    (out / "setting.hex").write_text("".join(f"{v:08x}\n" for v in settings))
    (out / "ring.hex").write_text("".join(f"{v:08x}\n" for v in rings))
    (out / "expect.hex").write_text("".join(f"{v:09x}\n" for v in expects))
    (out / "counts.hex").write_text(f"{len(SLOTS):08x}\n")


if __name__ == "__main__":
    main()
