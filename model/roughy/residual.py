# ----------------------------------------------------------------------------
# residual.py : DPCCH regeneration and residuals
# ----------------------------------------------------------------------------

import numpy as np

from .arith import TAPS, rnd, sat, samples, shifted
from .estimator import dpcch_chips

RESIDUAL_BITS = 12


def regenerate(h, bits, cfg):
    """r_a(n) in Q.6 for both antennas, as int64 arrays (re, im)."""
    h_re, h_im = h
    d_re, d_im = dpcch_chips(bits, cfg)
    offset = cfg["offset"]
    r_re = np.zeros((2, cfg["S"]), dtype=np.int64)
    r_im = np.zeros((2, cfg["S"]), dtype=np.int64)
    for k in range(TAPS):
        delayed_re = shifted(d_re, offset - k)
        delayed_im = shifted(d_im, offset - k)
        for antenna in range(2):
            r_re[antenna] += h_re[antenna][k] * delayed_re - h_im[antenna][k] * delayed_im
            r_im[antenna] += h_re[antenna][k] * delayed_im + h_im[antenna][k] * delayed_re
    return r_re, r_im


def residual_arrays(x, h, bits, cfg):
    x_re, x_im = samples(x)
    r_re, r_im = regenerate(h, bits, cfg)
    e_re = sat(rnd(64 * x_re - r_re, 4), RESIDUAL_BITS)
    e_im = sat(rnd(64 * x_im - r_im, 4), RESIDUAL_BITS)
    return e_re, e_im


def residuals(x, h, bits, cfg):
    """Residuals e_re[2][S], e_im[2][S] in Q.2 for h = (h_re[2][6], h_im[2][6])."""
    e_re, e_im = residual_arrays(x, h, bits, cfg)
    return e_re.tolist(), e_im.tolist()
