#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from roughy import channel, code, covariance, estimator, fir, pilots, residual, solver, stream  # noqa: E402
from roughy.arith import rnd, sat                                                          # noqa: E402
from roughy.slot import process_slot                                                       # noqa: E402


def config(**changes):
    cfg = dict(code_number=0x123456, slot_number=4, format=0, offset=2, S=512, loading=256)
    cfg.update(changes)
    return cfg


def random_chips(seed, length, limit=100):
    rng = np.random.default_rng(seed)
    return [tuple(row) for row in rng.integers(-limit, limit + 1, (length, 4)).tolist()]


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def test_rounding():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(7, 0) == 7
    assert sat(600, 10) == 511
    assert sat(-600, 10) == -512
    assert list(rnd(np.array([5, -5]), 1)) == [3, -2]


# ----------------------------------------------------------------------------
# Long scrambling code
# ----------------------------------------------------------------------------

def test_code_shift_masks_short():
    for taps, polynomial in ((code.X_TAPS, code.X_POLYNOMIAL), (code.Y_TAPS, code.Y_POLYNOMIAL)):
        initial = [1, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1, 1, 1]
        bits = code.run_register(initial, taps, 3100)
        mask = code.shift_mask(3000, polynomial)
        assert np.array_equal(code.masked(bits, mask, 100), bits[3000:3100])


def test_code_second_sequence_shift():
    length = code.SECOND_SHIFT + 64
    x_bits = code.run_register([1, 1, 0, 1] + [0] * 20 + [1], code.X_TAPS, length)
    y_bits = code.run_register([1] * 25, code.Y_TAPS, length)
    shifted_x = code.masked(x_bits, code.X_SECOND_MASK, 64)
    shifted_y = code.masked(y_bits, code.Y_SECOND_MASK, 64)
    assert np.array_equal(shifted_x, x_bits[code.SECOND_SHIFT:length])
    assert np.array_equal(shifted_y, y_bits[code.SECOND_SHIFT:length])


def test_code_number_zero_start():
    # x holds zeros but for x(24), y holds ones, so c1 is -1 for 24 chips
    c_re, _ = code.long_code(0, 0, 512)
    assert c_re[:24] == [-1] * 24
    assert c_re[24] == 1


def test_code_complex_structure():
    c_re, c_im = code.long_code(0x00ABCD, 3, 512)
    for even in range(0, 512, 2):
        assert c_re[even] * c_im[even] == -c_re[even + 1] * c_im[even + 1]
    assert set(c_re) == {-1, 1} and set(c_im) == {-1, 1}


def test_code_slot_jump():
    whole_re, whole_im = code.long_code(77, 0, 512 * 15)
    part_re, part_im = code.long_code(77, 6, 512)
    assert part_re == whole_re[6 * 512:7 * 512]
    assert part_im == whole_im[6 * 512:7 * 512]


# ----------------------------------------------------------------------------
# Estimator, residuals and correlations
# ----------------------------------------------------------------------------

def dpcch_only(cfg, gains):
    """Noise-free DPCCH through integer taps {delay: (g0, g1)}."""
    bits = pilots.pilot_bits(cfg["format"], cfg["slot_number"]) + [1, 0, 0, 1]
    d_re, d_im = estimator.dpcch_chips(bits, cfg)
    d = d_re + 1j * d_im
    x = np.zeros((2, cfg["S"]), dtype=complex)
    for delay, pair in gains.items():
        moved = np.zeros(cfg["S"], dtype=complex)
        moved[max(delay, 0):cfg["S"] + min(delay, 0)] = d[max(-delay, 0):cfg["S"] - max(delay, 0)]
        for antenna in range(2):
            x[antenna] += pair[antenna] * moved
    chips = np.stack([x[0].real, x[0].imag, x[1].real, x[1].imag], axis=1).astype(int)
    return [tuple(row) for row in chips.tolist()], bits


def test_estimate_single_path():
    cfg = config(S=2560, offset=2)
    x, bits = dpcch_only(cfg, {1: (10, -6)})
    h_re, h_im, decided = estimator.estimate(x, cfg)
    assert decided == bits
    assert abs(h_re[0][3] - 640) <= 10 and abs(h_re[1][3] + 384) <= 10
    for antenna in range(2):
        for k in range(6):
            if k != 3:
                assert abs(h_re[antenna][k]) < 40 and abs(h_im[antenna][k]) < 40


