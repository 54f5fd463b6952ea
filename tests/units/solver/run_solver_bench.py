#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_solver_bench.py : solver unit bench against the reference model
# ----------------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.roughy import solver as reference  # noqa: E402

SOURCES = [
    "rtl/roughy_irc_pkg.sv",
    "tests/units/clock_gate_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/reciprocal_sqrt.sv",
    "rtl/solver_ram.sv",
    "rtl/solver.sv",
    "tests/units/solver/solver_tb.sv",
]
MACRO = "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
CYCLE_LIMIT = 3150

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def correlations(residual):
    """The 23 correlations of a 2 x S residual over even chips."""
    length = residual.shape[1]

    def lag(m, a, b):
        n = np.arange(max(m, 0) + (m % 2), length, 2) if m % 2 else np.arange(m, length, 2)
        return np.sum(residual[a, n] * np.conj(residual[b, n - m]))

    values = [lag(0, 0, 0), lag(0, 0, 1), lag(0, 1, 1)]
    for m in range(1, 6):
        for a in range(2):
            for b in range(2):
                values.append(lag(m, a, b))
    return [(int(round(v.real)), int(round(v.imag))) for v in values]


def residual_case(rng, length, interferer_db, identical=False, noise=8.0):
    chips = length + 8
    signal = (rng.normal(size=(2, chips)) + 1j * rng.normal(size=(2, chips))) * noise / np.sqrt(2)
    if identical:
        signal[1] = signal[0]
    if interferer_db is not None:
        source = (rng.normal(size=chips) + 1j * rng.normal(size=chips)) * noise * 10 ** (interferer_db / 20) / np.sqrt(2)
        for a in range(2):
            taps = rng.normal(size=3) + 1j * rng.normal(size=3)
            signal[a] += np.convolve(source, taps)[:chips] / np.sqrt(3)
    residual = np.round(4 * signal[:, 8:])
    residual = np.clip(residual.real, -2048, 2047) + 1j * np.clip(residual.imag, -2048, 2047)
    return correlations(residual)


def random_h(rng, scale, identical=False):
    values = (rng.normal(size=12) + 1j * rng.normal(size=12)) * scale
    if identical:
        values[1::2] = values[0::2]
    values = np.clip(np.round(values.real), -32768, 32767) + 1j * np.clip(np.round(values.imag), -32768, 32767)
    return [(int(v.real), int(v.imag)) for v in values]


def review_case():
    """Narrowband interferer on antenna 0, lags alternating 1.00 and 1.02."""
    unit = 1 << 30
    values = [(unit, 0), (0, 0), (unit, 0)]
    for m in range(1, 6):
        lag = int(unit * (1.02 if m % 2 else 1.00))
        values += [(lag, 0), (0, 0), (0, 0), (0, 0)]
    return values


def diagonal_imaginary_case(rng):
    """Small correlations, with large imaginary parts on R0(0,0) and R0(1,1).

    A lane forms the diagonals as e conj(e), so their imaginary parts are
    zero and the normalization scan leaves them out. Here they are set far
    above every other value, so that a scan that took them in would choose
    another exponent."""
    values = [(int(v), int(w)) for v, w in rng.integers(-(1 << 20), 1 << 20, size=(23, 2))]
    values[0] = (abs(values[0][0]) + (1 << 21), 1 << 30)
    values[2] = (abs(values[2][0]) + (1 << 21), -(1 << 30))
    return values


def bit_32_case(rng):
    """The largest correlation has bit 32 as its highest bit, just above the
    2^32 that the bound on residual power keeps every slot below."""
    values = [(int(v), int(w)) for v, w in rng.integers(-(1 << 31), 1 << 31, size=(23, 2))]
    values[0] = ((1 << 32) + (1 << 31), 0)
    values[2] = ((1 << 32) + (1 << 30), 0)
    return values


