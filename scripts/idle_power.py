#!/usr/bin/env python3
# =============================================================================
# idle_power.py : idle against workload standard-cell power
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gls_netlist
from gls_netlist import (PARTITIONS, ROOT, GlsError, Timer, check_partition_pins, load_netlist,
                         model_files, plain, run)

# Netlists and cell models are kept apart from the other gate-level runs.
WORK = ROOT / "build" / "power"
gls_netlist.WORK = WORK
gls_netlist.CELL_LIBRARY = WORK / "cells" / "asap7_cells_tt.v"

LEVELS = ("zsc_top", "zsc_lane", "zsc_eq")
RUNS = ("workload", "idle")
LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 90.0
CORE_PERIOD_NS = 0.909
SIM_THREADS = 1
POWER_SESSIONS = 4
SCOPE = "power_bench/bench/dut"

# The idle window opens once the partitions' registered resets have ended
# (SETTLE_CYCLES after the core reset) and every partition clock has been
# still for QUIET_CYCLES, or at GATE_WAIT_CYCLES if a gate stays open.
SETTLE_CYCLES = 64
QUIET_CYCLES = 8
GATE_WAIT_CYCLES = 500


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def default_database(level):
    folder = ROOT / "build" / level
    final = folder / "final.odb"
    return final if final.is_file() else folder / "placed.odb"


def chip_netlists(databases, folder):
    netlists = {}
    modules = {}
    for level in LEVELS:
        netlists[level], modules[level] = load_netlist(databases[level], level)
    top = modules["zsc_top"]["zsc_top"]
    for name in PARTITIONS:
        check_partition_pins(top, modules[name][name], databases[name])

    instances = {}
    cells = set()
    defined = set()
    for level in LEVELS:
        defined |= set(modules[level])
        for module in modules[level].values():
            cells |= {inst.cell for inst in module.instances} - {"assign"}
    for inst in top.instances:
        if inst.cell in PARTITIONS:
            instances[plain(inst.name)] = inst.cell
    models = model_files(cells, defined, folder)
    return netlists, models, modules, instances


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def wrapper(instances):
    clocks = " or ".join(f"posedge bench.dut.{name}.core_clk" for name in sorted(instances))
    return f"""\
`timescale 1ns/1ps

module power_bench (
  output logic window
);

  zsc_tb bench ();

  string       test_name = "workload";
  int unsigned partition_edges = 0;
  int unsigned last_edges;
  int unsigned quiet;
  int unsigned waited;

  always @({clocks}) begin
    partition_edges = partition_edges + 1;
  end

  initial begin
    window = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "idle") begin
      wait (bench.core_rst_n === 1'b0);
      @(posedge bench.core_rst_n);
      quiet  = 0;
      waited = 0;
      while (quiet < {QUIET_CYCLES} || waited < {SETTLE_CYCLES}) begin
        last_edges = partition_edges;
        @(posedge bench.core_clk);
        waited = waited + 1;
        quiet  = (partition_edges == last_edges) ? quiet + 1 : 0;
        if (waited == {GATE_WAIT_CYCLES}) break;
      end
      window = 1'b1;
      $display("POWER window opens %0.3f ns, %0d core cycles after reset, partition clocks still for %0d",
               $realtime, waited, quiet);
      @(negedge bench.core_rst_n);
      window = 1'b0;
    end else begin
      wait (bench.start_issued);
      window = 1'b1;
      $display("POWER window opens %0.3f ns at START", $realtime);
      wait (bench.proof_stop);
      window = 1'b0;
    end
    $display("POWER window closes %0.3f ns", $realtime);
  end

endmodule
"""


# The trace is attached when the window opens, so that the activity file
# counts the window alone. Its writer counts one toggle for every net that is
# high when the window opens, which is at most one per net and is left in.
MAIN_CPP = """\
#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower_bench.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_bench> top{new Vpower_bench{context.get(), ""}};

    const std::string match = context->commandArgsPlusMatch("saif=");
    const std::string path = match.empty() ? "activity.saif" : match.substr(6);
    std::unique_ptr<VerilatedSaifC> saif;
    unsigned long long opened = 0;
    unsigned long long closed = 0;

    while (!context->gotFinish()) {
        top->eval();
        if (top->window && !saif) {
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            saif->open(path.c_str());
            opened = context->time();
        }
        if (saif && saif->isOpen()) {
            saif->dump(context->time());
            if (!top->window) {
                closed = context->time();
                saif->close();
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (saif && saif->isOpen()) {
        closed = context->time();
        saif->close();
    }
    top->final();
    std::printf("SAIF window %llu %llu\\n", opened, closed);
    return 0;
}
"""


def stamp_of(files):
    return "\n".join(f"{path} {hashlib.sha256(Path(path).read_bytes()).hexdigest()}" for path in files)


