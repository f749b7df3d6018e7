#!/usr/bin/env python3
# ============================================================================
# eq_vectors.py : command scripts for the equality partition testbench
# ============================================================================
"""Writes one script per case for zsc_eq_tb, with expected values from the model.

Each line holds 40 hex digits: op (8 bits), flags (8), argument (16), word (128).
"""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import zsc_model as zm  # noqa: E402

P = zm.P

OP_START = 0x01
OP_CHAL = 0x02
OP_EQV = 0x03
OP_SWEEP = 0x04
OP_SUM = 0x05
OP_EVAL = 0x06
OP_IDLE = 0x07
OP_COEF = 0x08
OP_EQVR = 0x09
OP_DELAY = 0x0A
OP_MARK = 0x0B
OP_RESET = 0x0C
OP_END = 0xFF

# Marks whose cycle numbers the bench prints
MARK_BURST_BEGIN = 1
MARK_BURST_END = 2


class Script:
    def __init__(self):
        self.lines = []

    def add(self, op, flags=0, arg=0, word=0):
        self.lines.append(f"{op:02x}{flags:02x}{arg:04x}{word:032x}")

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines + [f"{OP_END:02x}" + "0" * 38]) + "\n")


def random_word(rng, dirty=True):
    """Random word; with dirty, some limbs are p and some ignored bits are set."""
    word = 0
    for limb in range(4):
        value = rng.randrange(P)
        if dirty and rng.random() < 0.1:
            value = P
        if dirty and rng.random() < 0.1:
            value |= 1 << 31
        word |= value << (32 * limb)
    return word


def limbs(word):
    return zm.to_limbs(word)


def canon_word(value):
    return zm.canon(zm.to_word(value))


def instance(script, rng, n, tau, rounds=None, start_with_word=True, gaps=False,
             early_challenge=False, burst_round=None, sparse=False):
    """Adds one whole instance (or its first rounds) to the script.

    With sparse, the rounds before burst_round send only their first and last set.
    """
    script.add(OP_START, flags=1 if start_with_word else 0, arg=n)
    for word in tau:
        script.add(OP_CHAL, flags=rng.randrange(3) if gaps else 0, word=word)

    if any(zm.is_zero(t) for t in tau[1:n]):
        script.add(OP_IDLE, flags=1)
        return
    script.add(OP_IDLE, flags=0)

    taus = [limbs(t) for t in tau]
    e_in, e_out = zm.eq_tables(n, tau)
    h_in = zm.inner_bits(n)
    claim = zm.ZERO
    product = zm.ONE

    for i in range(1, (rounds or n) + 1):
        m = n - i + 1
        b_in = max(0, h_in - (i - 1))
        gathered = m <= 2
        assert len(e_in) == 1 << b_in

        # every inner entry, back to back, then a few at random times
        for index in range(len(e_in)):
            script.add(OP_EQV, arg=index, word=canon_word(e_in[index]))

        if gathered:
            sets = [(j, [j]) for j in range(1 << (m - 1))]
        else:
            sweep_bits = n - i - 2 - b_in
            sets = [(s, [(lane << sweep_bits) | s for lane in range(4)])
                    for s in range(1 << sweep_bits)]
        if sparse and i < burst_round and len(sets) > 2:
            sets = [sets[0], sets[-1]]

        accs = [1, 2] if i == 1 else [0, 1, 2]
        totals = [zm.ZERO, zm.ZERO, zm.ZERO]
        burst = i == burst_round
        if burst:
            script.add(OP_MARK, arg=MARK_BURST_BEGIN)
        for tag, outer in sets:
            script.add(OP_SWEEP, arg=tag)
            if not burst and rng.random() < 0.5:
                index = rng.randrange(len(e_in))
                script.add(OP_EQV, flags=rng.randrange(2), arg=index, word=canon_word(e_in[index]))
            for acc in accs:
                for lane in range(4):
                    word = random_word(rng)
                    gap = 0 if burst or lane else rng.randrange(4)
                    script.add(OP_SUM, flags=gap, arg=lane, word=word)
                    if lane < len(outer):
                        weighted = zm.qm31_mul(word, zm.to_word(e_out[outer[lane]]))
                        totals[acc] = limbs(zm.qm31_add(zm.to_word(totals[acc]), weighted))
        if burst:
            script.add(OP_MARK, arg=MARK_BURST_END)

        script.add(OP_EVAL)
        if i == 1:
            totals[0] = zm.ZERO
        inverse = None if i == 1 else limbs(zm.qm31_inv(tau[i - 1]))
        cubic, g = zm.round_coefficients(totals[0], totals[1], totals[2], claim,
                                         taus[i - 1], inverse, product)
        r = random_word(rng)
        if early_challenge and i % 2:
            script.add(OP_CHAL, word=r)
        for value in g:
            script.add(OP_COEF, word=canon_word(value))
        if not (early_challenge and i % 2):
            script.add(OP_CHAL, flags=rng.randrange(5), word=r)
        script.add(OP_EQVR, word=zm.canon(r))
        script.add(OP_IDLE, flags=0)

        claim = zm.horner(cubic, limbs(r))
        one = zm.to_word(zm.ONE)
        e0 = zm.qm31_sub(one, tau[i - 1])
        e1 = zm.qm31_sub(zm.qm31_add(tau[i - 1], tau[i - 1]), one)
        product = limbs(zm.qm31_mul(zm.to_word(product), zm.qm31_add(e0, zm.qm31_mul(e1, r))))
        if b_in > 0:
            e_in = zm.reduce_table(e_in)
        elif len(e_out) > 1:
            e_out = zm.reduce_table(e_out)


