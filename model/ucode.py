# ============================================================================
# ucode.py : lane microcode assembler, scheduler and simulator
# ============================================================================
"""Lane microcode for the standard gate, statically scheduled, with a lane model."""

import os
import re

import zsc_model as zm

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPO, "rtl", "zsc_pkg.sv")

STORE_WORDS = 512
MAX_WAIT = 15
V_OFFSET = 10
ST_READ_DELAY = 2
PROGRAMS = ("eval1", "eval", "fold")


# ----------------------------------------------------------------------------
# Package constants
# ----------------------------------------------------------------------------

def _mul_interval(mults):
    return (9 + mults - 1) // mults


def _mul_latency(mults):
    return _mul_interval(mults) + 7


def read_package(path=PACKAGE):
    """Integer localparams and opcodes of zsc_pkg, evaluated in file order."""
    text = open(path).read()
    names = {"mul_interval": _mul_interval, "mul_latency": _mul_latency}
    for name, expr in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        names[name] = int(eval(expr, {"__builtins__": {}}, names))
    for name, value in re.findall(r"localparam\s+logic\s*\[3:0\]\s+(OP_\w+)\s*=\s*4'd(\d+);", text):
        names[name] = int(value)
    return {k: v for k, v in names.items() if isinstance(v, int)}


PKG = read_package()
REGS = PKG["REGS"]
OPCODE = {name[3:]: PKG[name] for name in PKG if name.startswith("OP_")}
MULTIPLIER_OPS = ("MUL", "MULV", "MULVA")
V_OPS = ("MULV", "MULVA")


class Timing:
    """Lane latencies for a number of base multipliers."""

    def __init__(self, mults=None):
        self.mults = PKG["LANE_MULTS"] if mults is None else mults
        self.interval = _mul_interval(self.mults)
        self.mul_latency = _mul_latency(self.mults)
        self.sum_drain = self.mul_latency + PKG["SUM_DRAIN"] - PKG["LANE_MUL_LATENCY"]
        self.latency = {
            "LD": PKG["LD_LATENCY"],
            "ADD": PKG["ALU_LATENCY"],
            "SUB": PKG["ALU_LATENCY"],
            "MUL": self.mul_latency,
            "MULV": self.mul_latency,
        }


TIMING = Timing()
assert TIMING.interval == PKG["LANE_MUL_INTERVAL"]
assert TIMING.mul_latency == PKG["LANE_MUL_LATENCY"]
assert TIMING.sum_drain == PKG["SUM_DRAIN"]


# ----------------------------------------------------------------------------
# Stored instruction format
# ----------------------------------------------------------------------------

FIELDS = (
    ("op",   31, 28),
    ("rd",   27, 25),
    ("ra",   24, 22),
    ("rb",   21, 19),
    ("col",  18, 16),
    ("k",    15, 14),
    ("sel",  13, 13),
    ("last", 12, 12),
    ("wait", 11, 8),
)


def encode(op, rd=0, ra=0, rb=0, col=0, k=0, sel=0, last=0, wait=0):
    values = dict(op=OPCODE[op], rd=rd, ra=ra, rb=rb, col=col, k=k, sel=sel, last=last, wait=wait)
    word = 0
    for name, high, low in FIELDS:
        if not 0 <= values[name] < (1 << (high - low + 1)):
            raise ValueError(f"{name} = {values[name]} does not fit")
        word |= values[name] << low
    return word


def decode(word):
    fields = {name: (word >> low) & ((1 << (high - low + 1)) - 1) for name, high, low in FIELDS}
    names = {v: k for k, v in OPCODE.items()}
    fields["op"] = names.get(fields["op"], "NOP")
    return fields


def timeline(words):
    """Issue offset and fields of every instruction, and the program length."""
    offset = 0
    entries = []
    for word in words:
        fields = decode(word)
        entries.append((offset, fields))
        offset += 1 + fields["wait"]
    return entries, offset


