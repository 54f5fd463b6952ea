# ----------------------------------------------------------------------------
# slot.py : one slot through the whole chain
# ----------------------------------------------------------------------------

from .covariance import correlations
from .estimator import estimate
from .fir import clipped, filtered, saturated
from .residual import residual_arrays
from .solver import solve


def process_slot(x, cfg, bits=None):
    """Equalized chips of one slot, with every intermediate result.

    bits, when given, replace the DPCCH bits of the estimate.
    """
    h_re, h_im, decided = estimate(x, cfg)
    bits = decided if bits is None else bits
    e_re, e_im = residual_arrays(x, (h_re, h_im), bits, cfg)
    corr = correlations(e_re, e_im, cfg["S"])
    solution = solve(corr, (h_re, h_im), cfg)
    sums = filtered(x, solution["weights"], solution["out_shift"], cfg)
    return dict(h_re=h_re, h_im=h_im, bits=bits, corr=corr, sums=sums, output=saturated(sums),
                clipped=clipped(sums), **solution)
