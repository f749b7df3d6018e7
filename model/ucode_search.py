#!/usr/bin/env python3
# ============================================================================
# ucode_search.py : shortest microcode schedules with an SMT solver
# ============================================================================
"""Finds issue cycles for the schedule hints in ucode.py with the z3 command."""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile

import ucode
from ucode import MULTIPLIER_OPS, REGS, V_OFFSET, V_OPS

LAST_COLUMN = 7


def smt_problem(graph, timing, length):
    """SMT-LIB text: every op issued in [0, length), rules of ucode.check_schedule."""
    ops = graph.ops
    users = graph.consumers()
    lines = ["(set-logic QF_LIA)"]

    # issue cycles, one op a cycle
    for op in ops:
        lines.append(f"(declare-const t{op.index} Int)")
        lines.append(f"(assert (and (>= t{op.index} 0) (< t{op.index} {length})))")
    lines.append("(assert (distinct " + " ".join(f"t{op.index}" for op in ops) + "))")

    # operands, V and bank reads across programs
    for op in ops:
        for src in op.srcs:
            lines.append(f"(assert (>= t{op.index} (+ t{src.index} {timing.latency[src.kind]})))")
        if graph.is_eval and op.kind in V_OPS:
            lines.append(f"(assert (>= t{op.index} {V_OFFSET}))")
        if op.kind == "LD" and op.col == LAST_COLUMN:
            lines.append(f"(assert (>= t{op.index} 1))")
        if op.kind == "ST" and op.col != LAST_COLUMN:
            lines.append(f"(assert (<= t{op.index} {length - ucode.ST_READ_DELAY}))")

    # multiplier interval, within a copy and between copies
    mults = [op for op in ops if op.kind in MULTIPLIER_OPS]
    for i, a in enumerate(mults):
        for b in mults[i + 1:]:
            lines.append(f"(assert (let ((d (- t{a.index} t{b.index}))) "
                         f"(and (or (>= d {timing.interval}) (<= d {-timing.interval})) "
                         f"(<= d {length - timing.interval}) (>= d {timing.interval - length}))))")

    # live values per cycle
    values = [op for op in ops if op.kind in timing.latency]
    for op in values:
        lines.append(f"(declare-const e{op.index} Int)")
        for user in users[op.index]:
            lines.append(f"(assert (>= e{op.index} t{user.index}))")
    for cycle in range(length):
        terms = " ".join(f"(ite (and (<= (+ t{op.index} {timing.latency[op.kind]}) {cycle}) "
                         f"(>= e{op.index} {cycle})) 1 0)" for op in values)
        lines.append(f"(assert (<= (+ {terms}) {REGS}))")

    lines.append("(check-sat)")
    lines.append("(get-value (" + " ".join(f"t{op.index}" for op in ops) + "))")
    return "\n".join(lines) + "\n"


def solve(graph, timing, length, seconds):
    """Issue cycles, None when unsatisfiable, or 'timeout'."""
    with tempfile.NamedTemporaryFile("w", suffix=".smt2") as handle:
        handle.write(smt_problem(graph, timing, length))
        handle.flush()
        result = subprocess.run(["z3", f"-T:{seconds}", handle.name], capture_output=True, text=True)
    status = result.stdout.split("\n", 1)[0].strip()
    if status == "unsat":
        return None
    if status != "sat":
        return "timeout"
    values = dict((int(a), int(b)) for a, b in re.findall(r"\(t(\d+) (\d+)\)", result.stdout))
    return {op.name: values[op.index] for op in graph.ops}


def lower_bound(graph, timing):
    mults = sum(op.kind in MULTIPLIER_OPS for op in graph.ops)
    return max(len(graph.ops), timing.interval * mults)


def hint_text(graph, hints):
    tokens = [f"{op.name}@{hints[op.name]}" for op in graph.ops]
    lines = []
    while tokens:
        lines.append("            " + " ".join(tokens[:8]))
        tokens = tokens[8:]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mults", type=int, default=ucode.PKG["LANE_MULTS"], help="LANE_MULTS")
    parser.add_argument("--programs", nargs="*", default=list(ucode.PROGRAMS))
    parser.add_argument("--start", type=int, help="first program length to try")
    parser.add_argument("--seconds", type=int, default=600, help="solver limit per length")
    args = parser.parse_args()
    if shutil.which("z3") is None:
        sys.exit("z3 is not on PATH")

    timing = ucode.Timing(args.mults)
    graphs = ucode.program_graphs()
    print(f"    {args.mults}: {{")
    for name in args.programs:
        graph = graphs[name]
        best, proven = search(graph, timing, args.start or lower_bound(graph, timing), args.seconds)
        sched = ucode.list_schedule(graph, best, timing)
        note = "shortest" if proven else "shortest found"
        print(f'        "{name}": """\n{hint_text(graph, best)}\n        """,  # {sched.length} cycles, {note}')
        sys.stdout.flush()
    print("    },")


def search(graph, timing, start, seconds):
    """Upward in steps of four to a solution, then down one at a time."""
    def report(length, hints):
        state = "unsat" if hints is None else "timeout" if hints == "timeout" else "sat"
        print(f"# {graph.name} {length}: {state}", file=sys.stderr, flush=True)

    length = start
    while True:
        hints = solve(graph, timing, length, seconds)
        report(length, hints)
        if isinstance(hints, dict):
            break
        length += 4

    best = hints
    while length > 1:
        hints = solve(graph, timing, length - 1, seconds)
        report(length - 1, hints)
        if not isinstance(hints, dict):
            return best, hints is None
        best = hints
        length -= 1
    return best, True


if __name__ == "__main__":
    main()
