#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_invariants.py : solver input ranges over every case
# ----------------------------------------------------------------------------

import argparse
import copy
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, ROOT)

import gen_cases                                          # noqa: E402
from roughy import stream                                 # noqa: E402
from roughy.solver import nb                              # noqa: E402
from tests.units.solver import run_solver_bench as unit   # noqa: E402

# The scan picks 33 for a correlation of 2^32 or more, and the proof of the
# pivot floor assumes a bound below 2^46. The bound is argued below 2^44.
CORRELATION_BITS = 32
BOUND_BITS       = 44
ASSUMED_BITS     = 46
DIAGONALS        = (0, 2)

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------


def slot_records():
    """(case, slot index, correlations, pivot bounds) of each solved slot."""
    records = []
    for item in gen_cases.build_cases() + gen_cases.build_rate_cases():
        edges = None
        if item["spacing"]:
            edges = [item["spacing"] * line for line in range(len(item["lines"]))]
        result = stream.run_stream(item["regs"], item["lines"], item["events"], edges)
        for index, slot in enumerate(result["slots"]):
            solution = slot["result"]
            bounds = [pivot["bound"] for pivot in solution["pivots"]]
            records.append(dict(case=item["name"], slot=index, corr=solution["corr"], bounds=bounds))
    return records


def unit_records(seed):
    """The solver bench's cases. They drive the solver directly, two of them
    outside the slot invariants on purpose, so only the pivot bound applies."""
    records = []
    for name, corr, h, loading, units, _ in unit.build_cases(seed):
        h_re = [[h[2 * j + a][0] for j in range(6)] for a in range(2)]
        h_im = [[h[2 * j + a][1] for j in range(6)] for a in range(2)]
        solution = unit.reference.solve(corr, (h_re, h_im), {"loading": loading, "S": 256 * units})
        bounds = [pivot["bound"] for pivot in solution["pivots"]]
        records.append(dict(case=f"unit:{name}", slot=0, corr=None, bounds=bounds))
    return records


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def faults(record):
    """Broken invariants of one record, as text."""
    result = []
    corr = record["corr"]
    if corr is not None:
        for index in DIAGONALS:
            if corr[index][1] != 0:
                result.append(f"imaginary part of correlation {index} is {corr[index][1]}")
        widest = max(nb(part) for pair in corr for part in pair)
        if widest > CORRELATION_BITS:
            result.append(f"a correlation needs {widest} bits, above {CORRELATION_BITS}")
    bound = max(record["bounds"])
    if bound >> BOUND_BITS:
        result.append(f"pivot bound {bound:#x} reaches 2^{BOUND_BITS}")
    return result


def summary(records):
    slots = [record for record in records if record["corr"] is not None]
    largest = max(abs(part) for record in slots for pair in record["corr"] for part in pair)
    widest = max(nb(part) for record in slots for pair in record["corr"] for part in pair)
    bound = max(max(record["bounds"]) for record in records)
    slot_bound = max(max(record["bounds"]) for record in slots)
    print(f"slots {len(slots)}  solver cases {len(records) - len(slots)}")
    print(f"largest correlation part {largest} ({largest / 2 ** CORRELATION_BITS:.3f} of 2^{CORRELATION_BITS}), "
          f"{widest} bits, margin {CORRELATION_BITS - widest} bits")
    print(f"largest pivot bound {bound} ({bound.bit_length()} bits), "
          f"margin {BOUND_BITS - bound.bit_length()} bits to 2^{BOUND_BITS}, "
          f"{ASSUMED_BITS - bound.bit_length()} to the assumed 2^{ASSUMED_BITS}; "
          f"in slots {slot_bound.bit_length()} bits")


def check(records):
    failed = 0
    for record in records:
        for text in faults(record):
            print(f"FAIL {record['case']} slot {record['slot']}: {text}")
            failed += 1
    return failed


# ----------------------------------------------------------------------------
# Broken by hand
# ----------------------------------------------------------------------------


def self_test(records):
    """Each invariant, broken by hand in a copy of the workload's first slot,
    must fail, and the slot as it stands must pass."""
    clean = next(record for record in records if record["case"] == "workload")
    broken = {}
    broken["imaginary_diagonal"] = copy.deepcopy(clean)
    broken["imaginary_diagonal"]["corr"][2] = (clean["corr"][2][0], 1)
    broken["correlation_2_32"] = copy.deepcopy(clean)
    broken["correlation_2_32"]["corr"][7] = (1 << CORRELATION_BITS, clean["corr"][7][1])
    broken["pivot_bound"] = copy.deepcopy(clean)
    broken["pivot_bound"]["bounds"][5] = 1 << BOUND_BITS

    ok = not faults(clean)
    print(f"{'clean':20s} {'pass' if ok else 'FAIL'}")
    for name, record in broken.items():
        caught = bool(faults(record))
        print(f"{name:20s} {'caught' if caught else 'MISSED'}")
        ok = ok and caught
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1, help="seed of the solver bench's cases")
    parser.add_argument("--self-test", action="store_true", help="break each invariant by hand")
    args = parser.parse_args()

    records = slot_records()
    if not records:
        sys.exit("check_invariants: no slot solved")
    if args.self_test:
        sys.exit(0 if self_test(records) else 1)

    records += unit_records(args.seed)
    failed = check(records)
    summary(records)
    print("invariants", "FAIL" if failed else "pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
