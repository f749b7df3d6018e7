# ============================================================================
# zsc_model.py : QM31 arithmetic and zerocheck prover model
# ============================================================================
"""Reference model of the engine's arithmetic, equality tables and rounds."""

import random
from fractions import Fraction

P = (1 << 31) - 1
LANES = 4
COLUMNS = 8
BANK_ROWS_LOG2 = 10

Q_L, Q_R, Q_O, Q_M, Q_C, A, B, C = range(COLUMNS)


# ----------------------------------------------------------------------------
# Base field, engine semantics
# ----------------------------------------------------------------------------

def add31(x, y):
    total = x + y
    return (total & P) + (total >> 31)


def sub31(x, y):
    return add31(x, P - y)


def mul31(x, y):
    product = x * y
    return add31(product >> 31, product & P)


# ----------------------------------------------------------------------------
# Words and limbs
# ----------------------------------------------------------------------------

def to_limbs(w):
    return ((w & P), (w >> 32) & P, (w >> 64) & P, (w >> 96) & P)


def to_word(limbs):
    a0, a1, b0, b1 = limbs
    return a0 | (a1 << 32) | (b0 << 64) | (b1 << 96)


def canon_limbs(x):
    return tuple(0 if v == P else v for v in x)


def canon(w):
    return to_word(canon_limbs(to_limbs(w)))


def is_zero(w):
    return all(v in (0, P) for v in to_limbs(w))


def base(v):
    return to_word((v % P, 0, 0, 0))


ZERO = (0, 0, 0, 0)
ONE = (1, 0, 0, 0)


# ----------------------------------------------------------------------------
# QM31 on limb tuples, engine semantics
# ----------------------------------------------------------------------------

def _add(x, y):
    return (add31(x[0], y[0]), add31(x[1], y[1]), add31(x[2], y[2]), add31(x[3], y[3]))


def _sub(x, y):
    return (sub31(x[0], y[0]), sub31(x[1], y[1]), sub31(x[2], y[2]), sub31(x[3], y[3]))


def _cm31_mul(a, b, c, d):
    ac = mul31(a, c)
    bd = mul31(b, d)
    cross = mul31(add31(a, b), add31(c, d))
    return sub31(ac, bd), sub31(sub31(cross, ac), bd)


def _mul(x, y):
    low_re, low_im = _cm31_mul(x[0], x[1], y[0], y[1])
    high_re, high_im = _cm31_mul(x[2], x[3], y[2], y[3])
    mid_re, mid_im = _cm31_mul(add31(x[0], x[2]), add31(x[1], x[3]),
                               add31(y[0], y[2]), add31(y[1], y[3]))

    # (2 + i) times the high product
    twist_re = sub31(add31(high_re, high_re), high_im)
    twist_im = add31(high_re, add31(high_im, high_im))

    return (add31(low_re, twist_re),
            add31(low_im, twist_im),
            sub31(sub31(mid_re, low_re), high_re),
            sub31(sub31(mid_im, low_im), high_im))


def _scale(x, v):
    return (mul31(x[0], v), mul31(x[1], v), mul31(x[2], v), mul31(x[3], v))


def _inv(x):
    a0, a1, b0, b1 = (v % P for v in x)

    # norm to CM31: (A0 + A1 u)(A0 - A1 u) = A0^2 - (2 + i) A1^2
    sq0_re = (a0 * a0 - a1 * a1) % P
    sq0_im = (2 * a0 * a1) % P
    sq1_re = (b0 * b0 - b1 * b1) % P
    sq1_im = (2 * b0 * b1) % P
    norm_re = (sq0_re - (2 * sq1_re - sq1_im)) % P
    norm_im = (sq0_im - (sq1_re + 2 * sq1_im)) % P

    # CM31 inverse by conjugate
    denominator = (norm_re * norm_re + norm_im * norm_im) % P
    if denominator == 0:
        raise ZeroDivisionError("QM31 inverse of zero")
    scale = pow(denominator, P - 2, P)
    inv_re = norm_re * scale % P
    inv_im = (-norm_im) * scale % P

    conjugate = (a0, a1, (-b0) % P, (-b1) % P)
    return canon_limbs(_mul(conjugate, (inv_re, inv_im, 0, 0)))


# ----------------------------------------------------------------------------
# QM31 on 128-bit words
# ----------------------------------------------------------------------------

def qm31_add(a, b):
    return to_word(_add(to_limbs(a), to_limbs(b)))


def qm31_sub(a, b):
    return to_word(_sub(to_limbs(a), to_limbs(b)))


def qm31_mul(a, b):
    return to_word(_mul(to_limbs(a), to_limbs(b)))


def qm31_inv(a):
    return to_word(_inv(to_limbs(a)))


# ----------------------------------------------------------------------------
# Gate and pair evaluation
# ----------------------------------------------------------------------------