def test_symbol_metrics():
    cfg = config(S=2560, format=2, offset=3)
    x = random_chips(41, cfg["S"])
    h_re, h_im, decided = estimator.estimate(x, cfg)
    metrics = estimator.symbol_metrics(x, cfg)
    assert sorted(metrics) == list(range(5, 10))
    for symbol, (z, _) in metrics.items():
        assert decided[symbol] == (1 if z < 0 else 0)

    # The first chip's part from the products themselves
    product_re, product_im = estimator.despread(x, cfg)
    first = sum(h_re[a][k] * int(product_re[a, k, 1792]) + h_im[a][k] * int(product_im[a, k, 1792])
                for a in range(2) for k in range(6))
    assert metrics[7][1] == first


def test_process_slot_given_bits():
    cfg = config(S=512)
    x = random_chips(42, cfg["S"])
    result = process_slot(x, cfg)
    assert process_slot(x, cfg, result["bits"])["output"] == result["output"]
    other = list(result["bits"])
    other[0] ^= 1
    changed = process_slot(x, cfg, other)
    assert changed["bits"] == other and changed["output"] != result["output"]


def test_residual_removes_dpcch():
    cfg = config(S=2560, offset=0)
    x, bits = dpcch_only(cfg, {0: (20, 12)})
    h_re, h_im, decided = estimator.estimate(x, cfg)
    e_re, e_im = residual.residual_arrays(x, (h_re, h_im), decided, cfg)
    assert np.max(np.abs(e_re)) <= 20 and np.max(np.abs(e_im)) <= 20


def test_correlations_against_loops():
    rng = np.random.default_rng(5)
    S = 64
    e_re = rng.integers(-2048, 2048, (2, S))
    e_im = rng.integers(-2048, 2048, (2, S))
    result = covariance.correlations(e_re, e_im, S)
    e = e_re + 1j * e_im
    for index, (lag, a, b) in enumerate(covariance.correlation_terms()):
        total = sum(e[a, n] * np.conj(e[b, n - lag]) for n in range(0, S, 2) if n >= lag)
        assert result[index] == (int(total.real), int(total.imag))


def test_matrix_hermitian():
    rng = np.random.default_rng(6)
    e_re = rng.integers(-500, 500, (2, 256))
    e_im = rng.integers(-500, 500, (2, 256))
    full = covariance.matrix(covariance.correlations(e_re, e_im, 256))
    assert np.allclose(full, full.conj().T)


# ----------------------------------------------------------------------------
# FIR
# ----------------------------------------------------------------------------

def test_fir_against_loops():
    cfg = config(S=512, offset=4)
    x = random_chips(7, 512)
    rng = np.random.default_rng(8)
    weights = [tuple(pair) for pair in rng.integers(-32768, 32768, (12, 2)).tolist()]
    output = fir.equalize(x, weights, 12, cfg)
    for k in (0, 1, 3, 250, 508, 511):
        acc = 0
        for j in range(6):
            c = k - cfg["offset"] + j
            if 0 <= c < 512:
                for antenna in range(2):
                    w = complex(*weights[2 * j + antenna])
                    acc += np.conj(w) * complex(x[c][2 * antenna], x[c][2 * antenna + 1])
        expected = (sat(rnd(int(acc.real), 12), 10), sat(rnd(int(acc.imag), 12), 10))
        assert output[k] == expected


def test_fir_clipping_threshold():
    sums = (np.array([511, 512, -512, -513, 0, 0, 0, 0, 900, 5]),
            np.array([0, 0, 0, 0, 511, 512, -512, -513, -900, 5]))
    assert fir.clipped(sums) == [False, True, False, True, False, True, False, True, True, False]
    assert fir.saturated(sums)[1] == (511, 0) and fir.saturated(sums)[3] == (-512, 0)


def test_fir_clipped_outputs():
    cfg = config(S=512, offset=2)
    x = random_chips(9, 512, limit=127)
    rng = np.random.default_rng(10)
    weights = [tuple(pair) for pair in rng.integers(-32768, 32768, (12, 2)).tolist()]
    sums = fir.filtered(x, weights, 14, cfg)
    flags = fir.clipped(sums)
    assert 0 < sum(flags) < 512
    for k, (i, q) in enumerate(fir.equalize(x, weights, 14, cfg)):
        exact = (int(sums[0][k]), int(sums[1][k]))
        assert flags[k] == ((i, q) != exact)


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def test_reciprocal_sqrt_accuracy():
    for z in (1 << 12, 5000, 123456789, (1 << 60) - 1):
        recip, e = solver.reciprocal_sqrt(z, 0)
        assert abs(recip * 2.0 ** -(25 + e) * np.sqrt(z) - 1) < 2.3e-5
    assert solver.SEED[16:24] == [504, 490, 476, 464, 452, 442, 432, 422]
    assert solver.SEED[56:64] == [272, 270, 268, 266, 263, 261, 259, 257]