def disassemble(words):
    lines = []
    entries, _ = timeline(words)
    for index, (offset, f) in enumerate(entries):
        text = f"{index:3d} {offset:3d}  {f['op']:<5}"
        if f["op"] == "LD":
            text += f" r{f['rd']} <- col{f['col']} row{f['sel']}"
        elif f["op"] == "ST":
            text += f" col{f['col']} <- r{f['ra']}"
        elif f["op"] in ("ADD", "SUB", "MUL"):
            text += f" r{f['rd']} <- r{f['ra']}, r{f['rb']}"
        elif f["op"] == "MULV":
            text += f" r{f['rd']} <- r{f['ra']} * V"
        elif f["op"] == "MULVA":
            text += f" acc{f['k']} += r{f['ra']} * V"
        if f["wait"]:
            text += f"  wait {f['wait']}"
        if f["last"]:
            text += "  last"
        lines.append(text)
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Program graphs
# ----------------------------------------------------------------------------

class Op:
    def __init__(self, index, kind, srcs, col, sel, k, name):
        self.index = index
        self.kind = kind
        self.srcs = list(srcs)
        self.col = col
        self.sel = sel
        self.k = k
        self.name = name


class Graph:
    def __init__(self, name, is_eval):
        self.name = name
        self.is_eval = is_eval
        self.ops = []

    def add(self, kind, *srcs, col=0, sel=0, k=0, name=""):
        op = Op(len(self.ops), kind, srcs, col, sel, k, name)
        self.ops.append(op)
        return op

    def by_name(self):
        return {op.name: op for op in self.ops}

    def consumers(self):
        users = [[] for _ in self.ops]
        for op in self.ops:
            for src in op.srcs:
                users[src.index].append(op)
        return users


def _gate(graph, value, k, tag):
    qm_b = graph.add("MUL", value[zm.Q_M], value[zm.B], name=f"qm_b{tag}")
    inner = graph.add("ADD", qm_b, value[zm.Q_L], name=f"inner{tag}")
    product = graph.add("MUL", value[zm.A], inner, name=f"a_inner{tag}")
    qr_b = graph.add("MUL", value[zm.Q_R], value[zm.B], name=f"qr_b{tag}")
    qo_c = graph.add("MUL", value[zm.Q_O], value[zm.C], name=f"qo_c{tag}")
    linear = graph.add("ADD", qr_b, qo_c, name=f"linear{tag}")
    linear = graph.add("ADD", linear, value[zm.Q_C], name=f"linear_c{tag}")
    total = graph.add("ADD", product, linear, name=f"gate{tag}")
    graph.add("MULVA", total, k=k, name=f"weigh{tag}")


def eval_graph(with_zero):
    """t at 2 and infinity (round 1), or at 0, 2 and infinity."""
    graph = Graph("eval" if with_zero else "eval1", True)
    row0 = [graph.add("LD", col=c, sel=0, name=f"f0_{c}") for c in range(zm.COLUMNS)]
    row1 = [graph.add("LD", col=c, sel=1, name=f"f1_{c}") for c in range(zm.COLUMNS)]
    delta = [graph.add("SUB", row1[c], row0[c], name=f"d_{c}") for c in range(zm.COLUMNS)]
    at_two = [graph.add("ADD", row1[c], delta[c], name=f"x2_{c}") for c in range(zm.COLUMNS)]

    if with_zero:
        _gate(graph, row0, 0, "_0")
    _gate(graph, at_two, 1, "_2")

    cubic = graph.add("MUL", delta[zm.Q_M], delta[zm.A], name="d_qm_a")
    cubic = graph.add("MUL", cubic, delta[zm.B], name="d_qm_a_b")
    graph.add("MULVA", cubic, k=2, name="weigh_inf")
    return graph


def fold_graph():
    graph = Graph("fold", False)
    for c in range(zm.COLUMNS):
        f0 = graph.add("LD", col=c, sel=0, name=f"f0_{c}")
        f1 = graph.add("LD", col=c, sel=1, name=f"f1_{c}")
        delta = graph.add("SUB", f1, f0, name=f"d_{c}")
        scaled = graph.add("MULV", delta, name=f"rd_{c}")
        folded = graph.add("ADD", f0, scaled, name=f"new_{c}")
        graph.add("ST", folded, col=c, name=f"st_{c}")
    return graph


def program_graphs():
    return {"eval1": eval_graph(False), "eval": eval_graph(True), "fold": fold_graph()}


# ----------------------------------------------------------------------------
# Schedule hints
# ----------------------------------------------------------------------------

