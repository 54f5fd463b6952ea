#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : writes the testbench vectors under tests/cases
# ----------------------------------------------------------------------------

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from roughy import channel, stream                      # noqa: E402
from roughy.arith import SYMBOL                         # noqa: E402
from roughy.estimator import symbol_metrics             # noqa: E402
from roughy.slot import process_slot                    # noqa: E402
from roughy.stream import (CODE_HI, CODE_LO, CONTROL, FORMAT, FRAME_OFFSET,  # noqa: E402
                           LOADING, SLOT_LENGTH)

CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")
APPLY     = (CONTROL, 0x0001)

# ----------------------------------------------------------------------------
# Case building
# ----------------------------------------------------------------------------


def registers(code_number, format=0, offset=2, units=2, loading=stream.DEFAULT_LOADING, frame_offset=0):
    writes = [
        (CODE_LO, code_number & 0xFFFF),
        (CODE_HI, code_number >> 16 & 0xFF),
        (FORMAT, offset << 4 | format),
        (SLOT_LENGTH, units),
    ]
    if loading is not None:
        writes.append((LOADING, loading))
    if frame_offset:
        writes.append((FRAME_OFFSET, frame_offset))
    return writes + [APPLY]


def plans(code_number, lengths, first_slot=0, format=0, bits=None):
    """Transmitted slots, numbered as the core numbers its strobes."""
    result = []
    for index, length in enumerate(lengths):
        plan = dict(code_number=code_number, slot_number=(first_slot + index) % 15,
                    format=format, S=length)
        if bits and index in bits:
            plan["bits"] = bits[index]
        result.append(plan)
    return result


def lines_of(x, slot_plans, sent=None):
    """Input lines (strobe, chip), the first sent[i] chips of slot i, strobe on chip 0."""
    lines = []
    position = 0
    for index, plan in enumerate(slot_plans):
        count = plan["S"] if sent is None else sent[index]
        for n in range(count):
            lines.append((n == 0, x[position + n]))
        position += plan["S"]
    return lines


def window_delays(offset, positions=(0, 2, 5)):
    """Channel delays that land on the given window positions."""
    return tuple(position - offset for position in positions)


def decision_tie(x, start, S, offset):
    """Antenna 1 repeats antenna 0 in one slot and is negated in its last symbol.

    h is then the same at both antennas, so the metric of the last symbol is
    exactly zero although its products are not, and the tie must decide bit 0.
    The pilot field must end at least two symbols before the slot does.
    """
    negated = S - SYMBOL - offset
    for n in range(S):
        i, q = (max(value, -channel.SAMPLE_LIMIT) for value in x[start + n][:2])
        sign = -1 if n >= negated else 1
        x[start + n] = (i, q, sign * i, sign * q)


def marginal_symbols(x, cfg):
    """Decided symbols whose bit changes when the products of their first chip are left out."""
    return [symbol for symbol, (z, first) in symbol_metrics(x, cfg).items() if (z < 0) != (z - first < 0)]


def require_marginal(x, cfg):
    """The slot holds a marginal decision, and the other bit changes its output."""
    symbols = marginal_symbols(x, cfg)
    if not symbols:
        raise SystemExit(f"slot {cfg['slot_number']} holds no decision that its first chip turns")
    result = process_slot(x, cfg)
    bits = list(result["bits"])
    for symbol in symbols:
        bits[symbol] ^= 1
    if process_slot(x, cfg, bits)["output"] == result["output"]:
        raise SystemExit(f"slot {cfg['slot_number']}: the other decision gives the same output")


def case(name, note, regs, slot_plans, scene, events=(), sent=None, clips=False, spacing=None):
    lines = lines_of(scene["x"], slot_plans, sent)
    return dict(name=name, note=note, regs=regs, lines=lines, events=list(events), clips=clips,
                spacing=spacing)