def lag_correlations(lags_00, lags_11, scale=1 << 30):
    corr = [(0, 0)] * 23
    corr[0] = (int(lags_00[0] * scale), 0)
    corr[2] = (int(lags_11[0] * scale), 0)
    for lag in range(1, 6):
        corr[covariance.correlation_index(lag, 0, 0)] = (int(lags_00[lag] * scale), 0)
        corr[covariance.correlation_index(lag, 1, 1)] = (int(lags_11[lag] * scale), 0)
    return corr


def test_factor_reproduces_matrix():
    corr = lag_correlations([1, 0.5, 0.25, 0.1, 0.05, 0.0], [1, -0.3, 0.1, 0, 0, 0])
    normal, s = solver.normalized_correlations(corr)
    matrix, lam, bound_bits = solver.loaded_matrix(normal, 256)
    lower, pivots, clamps, _ = solver.factor(matrix, lam, bound_bits)
    assert clamps == 0
    full = np.zeros((12, 12), dtype=complex)
    for i in range(12):
        full[i, i] = np.sqrt(pivots[i]["value"])
        for k in range(i):
            full[i, k] = complex(*lower[i, k])
    product = full @ full.conj().T
    for (i, j), value in matrix.items():
        assert abs(product[i, j] - complex(*value)) < 2e-4 * (1 << 28)


def test_bounded_pivot_narrowband_interferer():
    # Even-chip lags of 1.00 and 1.02 make the matrix indefinite
    corr = lag_correlations([1, 1.02, 1, 1.02, 1, 1.02], [1, 0, 0, 0, 0, 0])
    result = solver.solve(corr, ([[40] * 6, [10] * 6], [[0] * 6, [5] * 6]), config(loading=66))
    assert any(pivot["diagonal"] < 0 for pivot in result["pivots"])
    largest = max(max(abs(re), abs(im)) for re, im in result["lower"].values())
    assert largest < 32767


def test_solver_zero_slot():
    cfg = config(loading=0)
    result = solver.solve([(0, 0)] * 23, ([[0] * 6] * 2, [[0] * 6] * 2), cfg)
    assert result["weights"] == [(0, 0)] * 12
    assert 1 <= result["out_shift"] <= 31


def test_solver_identical_antennas():
    cfg = config(loading=0, S=512)
    plan = [dict(code_number=cfg["code_number"], slot_number=4, format=0, S=512)]
    scene = channel.scenario(plan, 3, snr_db=10.0, identical=True)
    result = process_slot(scene["x"], cfg)
    assert result["clamps"] >= 1
    for w_re, w_im in result["weights"]:
        assert -32768 <= w_re <= 32767 and -32768 <= w_im <= 32767


def test_chain_tracks_float_solution():
    cfg = config(S=2560, offset=1, loading=256)
    plan = [dict(code_number=cfg["code_number"], slot_number=4, format=0, S=2560)]
    scene = channel.scenario(plan, 4, delays=(0, 2), snr_db=15.0, interferer_db=25.0)
    result = process_slot(scene["x"], cfg)
    output = np.array(result["output"])
    exact = output[:, 0] + 1j * output[:, 1]

    # Same correlations and loading solved in floating point
    h = (np.asarray(result["h_re"]) + 1j * np.asarray(result["h_im"])).T.reshape(12)
    full = covariance.matrix(result["corr"])
    loaded = full + cfg["loading"] / 65536 * np.trace(full).real / 12 * np.eye(12)
    weights = np.linalg.solve(loaded, h)
    x = np.array(scene["x"])
    signal = np.stack([x[:, 0] + 1j * x[:, 1], x[:, 2] + 1j * x[:, 3]])
    reference = np.zeros(2560, dtype=complex)
    for j in range(6):
        for antenna in range(2):
            moved = np.zeros(2560, dtype=complex)
            delay = j - cfg["offset"]
            if delay >= 0:
                moved[:2560 - delay] = signal[antenna, delay:]
            else:
                moved[-delay:] = signal[antenna, :2560 + delay]
            reference += np.conj(weights[2 * j + antenna]) * moved

    def decibels(y):
        chips = scene["chips"]
        gain = np.vdot(chips, y) / np.vdot(chips, chips)
        error = y - gain * chips
        return 10 * np.log10(abs(gain) ** 2 * np.vdot(chips, chips).real / np.vdot(error, error).real)

    assert decibels(exact) > decibels(reference) - 0.5
    rms = np.sqrt(np.mean(np.abs(exact) ** 2))
    assert 64 < rms < 256


# ----------------------------------------------------------------------------
# Stream, registers and timing
# ----------------------------------------------------------------------------

def fake_processor(chips, cfg):
    """Chip n of a slot is clipped when n is a multiple of 5."""
    return dict(output=[(cfg["slot_number"], n) for n in range(cfg["S"])], clamps=1,
                clipped=[n % 5 == 0 for n in range(cfg["S"])])