def gate(row):
    """a (q_M b + q_L) + q_R b + q_O c + q_C, in the order the microcode uses."""
    inner = _add(_mul(row[Q_M], row[B]), row[Q_L])
    linear = _add(_add(_mul(row[Q_R], row[B]), _mul(row[Q_O], row[C])), row[Q_C])
    return _add(_mul(row[A], inner), linear)


def pair_points(row0, row1, with_zero):
    """Values of C at X = 0, X = 2 and the X^3 coefficient, for one pair."""
    delta = [_sub(row1[c], row0[c]) for c in range(COLUMNS)]
    at_two = [_add(row1[c], delta[c]) for c in range(COLUMNS)]
    cubic = _mul(_mul(delta[Q_M], delta[A]), delta[B])
    return (gate(row0) if with_zero else None), gate(at_two), cubic


def fold_rows(rows, r):
    folded = []
    for j in range(len(rows) // 2):
        row0 = rows[2 * j]
        row1 = rows[2 * j + 1]
        folded.append([_add(row0[c], _mul(_sub(row1[c], row0[c]), r)) for c in range(COLUMNS)])
    return folded


# ----------------------------------------------------------------------------
# Split equality factor
# ----------------------------------------------------------------------------

def inner_bits(n):
    return min((n - 1) // 2, max(n - 3, 0))


def eq_table(coordinates):
    table = [ONE]
    for t in coordinates:
        low = _sub(ONE, t)
        table = [_mul(e, low) for e in table] + [_mul(e, t) for e in table]
    return table


def eq_tables(n, tau):
    """E_in and E_out over tau_2 .. tau_n, as limb tuples."""
    tau = [to_limbs(w) for w in tau]
    h_in = inner_bits(n)
    return eq_table(tau[1:1 + h_in]), eq_table(tau[1 + h_in:n])


def reduce_table(table):
    return [_add(table[2 * k], table[2 * k + 1]) for k in range(len(table) // 2)]


# ----------------------------------------------------------------------------
# Round structure
# ----------------------------------------------------------------------------

def round_plan(n, i):
    """Mode, inner bits and lane-local outer bits of round i."""
    m = n - i + 1
    b_in = max(0, inner_bits(n) - (i - 1))
    if m <= 2:
        return dict(m=m, mode="gathered", b_in=0, outer=m - 1)
    mode = "streamed" if m > BANK_ROWS_LOG2 else "on-chip"
    return dict(m=m, mode=mode, b_in=b_in, outer=m - 3 - b_in)


def evaluate_round(n, i, rows, e_in, e_out):
    """t0, t2 and tinf as the lanes and the equality partition form them."""
    plan = round_plan(n, i)
    with_zero = i > 1
    totals = [ZERO, ZERO, ZERO]

    def weigh(partial, outer_index):
        weight = e_out[outer_index]
        for k in range(3):
            totals[k] = _add(totals[k], _mul(partial[k], weight))

    if plan["mode"] == "gathered":
        v = e_in[0]
        for j in range(len(rows) // 2):
            points = pair_points(rows[2 * j], rows[2 * j + 1], with_zero)
            partial = [_mul(p, v) if p is not None else ZERO for p in points]
            weigh(partial, j)
        return totals

    lane_rows = len(rows) // LANES
    b_in = plan["b_in"]
    outer = plan["outer"]
    for lane in range(LANES):
        for sweep in range(1 << outer):
            partial = [ZERO, ZERO, ZERO]
            for inner in range(1 << b_in):
                j = (sweep << b_in) | inner
                base_row = lane * lane_rows + 2 * j
                points = pair_points(rows[base_row], rows[base_row + 1], with_zero)
                for k in range(3):
                    if points[k] is not None:
                        partial[k] = _add(partial[k], _mul(points[k], e_in[inner]))
            weigh(partial, (lane << outer) | sweep)
    return totals


def round_coefficients(t0, t2, tinf, claim, tau_i, tau_i_inv, eq_product):
    """Coefficients of t (cubic) and of g = P eq(tau_i, X) t."""
    if tau_i_inv is None:
        t1 = ZERO
    else:
        t1 = _mul(_sub(claim, _mul(_sub(ONE, tau_i), t0)), tau_i_inv)

    half = (P + 1) // 2
    eight = (8, 0, 0, 0)
    lin = _sub(_sub(t1, t0), tinf)
    quad = _sub(_sub(t2, t0), _mul(eight, tinf))
    c2 = _scale(_sub(quad, _add(lin, lin)), half)
    c1 = _sub(lin, c2)
    cubic_coeffs = [t0, c1, c2, tinf]

    e0 = _sub(ONE, tau_i)
    e1 = _sub(_add(tau_i, tau_i), ONE)
    g = []
    for k in range(5):
        term = ZERO
        if k < 4:
            term = _mul(e0, cubic_coeffs[k])
        if k > 0:
            term = _add(term, _mul(e1, cubic_coeffs[k - 1]))
        g.append(_mul(eq_product, term))
    return cubic_coeffs, g


def horner(coeffs, x):
    value = ZERO
    for c in reversed(coeffs):
        value = _add(_mul(value, x), c)
    return value


# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

def _random_limbs(rng):
    return tuple(rng.randrange(P) for _ in range(4))


def _encode(limbs, rng, noncanonical):
    """Word of limbs; with noncanonical, zero limbs as p and ignored bits set."""
    word = 0
    for k, v in enumerate(limbs):
        if noncanonical and v == 0 and rng.random() < 0.5:
            v = P
        if noncanonical and rng.random() < 1 / 32:
            v |= 1 << 31
        word |= v << (32 * k)
    return word


def random_instance(n, seed, noncanonical=False):
    """Table of 2^n rows on which C vanishes, with tau and the challenges."""
    rng = random.Random(seed)
    tau = []
    for _ in range(n):
        t = _random_limbs(rng)
        while t == ZERO:
            t = _random_limbs(rng)
        tau.append(to_word(t))
    challenges = [to_word(_random_limbs(rng)) for _ in range(n)]

    table = []
    for _ in range(1 << n):
        row = [_random_limbs(rng) for _ in range(COLUMNS)]
        if noncanonical:
            for c in range(COLUMNS):
                if rng.random() < 1 / 16:
                    row[c] = tuple(0 if rng.random() < 0.5 else v for v in row[c])
        row[Q_C] = ZERO
        row[Q_C] = canon_limbs(_sub(ZERO, gate(row)))
        table.append([_encode(v, rng, noncanonical) for v in row])
    return table, tau, challenges


# ----------------------------------------------------------------------------
# Prover
# ----------------------------------------------------------------------------

def prove(n, table, tau, challenges, trace=None):
    """Round coefficients and final column values, as the engine sends them."""
    if any(is_zero(t) for t in tau[1:n]):
        return dict(coeffs=[], finals=[], tau_zero=True)

    rows = [[to_limbs(w) for w in row] for row in table]
    taus = [to_limbs(w) for w in tau]
    inverses = [None] + [_inv(t) for t in taus[1:]]
    e_in, e_out = eq_tables(n, tau)
    eq_product = ONE
    claim = ZERO
    coeffs = []

    for i in range(1, n + 1):
        plan = round_plan(n, i)
        t0, t2, tinf = evaluate_round(n, i, rows, e_in, e_out)
        if i == 1:
            t0 = ZERO
        cubic_coeffs, g = round_coefficients(t0, t2, tinf, claim, taus[i - 1],
                                             inverses[i - 1], eq_product)
        coeffs.append([canon(to_word(v)) for v in g])

        # bind r_i
        r = to_limbs(challenges[i - 1])
        claim = horner(cubic_coeffs, r)
        e0 = _sub(ONE, taus[i - 1])
        e1 = _sub(_add(taus[i - 1], taus[i - 1]), ONE)
        eq_product = _mul(eq_product, _add(e0, _mul(e1, r)))
        if plan["b_in"] > 0:
            e_in = reduce_table(e_in)
        elif len(e_out) > 1:
            e_out = reduce_table(e_out)

        if trace is not None:
            trace.append(dict(round=i, plan=plan, points=(t0, t2, tinf), rows=rows))
        rows = fold_rows(rows, r)

    finals = [canon(to_word(v)) for v in rows[0]]
    return dict(coeffs=coeffs, finals=finals, tau_zero=False)


# ----------------------------------------------------------------------------
# Brute force, independent arithmetic
# ----------------------------------------------------------------------------

def _bf_mul(x, y):
    a0, a1, b0, b1 = x
    c0, c1, d0, d1 = y
    low = (a0 * c0 - a1 * c1, a0 * c1 + a1 * c0)
    high = (b0 * d0 - b1 * d1, b0 * d1 + b1 * d0)
    mid = (a0 * d0 - a1 * d1 + b0 * c0 - b1 * c1, a0 * d1 + a1 * d0 + b0 * c1 + b1 * c0)
    return ((low[0] + 2 * high[0] - high[1]) % P,
            (low[1] + high[0] + 2 * high[1]) % P,
            mid[0] % P,
            mid[1] % P)


def _bf_lin(x, y, s, t):
    """s x + t y for base-field s and t."""
    return tuple((s * u + t * v) % P for u, v in zip(x, y))


def _bf_add(*values):
    return tuple(sum(v[k] for v in values) % P for k in range(4))


def _bf_eq(t, x):
    one_minus_t = tuple((-v) % P for v in t)
    one_minus_t = ((1 + one_minus_t[0]) % P,) + one_minus_t[1:]
    one_minus_x = tuple((-v) % P for v in x)
    one_minus_x = ((1 + one_minus_x[0]) % P,) + one_minus_x[1:]
    return _bf_add(_bf_mul(one_minus_t, one_minus_x), _bf_mul(t, x))


def _bf_gate(row):
    product = _bf_mul(_bf_mul(row[Q_M], row[A]), row[B])
    return _bf_add(product, _bf_mul(row[Q_L], row[A]), _bf_mul(row[Q_R], row[B]),
                   _bf_mul(row[Q_O], row[C]), row[Q_C])


def _vandermonde_inverse(size):
    matrix = [[Fraction(x ** k) for k in range(size)] + [Fraction(int(x == y)) for y in range(size)]
              for x in range(size)]
    for col in range(size):
        pivot = matrix[col][col]
        matrix[col] = [v / pivot for v in matrix[col]]
        for row in range(size):
            if row != col and matrix[row][col] != 0:
                factor = matrix[row][col]
                matrix[row] = [v - factor * w for v, w in zip(matrix[row], matrix[col])]
    inverse = [row[size:] for row in matrix]
    return [[v.numerator * pow(v.denominator, P - 2, P) % P for v in row] for row in inverse]


def brute_force_round(n, table, tau, challenges, i):
    """Coefficients c0..c4 of g_i, summed directly over the hypercube."""
    taus = [canon_limbs(to_limbs(w)) for w in tau]
    rs = [canon_limbs(to_limbs(w)) for w in challenges]
    rows = [[canon_limbs(to_limbs(w)) for w in row] for row in table]

    # bind r_1 .. r_(i-1)
    bound = ONE
    for k in range(i - 1):
        r = rs[k]
        one_minus_r = _bf_add(ONE, tuple((-v) % P for v in r))
        rows = [[_bf_add(_bf_mul(one_minus_r, rows[2 * j][c]), _bf_mul(r, rows[2 * j + 1][c]))
                 for c in range(COLUMNS)]
                for j in range(len(rows) // 2)]
        bound = _bf_mul(bound, _bf_eq(taus[k], r))

    values = []
    for x in range(5):
        point = (x, 0, 0, 0)
        total = ZERO
        for j in range(len(rows) // 2):
            weight = _bf_mul(bound, _bf_eq(taus[i - 1], point))
            for k in range(n - i):
                bit = (j >> k) & 1
                weight = _bf_mul(weight, taus[i + k] if bit else _bf_add(ONE, tuple((-v) % P for v in taus[i + k])))
            row = [_bf_lin(rows[2 * j][c], rows[2 * j + 1][c], 1 - x, x) for c in range(COLUMNS)]
            total = _bf_add(total, _bf_mul(weight, _bf_gate(row)))
        values.append(total)

    inverse = _vandermonde_inverse(5)
    coeffs = []
    for k in range(5):
        acc = ZERO
        for x in range(5):
            acc = _bf_add(acc, tuple(inverse[k][x] * v % P for v in values[x]))
        coeffs.append(to_word(acc))
    return coeffs


def evaluate_polynomial(coeffs, x):
    """Value of a polynomial with word coefficients at word x, canonical."""
    value = ZERO
    point = to_limbs(x)
    for c in reversed(coeffs):
        value = _add(_mul(value, point), to_limbs(c))
    return canon(to_word(value))


# ----------------------------------------------------------------------------
# Stream order
# ----------------------------------------------------------------------------

def _row_beats(row):
    return [(row[c + 1] << 128) | row[c] for c in (0, 2, 4, 6)]


def sin_beats(table_rows, m):
    """256-bit beats of a 2^m-row table in sin_ order."""
    assert len(table_rows) == 1 << m
    beats = []
    if m <= 2:
        for row in table_rows:
            beats += _row_beats(row)
        return beats
    lane_rows = 1 << (m - 2)
    for j in range(lane_rows // 2):
        for lane in range(LANES):
            for r in (2 * j, 2 * j + 1):
                beats += _row_beats(table_rows[lane * lane_rows + r])
    return beats


def sout_beats(folded_rows, m):
    """Beats of a streamed fold's output (round with 2^m rows) in sout_ order."""
    assert len(folded_rows) == 1 << (m - 1)
    half = 1 << (m - 3)
    beats = []
    for j in range(half):
        for lane in range(LANES):
            beats += _row_beats([canon(w) for w in folded_rows[lane * half + j]])
    return beats


def fold_table(table, challenges):
    """Table words after binding the given challenges, canonical."""
    rows = [[to_limbs(w) for w in row] for row in table]
    for r in challenges:
        rows = fold_rows(rows, to_limbs(r))
    return [[canon(to_word(v)) for v in row] for row in rows]