# Issue cycles found by model/ucode_search.py, keyed by LANE_MULTS. They give
# the list scheduler its priority order and the earliest cycle of every op.
# "shortest" means the solver ruled out one cycle less, "shortest found" that
# it ran out of time there. Only column 7 may be stored in a program's last
# cycle and no program starts with a load of column 7, so a store is never
# read back in the next cycle.
HINTS = {
    1: {
        "eval1": """
            f0_0@14 f0_1@25 f0_2@36 f0_3@0 f0_4@45 f0_5@2 f0_6@4 f0_7@37
            f1_0@18 f1_1@23 f1_2@33 f1_3@1 f1_4@43 f1_5@3 f1_6@10 f1_7@32
            d_0@21 d_1@28 d_2@39 d_3@5 d_4@48 d_5@6 d_6@13 d_7@40
            x2_0@24 x2_1@30 x2_2@41 x2_3@11 x2_4@50 x2_5@29 x2_6@15 x2_7@42
            qm_b_2@17 inner_2@51 a_inner_2@53 qr_b_2@35 qo_c_2@44 linear_2@60 linear_c_2@65 gate_2@69
            weigh_2@71 d_qm_a@8 d_qm_a_b@26 weigh_inf@62
        """,  # 72 cycles, shortest
        "eval": """
            f0_0@63 f0_1@0 f0_2@3 f0_3@41 f0_4@40 f0_5@51 f0_6@4 f0_7@2
            f1_0@64 f1_1@26 f1_2@1 f1_3@49 f1_4@43 f1_5@57 f1_6@21 f1_7@9
            d_0@68 d_1@29 d_2@6 d_3@52 d_4@46 d_5@60 d_6@24 d_7@12
            x2_0@70 x2_1@31 x2_2@8 x2_3@54 x2_4@48 x2_5@67 x2_6@32 x2_7@14
            qm_b_0@44 inner_0@66 a_inner_0@83 qr_b_0@7 qo_c_0@25 linear_0@45 linear_c_0@47 gate_0@100
            weigh_0@110 qm_b_2@56 inner_2@72 a_inner_2@74 qr_b_2@34 qo_c_2@16 linear_2@50 linear_c_2@53
            gate_2@90 weigh_2@92 d_qm_a@65 d_qm_a_b@101 weigh_inf@119
        """,  # 121 cycles, shortest found
        "fold": """
            f0_0@52 f1_0@54 d_0@57 rd_0@60 new_0@77 st_0@79 f0_1@2 f1_1@3
            d_1@7 rd_1@15 new_1@31 st_1@38 f0_2@0 f1_2@1 d_2@4 rd_2@6
            new_2@23 st_2@25 f0_3@10 f1_3@20 d_3@49 rd_3@51 new_3@68 st_3@70
            f0_4@18 f1_4@37 d_4@40 rd_4@42 new_4@66 st_4@72 f0_5@5 f1_5@13
            d_5@22 rd_5@24 new_5@71 st_5@78 f0_6@14 f1_6@27 d_6@30 rd_6@33
            new_6@50 st_6@53 f0_7@63 f1_7@64 d_7@67 rd_7@69 new_7@85 st_7@87
        """,  # 88 cycles, shortest
    },
    2: {
        "eval1": """
            f0_0@14 f0_1@9 f0_2@17 f0_3@3 f0_4@38 f0_5@4 f0_6@6 f0_7@19
            f1_0@22 f1_1@1 f1_2@21 f1_3@5 f1_4@37 f1_5@2 f1_6@0 f1_7@23
            d_0@29 d_1@16 d_2@24 d_3@8 d_4@41 d_5@7 d_6@11 d_7@26
            x2_0@31 x2_1@18 x2_2@27 x2_3@12 x2_4@43 x2_5@32 x2_6@13 x2_7@28
            qm_b_2@15 inner_2@33 a_inner_2@35 qr_b_2@20 qo_c_2@30 linear_2@42 linear_c_2@45 gate_2@47
            weigh_2@49 d_qm_a@10 d_qm_a_b@25 weigh_inf@40
        """,  # 50 cycles, shortest
        "eval": """
            f0_0@32 f0_1@1 f0_2@3 f0_3@13 f0_4@41 f0_5@26 f0_6@0 f0_7@6
            f1_0@35 f1_1@2 f1_2@8 f1_3@21 f1_4@43 f1_5@28 f1_6@5 f1_7@15
            d_0@38 d_1@7 d_2@17 d_3@25 d_4@46 d_5@31 d_6@10 d_7@18
            x2_0@40 x2_1@11 x2_2@22 x2_3@27 x2_4@48 x2_5@33 x2_6@12 x2_7@20
            qm_b_0@19 inner_0@37 a_inner_0@39 qr_b_0@4 qo_c_0@9 linear_0@30 linear_c_0@50 gate_0@52
            weigh_0@54 qm_b_2@29 inner_2@42 a_inner_2@44 qr_b_2@14 qo_c_2@24 linear_2@36 linear_c_2@55
            gate_2@57 weigh_2@59 d_qm_a@34 d_qm_a_b@49 weigh_inf@64
        """,  # 65 cycles, shortest
        "fold": """
            f0_0@17 f1_0@12 d_0@20 rd_0@26 new_0@38 st_0@43 f0_1@3 f1_1@10
            d_1@14 rd_1@16 new_1@32 st_1@40 f0_2@5 f1_2@2 d_2@8 rd_2@11
            new_2@23 st_2@25 f0_3@19 f1_3@24 d_3@29 rd_3@31 new_3@47 st_3@50
            f0_4@9 f1_4@7 d_4@13 rd_4@21 new_4@37 st_4@42 f0_5@0 f1_5@1
            d_5@4 rd_5@6 new_5@22 st_5@27 f0_6@30 f1_6@28 d_6@34 rd_6@36
            new_6@49 st_6@51 f0_7@33 f1_7@35 d_7@39 rd_7@41 new_7@53 st_7@55
        """,  # 56 cycles, shortest
    },
    3: {
        "eval1": """
            f0_0@24 f0_1@20 f0_2@7 f0_3@0 f0_4@34 f0_5@2 f0_6@10 f0_7@16
            f1_0@26 f1_1@22 f1_2@4 f1_3@1 f1_4@36 f1_5@3 f1_6@9 f1_7@11
            d_0@29 d_1@25 d_2@12 d_3@5 d_4@39 d_5@6 d_6@13 d_7@19
            x2_0@31 x2_1@28 x2_2@14 x2_3@17 x2_4@41 x2_5@32 x2_6@15 x2_7@21
            qm_b_2@23 inner_2@33 a_inner_2@35 qr_b_2@30 qo_c_2@27 linear_2@40 linear_c_2@43 gate_2@45
            weigh_2@47 d_qm_a@8 d_qm_a_b@18 weigh_inf@42
        """,  # 48 cycles, shortest found
        "eval": """
            f0_0@9 f0_1@16 f0_2@23 f0_3@1 f0_4@39 f0_5@6 f0_6@0 f0_7@29
            f1_0@32 f1_1@17 f1_2@22 f1_3@3 f1_4@41 f1_5@7 f1_6@2 f1_7@31
            d_0@35 d_1@20 d_2@26 d_3@8 d_4@44 d_5@10 d_6@5 d_7@34
            x2_0@37 x2_1@25 x2_2@28 x2_3@11 x2_4@46 x2_5@15 x2_6@13 x2_7@36
            qm_b_0@4 inner_0@14 a_inner_0@18 qr_b_0@21 qo_c_0@33 linear_0@43 linear_c_0@47 gate_0@49
            weigh_0@51 qm_b_2@30 inner_2@40 a_inner_2@42 qr_b_2@27 qo_c_2@38 linear_2@48 linear_c_2@50
            gate_2@52 weigh_2@54 d_qm_a@12 d_qm_a_b@24 weigh_inf@45
        """,  # 55 cycles, shortest found
        "fold": """
            f0_0@2 f1_0@3 d_0@11 rd_0@17 new_0@33 st_0@36 f0_1@16 f1_1@26
            d_1@30 rd_1@34 new_1@44 st_1@46 f0_2@20 f1_2@23 d_2@28 rd_2@31
            new_2@42 st_2@45 f0_3@8 f1_3@5 d_3@13 rd_3@24 new_3@40 st_3@48
            f0_4@0 f1_4@1 d_4@4 rd_4@9 new_4@19 st_4@21 f0_5@6 f1_5@7
            d_5@10 rd_5@12 new_5@22 st_5@25 f0_6@14 f1_6@15 d_6@18 rd_6@27
            new_6@41 st_6@43 f0_7@29 f1_7@32 d_7@35 rd_7@37 new_7@47 st_7@49
        """,  # 50 cycles, shortest found
    },
}


