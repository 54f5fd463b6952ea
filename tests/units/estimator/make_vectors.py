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
from roughy.estimator import dpcch_chips, estimate, symbol_metrics  # noqa: E402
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

# Load flags of a code case
RESET    = 1   # core reset just before the load
REPEATED = 2   # the same fields loaded three cycles earlier, cutting that jump short

# code number, slot number, length units, chips checked, flags. The cases
# after the first ten repeat or change the fields of the case before.
CODE_CASES = [
    (0x000000, 0,  10, 2560, 0),
    (0x000001, 1,  10, 2560, 0),
    (0xA5C3F1, 14, 10, 2560, 0),
    (0xFFFFFF, 7,  2,  512,  0),
    (0x123456, 14, 2,  512,  0),
    (0x123456, 9,  7,  600,  0),
    (0xA5C3F1, 3,  4,  300,  0),
    (0x5A5A5A, 0,  2,  512,  0),
    (0x000001, 11, 9,  400,  0),
    (0xFFFFFF, 14, 10, 700,  0),
    (0xFFFFFF, 14, 10, 2560, 0),
    (0xFFFFFF, 14, 10, 600,  0),
    (0xFFFFFE, 14, 10, 400,  0),
    (0xFFFFFE, 13, 10, 400,  0),
    (0xFFFFFE, 13, 9,  400,  0),
    (0xFFFFFE, 13, 9,  400,  0),
    (0x7FFFFE, 13, 9,  400,  0),
    (0x7FFFFE, 13, 9,  400,  RESET),
    (0x123456, 9,  7,  600,  REPEATED),
    (0x123456, 9,  7,  600,  0),
    (0x5A5A5A, 0,  2,  512,  0),
    (0x5A5A5A, 0,  2,  512,  0),
]


class ReadyRule:
    """Cycles from load to ready: 2 when the load repeats the fields of the
    previous load and that load has primed its outputs since the last reset,
    otherwise 2 plus one cycle per 256-chip jump."""

    def __init__(self):
        self.fields = None
        self.saved = False

    def load(self, fields):
        _, slot_number, units = fields
        restore = self.saved and fields == self.fields
        self.fields = fields
        self.saved = restore
        return 2 if restore else 2 + slot_number * units

    def primed(self):
        self.saved = True


def code_vectors(direct, directory):
    case_lines = []
    chip_lines = []
    rule = ReadyRule()
    for code_number, slot_number, units, count, flags in CODE_CASES:
        length = SYMBOL * units
        expected = direct.chips(code_number, slot_number * length, count)

        # The model's code must agree with the direct registers
        model_re, model_im = long_code(code_number, slot_number, length)
        for chip, (sign_re, sign_im) in enumerate(expected):
            if (model_re[chip] < 0, model_im[chip] < 0) != (bool(sign_re), bool(sign_im)):
                raise SystemExit(f"model code differs from the direct registers: code {code_number:06x}"
                                 f" slot {slot_number} S {length} chip {chip}")

        fields = (code_number, slot_number, units)
        if flags & RESET:
            rule = ReadyRule()
        if flags & REPEATED and rule.load(fields) <= 3:
            raise SystemExit(f"code case {len(case_lines)}: the first load is not cut short")
        wait = rule.load(fields)
        rule.primed()

        case_lines.append(f"{code_number:06x}{slot_number:01x}{units:01x}{flags:01x}{wait:02x}{count:04x}")
        chip_lines += [f"{2 * sign_re + sign_im:01x}" for sign_re, sign_im in expected]

    (directory / "code_cases.hex").write_text("\n".join(case_lines) + "\n")
    (directory / "code_chips.hex").write_text("\n".join(chip_lines) + "\n")
    return len(case_lines), len(chip_lines)


# ----------------------------------------------------------------------------
# Estimator slots
# ----------------------------------------------------------------------------

# code number, slot number, format, offset, length units, signal, ending,
# idle cycles before the strobe, cycles from one chip to the next. Signal
# "channel" is a DPCCH through random taps with noise, "full" is full-scale
# noise, and "marginal" a channel slot whose last symbol turns on its first
# chip (marginal_slot). Ending "whole" is a complete slot, "first" is cut by
# the next strobe after 300 chips, "abort" by an abort word after 200 chips,
# "orphan" is whole and followed by three orphan words. "symbol" is cut by
# the next strobe in the round that ends data symbol 5, so that its decision
# is still in flight when the next slot starts. That slot is slot 0, whose
# code is ready 2 cycles after the cut, and it must hold bit 0 for symbol 5
# while the cut slot sends and decides bit 1.
SLOTS = [
    (0x000001, 0,  0, 5, 10, "channel",  "whole",  40,   19),
    (0x000001, 1,  1, 0, 10, "channel",  "whole",  0,    19),
    (0xA5C3F1, 14, 2, 3, 10, "channel",  "whole",  0,    19),
    (0xA5C3F1, 13, 3, 2, 2,  "channel",  "whole",  0,    19),
    (0x123456, 14, 4, 1, 10, "full",     "whole",  0,    19),
    (0x123456, 5,  0, 4, 5,  "channel",  "first",  0,    19),
    (0x123456, 6,  0, 5, 6,  "channel",  "whole",  0,    19),
    (0xFFFFFF, 9,  1, 0, 8,  "channel",  "abort",  0,    19),
    (0xFFFFFF, 10, 3, 5, 7,  "full",     "orphan", 300,  19),
    (0x5A5A5A, 2,  2, 1, 9,  "channel",  "whole",  0,    19),
    (0x5A5A5A, 3,  4, 0, 3,  "channel",  "whole",  2000, 19),
    (0x000000, 14, 0, 5, 10, "channel",  "whole",  0,    19),
    (0x00ABCD, 7,  2, 5, 10, "channel",  "symbol", 0,    19),
    (0x00ABCD, 0,  0, 5, 10, "channel",  "whole",  0,    19),
    (0xD90D9E, 0,  2, 0, 6,  "marginal", "whole",  0,    24),
    (0x2468AC, 11, 0, 3, 10, "marginal", "whole",  0,    24),
]

