# ----------------------------------------------------------------------------
# estimator.py : pilot channel estimate and DPCCH decisions
# ----------------------------------------------------------------------------

import numpy as np

from .arith import SYMBOL, TAPS, rnd, samples, shifted
from .code import long_code
from .pilots import pilot_bits, pilot_symbols

SLOT_SYMBOLS = 10

# ----------------------------------------------------------------------------
# Reciprocal of the pilot symbol count
# ----------------------------------------------------------------------------

RECIP_SHIFT = 13


def recip(pilots):
    """RECIP(P) = round(1024 / P)."""
    return (2048 + pilots) // (2 * pilots)


# ----------------------------------------------------------------------------
# DPCCH chips
# ----------------------------------------------------------------------------

def dpcch_code(cfg):
    """q(n) = j C(n) as int64 arrays (q_re, q_im)."""
    c_re, c_im = long_code(cfg["code_number"], cfg["slot_number"], cfg["S"])
    return -np.asarray(c_im, dtype=np.int64), np.asarray(c_re, dtype=np.int64)


def symbol_signs(bits, S):
    """b_s per chip: +1 for bit 0 and -1 for bit 1."""
    signs = np.array([1 - 2 * (bits[s] & 1) for s in range(S // SYMBOL)], dtype=np.int64)
    return np.repeat(signs, SYMBOL)


def dpcch_chips(bits, cfg):
    """d(n) = b_s q(n) for n in [0, S) as int64 arrays (re, im)."""
    q_re, q_im = dpcch_code(cfg)
    signs = symbol_signs(bits, cfg["S"])
    return signs * q_re, signs * q_im


# ----------------------------------------------------------------------------
# Despreading
# ----------------------------------------------------------------------------

def despread(x, cfg):
    """x_a(n + k - offset) conj(q(n)) per antenna, tap and chip."""
    x_re, x_im = samples(x)
    q_re, q_im = dpcch_code(cfg)
    product_re = np.zeros((2, TAPS, cfg["S"]), dtype=np.int64)
    product_im = np.zeros((2, TAPS, cfg["S"]), dtype=np.int64)
    for k in range(TAPS):
        window_re = shifted(x_re, k - cfg["offset"])
        window_im = shifted(x_im, k - cfg["offset"])
        product_re[:, k] = window_re * q_re + window_im * q_im
        product_im[:, k] = window_im * q_re - window_re * q_im
    return product_re, product_im


def estimate(x, cfg):
    """h_re[2][6], h_im[2][6] in Q.6 and the 10 DPCCH bits of the slot."""
    S = cfg["S"]
    symbols = S // SYMBOL
    pilots = pilot_symbols(cfg["format"], S)
    pilot_chips = SYMBOL * pilots
    product_re, product_im = despread(x, cfg)

    # Pilot accumulation
    bits = [0] * SLOT_SYMBOLS
    bits[:pilots] = pilot_bits(cfg["format"], cfg["slot_number"])[:pilots]
    signs = symbol_signs(bits, S)[:pilot_chips]
    acc_re = np.sum(product_re[:, :, :pilot_chips] * signs, axis=2)
    acc_im = np.sum(product_im[:, :, :pilot_chips] * signs, axis=2)

    scale = recip(pilots)
    h_re = rnd(acc_re * scale, RECIP_SHIFT)
    h_im = rnd(acc_im * scale, RECIP_SHIFT)

    # Symbol decisions by maximum ratio combining
    for symbol in range(pilots, symbols):
        chips = slice(SYMBOL * symbol, SYMBOL * (symbol + 1))
        u_re = np.sum(product_re[:, :, chips], axis=2)
        u_im = np.sum(product_im[:, :, chips], axis=2)
        z = int(np.sum(h_re * u_re + h_im * u_im))
        bits[symbol] = 0 if z >= 0 else 1

    return h_re.tolist(), h_im.tolist(), bits


def symbol_metrics(x, cfg):
    """z(s) of every decided symbol, with the part that its first chip adds.

    {s: (z, first)}, where first sums the twelve products of chip 256 s.
    """
    h_re, h_im, _ = estimate(x, cfg)
    product_re, product_im = despread(x, cfg)
    per_chip = np.sum(np.asarray(h_re)[:, :, None] * product_re + np.asarray(h_im)[:, :, None] * product_im,
                      axis=(0, 1))
    metrics = {}
    for symbol in range(pilot_symbols(cfg["format"], cfg["S"]), cfg["S"] // SYMBOL):
        chips = per_chip[SYMBOL * symbol:SYMBOL * (symbol + 1)]
        metrics[symbol] = (int(np.sum(chips)), int(chips[0]))
    return metrics
