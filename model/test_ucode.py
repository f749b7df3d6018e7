# ============================================================================
# test_ucode.py : microcode against the reference model
# ============================================================================
"""Back-to-back program copies on the lane model, compared with the reference model."""

import random
import re

import pytest

import ucode
import zsc_model as zm

PROGRAMS = ucode.build_programs()
STANDARD_LENGTHS = {"eval1": 50, "eval": 65, "fold": 56}


def random_limbs(rng):
    return tuple(rng.randrange(zm.P + 1) for _ in range(4))


def random_rows(rng, count):
    return [[random_limbs(rng) for _ in range(zm.COLUMNS)] for _ in range(count)]


def load_banks(rows):
    banks = [[zm.ZERO] * ucode.PKG["BANK_DEPTH"] for _ in range(zm.COLUMNS)]
    for addr, row in enumerate(rows):
        for c in range(zm.COLUMNS):
            banks[c][addr] = row[c]
    return banks


def canon(x):
    return zm.canon_limbs(x)


def expected_sums(rows, weights, sweep_pairs, with_zero):
    """Per sweep, the weighted point sums in SUM order."""
    points = (0, 1, 2) if with_zero else (1, 2)
    sums = []
    for start in range(0, len(weights), sweep_pairs):
        acc = {k: zm.ZERO for k in points}
        for j in range(start, start + sweep_pairs):
            values = zm.pair_points(rows[2 * j], rows[2 * j + 1], with_zero)
            for k in points:
                acc[k] = zm._add(acc[k], zm._mul(values[k], weights[j]))
        sums += [(k, canon(acc[k])) for k in points]
    return sums


def run_round(rng, rows, sweep_pairs, first_round, gaps=False, streamed=False, out=False,
              programs=PROGRAMS, timing=ucode.TIMING):
    """One lane's evaluation and fold of a round, as the top issues them."""
    pairs = len(rows) // 2
    weights = [random_limbs(rng) for _ in range(pairs)]
    challenge = random_limbs(rng)
    evaluate = programs["eval1" if first_round else "eval"]
    points = (1, 2) if first_round else (0, 1, 2)

    lane = ucode.LaneSim(None if streamed else load_banks(rows), timing)
    seq = ucode.Sequencer(timing)

    def gap():
        return rng.choice((0, 0, 0, 1, 2, 7)) if gaps else 0

    def pbuf(j):
        return rows[2 * j] + rows[2 * j + 1] if streamed else None

    for j in range(pairs):
        seq.program(evaluate, j, gap=gap(), v=weights[j], streamed=streamed, pbuf=pbuf(j))
        if (j + 1) % sweep_pairs == 0:
            seq.sums(points, gap=gap())
    seq.set_v(challenge, gap=20)
    for j in range(pairs):
        seq.program(programs["fold"], j, gap=gap(), streamed=streamed, out=out, pbuf=pbuf(j))
    lane.run(seq.events)

    got_sums = [(k, canon(value)) for _, k, value in lane.sums]
    assert got_sums == expected_sums(rows, weights, sweep_pairs, not first_round)

    folded = [[canon(v) for v in row] for row in zm.fold_rows(rows, challenge)]
    if out:
        words = [canon(value) for _, value in lane.unload]
        got = [words[8 * j:8 * j + 8] for j in range(pairs)]
        stored_order = [op for op in ucode.timeline(programs["fold"])[0] if op[1]["op"] == "ST"]
        columns = [f["col"] for _, f in stored_order]
        got = [[row[columns.index(c)] for c in range(zm.COLUMNS)] for row in got]
    else:
        got = [[canon(lane.banks[c][j]) for c in range(zm.COLUMNS)] for j in range(pairs)]
    assert got == folded
    return lane


# ----------------------------------------------------------------------------
# Format and programs
# ----------------------------------------------------------------------------

def test_fields_follow_package():
    text = open(ucode.PACKAGE).read()
    body = re.search(r"typedef struct packed \{(.*?)\} stored_instr_t;", text, re.S).group(1)
    widths = []
    for high, name in re.findall(r"logic\s*(?:\[(\d+):0\])?\s+(\w+);", body):
        widths.append((name, int(high or 0) + 1))
    expected = [(name, high - low + 1) for name, high, low in ucode.FIELDS]
    renamed = [("wait" if name == "wait_cycles" else name, width) for name, width in widths]
    assert renamed[:len(expected)] == expected
    assert sum(width for _, width in widths) == 32


