#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : gate-level shift simulation of every scan chain
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gls_netlist import (BUFFER_CELL, INVERTER_CELL, SCAN_FLOP_CELL, WORK, GlsError, Timer,
                         block_ports, cell_library, fail, load_netlist, model_files, netlist_from,
                         parse_ports, partition_source, pin_directions, plain,
                         run, PARTITIONS)

SHIFT_PERIOD_NS = 10
MARGIN_CYCLES = 256


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverting = 0
        self.partition = None
        self.error = None


def port_bit(module, name, index):
    port = module.ports[name]
    return name if port.msb is None else f"{name}[{index}]"


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

def connectivity(module, directions, blackboxes):
    drivers = {}
    loads = {}
    for name, port in module.ports.items():
        if port.direction == "input":
            for bit in port.bits():
                drivers[bit] = ("port", bit, None)
    for inst in module.instances:
        if inst.cell == "assign":
            pins = {"A": "input", "Y": "output"}
        elif inst.cell in blackboxes:
            pins = {name: port.direction for name, port in blackboxes[inst.cell].ports.items()}
        else:
            pins = directions.get(inst.cell, {})
        for pin, nets in inst.pins.items():
            width = len(nets)
            for offset, net in enumerate(nets):
                bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                if pins.get(pin) == "output":
                    drivers[net] = ("cell", inst, bit)
                else:
                    loads.setdefault(net, []).append((inst, bit))
    return drivers, loads


def trace(module, index, drivers, loads, blackboxes):
    chain = Chain(index)
    scan_in = port_bit(module, "scan_in", index)
    net = port_bit(module, "scan_out", index)
    seen = set()
    while True:
        if net in seen:
            chain.error = f"loop at net {plain(net)}"
            return chain
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            chain.error = f"net {plain(net)} has no driver"
            return chain
        kind, inst, pin = driver
        if kind == "port":
            if inst != scan_in:
                chain.error = f"reaches input {inst}, not {scan_in}"
            chain.flops.reverse()
            return chain
        if inst.cell == "assign" or BUFFER_CELL.match(inst.cell):
            source = "A"
        elif INVERTER_CELL.match(inst.cell):
            chain.inverting ^= 1
            source = "A"
        elif SCAN_FLOP_CELL.match(inst.cell) and pin == "QN":
            chain.flops.append(inst.name)
            chain.inverting ^= 1
            source = "SI"
        elif inst.cell in blackboxes and pin.startswith("scan_out"):
            chain.partition = (inst, pin)
            entry = partition_entry(scan_in, loads)
            expected = (inst, pin.replace("scan_out", "scan_in"))
            if entry != expected:
                reached = "nothing" if entry is None else f"{plain(entry[0].name)}/{entry[1]}"
                chain.error = f"{scan_in} reaches {reached}, not {plain(inst.name)}/{expected[1]}"
            return chain
        else:
            chain.error = f"net {plain(net)} is driven by {plain(inst.name)}/{pin} ({inst.cell})"
            return chain
        net = (inst.pins.get(source) or [None])[0]
        if net is None:
            chain.error = f"{plain(inst.name)}/{source} is not connected"
            return chain