def build_simulation(netlists, models, instances, folder):
    bench = ROOT / "tb" / "zsc_tb.sv"
    (folder / "power_bench.sv").write_text(wrapper(instances))
    (folder / "power_main.cpp").write_text(MAIN_CPP)

    # Only the nets of the netlists are traced. Tracing the pins inside every
    # cell model too makes a model too large to compile in reasonable time.
    # An instance takes the trace setting of the file that instantiates it, so
    # the testbench stays on for dut and is left out by its own instance. A
    # level that is inlined into the testbench loses its trace, so none is.
    quiet = [folder / "power_bench.sv", *models]
    (folder / "power.vlt").write_text("`verilator_config\n" + "".join(
        f'tracing_off -file "{path}"\n' for path in quiet) + "".join(
        f'no_inline -module "{level}"\n' for level in LEVELS))
    sources = [folder / "power.vlt", folder / "power_bench.sv", bench, *models,
               *[netlists[level] for level in LEVELS]]
    binary = folder / "obj" / "power_sim"
    stamp = folder / "build.stamp"
    current = stamp_of([*sources, folder / "power_main.cpp"])
    if binary.is_file() and stamp.is_file() and stamp.read_text() == current:
        return binary, False
    if stamp.exists():
        stamp.unlink()
    run(["verilator", "--cc", "--exe", "--build", "--timing", "-j", "4", "--threads", str(SIM_THREADS),
         "-MAKEFLAGS", "OPT_SLOW=-O0",
         "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
         "--top-module", "power_bench", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--Mdir", "obj", "-o", "power_sim", *map(str, sources), str(folder / "power_main.cpp")],
        folder / "build.log", cwd=folder, timeout=3600)
    stamp.write_text(current)
    return binary, True


def simulate(binary, name, folder):
    raw = folder / f"{name}_raw.saif"
    if raw.exists():
        raw.unlink()
    log = folder / f"{name}.log"
    timer = Timer()
    run([str(binary), f"+test={name}", f"+period_ns={CORE_PERIOD_NS}", f"+saif={raw}"],
        log, cwd=ROOT, timeout=3600)
    lines = log.read_text().splitlines()
    verdicts = [line for line in lines if not line.startswith("- ")]
    if "BENCH FAIL" in lines or not any(line == "BENCH PASS" for line in verdicts[-3:]):
        raise GlsError(f"{name}: the testbench did not pass on the netlists, log {log}")
    window = [line for line in lines if line.startswith("SAIF window ")]
    if not window or not raw.is_file():
        raise GlsError(f"{name}: no activity window, log {log}")
    opened, closed = map(int, window[-1].split()[2:4])
    if closed <= opened:
        raise GlsError(f"{name}: empty activity window, log {log}")
    notes = [line for line in lines if line.startswith(("POWER window", "FIGURE"))]
    return raw, closed - opened, notes, str(timer)


# -----------------------------------------------------------------------------
# Activity files
# -----------------------------------------------------------------------------

def read_saif(path):
    """Header and the (T1, TC) of every net, by scope."""
    text = Path(path).read_text(errors="replace")
    duration = re.search(r"\(DURATION\s+(\d+)\)", text[:4096])
    timescale = re.search(r"\(TIMESCALE\s+([\d.]+\s*\w+)\)", text[:4096])
    if duration is None or timescale is None:
        raise GlsError(f"{path}: no DURATION or TIMESCALE")
    scopes = {}
    stack = []
    nets = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "(INSTANCE":
            stack.append(words[1])
        elif words[0] == "(NET":
            stack.append(None)
            nets = scopes.setdefault("/".join(stack[:-1]), {})
        elif words[0] == ")":
            if stack:
                stack.pop()
        elif stack and stack[-1] is None and words[0].startswith("("):
            high = re.search(r"\(T1 (\d+)\)", line)
            toggles = re.search(r"\(TC (\d+)\)", line)
            if high and toggles:
                nets[words[0][1:].replace("\\", "")] = (int(high.group(1)), int(toggles.group(1)))
    return int(duration.group(1)), timescale.group(1), scopes


def scale_ns(timescale):
    number, unit = re.fullmatch(r"([\d.]+)\s*(\w+)", timescale).groups()
    return float(number) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit]


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - offset}]", net) for offset, net in enumerate(nets)]


def cell_tree(module):
    """Cell instances nested by the hierarchy that their flat names keep.
    Partitions are written as scopes of their own."""
    tree = {}
    for inst in module.instances:
        if inst.cell == "assign" or inst.cell in PARTITIONS:
            continue
        node = tree
        for part in plain(inst.name).split("/"):
            node = node.setdefault(part, {})
        node[None] = inst
    return tree


