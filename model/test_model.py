# ============================================================================
# test_model.py : prover model against direct summation
# ============================================================================
"""Checks of the reference model: arithmetic, rounds, claims and stream order."""

import os
import random

import pytest

import zsc_model as zm
from zsc_model import P


def random_word(rng, allow_p=True):
    top = P + 1 if allow_p else P
    return zm.to_word(tuple(rng.randrange(top) for _ in range(4)))


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_adder_codes():
    assert zm.add31(0, 0) == 0
    assert zm.add31(5, P - 5) == P
    assert zm.add31(P, P) == P
    assert zm.add31(P, 7) == 7
    assert zm.sub31(9, 9) == P
    assert zm.sub31(0, 0) == P
    assert zm.sub31(3, 5) == P - 2
    assert zm.mul31(P, 12345) in (0, P)
    assert zm.mul31(P - 1, P - 1) == 1


def test_qm31_against_schoolbook():
    rng = random.Random(11)
    for _ in range(2000):
        a = random_word(rng)
        b = random_word(rng)
        expected = zm._bf_mul(zm.canon_limbs(zm.to_limbs(a)), zm.canon_limbs(zm.to_limbs(b)))
        assert zm.canon(zm.qm31_mul(a, b)) == zm.to_word(expected)
        total = zm.canon(zm.qm31_add(a, b))
        assert zm.canon(zm.qm31_sub(total, b)) == zm.canon(a)


def test_qm31_extension_rules():
    i = zm.to_word((0, 1, 0, 0))
    u = zm.to_word((0, 0, 1, 0))
    assert zm.canon(zm.qm31_mul(i, i)) == zm.base(-1)
    assert zm.canon(zm.qm31_mul(u, u)) == zm.to_word((2, 1, 0, 0))


def test_inverse():
    rng = random.Random(12)
    for _ in range(300):
        a = random_word(rng)
        if zm.is_zero(a):
            continue
        assert zm.canon(zm.qm31_mul(a, zm.qm31_inv(a))) == 1
    with pytest.raises(ZeroDivisionError):
        zm.qm31_inv(zm.to_word((P, 0, P, 0)))


# ----------------------------------------------------------------------------
# Rounds against brute force
# ----------------------------------------------------------------------------

CASES = [(n, seed) for n in range(1, 9) for seed in (1, 2, 3)]
CASES += [(9, 1), (9, 2), (10, 1), (10, 2), (11, 1), (12, 1)]


@pytest.mark.parametrize("n,seed", CASES)
def test_rounds_against_brute_force(n, seed):
    table, tau, challenges = zm.random_instance(n, 100 * n + seed, noncanonical=seed % 2 == 0)
    result = zm.prove(n, table, tau, challenges)
    assert not result["tau_zero"]
    assert len(result["coeffs"]) == n
    for i in range(1, n + 1):
        expected = [zm.canon(w) for w in zm.brute_force_round(n, table, tau, challenges, i)]
        assert result["coeffs"][i - 1] == expected, f"round {i}"
    assert result["finals"] == zm.fold_table(table, challenges)[0]


@pytest.mark.parametrize("n", [1, 2, 3, 5, 10])
def test_claim_chain(n):
    table, tau, challenges = zm.random_instance(n, 7000 + n)
    result = zm.prove(n, table, tau, challenges)
    one = zm.base(1)
    claim = 0
    for i, coeffs in enumerate(result["coeffs"]):
        total = zm.canon(zm.qm31_add(zm.evaluate_polynomial(coeffs, 0), zm.evaluate_polynomial(coeffs, one)))
        assert total == claim, f"round {i + 1}"
        claim = zm.evaluate_polynomial(coeffs, challenges[i])


def test_canonical_outputs():
    table, tau, challenges = zm.random_instance(6, 31, noncanonical=True)
    result = zm.prove(6, table, tau, challenges)
    for word in [w for coeffs in result["coeffs"] for w in coeffs] + result["finals"]:
        assert word == zm.canon(word)
        assert all(limb < P for limb in zm.to_limbs(word))
        assert word & ((1 << 31) | (1 << 63) | (1 << 95) | (1 << 127)) == 0