def partition_entry(net, loads):
    """The partition scan input that a top-level scan input reaches through buffers."""
    pending = [net]
    found = []
    while pending:
        for inst, pin in loads.get(pending.pop(), []):
            if inst.cell == "assign" or BUFFER_CELL.match(inst.cell):
                pending.extend(inst.pins["Y"])
            elif pin.startswith("scan_in"):
                found.append((inst, pin))
    return found[0] if len(found) == 1 else None


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def bench(module, cycles, width):
    lines = [
        "`timescale 1ns/100fs",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam integer CYCLES = {cycles};",
        "",
        "  reg              clock = 1'b0;",
        "  reg              reset_n = 1'b0;",
        f"  reg  [{width - 1}:0] scan_word = '0;",
        f"  wire [{width - 1}:0] scan_result;",
        f"  reg  [{width - 1}:0] pattern [0:CYCLES-1];",
        "  integer          cycle;",
        "  integer          capture;",
        "",
    ]
    connections = []
    for name in module.port_order:
        port = module.ports[name]
        if name == "scan_in":
            value = "scan_word"
        elif name == "scan_out":
            value = "scan_result"
        elif port.direction != "input":
            value = ""
        elif name.endswith("clk"):
            value = "clock"
        elif name.endswith("rst_n"):
            value = "reset_n"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = f"{port.width}'d0"
        connections.append(f"    .{name}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "",
        "  // Every clock port shifts from one 100 MHz source",
        f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;",
        "",
        "  initial begin",
        "    $readmemh(\"pattern.hex\", pattern);",
        "    capture = $fopen(\"capture.hex\", \"w\");",
        "    repeat (40) @(negedge clock);",
        "    reset_n = 1'b1;",
        "    repeat (4) @(negedge clock);",
        "    scan_word = pattern[0];",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      $fwrite(capture, \"%h\\n\", scan_result);",
        "      if (cycle + 1 < CYCLES) scan_word = pattern[cycle + 1];",
        "    end",
        "    $fclose(capture);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def stub(module):
    lines = [f"module {module.name} ({', '.join(module.port_order)});"]
    lines += [f"  {module.ports[name].declaration()};" for name in module.port_order]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Result check
# -----------------------------------------------------------------------------

def observed_delay(sent, received):
    """Shortest delay and polarity that explain the received stream, if any."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(1, len(sent) - MARGIN_CYCLES // 2):
        for stream, label in ((sent, "non-inverting"), (flipped, "inverting")):
            if received[delay - 1:] == stream[:len(sent) - delay + 1]:
                return f"shifts as {delay} flops, {label}"
    return "matches no delay"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("design", help=".odb database or .v netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=PATH",
                        help="database or netlist of a black-box partition")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    timer = Timer()
    level = options.level
    overrides = dict(item.split("=", 1) for item in options.partition)

    try:
        netlist, modules = load_netlist(options.design, level)
        module = modules[level]
        for name in ("scan_in", "scan_out"):
            if name not in module.ports:
                raise GlsError(f"{level}: no {name} port")

        work = WORK / level / f"scan_{Path(options.design).stem}"
        work.mkdir(parents=True, exist_ok=True)
        directions = pin_directions(cell_library())

        # Partitions stand as black boxes, with the pins that the level's own
        # database gives them, or else those of their netlists.
        blackboxes = {}
        recorded = block_ports(netlist)
        used = {inst.cell for inst in module.instances} - {"assign"}
        for name in sorted(used & set(PARTITIONS) - set(modules)):
            if name in recorded and name not in overrides:
                blackboxes[name] = recorded[name]
                continue
            source = netlist_from(partition_source(name, options.design, overrides), name)
            blackboxes[name] = parse_ports(source, name)
        stubs = work / "partition_stubs.v"
        stubs.write_text("".join(stub(box) for box in blackboxes.values()))
        models = model_files(used, set(modules) | set(blackboxes), work)
    except (GlsError, OSError) as error:
        fail(f"{level}: {error}\nSCAN FAIL")

    # Chains from the netlist
    drivers, loads = connectivity(module, directions, blackboxes)
    width = module.ports["scan_out"].width
    chains = [trace(module, index, drivers, loads, blackboxes) for index in range(width)]
    scan_flops = {inst.name for inst in module.instances if SCAN_FLOP_CELL.match(inst.cell)}
    chained = {flop for chain in chains for flop in chain.flops}
    unchained = sorted(scan_flops - chained)
    own = [chain for chain in chains if chain.partition is None and chain.error is None]
    longest = max([len(chain.flops) for chain in own], default=0)
    cycles = longest + MARGIN_CYCLES

    # Pattern and shift run
    generator = random.Random(options.seed)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{word:0{digits}x}\n" for word in pattern))
    (work / "scan_shift_tb.v").write_text(bench(module, cycles, width))
    capture = work / "capture.hex"
    if capture.exists():
        capture.unlink()
    sources = [work / "scan_shift_tb.v", *models, netlist, stubs]
    try:
        if own:
            run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "--x-assign", "unique", "--x-initial", "unique",
                 "--Mdir", "obj", "-o", "scan_shift_sim", *map(str, sources)],
                work / "build.log", cwd=work, timeout=1200)
            run([str(work / "obj" / "scan_shift_sim"), "+verilator+rand+reset+2",
                 f"+verilator+seed+{options.seed}"], work / "run.log", cwd=work, timeout=600)
            words = [int(line, 16) for line in capture.read_text().split()]
            if len(words) != cycles:
                raise GlsError(f"capture holds {len(words)} of {cycles} cycles")
    except (GlsError, OSError, ValueError) as error:
        fail(f"{level}: {error}\nSCAN FAIL")

    # One line per chain
    failed = 0
    for chain in chains:
        label = f"{level:10s} chain {chain.index:<3d}"
        if chain.partition is not None and chain.error is None:
            inst, pin = chain.partition
            print(f"{label} {plain(inst.name) + '/' + pin:22s} partition chain, checked in the {inst.cell} run")
            continue
        if chain.error is not None:
            failed += 1
            print(f"{label} length ?      FAIL  cannot trace: {chain.error}")
            continue
        sent = "".join(str(word >> chain.index & 1) for word in pattern)
        received = "".join(str(word >> chain.index & 1) for word in words)
        length = len(chain.flops)
        flip = chain.inverting
        expected = "".join(str(int(bit) ^ flip) for bit in sent[:cycles - length + 1])
        mismatches = sum(a != b for a, b in zip(received[length - 1:], expected))
        polarity = "inverting" if flip else "non-inverting"
        verdict = "PASS" if mismatches == 0 else "FAIL"
        detail = "" if mismatches == 0 else f"  {mismatches} of {len(expected)} bits wrong, {observed_delay(sent, received)}"
        failed += mismatches != 0
        print(f"{label} length {length:<6d} {polarity:14s} {verdict}{detail}")
    if unchained:
        failed += 1
        plural = "s" if len(unchained) > 1 else ""
        print(f"{level:10s} {len(unchained)} scan flop{plural} in no chain, first {plain(unchained[0])}  FAIL")
    if blackboxes:
        print(f"{level:10s} partition chains are not shifted here: the partitions are black boxes")

    verdict = "FAIL" if failed else "PASS"
    flops = sum(len(chain.flops) for chain in own)
    print(f"SCAN {verdict}  {level}  {len(own)} chains, {flops} flops, {cycles} shift cycles, {timer}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