def build_cases():
    cases = []
    code = 0x2A51C3
    short = [512] * 3

    # Workload
    slot_plans = plans(code, [2560] * 3, format=0)
    scene = channel.scenario(slot_plans, 11, delays=(0, 1, 3), snr_db=8.0, interferer_db=20.0)
    cases.append(case("workload", "Three full slots, tap offset 1, interferer 20 dB over noise, LOADING at reset",
                      registers(code, offset=1, units=10, loading=None), slot_plans, scene))

    # Tap offsets
    for offset in range(6):
        slot_plans = plans(code + offset, short)
        scene = channel.scenario(slot_plans, 20 + offset, delays=window_delays(offset), snr_db=12.0)
        cases.append(case(f"offset_{offset}", f"Tap offset {offset}, paths on window positions 0, 2 and 5",
                          registers(code + offset, offset=offset), slot_plans, scene))

    # Identical antennas without loading
    slot_plans = plans(code, short)
    scene = channel.scenario(slot_plans, 30, snr_db=10.0, identical=True)
    cases.append(case("identical_antennas", "Both antennas carry the same samples, LOADING 0, raised pivots",
                      registers(code, loading=0), slot_plans, scene))

    # All-zero slot
    slot_plans = plans(code, short)
    scene = channel.scenario(slot_plans, 31, snr_db=10.0, zero_slots=(1,))
    cases.append(case("zero_slot", "Slot 1 of 3 is all zero and gives zero output",
                      registers(code), slot_plans, scene))

    # Strong interferer
    slot_plans = plans(code, short)
    scene = channel.scenario(slot_plans, 32, delays=(0, 1, 2), snr_db=3.0, interferer_db=30.0,
                             interferer_delays=(-1, 1))
    cases.append(case("interferer", "Interferer 30 dB over noise, raised pivots and saturated outputs",
                      registers(code, offset=1), slot_plans, scene))

    # Mid-frame start across the frame end
    slot_plans = plans(code, short, first_slot=13)
    scene = channel.scenario(slot_plans, 33, snr_db=10.0)
    cases.append(case("frame_offset", "FRAME_OFFSET 13, slot numbers 13, 14 and 0",
                      registers(code, frame_offset=13), slot_plans, scene))

    # Apply in mid-traffic: new code number and tap offset from slot 2
    new_code = 0x00F00D
    slot_plans = plans(code, [512] * 2) + plans(new_code, [512] * 2, first_slot=2)
    scene = channel.scenario(slot_plans, 34, delays=(0, 1, 2), snr_db=10.0)
    events = [(700, CODE_LO, new_code & 0xFFFF), (700, CODE_HI, new_code >> 16),
              (700, FORMAT, 3 << 4), (700, *APPLY)]
    cases.append(case("apply_code", "Apply in slot 1 of new code number and tap offset 3, taken at slot 2",
                      registers(code, offset=1), slot_plans, scene, events))

    # Slot length change in mid-traffic
    slot_plans = plans(code, [512] * 3 + [1024] * 2)
    scene = channel.scenario(slot_plans, 35, snr_db=10.0)
    events = [(1200, SLOT_LENGTH, 4), (1200, *APPLY)]
    cases.append(case("length_change", "S from 512 to 1024 at slot 3, which drops slot 2 and cuts slot 1",
                      registers(code), slot_plans, scene, events))

    # Strobe at a wrong count, then orphan words
    slot_plans = plans(code, [512] * 4)
    scene = channel.scenario(slot_plans, 38, snr_db=10.0)
    cases.append(case("length_error", "Slot 1 cut by a strobe after 300 chips, 40 orphan words at the end",
                      registers(code), slot_plans, scene, sent=[512, 300, 512, 0]))
    cases[-1]["lines"] += [(False, chip) for chip in scene["x"][1536:1576]]

    # Input stops after a slot
    slot_plans = plans(code, [512] * 2)
    scene = channel.scenario(slot_plans, 36, delays=(0, 1, 2), snr_db=10.0)
    cases.append(case("input_stop", "Input stops after chip 511 of slot 1, tap offset 0",
                      registers(code, offset=0), slot_plans, scene))

    # TPC change in symbol 9
    slot_plans = plans(code, [2560] * 2, bits={0: {8: 0, 9: 0}, 1: {8: 0, 9: 1}})
    scene = channel.scenario(slot_plans, 37, snr_db=10.0)
    cases.append(case("tpc_symbol9", "Full slots, TPC symbol 9 is 0 then 1, tap offset 0",
                      registers(code, offset=0, units=10), slot_plans, scene))

    # Slot formats 0 to 4, one slot each, with a decision tie in format 2
    sweep_length = 2048
    slot_plans = []
    events = []
    for format in range(5):
        slot_plans += plans(code, [sweep_length], first_slot=5 + format, format=format)
        if format > 0:
            line = sweep_length * (format - 1) + 1000
            events += [(line, FORMAT, (2 + format) % 6 << 4 | format), (line, *APPLY)]
    scene = channel.scenario(slot_plans, 39, delays=(0, 1, 3), snr_db=10.0)
    decision_tie(scene["x"], 2 * sweep_length, sweep_length, offset=4)
    cases.append(case("format_sweep", "Formats 0 to 4 at S = 2048, applied in mid-traffic, a decision tie in format 2",
                      registers(code, offset=2, units=8, frame_offset=5), slot_plans, scene, events))

    # Clipped outputs below the cap, with I or Q at 511, 512, -512 and -513.
    # Seed 281 gives each of the four values with the other part in range,
    # so a threshold that is one off changes the count.
    slot_plans = plans(code, short)
    scene = channel.scenario(slot_plans, 281, delays=(0, 1, 2), snr_db=3.0, interferer_db=28.0,
                             interferer_delays=(-1, 1))
    cases.append(case("saturation_count", "Interferer 28 dB, 97 clipped outputs, I or Q at 511, 512, -512 and -513",
                      registers(code, offset=1), slot_plans, scene, clips=True))

    # Clipped outputs past the cap, which is reached in slot 1
    slot_plans = plans(code, [512] * 2)
    scene = channel.scenario(slot_plans, 581, delays=(0, 1, 2), snr_db=3.0, interferer_db=31.0,
                             interferer_delays=(-1, 1))
    cases.append(case("saturation_cap", "Interferer 31 dB, 516 clipped outputs, SATURATIONS held at 0xFF",
                      registers(code, offset=1), slot_plans, scene, clips=True))

    # Flush at the last sum of a clipped output, which must not be counted.
    # Words alternately 19 and 20 cycles apart put every flush between two
    # sums, so this case is presented at 19 cycles, which brings the flush of
    # the strobe at line 1024 onto chip 52 of slot 0.
    slot_plans = plans(code, [512] * 2 + [1024])
    scene = channel.scenario(slot_plans, 75, delays=(0, 1, 2), snr_db=3.0, interferer_db=28.0,
                             interferer_delays=(-1, 1))
    events = [(700, SLOT_LENGTH, 4), (700, *APPLY)]
    cases.append(case("saturation_flush", "S to 1024 at slot 2, which drops slot 1 and cuts slot 0 at clipped chip 52",
                      registers(code, offset=1), slot_plans, scene, events, clips=True, spacing=19))

    return cases


