# ----------------------------------------------------------------------------
# fir.py : 12-tap complex equalizer FIR
# ----------------------------------------------------------------------------

import numpy as np

from .arith import TAPS, rnd, sat, samples, shifted

OUTPUT_BITS = 10


def filtered(x, weights, out_shift, cfg):
    """Rounded sums (re, im) of outputs 0..S-1 of a slot, before saturation."""
    x_re, x_im = samples(x)
    offset = cfg["offset"]
    acc_re = np.zeros(cfg["S"], dtype=np.int64)
    acc_im = np.zeros(cfg["S"], dtype=np.int64)
    for j in range(TAPS):
        window_re = shifted(x_re, j - offset)
        window_im = shifted(x_im, j - offset)
        for antenna in range(2):
            w_re, w_im = weights[2 * j + antenna]
            acc_re += w_re * window_re[antenna] + w_im * window_im[antenna]
            acc_im += w_re * window_im[antenna] - w_im * window_re[antenna]
    return rnd(acc_re, out_shift), rnd(acc_im, out_shift)


def saturated(sums):
    """Equalized chips (i, q) from rounded sums."""
    out_i = sat(sums[0], OUTPUT_BITS)
    out_q = sat(sums[1], OUTPUT_BITS)
    return list(zip(out_i.tolist(), out_q.tolist()))


def clipped(sums):
    """Whether saturation changed the I or the Q value of each chip, or both."""
    flags = np.zeros(len(sums[0]), dtype=bool)
    for values in sums:
        flags |= sat(values, OUTPUT_BITS) != values
    return flags.tolist()


def equalize(x, weights, out_shift, cfg):
    """Equalized chips (i, q) for outputs 0..S-1 of a slot."""
    return saturated(filtered(x, weights, out_shift, cfg))
