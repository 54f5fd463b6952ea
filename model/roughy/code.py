# ----------------------------------------------------------------------------
# code.py : uplink long scrambling code
# ----------------------------------------------------------------------------

import functools

import numpy as np

# ----------------------------------------------------------------------------
# Generator constants (3GPP TS 25.213, section 4.3.2.2)
# ----------------------------------------------------------------------------

REGISTER_LENGTH = 25
SEQUENCE_PERIOD = (1 << REGISTER_LENGTH) - 1
SECOND_SHIFT    = 16777232
FRAME_CHIPS     = 38400

# x(i+25) = x(i+3) + x(i), y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i)
X_POLYNOMIAL = (1 << 25) | (1 << 3) | 1
Y_POLYNOMIAL = (1 << 25) | (1 << 3) | (1 << 2) | (1 << 1) | 1
X_TAPS       = (0, 3)
Y_TAPS       = (0, 1, 2, 3)


def _multiply_mod(left, right, polynomial):
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left <<= 1
        if left >> REGISTER_LENGTH & 1:
            left ^= polynomial
    return product


def shift_mask(shift, polynomial):
    """Mask m with s(i + shift) = XOR of s(i + j) over the set bits j of m."""
    result = 1
    base = 2
    while shift:
        if shift & 1:
            result = _multiply_mod(result, base, polynomial)
        base = _multiply_mod(base, base, polynomial)
        shift >>= 1
    return result


X_SECOND_MASK = shift_mask(SECOND_SHIFT, X_POLYNOMIAL)
Y_SECOND_MASK = shift_mask(SECOND_SHIFT, Y_POLYNOMIAL)


def run_register(initial, taps, length):
    """First length bits of the sequence that starts with the 25 bits initial."""
    bits = np.zeros(length + REGISTER_LENGTH, dtype=np.uint8)
    bits[:REGISTER_LENGTH] = initial

    # The nearest feedback tap lies 22 bits back, so 22 bits are made per step
    step = REGISTER_LENGTH - max(taps)
    for start in range(0, length, step):
        count = min(step, length - start)
        new = np.zeros(count, dtype=np.uint8)
        for tap in taps:
            new ^= bits[start + tap:start + tap + count]
        bits[start + REGISTER_LENGTH:start + REGISTER_LENGTH + count] = new
    return bits


def masked(bits, mask, length):
    result = np.zeros(length, dtype=np.uint8)
    for position in range(REGISTER_LENGTH):
        if mask >> position & 1:
            result ^= bits[position:position + length]
    return result


@functools.lru_cache(maxsize=16)
def frame_code(code_number, length=FRAME_CHIPS):
    """Bits (c1, c2) of the code for chips 0..length-1 of a frame, 1 meaning -1."""
    x_initial = [(code_number >> bit) & 1 for bit in range(24)] + [1]
    x_bits = run_register(x_initial, X_TAPS, length)
    y_bits = run_register([1] * REGISTER_LENGTH, Y_TAPS, length)

    first = x_bits[:length] ^ y_bits[:length]
    second = masked(x_bits, X_SECOND_MASK, length) ^ masked(y_bits, Y_SECOND_MASK, length)
    return first, second


def long_code(code_number, slot_number, S):
    """Code chips C = c_re + j c_im (each +-1) for chips 0..S-1 of a slot."""
    start = slot_number * S
    first, second = frame_code(code_number & 0xFFFFFF)
    index = np.arange(start, start + S)

    c_re = 1 - 2 * first[index].astype(np.int64)

    # c2 is taken at the even chip of each pair, alternating in sign
    even = index & ~1
    c2 = 1 - 2 * second[even].astype(np.int64)
    alternate = 1 - 2 * (index & 1)
    c_im = c_re * alternate * c2

    return c_re.tolist(), c_im.tolist()