def test_encode_round_trip():
    rng = random.Random(3)
    for _ in range(500):
        fields = dict(rd=rng.randrange(8), ra=rng.randrange(8), rb=rng.randrange(8), col=rng.randrange(8),
                      k=rng.randrange(3), sel=rng.randrange(2), last=rng.randrange(2), wait=rng.randrange(16))
        op = rng.choice(sorted(ucode.OPCODE))
        word = ucode.encode(op, **fields)
        assert ucode.decode(word) == dict(fields, op=op)
        assert word & 0xFF == 0


def test_program_lengths():
    lengths = ucode.cycles_per_pair(PROGRAMS)
    if ucode.TIMING.mults == 2:
        assert lengths == STANDARD_LENGTHS
    image, entries = ucode.store_image(PROGRAMS)
    assert len(image) == ucode.STORE_WORDS
    assert entries[0] == 0


@pytest.mark.parametrize("mults", sorted(ucode.HINTS))
def test_every_multiplier_count(mults):
    timing = ucode.Timing(mults)
    programs = ucode.build_programs(timing)
    rng = random.Random(mults)
    for first_round in (True, False):
        run_round(rng, random_rows(rng, 8), 2, first_round, gaps=True, programs=programs, timing=timing)


def test_schedules_keep_rules():
    for name, graph in ucode.program_graphs().items():
        hints = ucode.parse_hints(ucode.HINTS[ucode.TIMING.mults][name])
        sched = ucode.list_schedule(graph, hints)
        assert ucode.check_schedule(sched) == []
        assert sched.length == ucode.timeline(PROGRAMS[name])[1]


def test_transitions():
    for first, second, gap in ucode.transitions():
        assert ucode.check_transition(PROGRAMS[first], PROGRAMS[second], gap=gap) == []


# ----------------------------------------------------------------------------
# Lane model
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("first_round", [True, False])
@pytest.mark.parametrize("sweep_pairs", [1, 4])
def test_on_chip_round_back_to_back(first_round, sweep_pairs):
    rng = random.Random(10 + sweep_pairs + 2 * first_round)
    run_round(rng, random_rows(rng, 16), sweep_pairs, first_round)


@pytest.mark.parametrize("seed", range(4))
def test_on_chip_round_with_gaps(seed):
    rng = random.Random(200 + seed)
    run_round(rng, random_rows(rng, 16), rng.choice((1, 2, 8)), seed % 2 == 0, gaps=True)


@pytest.mark.parametrize("out", [False, True])
def test_streamed_round(out):
    rng = random.Random(30 + out)
    run_round(rng, random_rows(rng, 8), 4, False, gaps=True, streamed=True, out=out)


def test_gathered_tail():
    """Rounds with m = 2 and m = 1 in lane 0, folds followed at once by evaluations."""
    rng = random.Random(41)
    rows = random_rows(rng, 4)
    lane = ucode.LaneSim(load_banks(rows))
    seq = ucode.Sequencer()
    expected = []
    current = rows
    for _ in range(2):
        pairs = len(current) // 2
        weights = [random_limbs(rng) for _ in range(pairs)]
        challenge = random_limbs(rng)
        for j in range(pairs):
            seq.program(PROGRAMS["eval"], j, v=weights[j])
            seq.sums((0, 1, 2))
        expected += expected_sums(current, weights, 1, True)
        seq.set_v(challenge)
        for j in range(pairs):
            seq.program(PROGRAMS["fold"], j)
        current = zm.fold_rows(current, challenge)

    # the final values, read one cycle after the last fold
    for c in range(zm.COLUMNS):
        seq.read_out(c, 0, gap=1 if c == 0 else 0)
    lane.run(seq.events)
    assert [(k, canon(v)) for _, k, v in lane.sums] == expected
    assert [canon(v) for _, v in lane.unload] == [canon(v) for v in current[0]]


def test_model_catches_an_early_read():
    """Swap a consumer that issues exactly when its operand lands with the instruction before it."""
    graph = ucode.program_graphs()["eval"]
    sched = ucode.list_schedule(graph, ucode.parse_hints(ucode.HINTS[ucode.TIMING.mults]["eval"]))
    words = ucode.assemble(sched)
    entries, _ = ucode.timeline(words)
    index_at = {offset: i for i, (offset, _) in enumerate(entries)}
    timing = sched.timing

    caught = 0
    for op in graph.ops:
        t = sched.times[op.index]
        tight = any(sched.times[s.index] + timing.latency[s.kind] == t for s in op.srcs)
        if not tight or t not in index_at or t - 1 not in index_at or op.kind in ucode.MULTIPLIER_OPS:
            continue
        i = index_at[t]
        broken = list(words)
        low = broken[i - 1] & 0x1FFF
        high = broken[i] & 0x1FFF
        broken[i - 1] = (words[i] & ~0x1FFF) | low
        broken[i] = (words[i - 1] & ~0x1FFF) | high
        rng = random.Random(5)
        with pytest.raises((AssertionError, ucode.HazardError)):
            run_round(rng, random_rows(rng, 4), 2, False, programs=dict(PROGRAMS, eval=broken))
        caught += 1
    assert caught >= 5