def parse_hints(text):
    hints = {}
    for token in text.split():
        name, cycle = token.split("@")
        hints[name] = int(cycle)
    return hints


# ----------------------------------------------------------------------------
# List scheduler
# ----------------------------------------------------------------------------

class Schedule:
    def __init__(self, graph, timing, times, regs, length):
        self.graph = graph
        self.timing = timing
        self.times = times
        self.regs = regs
        self.length = length


class ScheduleError(Exception):
    pass


def program_length(graph, timing, times):
    """Issue span, widened so that two back-to-back copies keep the multiplier interval."""
    length = max(times) + 1
    mults = sorted(times[op.index] for op in graph.ops if op.kind in MULTIPLIER_OPS)
    if mults:
        length = max(length, mults[-1] - mults[0] + timing.interval)
    return length


def list_schedule(graph, hints, timing=TIMING):
    """Cycle-by-cycle list scheduling; hints give the priority and earliest cycle of every op."""
    missing = [op.name for op in graph.ops if op.name not in hints]
    if missing:
        raise ScheduleError(f"{graph.name}: no hint for {missing}")
    order = sorted(graph.ops, key=lambda op: hints[op.name])
    release = [hints[op.name] for op in graph.ops]

    times = [None] * len(graph.ops)
    last_mult = None
    cycle = 0
    while None in times:
        if cycle > 4096:
            raise ScheduleError(f"{graph.name}: no progress")
        for op in order:
            if times[op.index] is not None or cycle < release[op.index]:
                continue
            if any(times[s.index] is None or times[s.index] + timing.latency[s.kind] > cycle
                   for s in op.srcs):
                continue
            if op.kind in MULTIPLIER_OPS and last_mult is not None and cycle < last_mult + timing.interval:
                continue
            if graph.is_eval and op.kind in V_OPS and cycle < V_OFFSET:
                continue
            times[op.index] = cycle
            if op.kind in MULTIPLIER_OPS:
                last_mult = cycle
            break
        cycle += 1

    regs = assign_registers(graph, timing, times)
    if regs is None:
        raise ScheduleError(f"{graph.name}: more than {REGS} values live")
    sched = Schedule(graph, timing, times, regs, program_length(graph, timing, times))
    errors = check_schedule(sched)
    if errors:
        raise ScheduleError(f"{graph.name}: {errors}")
    return sched