# ----------------------------------------------------------------------------
# Cases at 24 cycles a chip
# ----------------------------------------------------------------------------

RATE_SPACING = 24

# One seed a slot, each giving a decision of symbol 5 that the products of
# chip 1,280 turn
MARGINAL_SEEDS = (1052, 1061, 1059)


def build_rate_cases():
    """Cases of the rate bench. The rate24 cases come exactly 24 cycles apart.

    The rate_alternate cases are presented 19 and 20 cycles apart
    alternately, as the cases of the testbench are. Only
    rate24_length_change depends on the spacing, because its flush cuts an
    output in progress at a chip that the input edges decide. The others give
    the same output at any spacing that keeps slots from queueing.
    """
    cases = []
    code = 0x2A51C3
    short = [512] * 3

    # Workload, the slots of the 75 MHz workload
    slot_plans = plans(code, [2560] * 3, format=0)
    scene = channel.scenario(slot_plans, 11, delays=(0, 1, 3), snr_db=8.0, interferer_db=20.0)
    cases.append(case("rate24_workload", "Three full slots, tap offset 1, interferer 20 dB over noise, LOADING at reset",
                      registers(code, offset=1, units=10, loading=None), slot_plans, scene,
                      spacing=RATE_SPACING))

    # Strong interferer
    slot_plans = plans(code, short)
    scene = channel.scenario(slot_plans, 147, delays=(0, 1, 3), snr_db=3.0, interferer_db=30.0,
                             interferer_delays=(-1, 2))
    cases.append(case("rate24_interferer", "Interferer 30 dB over noise, tap offset 2, a raised pivot, 338 clipped outputs",
                      registers(code, offset=2), slot_plans, scene, spacing=RATE_SPACING))

    # Shortened slots, then a shorter length in mid-traffic. The flush of the
    # strobe at line 2304 leaves 499 chips of slot 1 at this spacing, against
    # 322 with words 19 and 20 cycles apart.
    slot_plans = plans(code, [768] * 3 + [512] * 2)
    scene = channel.scenario(slot_plans, 135, snr_db=10.0)
    events = [(1700, SLOT_LENGTH, 2), (1700, *APPLY)]
    cases.append(case("rate24_length_change", "S from 768 to 512 at slot 3, which drops slot 2 and cuts slot 1",
                      registers(code, units=3), slot_plans, scene, events, spacing=RATE_SPACING))

    # Apply in mid-traffic: code number, tap offset, loading and frame offset
    new_code = 0x13579B
    slot_plans = plans(code, [512] * 2) + plans(new_code, [512] * 2, first_slot=14)
    scene = channel.scenario(slot_plans, 134, delays=(0, 1, 2), snr_db=10.0)
    events = [(700, CODE_LO, new_code & 0xFFFF), (700, CODE_HI, new_code >> 16),
              (700, FORMAT, 3 << 4), (700, LOADING, 0x0400), (700, FRAME_OFFSET, 12), (700, *APPLY)]
    cases.append(case("rate24_apply", "Apply in slot 1 of code, tap offset 3, LOADING and FRAME_OFFSET 12, slots 14 and 0",
                      registers(code, offset=1), slot_plans, scene, events, spacing=RATE_SPACING))

    # Clipped outputs below the cap, with raised pivots
    slot_plans = plans(code, short)
    scene = channel.scenario(slot_plans, 416, delays=(0, 1, 2), snr_db=3.0, interferer_db=27.0,
                             interferer_delays=(-1, 1))
    cases.append(case("rate24_saturation", "Interferer 27 dB, tap offset 2, 112 clipped outputs and 4 raised pivots",
                      registers(code, offset=2), slot_plans, scene, spacing=RATE_SPACING))

    # Marginal decisions. Each slot comes from a scene of its own, chosen so
    # that the first chip of symbol 5 decides its bit.
    marginal_code = 0xD90D9E
    slot_plans = plans(marginal_code, [1536] * 3, format=2)
    chips = []
    for plan, seed in zip(slot_plans, MARGINAL_SEEDS):
        slot_chips = channel.scenario([plan], seed, snr_db=6.0, interferer_db=30.0)["x"]
        require_marginal(slot_chips, dict(plan, offset=0, loading=stream.DEFAULT_LOADING))
        chips += slot_chips
    cases.append(case("rate24_marginal", "Format 2 at S = 1536, interferer 30 dB, symbol 5 turned by its first chip",
                      registers(marginal_code, format=2, offset=0, units=6), slot_plans, dict(x=chips),
                      spacing=RATE_SPACING))

    # Slot 13 cut after one chip by the strobe of slot 14, which needs the
    # longest code jump, then two full slots
    slot_plans = plans(code, [2560] * 3, first_slot=13)
    scene = channel.scenario(slot_plans, 151, snr_db=10.0)
    cases.append(case("rate_alternate_cut", "Slot 13 cut after one chip ahead of slot 14 at S = 2560, then 14 and 0",
                      registers(code, units=10, frame_offset=13), slot_plans, scene, sent=[1, 2560, 2560]))

    # Strobes on 15 consecutive words, each but the first at a wrong count,
    # the last one starting a full slot
    slot_plans = plans(code, [1536] * 16, format=3)
    scene = channel.scenario(slot_plans, 152, snr_db=10.0)
    cases.append(case("rate_alternate_strobes", "Strobes on 15 consecutive words at S = 1536, then slots 14 and 0",
                      registers(code, format=3, offset=4, units=6), slot_plans, scene,
                      sent=[1] * 14 + [1536] * 2))

    return cases


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def chip_word(strobe, chip):
    word = 0
    for index, value in enumerate(chip):
        word |= (value & 0xFF) << (8 * index)
    return int(strobe) << 32 | word


