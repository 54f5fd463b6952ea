#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py : code and estimator unit testbench vectors
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from roughy.code import long_code  # noqa: E402
from roughy.estimator import dpcch_chips, estimate  # noqa: E402
from roughy.pilots import pilot_bits, pilot_symbols  # noqa: E402

C2_ADVANCE = 16777232
SYMBOL     = 256

# ----------------------------------------------------------------------------
# Direct register model of the long code
# ----------------------------------------------------------------------------

# Registers hold x(i) in bit 0 to x(i+24) in bit 24, stepped one chip at a
# time, so this model shares nothing with the jump matrices or the masks.

def step_x(state, count):
    for _ in range(count):
        state = (state >> 1) | (((state ^ (state >> 3)) & 1) << 24)
    return state


def step_y(state, count):
    for _ in range(count):
        feedback = state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)
        state = (state >> 1) | ((feedback & 1) << 24)
    return state


class DirectCode:
    def __init__(self):
        self.y_start = (1 << 25) - 1
        self.y_shifted = step_y(self.y_start, C2_ADVANCE)
        self.x_shifted = {}

    def chips(self, code_number, first, count):
        """Sign bits (re, im) of C for frame chips first .. first+count-1."""
        x_start = code_number | 1 << 24
        if code_number not in self.x_shifted:
            self.x_shifted[code_number] = step_x(x_start, C2_ADVANCE)

        x = step_x(x_start, first)
        y = step_y(self.y_start, first)
        x2 = step_x(self.x_shifted[code_number], first)
        y2 = step_y(self.y_shifted, first)

        result = []
        c2_even = 0
        for index in range(first, first + count):
            c1 = (x ^ y) & 1
            if index % 2 == 0:
                c2_even = (x2 ^ y2) & 1
            result.append((c1, c1 ^ (index & 1) ^ c2_even))
            x = step_x(x, 1)
            y = step_y(y, 1)
            x2 = step_x(x2, 1)
            y2 = step_y(y2, 1)
        return result


# ----------------------------------------------------------------------------
# Code cases
# ----------------------------------------------------------------------------

# code number, slot number, length units, chips checked
CODE_CASES = [
    (0x000000, 0,  10, 2560),
    (0x000001, 1,  10, 2560),
    (0xA5C3F1, 14, 10, 2560),
    (0xFFFFFF, 7,  2,  512),
    (0x123456, 14, 2,  512),
    (0x123456, 9,  7,  600),
    (0xA5C3F1, 3,  4,  300),
    (0x5A5A5A, 0,  2,  512),
    (0x000001, 11, 9,  400),
    (0xFFFFFF, 14, 10, 700),
]


def code_vectors(direct, directory):
    case_lines = []
    chip_lines = []
    for code_number, slot_number, units, count in CODE_CASES:
        length = SYMBOL * units
        expected = direct.chips(code_number, slot_number * length, count)

        # The model's code must agree with the direct registers
        model_re, model_im = long_code(code_number, slot_number, length)
        for chip, (sign_re, sign_im) in enumerate(expected):
            if (model_re[chip] < 0, model_im[chip] < 0) != (bool(sign_re), bool(sign_im)):
                raise SystemExit(f"model code differs from the direct registers: code {code_number:06x}"
                                 f" slot {slot_number} S {length} chip {chip}")

        case_lines.append(f"{code_number:06x}{slot_number:01x}{units:01x}{count:04x}")
        chip_lines += [f"{2 * sign_re + sign_im:01x}" for sign_re, sign_im in expected]

    (directory / "code_cases.hex").write_text("\n".join(case_lines) + "\n")
    (directory / "code_chips.hex").write_text("\n".join(chip_lines) + "\n")
    return len(case_lines), len(chip_lines)


# ----------------------------------------------------------------------------
# Estimator slots
# ----------------------------------------------------------------------------

# code number, slot number, format, offset, length units, signal, ending,
# idle cycles before the strobe. Signal "channel" is a DPCCH through random
# taps with noise, "full" is full-scale noise. Ending "whole" is a complete
# slot, "first" is cut by the next strobe after 300 chips, "abort" by an abort
# word after 200 chips, "orphan" is whole and followed by three orphan words.
# "symbol" is cut by the next strobe right after the end of data symbol 5, so
# that its last decision is still in flight when a slot 0 starts.
SLOTS = [
    (0x000001, 0,  0, 5, 10, "channel", "whole",  40),
    (0x000001, 1,  1, 0, 10, "channel", "whole",  0),
    (0xA5C3F1, 14, 2, 3, 10, "channel", "whole",  0),
    (0xA5C3F1, 13, 3, 2, 2,  "channel", "whole",  0),
    (0x123456, 14, 4, 1, 10, "full",    "whole",  0),
    (0x123456, 5,  0, 4, 5,  "channel", "first",  0),
    (0x123456, 6,  0, 5, 6,  "channel", "whole",  0),
    (0xFFFFFF, 9,  1, 0, 8,  "channel", "abort",  0),
    (0xFFFFFF, 10, 3, 5, 7,  "full",    "orphan", 300),
    (0x5A5A5A, 2,  2, 1, 9,  "channel", "whole",  0),
    (0x5A5A5A, 3,  4, 0, 3,  "channel", "whole",  2000),
    (0x000000, 14, 0, 5, 10, "channel", "whole",  0),
    (0x00ABCD, 7,  2, 5, 10, "channel", "symbol", 0),
    (0x00ABCD, 0,  0, 5, 10, "channel", "whole",  0),
]

