#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sinr_study.py : output SINR against the loading factor
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from roughy import channel                              # noqa: E402
from roughy.arith import TAPS, WEIGHTS, samples, shifted  # noqa: E402
from roughy.covariance import correlations, matrix      # noqa: E402
from roughy.estimator import estimate                   # noqa: E402
from roughy.fir import equalize                         # noqa: E402
from roughy.residual import residual_arrays             # noqa: E402
from roughy.solver import solve                         # noqa: E402

# ----------------------------------------------------------------------------
# Study settings
# ----------------------------------------------------------------------------

LOADINGS       = [0, 16, 64, 128, 256, 512, 1024, 2048, 4096]
DROPS          = 48
SLOTS_PER_DROP = 5
SLOT_LENGTH    = 2560
CODE_NUMBER    = 0x1C2D3
USER_SNR_DB    = 0.0
INTERFERER_DB  = (20.0, 30.0)
OFFSET         = 1
SEED           = 2026


def sinr(output, reference):
    """Power ratio of the part of output along reference to the rest."""
    gain = np.vdot(reference, output) / np.vdot(reference, reference)
    error = output - gain * reference
    return abs(gain) ** 2 * np.vdot(reference, reference).real, np.vdot(error, error).real


def window_vectors(x, offset):
    """Window vector of each output chip, index i = 2j + a, as complex rows."""
    x_re, x_im = samples(x)
    signal = x_re + 1j * x_im
    vectors = np.zeros((signal.shape[1], WEIGHTS), dtype=complex)
    for j in range(TAPS):
        for antenna in range(2):
            moved = shifted(signal[antenna:antenna + 1], j - offset)[0]
            vectors[:, 2 * j + antenna] = moved
    return vectors


def float_weights(covariance, h, loading):
    """MMSE-IRC weights R^-1 h in floating point, with diagonal loading."""
    diagonal = np.real(np.trace(covariance)) / WEIGHTS
    loaded = covariance + loading / 65536 * diagonal * np.eye(WEIGHTS)
    return np.linalg.solve(loaded, h)


def study_slot(x, reference, cfg, loadings):
    """Signal and error power per method for one slot."""
    h_re, h_im, bits = estimate(x, cfg)
    e_re, e_im = residual_arrays(x, (h_re, h_im), bits, cfg)
    corr = correlations(e_re, e_im, cfg["S"])
    h = (np.asarray(h_re) + 1j * np.asarray(h_im)).T.reshape(WEIGHTS)
    vectors = window_vectors(x, cfg["offset"])

    # Full-rate covariance over every chip, for the floating-point bound
    residual_vectors = window_vectors(list(zip(e_re[0], e_im[0], e_re[1], e_im[1])), 0)
    full = residual_vectors.T @ residual_vectors.conj()

    results = {}
    even = matrix(corr)
    for loading in loadings:
        solution = solve(corr, (h_re, h_im), dict(cfg, loading=loading))
        output = np.array(equalize(x, solution["weights"], solution["out_shift"], cfg))
        results[("exact", loading)] = sinr(output[:, 0] + 1j * output[:, 1], reference)
        results[("clamps", loading)] = solution["clamps"]
        results[("saturated", loading)] = float(np.mean(np.abs(output).max(axis=1) >= 511))
        weights = float_weights(even, h, loading)
        results[("float", loading)] = sinr(vectors @ weights.conj(), reference)
    results["full"] = sinr(vectors @ float_weights(full, h, 0).conj(), reference)
    results["mrc"] = sinr(vectors @ h.conj(), reference)
    return results


def run(interferer_db, drops=DROPS, loadings=LOADINGS, seed=SEED):
    """Per-slot output SINR for every method, over independent channel drops."""
    per_slot = {}
    for drop in range(drops):
        plans = [dict(code_number=CODE_NUMBER, slot_number=index, format=0, S=SLOT_LENGTH)
                 for index in range(SLOTS_PER_DROP)]
        scene = channel.scenario(plans, seed + drop, delays=(0, 1, 3), snr_db=USER_SNR_DB,
                                 interferer_db=interferer_db, interferer_delays=(-1, 0, 2))
        for index, plan in enumerate(plans):
            first = index * SLOT_LENGTH
            cfg = dict(plan, offset=OFFSET)
            x = scene["x"][first:first + SLOT_LENGTH]
            reference = scene["chips"][first:first + SLOT_LENGTH]
            for key, value in study_slot(x, reference, cfg, loadings).items():
                per_slot.setdefault(key, []).append(value)
    return per_slot


def decibels(pair):
    return 10 * np.log10(pair[0] / pair[1])


def mean_decibels(values):
    return float(np.mean([decibels(pair) for pair in values]))


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [f"{row[0]:<{widths[0]}}"] + [f"{text:>{width}}" for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def table(results, loadings=LOADINGS):
    """Loading table and reference table, as reStructuredText."""
    levels = sorted(results)
    header = ["LOADING", "Factor"]
    for level in levels:
        header += [f"Exact {level:.0f}", f"Float {level:.0f}", f"Clamps {level:.0f}", f"Saturated {level:.0f}"]
    rows = []
    for loading in loadings:
        row = [str(loading), f"2^{np.log2(loading) - 16:.0f}" if loading else "0"]
        for level in levels:
            per_slot = results[level]
            row += [f"{mean_decibels(per_slot[('exact', loading)]):.2f}",
                    f"{mean_decibels(per_slot[('float', loading)]):.2f}",
                    f"{np.mean(per_slot[('clamps', loading)]):.2f}",
                    f"{100 * np.mean(per_slot[('saturated', loading)]):.1f}%"]
        rows.append(row)

    references = []
    for key, label in (("full", "Floating point, every chip, no loading"),
                       ("mrc", "Maximum ratio combining")):
        references.append([label] + [f"{mean_decibels(results[level][key]):.2f}" for level in levels])
    reference_header = ["Method"] + [f"Interferer {level:.0f} dB" for level in levels]
    return rst_table(header, rows) + "\n\n" + rst_table(reference_header, references)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drops", type=int, default=DROPS)
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    results = {level: run(level, arguments.drops, seed=arguments.seed) for level in INTERFERER_DB}
    print(table(results))


if __name__ == "__main__":
    main()