def random_tau(rng, n):
    tau = []
    for _ in range(n):
        word = random_word(rng)
        while zm.is_zero(word):
            word = random_word(rng)
        tau.append(word)
    return tau


def case_n3(rng):
    script = Script()
    tau = random_tau(rng, 3)
    tau[0] = P | (P << 64)
    instance(script, rng, 3, tau)
    return script


def case_n11(rng):
    script = Script()
    instance(script, rng, 11, random_tau(rng, 11), gaps=True, start_with_word=False,
             early_challenge=True, burst_round=2)
    return script


def case_n20(rng):
    script = Script()
    instance(script, rng, 20, random_tau(rng, 20), rounds=2)
    return script


def case_late(rng):
    script = Script()
    instance(script, rng, 20, random_tau(rng, 20), rounds=11, burst_round=11, sparse=True)
    return script


def case_small(rng):
    script = Script()
    instance(script, rng, 1, random_tau(rng, 1))
    instance(script, rng, 2, random_tau(rng, 2), gaps=True)
    instance(script, rng, 5, random_tau(rng, 5), early_challenge=True)
    return script


def case_restart(rng):
    script = Script()

    # tau_3 is zero, written with both codes, then tau_2 and tau_n
    tau = random_tau(rng, 4)
    tau[2] = P | (P << 96)
    instance(script, rng, 4, tau)
    tau = random_tau(rng, 2)
    tau[1] = 0
    instance(script, rng, 2, tau)
    tau = random_tau(rng, 5)
    tau[4] = P << 32
    instance(script, rng, 5, tau)

    # START during the tau words, then during the inverses
    script.add(OP_START, arg=11)
    for word in random_tau(rng, 5):
        script.add(OP_CHAL, word=word)
    instance(script, rng, 6, random_tau(rng, 6), rounds=2)
    script.add(OP_START, arg=9)
    for word in random_tau(rng, 9):
        script.add(OP_CHAL, word=word)
    script.add(OP_DELAY, arg=150)
    instance(script, rng, 4, random_tau(rng, 4))

    # reset for the minimum length while a set of sums is weighted
    script.add(OP_START, arg=5)
    for word in random_tau(rng, 5):
        script.add(OP_CHAL, word=word)
    script.add(OP_IDLE, flags=0)
    script.add(OP_SWEEP, arg=0)
    for _ in range(2):
        for lane in range(4):
            script.add(OP_SUM, arg=lane, word=random_word(rng))
    script.add(OP_DELAY, arg=6)
    script.add(OP_RESET, arg=32)
    instance(script, rng, 3, random_tau(rng, 3))
    return script


CASES = {
    "n3": (case_n3, 3),
    "n11": (case_n11, 11),
    "n20": (case_n20, 20),
    "late": (case_late, 21),
    "small": (case_small, 12),
    "restart": (case_restart, 4),
}


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    for name, (builder, seed) in CASES.items():
        builder(random.Random(seed)).write(os.path.join(out_dir, f"eq_{name}.hex"))


if __name__ == "__main__":
    main()
