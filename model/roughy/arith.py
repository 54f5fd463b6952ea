# ----------------------------------------------------------------------------
# arith.py : rounding, saturation and slot chip helpers
# ----------------------------------------------------------------------------

import numpy as np

ANTENNAS = 2
TAPS     = 6
WEIGHTS  = ANTENNAS * TAPS
SYMBOL   = 256


def rnd(value, shift):
    """Round half up by an arithmetic shift, for ints or integer arrays."""
    if shift <= 0:
        return value << -shift if isinstance(value, int) else value * (1 << -shift)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, (int, np.integer)):
        return int(min(max(value, low), high))
    return np.clip(value, low, high)


def samples(x):
    """Split chips (i0, q0, i1, q1) into int64 arrays re[2][S] and im[2][S]."""
    array = np.asarray(x, dtype=np.int64).reshape(-1, 4)
    return array[:, 0::2].T.copy(), array[:, 1::2].T.copy()


def shifted(values, delay):
    """values[n + delay] for n in 0..len-1, zero outside the slot."""
    length = values.shape[-1]
    result = np.zeros_like(values)
    if delay >= 0:
        if delay < length:
            result[..., :length - delay] = values[..., delay:]
    elif -delay < length:
        result[..., -delay:] = values[..., :length + delay]
    return result
