# ----------------------------------------------------------------------------
# solver.py : loading, bounded-pivot Cholesky and weight solve
# ----------------------------------------------------------------------------

from .arith import WEIGHTS

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

NORMAL_BITS   = 28
LOADING_FLOOR = 1 << 12
GUARD_BITS    = 6
ZERO_EXPONENT = -1024
WEIGHT_BASE   = 240
SHIFT_WORD    = 252

SEED = [int(2 ** 11 / (index + 0.5) ** 0.5 + 0.5) for index in range(64)]

LENGTH_RECIP = {units: int(2 ** 16 / units + 0.5) for units in range(2, 11)}


# ----------------------------------------------------------------------------
# Integer operators
# ----------------------------------------------------------------------------

def shift(value, amount):
    """floor(value x 2^amount) for any integer amount."""
    return value << amount if amount >= 0 else value >> -amount


def rnd(value, amount):
    return (value + (1 << (amount - 1))) >> amount if amount >= 1 else value << -amount


def sat16(value):
    return min(max(value, -32768), 32767)


def nb(value):
    """Smallest n >= 0 with -2^n <= value < 2^n."""
    return value.bit_length() if value >= 0 else (-value - 1).bit_length()


def cnb(value):
    return max(nb(value[0]), nb(value[1]))


def cshift(value, amount):
    return shift(value[0], amount), shift(value[1], amount)


def crnd(value, amount):
    return rnd(value[0], amount), rnd(value[1], amount)


def csat16(value):
    return sat16(value[0]), sat16(value[1])


def cmul(left, right):
    return (left[0] * right[0] - left[1] * right[1], left[0] * right[1] + left[1] * right[0])


def conj(value):
    return value[0], -value[1]


def csub(left, right):
    return left[0] - right[0], left[1] - right[1]


def term(product, exponent, top):
    """Product with an exponent, aligned to the largest exponent of its sum."""
    return cshift(product, GUARD_BITS - min(top - exponent, 63))


def normalize(acc):
    """16-bit mantissa m and shift u with acc = m x 2^-u."""
    u = 15 - cnb(acc)
    return cshift(acc, u), u


# ----------------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------------

def reciprocal_sqrt(z, f):
    """R and e with R x 2^-(25 + e) close to 1 / sqrt(z x 2^f), z > 0."""
    e = (z.bit_length() + f - 17) // 2
    m = shift(z, f - 2 * e)
    y = SEED[m >> 12] << 8
    for _ in range(2):
        t = (y * y) >> 17
        u = (m * t) >> 17
        v = (3 * (1 << 16) - u) >> 1
        y = (y * v) >> 16
    return min(y, (1 << 17) - 1), e


# ----------------------------------------------------------------------------
# Normalization and loading
# ----------------------------------------------------------------------------

def normalized_correlations(corr):
    """a_c = R_c x 2^s with the common exponent s."""
    values = [tuple(pair) for pair in corr]
    for diagonal in (0, 2):
        values[diagonal] = (values[diagonal][0], 0)
    n = max(cnb(value) for value in values)
    s = NORMAL_BITS - n
    return [cshift(value, s) for value in values], s


def loaded_matrix(normal, loading):
    """Lower triangle A(i, j), i >= j, the loading lambda and the bound exponent G."""
    d00 = normal[0][0]
    d11 = normal[2][0]
    delta = (d00 + d11) >> 13
    lam = max((loading * delta) >> 4, LOADING_FLOOR)
    bound_bits = (max(d00, d11, 0) + lam).bit_length()

    matrix = {}
    for i in range(WEIGHTS):
        for j in range(i + 1):
            j1, a = divmod(i, 2)
            j2, b = divmod(j, 2)
            if i == j:
                matrix[i, j] = (normal[2 * a][0] + lam, 0)
            elif j1 == j2:
                matrix[i, j] = conj(normal[1])
            else:
                matrix[i, j] = normal[3 + 4 * (j1 - j2 - 1) + 2 * a + b]
    return matrix, lam, bound_bits


# ----------------------------------------------------------------------------
# Factorization
# ----------------------------------------------------------------------------

def factor(matrix, lam, bound_bits):
    """Off-diagonal L, per-column (R, q) of 1/sqrt(pivot), clamp count and scratch."""
    lower = {}
    pivots = []
    clamps = 0
    scratch = {}
    for j in range(WEIGHTS):
        column = {}
        for i in range(j, WEIGHTS):
            acc = cshift(matrix[i, j], GUARD_BITS)
            for k in range(j):
                acc = csub(acc, term(cmul(lower[i, k], conj(lower[j, k])), 0, 0))
            column[i] = acc
        cd = column[j][0] >> GUARD_BITS

        theta = 0
        for i in range(j + 1, WEIGHTS):
            c = cshift(column[i], -GUARD_BITS)
            theta = max(theta, abs(c[0]), abs(c[1]))
        v = max(0, theta.bit_length() - 17)
        top = theta >> v
        bound = shift(top * top, 2 * v - bound_bits)
        pivot = max(abs(cd), lam, bound)
        if pivot > abs(cd):
            clamps += 1

        recip, e = reciprocal_sqrt(pivot, 0)
        q = 25 + e
        pivots.append(dict(value=pivot, diagonal=cd, bound=bound, R=recip, q=q))
        for i in range(j + 1, WEIGHTS):
            mantissa, u = normalize(column[i])
            scratch[i] = mantissa
            lower[i, j] = csat16(crnd(cmul(mantissa, (recip, 0)), u + GUARD_BITS + q))
    return lower, pivots, clamps, scratch


