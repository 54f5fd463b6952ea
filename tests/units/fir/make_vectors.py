#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py : ring, weights and expected FIR outputs
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from roughy.fir import equalize  # noqa: E402

RING_CHIPS = 3072
WEIGHTS    = 12

# ----------------------------------------------------------------------------
# Slots of the run
# ----------------------------------------------------------------------------

# length_units, ring_start, offset, bank, out_shift, start rule, flush after
# output (or -1). Rule "ready" starts the slot in the first cycle that the
# FIR is ready, "gap" waits a few hundred cycles more.
SLOTS = [
    (2,  2900, 0, 0, 16, "gap",   -1),
    (3,   340, 5, 1, 17, "ready", -1),
    (2,  3071, 3, 0, 10, "ready", -1),
    (10, 1200, 2, 1, 17, "gap",   300),
    (2,     0, 1, 0,  0, "ready", -1),
    (4,  2047, 4, 1, 31, "ready", -1),
    (2,  1500, 5, 0, 16, "gap",    40),
    (2,   700, 0, 1, 18, "ready", -1),
]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def chip(word):
    return tuple(signed(word >> (8 * byte), 8) for byte in range(4))


def reference(ring, weights, out_shift, length_units, ring_start, offset):
    """Outputs of one slot, written from the unit document."""
    length = 256 * length_units
    outputs = []
    for k in range(length):
        acc_re = 0
        acc_im = 0
        for j in range(6):
            c = k - offset + j
            if not 0 <= c < length:
                continue
            x = chip(ring[(ring_start + c) % RING_CHIPS])
            for antenna in range(2):
                w_re, w_im = weights[2 * j + antenna]
                x_re, x_im = x[2 * antenna], x[2 * antenna + 1]
                acc_re += w_re * x_re + w_im * x_im
                acc_im += w_re * x_im - w_im * x_re
        half = (1 << (out_shift - 1)) if out_shift else 0
        outputs.append(tuple(max(-512, min(511, (acc + half) >> out_shift))
                             for acc in (acc_re, acc_im)))
    return outputs


def random_word(rng):
    extremes = [0x80, 0x7F, 0x00, 0xFF]
    if rng.random() < 0.1:
        return sum(rng.choice(extremes) << (8 * byte) for byte in range(4))
    return rng.getrandbits(32)


def random_weight(rng):
    if rng.random() < 0.1:
        return rng.choice([-32768, 32767, 0, -1])
    return signed(rng.getrandbits(16), 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    ring = [random_word(rng) for _ in range(RING_CHIPS)]
    (out / "ring.hex").write_text("".join(f"{word:08x}\n" for word in ring))

    slot_lines = []
    weight_lines = []
    expect_lines = []
    model_mismatches = 0
    for length_units, ring_start, offset, bank, out_shift, rule, flush_after in SLOTS:
        weights = [(random_weight(rng), random_weight(rng)) for _ in range(WEIGHTS)]
        outputs = reference(ring, weights, out_shift, length_units, ring_start, offset)

        length = 256 * length_units
        x = [chip(ring[(ring_start + c) % RING_CHIPS]) for c in range(length)]
        cfg = {"offset": offset, "S": length}
        if equalize(x, weights, out_shift, cfg) != outputs:
            model_mismatches += 1

        flush_code = 0xFFFF if flush_after < 0 else flush_after
        rule_code = 1 if rule == "ready" else 0
        slot_lines.append(f"{length_units:x}{ring_start:03x}{offset:x}{bank:x}"
                          f"{rule_code:x}{flush_code:04x}\n")
        weight_lines += [f"{(w_im & 0xFFFF) << 16 | (w_re & 0xFFFF):08x}\n" for w_re, w_im in weights]
        weight_lines.append(f"{out_shift:08x}\n")
        expect_lines += [f"{(i & 0x3FF) << 10 | (q & 0x3FF):05x}\n" for i, q in outputs]

    (out / "slots.hex").write_text("".join(slot_lines))
    (out / "weights.hex").write_text("".join(weight_lines))
    (out / "expect.hex").write_text("".join(expect_lines))
    (out / "counts.hex").write_text(f"{len(SLOTS):x}\n{len(expect_lines):x}\n")

    saturated = sum(1 for line in expect_lines if int(line, 16) >> 10 in (0x1FF, 0x200)
                    or int(line, 16) & 0x3FF in (0x1FF, 0x200))
    print(f"slots {len(SLOTS)}, outputs {len(expect_lines)}, saturated {saturated}, "
          f"model mismatches {model_mismatches}")
    return 1 if model_mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