def write_activity(scopes, duration, timescale, modules, instances, target):
    """The simulator traces nets alone, and the power reader annotates cell
    pins, so every cell pin is given the activity of its net."""
    lines = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")",
             "(PROGRAM_NAME \"idle_power\")", "(DIVIDER / )", f"(TIMESCALE {timescale})",
             f"(DURATION {duration})"]
    counts = {"pins": 0, "missing": 0}

    def entry(name, high, toggles):
        return f"({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    def net_block(entries, depth):
        if not entries:
            return []
        return [" " * depth + "(NET", *(" " * (depth + 1) + item for item in entries), " " * depth + ")"]

    # Empty scopes and net lists are left out, since the reader rejects them.
    def tree_lines(node, nets, depth):
        body = []
        for name in sorted(key for key in node if key is not None):
            child = node[name]
            pins = []
            inst = child.get(None)
            for pin, connected in (inst.pins.items() if inst is not None else []):
                for bit, net in (pin_bits(pin, connected) if connected else []):
                    constant = re.fullmatch(r"1'b([01])", net)
                    if constant:
                        pins.append(entry(bit, duration * int(constant.group(1)), 0))
                    elif plain(net) in nets:
                        pins.append(entry(bit, *nets[plain(net)]))
                    else:
                        counts["missing"] += 1
                        continue
                    counts["pins"] += 1
            inner = net_block(pins, depth + 1) + tree_lines(child, nets, depth + 1)
            if inner:
                body += [" " * depth + f"(INSTANCE {name}", *inner, " " * depth + ")"]
        return body

    def emit_module(scope, module, depth):
        nets = scopes.get(scope)
        if nets is None:
            raise GlsError(f"no activity for scope {scope}")

        # Ports alone, since the reader takes no net name that holds a divider
        ports = [bit for name in module.port_order for bit in module.ports[name].bits()]
        lines.extend(net_block([entry(bit, *nets[bit]) for bit in ports if bit in nets], depth + 1))
        lines.extend(tree_lines(cell_tree(module), nets, depth + 1))

    parts = SCOPE.split("/")
    for depth, part in enumerate(parts):
        lines.append(" " * depth + f"(INSTANCE {part}")
    depth = len(parts) - 1
    emit_module(SCOPE, modules["zsc_top"]["zsc_top"], depth)
    for inst, cell in sorted(instances.items()):
        lines.append(" " * (depth + 1) + f"(INSTANCE {inst}")
        emit_module(f"{SCOPE}/{inst}", modules[cell][cell], depth + 1)
        lines.append(" " * (depth + 1) + ")")
    for depth in reversed(range(len(parts))):
        lines.append(" " * depth + ")")
    lines.append(")")
    target.write_text("\n".join(lines) + "\n")
    return counts


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def level_views(level):
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = {
        "zsc_lane": [kit / "fakeram_256x128.lib"],
        "zsc_eq":   [kit / "fakeram_256x128.lib"],
        "zsc_top":  [kit / "fakeram7_64x256.lib", kit / "fakeram_256x128.lib",
                     ROOT / "build" / "zsc_lane" / "zsc_lane_ss.lib",
                     ROOT / "build" / "zsc_eq" / "zsc_eq_ss.lib"],
    }[level]
    for library in libraries:
        if not library.is_file():
            raise GlsError(f"missing file {library}")
    return libraries


def power_session(job):
    label, level, database, saif, scope, folder = job
    spef = Path(database).with_suffix(".spef")
    report = folder / f"{label}.json"
    blocks = folder / f"{label}_blocks.json"
    log = folder / f"{label}.log"
    for stale in (report, blocks):
        if stale.exists():
            stale.unlink()
    env = dict(os.environ,
               POWER_DB=str(Path(database).resolve()),
               POWER_SDC=str(ROOT / "constraints" / f"{level}.sdc"),
               POWER_LIBS=" ".join(str(path) for path in level_views(level)),
               POWER_SPEF=str(spef) if spef.is_file() else "",
               POWER_SAIF=str(Path(saif).resolve()),
               POWER_SCOPE=scope,
               POWER_JSON=str(report),
               POWER_BLOCKS_JSON=str(blocks))
    timer = Timer()
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
         str(ROOT / "scripts" / "power_report.tcl")], log, env=env, timeout=1800)
    total = float(json.loads(report.read_text())["Total"]["total"])
    macros = sum(float(item["total"]) for item in json.loads(blocks.read_text()))
    text = log.read_text()
    return (label, total - macros, macros, annotation(text, log),
            "spef" if spef.is_file() else "estimate", str(timer))