def lifetimes(graph, timing, times):
    """(landing cycle, last read cycle, op index) of every register value."""
    users = graph.consumers()
    spans = []
    for op in graph.ops:
        if op.kind in timing.latency:
            land = times[op.index] + timing.latency[op.kind]
            last = max(times[u.index] for u in users[op.index])
            spans.append((land, last, op.index))
    return sorted(spans)


def assign_registers(graph, timing, times):
    """Interval coloring in landing order; a register is free after its last read."""
    free_at = [0] * REGS
    regs = {}
    for land, last, index in lifetimes(graph, timing, times):
        for r in range(REGS):
            if free_at[r] <= land:
                regs[index] = r
                free_at[r] = last + 1
                break
        else:
            return None
    return regs


# ----------------------------------------------------------------------------
# Hazard checks
# ----------------------------------------------------------------------------

def check_schedule(sched):
    """Every rule a program must keep, on its own and back to back."""
    graph, timing, times, regs = sched.graph, sched.timing, sched.times, sched.regs
    errors = []
    if len(set(times)) != len(times):
        errors.append("two ops in one cycle")

    # operands landed and not overwritten before the read
    spans = lifetimes(graph, timing, times)
    landing = {index: land for land, _, index in spans}
    for op in graph.ops:
        for src in op.srcs:
            land = landing[src.index]
            if land > times[op.index]:
                errors.append(f"{op.name} reads {src.name} before it lands")
            for other, other_land in landing.items():
                if other != src.index and regs[other] == regs[src.index] and land < other_land <= times[op.index]:
                    errors.append(f"{op.name} reads r{regs[src.index]} after {graph.ops[other].name} overwrote it")

    # values stay inside the program, so copies never share a register value
    for land, last, index in spans:
        if last >= sched.length:
            errors.append(f"{graph.ops[index].name} read after the program end")

    mults = sorted(times[op.index] for op in graph.ops if op.kind in MULTIPLIER_OPS)
    for a, b in zip(mults, mults[1:]):
        if b - a < timing.interval:
            errors.append(f"multiplier interval at {b}")
    if mults and mults[-1] - mults[0] + timing.interval > sched.length:
        errors.append("multiplier interval between copies")

    if graph.is_eval:
        for op in graph.ops:
            if op.kind in V_OPS and times[op.index] < V_OFFSET:
                errors.append(f"{op.name} reads V before offset {V_OFFSET}")
    return errors