# ----------------------------------------------------------------------------
# Zero coordinates of tau
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("position", [1, 2, 3])
def test_tau_zero_stops(position):
    table, tau, challenges = zm.random_instance(4, 55)
    tau[position] = zm.to_word((P, 0, P, 0))
    result = zm.prove(4, table, tau, challenges)
    assert result == dict(coeffs=[], finals=[], tau_zero=True)


def test_tau_one_zero_accepted():
    n = 4
    table, tau, challenges = zm.random_instance(n, 56)
    tau[0] = zm.to_word((0, P, 0, 0))
    result = zm.prove(n, table, tau, challenges)
    assert not result["tau_zero"]
    for i in range(1, n + 1):
        expected = [zm.canon(w) for w in zm.brute_force_round(n, table, tau, challenges, i)]
        assert result["coeffs"][i - 1] == expected


# ----------------------------------------------------------------------------
# Split equality factor and stream order
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("n", range(1, 21))
def test_split_bits(n):
    h_in = zm.inner_bits(n)
    for i in range(1, n + 1):
        plan = zm.round_plan(n, i)
        if plan["mode"] != "gathered":
            assert plan["outer"] >= 0
            assert plan["b_in"] + plan["outer"] == plan["m"] - 3
    assert h_in <= max(n - 3, 0)


def test_sin_order():
    m = 5
    rows = [[(r << 8) | c for c in range(8)] for r in range(1 << m)]
    beats = zm.sin_beats(rows, m)
    assert len(beats) == 4 << m
    lane_rows = 1 << (m - 2)
    seen = []
    for index in range(0, len(beats), 4):
        words = []
        for beat in beats[index:index + 4]:
            words += [beat & ((1 << 128) - 1), beat >> 128]
        row = words[0] >> 8
        assert words == rows[row]
        seen.append(row)
    expected = [lane * lane_rows + r
                for j in range(lane_rows // 2) for lane in range(4) for r in (2 * j, 2 * j + 1)]
    assert seen == expected
    assert zm.sin_beats(rows[:4], 2) == [b for row in rows[:4] for b in zm._row_beats(row)]


def test_sout_order():
    m = 6
    folded = [[(r << 8) | c for c in range(8)] for r in range(1 << (m - 1))]
    beats = zm.sout_beats(folded, m)
    half = 1 << (m - 3)
    order = [beats[k] & ((1 << 128) - 1) for k in range(0, len(beats), 4)]
    assert [w >> 8 for w in order] == [lane * half + j for j in range(half) for lane in range(4)]


# ----------------------------------------------------------------------------
# Generated vectors
# ----------------------------------------------------------------------------

def read_hex(name):
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tb", "vectors", name)
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("case", ["n01", "n02", "n03", "tz"])
def test_vectors_match_model(case):
    n = read_hex(f"{case}_meta.hex")[0]
    tau = read_hex(f"{case}_tau.hex")
    challenges = read_hex(f"{case}_chal.hex")
    beats = read_hex(f"{case}_table.hex")
    words = [w for beat in beats for w in (beat & ((1 << 128) - 1), beat >> 128)]
    rows = [words[8 * r:8 * r + 8] for r in range(len(words) // 8)]
    if n >= 3:
        lane_rows = 1 << (n - 2)
        order = [lane * lane_rows + r for j in range(lane_rows // 2) for lane in range(4) for r in (2 * j, 2 * j + 1)]
        table = [None] * len(rows)
        for position, row in zip(order, rows):
            table[position] = row
    else:
        table = rows
    result = zm.prove(n, table, tau, challenges)
    assert [w for coeffs in result["coeffs"] for w in coeffs] == read_hex(f"{case}_coef.hex")
    assert result["finals"] == read_hex(f"{case}_final.hex")