def build_cases(seed):
    rng = np.random.default_rng(seed)
    cases = []
    cases.append(("all_zero", [(0, 0)] * 23, [(0, 0)] * 12, 0, 10, 0))
    cases.append(("zero_bank_with_h", [(0, 0)] * 23, random_h(rng, 300), 64, 10, 1))
    cases.append(("identical_zero_loading", residual_case(rng, 2560, None, identical=True), random_h(rng, 300, identical=True), 0, 10, 0))
    cases.append(("interferer_30db", residual_case(rng, 2560, 30), random_h(rng, 300), 64, 10, 1))
    cases.append(("interferer_45db", residual_case(rng, 2560, 45, noise=1.0), random_h(rng, 2000), 0, 10, 0))
    cases.append(("review_case_1", review_case(), random_h(rng, 300), 66, 10, 1))
    cases.append(("short_slot", residual_case(rng, 512, 10), random_h(rng, 100), 300, 2, 0))
    cases.append(("tiny_values", [(int(v), int(w)) for v, w in rng.integers(-40, 40, size=(23, 2))], random_h(rng, 3), 1000, 7, 1))
    for index in range(6):
        corr = [(int(v), int(w)) for v, w in rng.integers(-(1 << 35), 1 << 35, size=(23, 2))]
        cases.append((f"random_{index}", corr, random_h(rng, 10000), int(rng.integers(0, 65536)), int(rng.integers(2, 11)), index % 2))
    # Inputs that no slot at the ports produces, for the scan's own rules
    cases.append(("diagonal_imaginary", diagonal_imaginary_case(rng), random_h(rng, 300), 64, 10, 0))
    cases.append(("bit_32", bit_32_case(rng), random_h(rng, 300), 64, 10, 1))
    return cases


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------


def write_case(path, corr, h, loading, units, bank):
    lines = [f"{v[0] & (2**36 - 1):09x}" for v in corr]
    lines += [f"{v[1] & (2**36 - 1):09x}" for v in corr]
    lines += [f"{v[0] & 0xFFFF:04x}" for v in h]
    lines += [f"{v[1] & 0xFFFF:04x}" for v in h]
    lines += [f"{loading:04x}", f"{units:x}", f"{bank:x}"]
    path.write_text("\n".join(lines) + "\n")


def build(work, pdk_root, rtl):
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-STMTDLY", "-Wno-TIMESCALEMOD", "--top-module", "solver_tb", "-Mdir", str(work / "obj")]
    command += [str(rtl / s[len("rtl/"):]) if s.startswith("rtl/") else str(ROOT / s) for s in SOURCES]
    command += [str(pathlib.Path(pdk_root) / MACRO)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return work / "obj" / "Vsolver_tb"


def parse(path):
    result = {"words": {}, "port": {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] in ("cycles", "clamps"):
            result[fields[0]] = int(fields[1])
        elif fields[0] == "word":
            result["words"][int(fields[1])] = int(fields[2], 16)
        elif fields[0] == "port":
            result["port"][int(fields[1])] = int(fields[2], 16)
        else:
            raise ValueError(f"unparsed line: {line}")
    for key in ("cycles", "clamps"):
        if key not in result:
            raise ValueError(f"missing {key}")
    if len(result["words"]) != 256 or len(result["port"]) != 13:
        raise ValueError("incomplete memory dump")
    return result


def check(name, corr, h, loading, units, bank, result):
    h_re = [[h[2 * j + a][0] for j in range(6)] for a in range(2)]
    h_im = [[h[2 * j + a][1] for j in range(6)] for a in range(2)]
    expect = reference.solve(corr, (h_re, h_im), {"loading": loading, "S": 256 * units})
    errors = []
    for address, word in sorted(expect["memory"].items()):
        if result["words"][address] != word:
            errors.append(f"word {address}: rtl {result['words'][address]:08x} model {word:08x}")
    for address in range(240, 253):
        if result["port"][address] != expect["memory"][address]:
            errors.append(f"port {address}: rtl {result['port'][address]:08x} model {expect['memory'][address]:08x}")
    if result["clamps"] != expect["clamps"]:
        errors.append(f"clamps: rtl {result['clamps']} model {expect['clamps']}")
    if result["cycles"] > CYCLE_LIMIT:
        errors.append(f"cycles {result['cycles']} above {CYCLE_LIMIT}")
    status = "pass" if not errors else "FAIL"
    print(f"{name:24s} {status}  cycles {result['cycles']:5d}  clamps {result['clamps']:2d}  "
          f"out_shift {expect['out_shift']:2d}")
    for line in errors[:8]:
        print(f"    {line}")
    return not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "solver" / "bench"))
    parser.add_argument("--pdk-root", default="/opt/pdk")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL, for a faulty copy")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work, args.pdk_root, pathlib.Path(args.rtl))

    passed = True
    for name, corr, h, loading, units, bank in build_cases(args.seed):
        case_path = work / f"{name}.hex"
        result_path = work / f"{name}.out"
        result_path.unlink(missing_ok=True)
        write_case(case_path, corr, h, loading, units, bank)
        run = subprocess.run([str(binary), f"+case={case_path}", f"+result={result_path}"],
                             capture_output=True, text=True, timeout=120)
        if "BENCH FAIL" in run.stdout or not result_path.exists():
            print(f"{name:24s} FAIL  no result")
            passed = False
            continue
        passed &= check(name, corr, h, loading, units, bank, parse(result_path))

    print("BENCH PASS" if passed else "BENCH FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