def transitions(timing=TIMING):
    """Programs that can follow each other, with the fewest idle cycles between them.

    An evaluation is followed by a fold only after the round's last sums, which
    the top issues SUM_DRAIN cycles after the evaluation's last instruction.
    """
    return (("eval1", "eval1", 0), ("eval", "eval", 0), ("fold", "fold", 0), ("fold", "eval", 0),
            ("eval1", "fold", timing.sum_drain), ("eval", "fold", timing.sum_drain))


def check_transition(first, second, timing=TIMING, gap=0):
    """Rules between two programs issued gap cycles apart (words of each)."""
    errors = []
    entries_a, length_a = timeline(first)
    entries_b, _ = timeline(second)
    length_a += gap

    mults_a = [o for o, f in entries_a if f["op"] in MULTIPLIER_OPS]
    mults_b = [o for o, f in entries_b if f["op"] in MULTIPLIER_OPS]
    if mults_a and mults_b and mults_b[0] + length_a - mults_a[-1] < timing.interval:
        errors.append("multiplier interval across programs")

    # a bank read of a column stored late in the first program
    for o_st, f_st in entries_a:
        if f_st["op"] != "ST":
            continue
        for o_ld, f_ld in entries_b:
            if f_ld["op"] == "LD" and f_ld["col"] == f_st["col"] and length_a + o_ld < o_st + ST_READ_DELAY:
                errors.append(f"col{f_ld['col']} read {length_a + o_ld - o_st} cycles after its store")
    return errors


def check_words(words, is_eval, timing=TIMING):
    """Checks that need only the stored words."""
    entries, length = timeline(words)
    errors = []
    if not entries[-1][1]["last"] or any(f["last"] for _, f in entries[:-1]):
        errors.append("last flag")
    mults = [o for o, f in entries if f["op"] in MULTIPLIER_OPS]
    for a, b in zip(mults, mults[1:]):
        if b - a < timing.interval:
            errors.append(f"multiplier interval at {b}")
    if mults and mults[-1] - mults[0] + timing.interval > length:
        errors.append("multiplier interval between copies")
    if is_eval and any(f["op"] in V_OPS and o < V_OFFSET for o, f in entries):
        errors.append("V read too early")
    if any(word & 0xFF for word in words):
        errors.append("reserved bits set")
    return errors


# ----------------------------------------------------------------------------
# Assembly
# ----------------------------------------------------------------------------

def assemble(sched):
    """Stored words of a scheduled program, idle cycles carried by wait fields."""
    graph = sched.graph
    at = {sched.times[op.index]: op for op in graph.ops}
    slots = []
    for cycle in range(sched.length):
        op = at.get(cycle)
        if op is not None or not slots or slots[-1][1] == MAX_WAIT:
            slots.append([op, 0])
        else:
            slots[-1][1] += 1

    words = []
    for index, (op, wait) in enumerate(slots):
        fields = dict(last=int(index == len(slots) - 1), wait=wait)
        if op is None:
            words.append(encode("NOP", **fields))
            continue
        srcs = [sched.regs[s.index] for s in op.srcs]
        if op.kind in sched.timing.latency:
            fields["rd"] = sched.regs[op.index]
        if srcs:
            fields["ra"] = srcs[0]
        if len(srcs) > 1:
            fields["rb"] = srcs[1]
        if op.kind in ("LD", "ST"):
            fields["col"] = op.col
        if op.kind == "LD":
            fields["sel"] = op.sel
        if op.kind == "MULVA":
            fields["k"] = op.k
        words.append(encode(op.kind, **fields))
    return words


def build_programs(timing=TIMING):
    """Scheduled, checked and assembled eval1, eval and fold."""
    if timing.mults not in HINTS:
        raise ScheduleError(f"no schedule hints for LANE_MULTS = {timing.mults}, run model/ucode_search.py")
    programs = {}
    for name, graph in program_graphs().items():
        sched = list_schedule(graph, parse_hints(HINTS[timing.mults][name]), timing)
        words = assemble(sched)
        errors = check_words(words, graph.is_eval, timing)
        if errors:
            raise ScheduleError(f"{name}: {errors}")
        programs[name] = words
    for first, second, gap in transitions(timing):
        errors = check_transition(programs[first], programs[second], timing, gap)
        if errors:
            raise ScheduleError(f"{first} then {second}: {errors}")
    return programs