ENDINGS = {"whole": 0, "first": 1, "abort": 2, "orphan": 3, "symbol": 4}
CUT_CHIPS = {"first": 300, "abort": 200, "symbol": 6 * 256 + 1}


def channel_slot(generator, cfg):
    """8-bit chips of a DPCCH through six random taps per antenna, with noise."""
    S = cfg["S"]
    bits = [0] * 10
    pilots = pilot_symbols(cfg["format"], S)
    bits[:pilots] = pilot_bits(cfg["format"], cfg["slot_number"])[:pilots]
    for symbol in range(pilots, S // SYMBOL):
        bits[symbol] = generator.randrange(2)

    d_re, d_im = dpcch_chips(bits, cfg)
    d = d_re + 1j * d_im
    chips = np.zeros((2, S), dtype=complex)
    for antenna in range(2):
        for tap in range(6):
            gain = complex(generator.gauss(0, 1), generator.gauss(0, 1)) * 14
            chips[antenna] += gain * np.roll(np.concatenate([d, np.zeros(8)]), tap - cfg["offset"])[:S]
        chips[antenna] += np.array([complex(generator.gauss(0, 20), generator.gauss(0, 20)) for _ in range(S)])

    values = []
    for n in range(S):
        values.append(tuple(int(np.clip(np.round(part), -128, 127))
                            for antenna in range(2)
                            for part in (chips[antenna][n].real, chips[antenna][n].imag)))
    return values, bits


def full_scale_slot(generator, cfg):
    return [tuple(generator.choice((-128, 127, generator.randrange(-128, 128))) for _ in range(4))
            for _ in range(cfg["S"])], None


def word(chip):
    return sum((value & 0xFF) << (8 * byte) for byte, value in enumerate(chip))


def estimator_vectors(generator, directory):
    slot_lines = []
    chip_lines = []
    expect_lines = []
    decided = 0
    wrong = 0

    for code_number, slot_number, format, offset, units, signal, ending, idle in SLOTS:
        cfg = dict(code_number=code_number, slot_number=slot_number, format=format,
                   offset=offset, S=SYMBOL * units, loading=0)
        if signal == "channel":
            chips, sent = channel_slot(generator, cfg)
        else:
            chips, sent = full_scale_slot(generator, cfg)

        count = CUT_CHIPS.get(ending, cfg["S"])
        slot_lines.append(f"{code_number:06x}{slot_number:01x}{format:01x}{offset:01x}{units:01x}"
                          f"{ENDINGS[ending]:01x}{idle:04x}")
        chip_lines += [f"{word(chip):08x}" for chip in chips[:count]]

        if ending in ("whole", "orphan"):
            h_re, h_im, bits = estimate(chips, cfg)
            for antenna in range(2):
                for tap in range(6):
                    expect_lines.append(f"{h_re[antenna][tap] & 0xFFFF:04x}{h_im[antenna][tap] & 0xFFFF:04x}")
            expect_lines.append(f"{sum(bit << symbol for symbol, bit in enumerate(bits)):08x}")
            if sent is not None:
                pilots = pilot_symbols(format, cfg["S"])
                decided += units - pilots
                wrong += sum(bits[symbol] != sent[symbol] for symbol in range(pilots, units))

    (directory / "slots.hex").write_text("\n".join(slot_lines) + "\n")
    (directory / "chips.hex").write_text("\n".join(chip_lines) + "\n")
    (directory / "expect.hex").write_text("\n".join(expect_lines) + "\n")
    return len(slot_lines), len(chip_lines), len(expect_lines) // 13, decided, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    generator = random.Random(arguments.seed)
    code_cases, code_chips = code_vectors(DirectCode(), arguments.out)
    slots, chips, handovers, decided, wrong = estimator_vectors(generator, arguments.out)

    counts = [code_cases, code_chips, slots, chips, handovers]
    (arguments.out / "counts.hex").write_text("".join(f"{value:08x}\n" for value in counts))
    print(f"code: {code_cases} cases, {code_chips} chips; estimator: {slots} slots, {chips} chips,"
          f" {handovers} handovers; channel symbols decided {decided}, wrong {wrong}")


if __name__ == "__main__":
    main()