def output_word(first, i, q):
    return int(first) << 20 | (i & 0x3FF) << 10 | (q & 0x3FF)


def write_lines(path, values):
    with open(path, "w") as handle:
        handle.write("".join(value + "\n" for value in values))


def write_case(folder, item, result):
    os.makedirs(folder, exist_ok=True)
    for stale in ("events.hex", "status.hex", "clips.hex"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    write_lines(os.path.join(folder, "regs.hex"),
                [f"{address:02X}{value:04X}" for address, value in item["regs"]])
    write_lines(os.path.join(folder, "input.hex"),
                [f"{chip_word(strobe, chip):09X}" for strobe, chip in item["lines"]])
    write_lines(os.path.join(folder, "expect.hex"),
                [f"{output_word(first, i, q):06X}" for first, i, q, _ in result["output"]])
    if item["events"]:
        write_lines(os.path.join(folder, "events.hex"),
                    [f"{line:08X}{address:02X}{value:04X}" for line, address, value in item["events"]])
    if item["clips"]:
        write_lines(os.path.join(folder, "clips.hex"),
                    [f"{index:08X}" for index, clipped in enumerate(result["clipped"]) if clipped])

    status = dict(result["status"])
    status[CONTROL] = 0
    if not result["status_exact"]:
        del status[stream.CLAMPS], status[stream.SLOTS_OUT]
    write_lines(os.path.join(folder, "status.hex"),
                [f"{address:02X}{value:04X}" for address, value in sorted(status.items())])

    counts = [len(item["lines"]), len(result["output"]), len(item["regs"]), len(item["events"])]
    write_lines(os.path.join(folder, "counts.hex"), [f"{count:08X}" for count in counts])


def describe(item, result):
    slots = result["slots"]
    emitted = sum(1 for record in slots if record["emitted"])
    return dict(lines=len(item["lines"]), outputs=len(result["output"]),
                slots=f"{emitted} of {len(slots)}")


README_HEAD = """\
=====================
Testbench vectors
=====================

Every file in this folder is generated by ``model/gen_cases.py`` from the
reference model and must not be edited by hand. Run
``python3 model/gen_cases.py`` from the repository root to rewrite them.

1. Files
========

Each case folder holds the files listed in the next table. Every value is
hexadecimal, one to a line.

==============  =============================================================
File            Line
==============  =============================================================
``regs.hex``    Register write before the first chip, address and data
                (AADDDD), ending with the apply
``input.hex``   Input word, ``samp_slot`` in bit 32 and ``samp_data`` below
``events.hex``  Register write during traffic (IIIIIIIIAADDDD), issued when
                input line IIIIIIII is presented
``expect.hex``  Equalized chip in output order, ``eq_slot`` in bit 20,
                ``eq_i`` in bits 19:10 and ``eq_q`` in bits 9:0
``status.hex``  Register value after the run (AADDDD)
``counts.hex``  Lines of input, expect, regs and events, in that order
``clips.hex``   Line of ``expect.hex`` of each output whose I or Q value
                was clipped (IIIIIIII), only in the ``saturation_count``,
                ``saturation_cap`` and ``saturation_flush`` cases
==============  =============================================================

Every case starts from a core reset. The expected values assume that input
words are presented 19 and 20 cycles apart alternately, 19 first, from line
0 on, and that an apply written with an event is taken at the first strobe
at least 8 lines later. The words of ``saturation_flush`` are presented
exactly 19 cycles apart instead. Only ``length_change`` and
``saturation_flush`` depend on the spacing, because their flushes cut an
output in progress. With the alternating spacing a flush never reaches the
FIR in the cycle in which the sum of an output is complete, so only the
fixed spacing lets the flush of ``saturation_flush`` meet the sum of a
clipped output, which SATURATIONS must not count. Every case except
``workload`` writes LOADING, so only ``workload`` checks its reset value.
``clips.hex`` lets a testbench bound SATURATIONS when it reads the register
during traffic.

2. Cases
========

The cases are listed in the next table. Slots counts the slots that give
output against the whole slots received.

"""


def readme(rows):
    header = ["Case", "Covers", "Lines", "Outputs", "Slots"]
    cells = [header] + [[f"``{name}``", note, str(info["lines"]), str(info["outputs"]), info["slots"]]
                        for name, note, info in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip()

    table = [rule, line(header), rule] + [line(row) for row in cells[1:]] + [rule]
    return README_HEAD + "\n".join(table) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", default=CASES_DIR)
    arguments = parser.parse_args()

    rows = []
    cases = [(item, True) for item in build_cases()] + [(item, False) for item in build_rate_cases()]
    for item, listed in cases:
        if arguments.names and item["name"] not in arguments.names:
            continue
        edges = None
        if item["spacing"]:
            edges = [item["spacing"] * line for line in range(len(item["lines"]))]
        result = stream.run_stream(item["regs"], item["lines"], item["events"], edges)
        write_case(os.path.join(arguments.out, item["name"]), item, result)
        info = describe(item, result)
        # The folder's table keeps to the cases of the testbench, and the
        # rate cases are listed with the bench that plays them
        if listed:
            rows.append((item["name"], item["note"], info))
        print(f"{item['name']:<22} {info['lines']:6d} lines {info['outputs']:6d} outputs  slots {info['slots']}")

    if not arguments.names:
        with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
            handle.write(readme(rows))


if __name__ == "__main__":
    main()