def store_image(programs):
    """The 512 stored words and the entry index of eval1, eval and fold."""
    image = []
    entries = []
    for name in PROGRAMS:
        entries.append(len(image))
        image += programs[name]
    if len(image) > STORE_WORDS:
        raise ValueError("programs do not fit the store")
    return image + [0] * (STORE_WORDS - len(image)), entries


def cycles_per_pair(programs):
    return {name: timeline(words)[1] for name, words in programs.items()}


# ----------------------------------------------------------------------------
# Lane model
# ----------------------------------------------------------------------------

class HazardError(Exception):
    pass


class LaneSim:
    """Lane pipeline with register file, banks, pair buffer, multiplier, V and accumulators."""

    WRITE_PRIORITY = {"load": 0, "adder": 1, "multiplier": 2}

    def __init__(self, banks=None, timing=TIMING):
        self.timing = timing
        self.regs = [zm.ZERO] * REGS
        self.banks = banks or [[zm.ZERO] * PKG["BANK_DEPTH"] for _ in range(zm.COLUMNS)]
        self.pbuf = [zm.ZERO] * 16
        self.v = zm.ZERO
        self.acc = [zm.ZERO] * 3
        self.sums = []
        self.unload = []
        self.reg_writes = {}
        self.bank_writes = {}
        self.acc_adds = {}
        self.bank_access = set()
        self.last_mult = None

    def _bank_use(self, cycle, col):
        if (cycle, col) in self.bank_access:
            raise HazardError(f"cycle {cycle}: two accesses to bank {col}")
        self.bank_access.add((cycle, col))

    def _write(self, cycle, port, rd, value):
        self.reg_writes.setdefault(cycle, []).append((self.WRITE_PRIORITY[port], rd, value))

    def run(self, events):
        """Events by cycle: ('issue', fields), ('v', word limbs) or ('pbuf', 16 words)."""
        end = max(events) + self.timing.mul_latency + self.timing.sum_drain + 4
        for cycle in range(end + 1):
            writes = sorted(self.reg_writes.pop(cycle, []), key=lambda w: w[0])
            targets = [rd for _, rd, _ in writes]
            if len(set(targets)) != len(targets):
                raise HazardError(f"cycle {cycle}: two writes to one register")
            for _, rd, value in writes:
                self.regs[rd] = value
            for col, addr, value in self.bank_writes.pop(cycle, []):
                self.banks[col][addr] = value
            for k, value in self.acc_adds.pop(cycle, []):
                self.acc[k] = zm._add(self.acc[k], value)
            for kind, payload in events.get(cycle, []):
                if kind == "v":
                    self.v = payload
                elif kind == "pbuf":
                    self.pbuf = list(payload)
            for kind, payload in events.get(cycle, []):
                if kind == "issue":
                    self._execute(cycle, payload)

    def _execute(self, cycle, f):
        op = f["op"]
        regs = self.regs
        timing = self.timing
        if op in MULTIPLIER_OPS:
            if self.last_mult is not None and cycle - self.last_mult < timing.interval:
                raise HazardError(f"cycle {cycle}: multiplier interval")
            self.last_mult = cycle

        if op == "LD":
            if f["pbuf"]:
                value = self.pbuf[((f["addr"] & 1) << 3) | f["col"]]
            else:
                self._bank_use(cycle, f["col"])
                value = self.banks[f["col"]][f["addr"]]
            self._write(cycle + timing.latency["LD"], "load", f["rd"], value)
        elif op == "ST":
            if f["out"]:
                self.unload.append((cycle + 1, regs[f["ra"]]))
            else:
                # written at E0 + 1, so a read sees it from E0 + 2
                self._bank_use(cycle + 1, f["col"])
                self.bank_writes.setdefault(cycle + ST_READ_DELAY, []).append(
                    (f["col"], f["addr"], regs[f["ra"]]))
        elif op == "ADD":
            self._write(cycle + timing.latency["ADD"], "adder", f["rd"], zm._add(regs[f["ra"]], regs[f["rb"]]))
        elif op == "SUB":
            self._write(cycle + timing.latency["SUB"], "adder", f["rd"], zm._sub(regs[f["ra"]], regs[f["rb"]]))
        elif op == "MUL":
            self._write(cycle + timing.mul_latency, "multiplier", f["rd"], zm._mul(regs[f["ra"]], regs[f["rb"]]))
        elif op == "MULV":
            self._write(cycle + timing.mul_latency, "multiplier", f["rd"], zm._mul(regs[f["ra"]], self.v))
        elif op == "MULVA":
            self.acc_adds.setdefault(cycle + timing.sum_drain, []).append(
                (f["k"], zm._mul(regs[f["ra"]], self.v)))
        elif op == "SUM":
            self.sums.append((cycle, f["k"], self.acc[f["k"]]))
            self.acc[f["k"]] = zm.ZERO
        elif op == "RDO":
            self._bank_use(cycle, f["col"])
            self.unload.append((cycle + 2, self.banks[f["col"]][f["addr"]]))