def annotation(text, log):
    """Annotated and total pin counts from report_activity_annotation."""
    match = re.search(r"^Annotated \d+ pin activities\.\n((?:\w+\s+\d+\n)+)", text, re.M)
    if match is None:
        raise GlsError(f"no activity annotation report in {log}")
    counts = {}
    for line in match.group(1).splitlines():
        kind, number = line.split()
        counts[kind] = int(number)
    total = sum(counts.values())
    return total - counts.get("unannotated", 0), total


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    for level in LEVELS:
        parser.add_argument(f"--{level.split('_')[1]}", metavar="ODB", help=f"{level} database")
    parser.add_argument("--workload-activity", metavar="SAIF", help="windowed activity of the workload")
    parser.add_argument("--idle-activity", metavar="SAIF", help="windowed activity of the idle run")
    parser.add_argument("--work", default=str(WORK), help="folder for this run")
    options = parser.parse_args()
    timer = Timer()
    folder = Path(options.work).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    failures = []

    try:
        databases = {}
        for level in LEVELS:
            given = getattr(options, level.split("_")[1])
            databases[level] = Path(given) if given else default_database(level)
            if not databases[level].is_file():
                raise GlsError(f"missing file {databases[level]}")
            print(f"{level:9s} database {databases[level]}", flush=True)
        netlists, models, modules, instances = chip_netlists(databases, folder)
        print(f"netlists and models ready, {len(instances)} partitions, {timer}", flush=True)

        # Gate-level runs
        activity = {"workload": options.workload_activity, "idle": options.idle_activity}
        missing = [name for name in RUNS if activity[name] is None]
        if missing:
            step = Timer()
            binary, built = build_simulation(netlists, models, instances, folder)
            print(f"simulation {'built' if built else 'unchanged'}, {step}", flush=True)
            with ThreadPoolExecutor(max_workers=len(missing)) as pool:
                results = dict(zip(missing, pool.map(lambda name: simulate(binary, name, folder), missing)))
            for name in missing:
                raw, duration, notes, spent = results[name]
                for line in notes:
                    print(f"{name:9s} {line}")
                step = Timer()
                _, timescale, scopes = read_saif(raw)
                activity[name] = folder / f"{name}.saif"
                counts = write_activity(scopes, duration, timescale, modules, instances, activity[name])
                print(f"{name:9s} simulated in {spent}, {counts['pins']} cell pins written, "
                      f"{counts['missing']} without a traced net, {step}", flush=True)

        # Window and partition clocks
        for name in RUNS:
            if not Path(activity[name]).is_file():
                raise GlsError(f"missing file {activity[name]}")
            duration, timescale, scopes = read_saif(activity[name])
            window_ns = duration * scale_ns(timescale)
            toggles = []
            for inst in ["", *sorted(instances)]:
                nets = scopes.get(f"{SCOPE}/{inst}".rstrip("/"), {})
                toggles.append(f"{inst or 'core_clk'} {nets['core_clk'][1] if 'core_clk' in nets else '?'}")
            print(f"{name:9s} window {window_ns:.1f} ns, clock toggles: {', '.join(toggles)}", flush=True)

        # Power of every level instance
        jobs = []
        for name in RUNS:
            jobs.append((f"{name}_zsc_top", "zsc_top", databases["zsc_top"], activity[name], SCOPE, folder))
            for inst, cell in sorted(instances.items()):
                jobs.append((f"{name}_{inst}", cell, databases[cell], activity[name],
                             f"{SCOPE}/{inst}", folder))
        step = Timer()
        with ThreadPoolExecutor(max_workers=POWER_SESSIONS) as pool:
            reports = list(pool.map(power_session, jobs))
        print(f"power of {len(jobs)} level instances, {step}", flush=True)
    except (GlsError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"{error}\nPOWER FAIL")
        sys.exit(1)

    # Results
    totals = {name: 0.0 for name in RUNS}
    print(f"{'run':9s} {'instance':10s} {'cells mW':>9s} {'macro mW':>9s} {'annotated':>10s}  parasitics  time")
    for label, cells, macros, (annotated, pins), parasitics, spent in reports:
        name, inst = label.split("_", 1)
        share = 100.0 * annotated / pins if pins else 0.0
        totals[name] += cells * 1e3
        print(f"{name:9s} {inst:10s} {cells * 1e3:9.3f} {macros * 1e3:9.3f} {share:9.1f}%  "
              f"{parasitics:10s}  {spent}")
        if share < ANNOTATED_MIN_PCT:
            failures.append(f"{label}: {annotated} of {pins} pins annotated ({share:.1f}%)")

    workload = totals["workload"]
    idle = totals["idle"]
    ratio = 100.0 * idle / workload if workload > 0 else float("inf")
    if ratio > LIMIT_PCT:
        failures.append(f"idle is {ratio:.1f}% of workload power")
    print(f"POWER workload {workload:.3f} mW idle {idle:.3f} mW ratio {ratio:.1f}% limit {LIMIT_PCT:.0f}%")
    for failure in failures:
        print(f"POWER FAIL  {failure}")
    print(f"POWER {'FAIL' if failures else 'PASS'}  {timer}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
