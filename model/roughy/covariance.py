# ----------------------------------------------------------------------------
# covariance.py : block-Toeplitz residual correlations
# ----------------------------------------------------------------------------

import numpy as np

from .arith import TAPS, WEIGHTS


def correlation_index(lag, a, b):
    """Accumulator index c of Rlag(a, b), or None for the unstored R0(1,0)."""
    if lag == 0:
        return {(0, 0): 0, (0, 1): 1, (1, 1): 2}.get((a, b))
    return 3 + 4 * (lag - 1) + 2 * a + b


def correlation_terms():
    """(lag, a, b) for each accumulator index 0..22."""
    terms = [(0, 0, 0), (0, 0, 1), (0, 1, 1)]
    for lag in range(1, TAPS):
        for a in range(2):
            for b in range(2):
                terms.append((lag, a, b))
    return terms


def correlations(e_re, e_im, S):
    """The 23 sums Rm(a,b) over even n in [0, S), as (re, im) integer pairs."""
    e_re = np.asarray(e_re, dtype=np.int64)
    e_im = np.asarray(e_im, dtype=np.int64)
    even = np.arange(0, S, 2)
    result = []
    for lag, a, b in correlation_terms():
        valid = even[even >= lag]
        left_re, left_im = e_re[a, valid], e_im[a, valid]
        right_re, right_im = e_re[b, valid - lag], e_im[b, valid - lag]
        total_re = int(np.sum(left_re * right_re + left_im * right_im))
        total_im = int(np.sum(left_im * right_re - left_re * right_im))
        result.append((total_re, total_im))
    return result


def block(corr, lag):
    """2x2 complex block R_lag from the accumulators (numpy complex)."""
    values = np.zeros((2, 2), dtype=complex)
    for a in range(2):
        for b in range(2):
            index = correlation_index(lag, a, b)
            if index is None:
                re, im = corr[correlation_index(0, b, a)]
                values[a, b] = complex(re, -im)
            else:
                re, im = corr[index]
                values[a, b] = complex(re, im)
    return values


def matrix(corr):
    """12x12 block-Toeplitz matrix with vector index i = 2j + a (float)."""
    result = np.zeros((WEIGHTS, WEIGHTS), dtype=complex)
    for j1 in range(TAPS):
        for j2 in range(TAPS):
            if j1 >= j2:
                part = block(corr, j1 - j2)
            else:
                part = block(corr, j2 - j1).conj().T
            result[2 * j1:2 * j1 + 2, 2 * j2:2 * j2 + 2] = part
    return result