# ----------------------------------------------------------------------------
# Sequencer model
# ----------------------------------------------------------------------------

class Sequencer:
    """Issue stream of one lane, program after program, as the top sends it."""

    def __init__(self, timing=TIMING):
        self.timing = timing
        self.events = {}
        self.cursor = 0
        self.last_issue = -1

    def _add(self, cycle, kind, payload):
        self.events.setdefault(cycle, []).append((kind, payload))

    def program(self, words, pair, gap=0, v=None, streamed=False, out=False, pbuf=None):
        start = self.cursor + gap
        if v is not None:
            self._add(start + V_OFFSET, "v", v)
        if pbuf is not None:
            self._add(start, "pbuf", pbuf)
        entries, length = timeline(words)
        for offset, f in entries:
            issued = dict(f, pbuf=0, out=0, addr=0)
            if f["op"] == "LD":
                if streamed:
                    issued.update(pbuf=1, addr=f["sel"])
                else:
                    issued.update(addr=2 * pair + f["sel"])
            elif f["op"] == "ST":
                issued.update(addr=pair, out=int(out))
            self._add(start + offset, "issue", issued)
            self.last_issue = start + offset
        self.cursor = start + length

    def sums(self, points, gap=0):
        cycle = max(self.cursor, self.last_issue + self.timing.sum_drain) + gap
        for k in points:
            self._add(cycle, "issue", dict(op="SUM", k=k))
            cycle += 1
        self.last_issue = cycle - 1
        self.cursor = cycle

    def set_v(self, value, gap=0):
        self._add(self.cursor + gap, "v", value)
        self.cursor += gap + 1

    def read_out(self, col, addr, gap=0):
        cycle = self.cursor + gap
        self._add(cycle, "issue", dict(op="RDO", col=col, addr=addr))
        self.last_issue = cycle
        self.cursor = cycle + 1


# ----------------------------------------------------------------------------
# Round length
# ----------------------------------------------------------------------------

EVAL_DONE_ALLOWANCE = 200


def round_cycles(programs, n, i, eval_done=EVAL_DONE_ALLOWANCE, timing=TIMING):
    """Lane issue cycles of on-chip round i, from its first issue to the next round's."""
    plan = zm.round_plan(n, i)
    if plan["mode"] != "on-chip":
        raise ValueError("on-chip rounds only")
    pairs = 1 << (plan["m"] - 3)
    sweep_pairs = 1 << plan["b_in"]
    points = (1, 2) if i == 1 else (0, 1, 2)
    seq = Sequencer(timing)
    for j in range(pairs):
        seq.program(programs["eval1" if i == 1 else "eval"], j)
        if (j + 1) % sweep_pairs == 0:
            seq.sums(points)
    seq.cursor += eval_done
    for j in range(pairs):
        seq.program(programs["fold"], j)
    return seq.cursor


def main():
    built = build_programs()
    for program_name in PROGRAMS:
        words = built[program_name]
        print(f"# {program_name}: {timeline(words)[1]} cycles a pair, {len(words)} words")
        print(disassemble(words))
    cycles = round_cycles(built, 11, 2)
    print(f"# round 2 of n = 11: {cycles} cycles with {EVAL_DONE_ALLOWANCE} for EVAL_DONE")


if __name__ == "__main__":
    main()