# ----------------------------------------------------------------------------
# Generated vectors
# ----------------------------------------------------------------------------

def read_hex(name):
    path = ucode.os.path.join(ucode.REPO, "tb", "vectors", name)
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def test_vectors_hold_this_microcode():
    image, entries = ucode.store_image(PROGRAMS)
    assert read_hex("ucode.hex") == image
    assert read_hex("entries.hex") == entries


# ----------------------------------------------------------------------------
# Whole instance on four lane models
# ----------------------------------------------------------------------------

def lane_round(banks, programs, pairs, sweep_pairs, weights, first_round):
    """Sums of every sweep of one lane, in sweep order."""
    lane = ucode.LaneSim(banks)
    seq = ucode.Sequencer()
    points = (1, 2) if first_round else (0, 1, 2)
    for j in range(pairs):
        seq.program(programs["eval1" if first_round else "eval"], j, v=weights[j])
        if (j + 1) % sweep_pairs == 0:
            seq.sums(points)
    lane.run(seq.events)
    sums = []
    for index in range(0, len(lane.sums), len(points)):
        group = {k: value for _, k, value in lane.sums[index:index + len(points)]}
        sums.append([group.get(k, zm.ZERO) for k in (0, 1, 2)])
    return sums


def lane_fold(banks, programs, pairs, challenge):
    lane = ucode.LaneSim(banks)
    seq = ucode.Sequencer()
    seq.set_v(challenge)
    for j in range(pairs):
        seq.program(programs["fold"], j)
    lane.run(seq.events)


@pytest.mark.parametrize("n", [1, 2, 3, 5, 6])
def test_instance_through_lanes(n):
    table, tau, challenges = zm.random_instance(n, 900 + n)
    expected = zm.prove(n, table, tau, challenges)["coeffs"]
    rows = [[zm.to_limbs(w) for w in row] for row in table]
    taus = [zm.to_limbs(w) for w in tau]
    e_in, e_out = zm.eq_tables(n, tau)

    if n <= 2:
        lanes = [load_banks(rows)] + [load_banks([]) for _ in range(3)]
    else:
        per_lane = len(rows) // 4
        lanes = [load_banks(rows[l * per_lane:(l + 1) * per_lane]) for l in range(4)]

    eq_product = zm.ONE
    claim = zm.ZERO
    for i in range(1, n + 1):
        plan = zm.round_plan(n, i)
        totals = [zm.ZERO] * 3
        gathered = plan["mode"] == "gathered"
        active = 1 if gathered else 4
        pairs = (1 << (plan["m"] - 1)) if gathered else (1 << (plan["m"] - 3))
        sweep_pairs = 1 << plan["b_in"]
        for lane in range(active):
            weights = [e_in[j % sweep_pairs] for j in range(pairs)]
            for sweep, sums in enumerate(lane_round(lanes[lane], PROGRAMS, pairs, sweep_pairs, weights, i == 1)):
                outer = sweep if gathered else (lane << plan["outer"]) | sweep
                for k in range(3):
                    totals[k] = zm._add(totals[k], zm._mul(sums[k], e_out[outer]))

        inverse = zm._inv(taus[i - 1]) if i > 1 else None
        cubic, g = zm.round_coefficients(*totals, claim, taus[i - 1], inverse, eq_product)
        assert [zm.canon(zm.to_word(v)) for v in g] == expected[i - 1], f"round {i}"

        r = zm.to_limbs(challenges[i - 1])
        claim = zm.horner(cubic, r)
        e0 = zm._sub(zm.ONE, taus[i - 1])
        eq_product = zm._mul(eq_product, zm._add(e0, zm._mul(zm._sub(zm._add(taus[i - 1], taus[i - 1]), zm.ONE), r)))
        if plan["b_in"] > 0:
            e_in = zm.reduce_table(e_in)
        elif len(e_out) > 1:
            e_out = zm.reduce_table(e_out)
        for lane in range(active):
            lane_fold(lanes[lane], PROGRAMS, pairs, r)

        # gather one row from every lane into lane 0
        if plan["m"] == 3:
            for lane in range(1, 4):
                for c in range(zm.COLUMNS):
                    lanes[0][c][lane] = lanes[lane][c][0]