# ----------------------------------------------------------------------------
# Substitution
# ----------------------------------------------------------------------------

def scaled(acc, pivot, top):
    if acc == (0, 0):
        return (0, 0), ZERO_EXPONENT
    mantissa, u = normalize(acc)
    z = cmul(mantissa, (pivot["R"], 0))
    return csat16(crnd(z, 17)), top + 11 - u - pivot["q"]


def forward(lower, pivots, h):
    my = []
    ey = []
    for j in range(WEIGHTS):
        top = max([-15] + ey)
        acc = term(cshift(h[j], 15), -15, top)
        for k in range(j):
            acc = csub(acc, term(cmul(lower[j, k], my[k]), ey[k], top))
        mantissa, exponent = scaled(acc, pivots[j], top)
        my.append(mantissa)
        ey.append(exponent)
    return my, ey


def backward(lower, pivots, my, ey):
    mw = [(0, 0)] * WEIGHTS
    ew = [ZERO_EXPONENT] * WEIGHTS
    for j in reversed(range(WEIGHTS)):
        top = max([ey[j] - 15] + ew[j + 1:])
        acc = term(cshift(my[j], 15), ey[j] - 15, top)
        for k in range(j + 1, WEIGHTS):
            acc = csub(acc, term(cmul(conj(lower[k, j]), mw[k]), ew[k], top))
        mw[j], ew[j] = scaled(acc, pivots[j], top)
    return mw, ew


# ----------------------------------------------------------------------------
# Output scaling
# ----------------------------------------------------------------------------

def output_scaling(my, ey, mw, ew, s, length_units):
    """Weights W(i) and out_shift for about 128 LSB rms at the FIR output."""
    top = 2 * max(ey)
    acc = (0, 0)
    for mantissa, exponent in zip(my, ey):
        power = mantissa[0] * mantissa[0] + mantissa[1] * mantissa[1]
        acc = (acc[0] + term((power, 0), 2 * exponent, top)[0], 0)
    if acc[0] == 0:
        return [(0, 0)] * WEIGHTS, 31, None

    mq, uq = normalize(acc)
    zx = mq[0] * LENGTH_RECIP.get(length_units, LENGTH_RECIP[10])
    recip, eg = reciprocal_sqrt(zx, top - uq - s - 33)
    zw = [cmul(mantissa, (recip, 0)) for mantissa in mw]
    largest = max(cnb(zw[i]) + ew[i] for i in range(WEIGHTS) if mw[i] != (0, 0))
    out_shift = min(max(33 + eg - largest, 1), 31)
    weights = []
    for i in range(WEIGHTS):
        if mw[i] == (0, 0):
            weights.append((0, 0))
        else:
            weights.append(csat16(crnd(zw[i], max(1, 18 + eg - ew[i] - out_shift))))
    return weights, out_shift, dict(mq=mq[0], uq=uq, zx=zx, Rg=recip, eg=eg, top=largest)


# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

def complex_word(value):
    return (value[1] & 0xFFFF) << 16 | (value[0] & 0xFFFF)


def memory_image(lower, pivots, scratch, my, mw, ey, ew, weights, out_shift):
    """Words of the solver memory bank written by one solve."""
    words = {}
    for i in range(WEIGHTS):
        for k in range(i):
            words[i * (i + 1) // 2 + k] = complex_word(lower[i, k])
        words[i * (i + 1) // 2 + i] = pivots[i]["q"] << 17 | pivots[i]["R"]
    for i, mantissa in scratch.items():
        words[80 + i] = complex_word(mantissa)
    for j in range(WEIGHTS):
        words[96 + j] = complex_word(my[j])
        words[112 + j] = complex_word(mw[j])
        words[128 + j] = ey[j] & 0xFFFFFFFF
        words[144 + j] = ew[j] & 0xFFFFFFFF
        words[WEIGHT_BASE + j] = complex_word(weights[j])
    words[SHIFT_WORD] = out_shift
    return words


def solve(corr, h, cfg):
    """Weights W(i) = (re, im), out_shift, clamp count and the solve's internals."""
    h_re, h_im = h
    vector = [(int(h_re[i % 2][i // 2]), int(h_im[i % 2][i // 2])) for i in range(WEIGHTS)]

    normal, s = normalized_correlations(corr)
    matrix, lam, bound_bits = loaded_matrix(normal, cfg["loading"])
    lower, pivots, clamps, scratch = factor(matrix, lam, bound_bits)
    my, ey = forward(lower, pivots, vector)
    mw, ew = backward(lower, pivots, my, ey)
    weights, out_shift, power = output_scaling(my, ey, mw, ew, s, cfg["S"] // 256)

    return dict(weights=weights, out_shift=out_shift, clamps=clamps, s=s, loading_term=lam,
                bound_bits=bound_bits, lower=lower, pivots=pivots, y=list(zip(my, ey)),
                w=list(zip(mw, ew)), power=power,
                memory=memory_image(lower, pivots, scratch, my, mw, ey, ew, weights, out_shift))