ENDINGS = {"whole": 0, "first": 1, "abort": 2, "orphan": 3, "symbol": 4}
CUT_CHIPS = {"first": 300, "abort": 200}
CUT_SYMBOL = 5


def chips_sent(ending, cfg):
    """Chips of the slot before it ends. The round that despreads chip n
    shifts in chip n + 6 - offset, so the cut follows that chip."""
    if ending == "symbol":
        return SYMBOL * (CUT_SYMBOL + 1) + 6 - cfg["offset"]
    return CUT_CHIPS.get(ending, cfg["S"])


def channel_slot(generator, cfg, ones=()):
    """8-bit chips of a DPCCH through six random taps per antenna, with noise.
    Data symbols in ones send bit 1."""
    S = cfg["S"]
    bits = [0] * 10
    pilots = pilot_symbols(cfg["format"], S)
    bits[:pilots] = pilot_bits(cfg["format"], cfg["slot_number"])[:pilots]
    for symbol in range(pilots, S // SYMBOL):
        bits[symbol] = 1 if symbol in ones else generator.randrange(2)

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


def marginal_slot(generator, cfg, attempts=50):
    """Channel slot in which leaving out the first chip of the last symbol
    turns that symbol's bit from 1 to 0.

    Antenna 1 repeats antenna 0 and is negated from the chip after the one
    that tap 0 of the symbol's first chip reads. The other chips of the
    symbol then cancel between the antennas, as far as h is equal at both,
    and that first chip is negated at both antennas where its products are
    positive. The model judges the result, and a slot that is not turned is
    drawn again.
    """
    symbol = cfg["S"] // SYMBOL - 1
    first = SYMBOL * symbol - cfg["offset"]
    for _ in range(attempts):
        chips, _ = channel_slot(generator, cfg)
        chips = [(i, q, i, q) for i, q in (np.clip(chip[:2], -127, 127).tolist() for chip in chips)]
        chips[first + 1:] = [(i, q, -i, -q) for i, q, _, _ in chips[first + 1:]]
        if symbol_metrics(chips, cfg)[symbol][1] > 0:
            chips[first] = tuple(-value for value in chips[first])
        z, head = symbol_metrics(chips, cfg)[symbol]
        if z < 0 <= z - head:
            return chips, None
    raise SystemExit(f"no marginal slot in {attempts} attempts for {cfg}")


def full_scale_slot(generator, cfg):
    return [tuple(generator.choice((-128, 127, generator.randrange(-128, 128))) for _ in range(4))
            for _ in range(cfg["S"])], None


def word(chip):
    return sum((value & 0xFF) << (8 * byte) for byte, value in enumerate(chip))


def check_cut_symbol(chips, cfg, following):
    """The cut slot decides bit 1 for the symbol in flight, and the next slot
    holds bit 0 there before any decision of its own, so a stale decision
    shows in its h or dpcch_bits."""
    if pilot_symbols(cfg["format"], cfg["S"]) > CUT_SYMBOL:
        raise SystemExit("the cut symbol must be a data symbol")
    if estimate(chips, cfg)[2][CUT_SYMBOL] != 1:
        raise SystemExit("the cut slot does not decide bit 1 for the cut symbol")

    _, slot_number, format, _, units, _, _, _, _ = following
    if slot_number != 0:
        raise SystemExit("the slot after the cut must be slot 0, which needs no jump")
    pilots = pilot_symbols(format, SYMBOL * units)
    if CUT_SYMBOL < pilots:
        expected = pilot_bits(format, slot_number)[CUT_SYMBOL]
    elif CUT_SYMBOL >= units:
        expected = 0
    else:
        raise SystemExit("the slot after the cut decides the cut symbol itself")
    if expected != 0:
        raise SystemExit("the slot after the cut holds bit 1 for the cut symbol")


def estimator_vectors(generator, directory):
    slot_lines = []
    chip_lines = []
    expect_lines = []
    decided = 0
    wrong = 0

    for index, (code_number, slot_number, format, offset, units, signal, ending, idle, cycles) in enumerate(SLOTS):
        cfg = dict(code_number=code_number, slot_number=slot_number, format=format,
                   offset=offset, S=SYMBOL * units, loading=0)
        if signal == "channel":
            chips, sent = channel_slot(generator, cfg, (CUT_SYMBOL,) if ending == "symbol" else ())
        elif signal == "marginal":
            chips, sent = marginal_slot(generator, cfg)
        else:
            chips, sent = full_scale_slot(generator, cfg)

        if ending == "symbol":
            check_cut_symbol(chips, cfg, SLOTS[index + 1])

        count = chips_sent(ending, cfg)
        slot_lines.append(f"{cycles:02x}{code_number:06x}{slot_number:01x}{format:01x}{offset:01x}{units:01x}"
                          f"{ENDINGS[ending]:01x}{idle:04x}{count:04x}")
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