def words(count, strobes=()):
    return [(line in strobes, (0, 0, 0, 0)) for line in range(count)]


def test_register_refusals():
    registers = stream.Registers()
    registers.write(stream.FORMAT, 0x0065)
    registers.write(stream.SLOT_LENGTH, 11)
    registers.write(stream.FRAME_OFFSET, 15)
    registers.write(stream.CODE_HI, 0x1FF)
    shadow = registers.shadow
    assert shadow[stream.FORMAT] == 0x0050 and shadow[stream.SLOT_LENGTH] == 10
    assert shadow[stream.FRAME_OFFSET] == 0 and shadow[stream.CODE_HI] == 0xFF


def test_stream_numbering_and_errors():
    regs = [(stream.SLOT_LENGTH, 2), (stream.FRAME_OFFSET, 14), (stream.CONTROL, 1)]
    lines = words(512 * 4 + 100, strobes=(0, 512, 1024, 1300))
    result = stream.run_stream(regs, lines, processor=fake_processor)
    numbers = [record["cfg"]["slot_number"] for record in result["slots"]]
    assert numbers == [14, 0, 2]
    status = result["status"]
    assert status[stream.STROBES] == 4 and status[stream.SLOT_NUMBER] == 2
    assert status[stream.LENGTH_ERRORS] == 2
    assert status[stream.SLOTS_OUT] == 3 and status[stream.CLAMPS] == 3


def test_stream_output_timing():
    regs = [(stream.SLOT_LENGTH, 2), (stream.CONTROL, 1)]
    result = stream.run_stream(regs, words(1024, strobes=(0, 512)), processor=fake_processor)
    edges = stream.input_edges(1024)
    assert result["output"][0][3] == edges[511] + 8736
    assert result["output"][1][3] - result["output"][0][3] == 19
    assert result["output"][2][3] - result["output"][1][3] == 20
    assert result["output"][512][3] == edges[1023] + 8736


def test_stream_length_change_flush():
    regs = [(stream.SLOT_LENGTH, 2), (stream.CONTROL, 1)]
    events = [(1200, stream.SLOT_LENGTH, 4), (1200, stream.CONTROL, 1)]
    lines = words(1536 + 1024, strobes=(0, 512, 1024, 1536))
    result = stream.run_stream(regs, lines, events, processor=fake_processor)
    emitted = [record["emitted"] for record in result["slots"]]
    assert emitted[0] == 512 and 0 < emitted[1] < 512 and emitted[2] == 0 and emitted[3] == 1024
    cut = result["flushes"][0]
    assert all(edge < cut for *_, edge in result["output"][:512 + emitted[1]])


def test_stream_saturations():
    regs = [(stream.SLOT_LENGTH, 2), (stream.CONTROL, 1)]
    result = stream.run_stream(regs, words(512, strobes=(0,)), processor=fake_processor)
    assert result["status"][stream.SATURATIONS] == 103
    assert sum(result["clipped"]) == 103
    result = stream.run_stream(regs, words(1024, strobes=(0, 512)), processor=fake_processor)
    assert sum(result["clipped"]) == 206 and result["status"][stream.SATURATIONS] == 206
    result = stream.run_stream(regs, words(1536, strobes=(0, 512, 1024)), processor=fake_processor)
    assert sum(result["clipped"]) == 309 and result["status"][stream.SATURATIONS] == 0xFF


def test_stream_saturations_after_flush():
    regs = [(stream.SLOT_LENGTH, 2), (stream.CONTROL, 1)]
    events = [(1200, stream.SLOT_LENGTH, 4), (1200, stream.CONTROL, 1)]
    lines = words(1536 + 1024, strobes=(0, 512, 1024, 1536))
    result = stream.run_stream(regs, lines, events, processor=fake_processor)
    emitted = [record["emitted"] for record in result["slots"]]
    expected = 103 + (emitted[1] + 4) // 5 + 205
    assert len(result["clipped"]) == len(result["output"])
    assert result["status"][stream.SATURATIONS] == min(expected, 0xFF)
    assert sum(result["clipped"]) == expected


def test_stream_apply_needs_lines():
    regs = [(stream.SLOT_LENGTH, 2), (stream.CONTROL, 1)]
    events = [(1020, stream.CODE_LO, 9), (1020, stream.CONTROL, 1)]
    lines = words(512 * 3, strobes=(0, 512, 1024))
    result = stream.run_stream(regs, lines, events, processor=fake_processor)
    assert [record["cfg"]["code_number"] for record in result["slots"]] == [0, 0, 0]


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, item in tests:
        try:
            item()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
