#!/usr/bin/env python3
# =============================================================================
# reset_sim.py : four-state gate-level reset simulation
# =============================================================================

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gls_netlist import (PARTITIONS, WORK, GlsError, Timer, check_partition_pins, fail, load_netlist,
                         model_files, partition_source, run)

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

# Functional clocks, periods in ns
CLOCKS = {
    "core_clk":   0.909,
    "fabric_clk": 2.0,
}

# Each reset is held for 32 cycles of the slowest clock present and released
# on a falling edge of its own clock.
RESETS = {
    "core_rst_n":   "core_clk",
    "fabric_rst_n": "fabric_clk",
}
RESET_CYCLES = 32
AFTER_RELEASE_CYCLES = 200

# Inputs other than 0 while the simulation runs (an idle AHB-Lite bus)
INPUT_VALUES = {
    "ahb_hready": 1,
}

# Output classes, judged at every falling clock edge after both resets end:
#   scan_out            not judged, since func mode makes no shift
#   ahb_hrdata          data of a read data phase, and no transfer is made
#   NAME_data           data, never X or Z while NAME_valid is high
#   every other output  control, never X or Z
UNJUDGED = ("scan_out", "ahb_hrdata")


def classify(module):
    control = []
    data = []
    for name in module.port_order:
        port = module.ports[name]
        if port.direction != "output" or name in UNJUDGED:
            continue
        valid = name[:-len("_data")] + "_valid" if name.endswith("_data") else None
        if valid in module.ports and module.ports[valid].direction == "output":
            data.append((name, valid))
        else:
            control.append(name)
    return control, data


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def bench(module, control, data):
    clocks = [name for name in CLOCKS if name in module.ports]
    resets = [name for name in RESETS if name in module.ports]
    if not clocks:
        raise GlsError(f"{module.name}: no clock port")
    hold_ns = RESET_CYCLES * max(CLOCKS[name] for name in clocks)
    run_ns = AFTER_RELEASE_CYCLES * CLOCKS[clocks[0]]

    lines = ["`timescale 1ns/100fs", "", "module reset_sim_tb;", ""]
    connections = []
    for name in module.port_order:
        port = module.ports[name]
        width = "" if port.width == 1 else f"[{port.width - 1}:0] "
        if port.direction == "input":
            if name.endswith("clk") and name not in CLOCKS:
                raise GlsError(f"{module.name}: no period for clock {name}")
            if name.endswith("rst_n") and name not in RESETS:
                raise GlsError(f"{module.name}: no rule for reset {name}")
            value = 0 if name in RESETS or name in CLOCKS else INPUT_VALUES.get(name, 0)
            lines.append(f"  reg  {width}{name} = {port.width}'d{value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  reg  [{len(control) + len(data)}:0] flagged = '0;",
        "  reg  checking = 1'b0;",
        "  integer samples = 0;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
    ]

    # Clocks, the second one out of phase
    for order, name in enumerate(clocks):
        half = CLOCKS[name] / 2
        start = 0.3 * order
        lines.append(f"  initial begin #{start + half:.4f}; forever #{half:.4f} {name} = ~{name}; end")
    lines.append("")

    for name in resets:
        clock = RESETS[name]
        if clock not in clocks:
            raise GlsError(f"{module.name}: {name} without {clock}")
        lines.append(f"  initial begin #{hold_ns:.4f}; @(negedge {clock}); {name} = 1'b1; end")
    released = " && ".join(resets) if resets else "1'b1"
    lines += [
        "",
        "  initial begin",
        f"    wait ({released});",
        "    checking = 1'b1;",
        "    $display(\"RELEASE %0.3f\", $realtime);",
        f"    #{run_ns:.4f};",
        f"    @(negedge {clocks[0]});",
    ]
    for name in control:
        lines.append(f"    if (^{name} === 1'bx) $display(\"XEND {name} %b\", {name});")
    for name, valid in data:
        lines.append(f"    if (^{name} === 1'bx) $display(\"XDATA {name} {valid}=%b\", {valid});")
    for name in UNJUDGED:
        if name in module.ports and module.ports[name].direction == "output":
            lines.append(f"    if (^{name} === 1'bx) $display(\"XSKIP {name}\");")
    lines += [
        "    $display(\"END %0.3f SAMPLES %0d\", $realtime, samples);",
        "    $finish;",
        "  end",
        "",
        "  always @(" + " or ".join(f"negedge {name}" for name in clocks) + ") begin",
        "    if (checking) begin",
        "      samples = samples + 1;",
    ]
    for number, name in enumerate(control):
        lines.append(f"      if (^{name} === 1'bx && !flagged[{number}]) begin")
        lines.append(f"        flagged[{number}] = 1'b1;")
        lines.append(f"        $display(\"XOUT {name} %0.3f %b\", $realtime, {name});")
        lines.append("      end")
    for number, (name, valid) in enumerate(data, start=len(control)):
        lines.append(f"      if ({valid} === 1'b1 && ^{name} === 1'bx && !flagged[{number}]) begin")
        lines.append(f"        flagged[{number}] = 1'b1;")
        lines.append(f"        $display(\"XOUT {name} %0.3f %h\", $realtime, {name});")
        lines.append("      end")
    lines += ["    end", "  end", "", "endmodule", ""]
    return "\n".join(lines), hold_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("design", help=".odb database or .v netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=PATH",
                        help="database or netlist of a partition")
    options = parser.parse_args()
    timer = Timer()
    level = options.level
    overrides = dict(item.split("=", 1) for item in options.partition)

    try:
        netlist, modules = load_netlist(options.design, level)
        module = modules[level]
        work = WORK / level / f"reset_{Path(options.design).stem}"
        work.mkdir(parents=True, exist_ok=True)

        # The whole chip: partitions come from their own netlists
        netlists = [netlist]
        cells = {inst.cell for inst in module.instances} - {"assign"}
        defined = set(modules)
        for name in sorted(cells & set(PARTITIONS) - defined):
            source = partition_source(name, options.design, overrides)
            partition_netlist, partition_modules = load_netlist(source, name)
            # Unknown pins or floating inputs mean databases of two interfaces
            check_partition_pins(module, partition_modules[name], source)
            netlists.append(partition_netlist)
            defined |= set(partition_modules)
            for other in partition_modules.values():
                cells |= {inst.cell for inst in other.instances} - {"assign"}
            print(f"{level:10s} partition {name} from {source}")
        models = model_files(cells, defined, work)

        control, data = classify(module)
        text, hold_ns = bench(module, control, data)
        (work / "reset_sim_tb.v").write_text(text)
        run(["iverilog", "-g2012", "-s", "reset_sim_tb", "-o", "reset_sim.vvp",
             "reset_sim_tb.v", *map(str, models), *map(str, netlists)],
            work / "build.log", cwd=work, timeout=1200)
        run(["vvp", "-n", "reset_sim.vvp"], work / "run.log", cwd=work, timeout=1200)
        log = (work / "run.log").read_text().splitlines()
    except (GlsError, OSError) as error:
        fail(f"{level}: {error}\nRESET FAIL")

    # Offending outputs
    released = None
    ended = None
    first = {}
    at_end = {}
    data_notes = []
    skipped = []
    for line in log:
        words = line.split()
        if not words:
            continue
        if words[0] == "RELEASE":
            released = float(words[1])
        elif words[0] == "END":
            ended = float(words[1])
            samples = int(words[3])
        elif words[0] == "XOUT":
            first[words[1]] = (float(words[2]), words[3])
        elif words[0] == "XEND":
            at_end[words[1]] = words[2]
        elif words[0] == "XDATA":
            data_notes.append(f"{words[1]} ({words[2]})")
        elif words[0] == "XSKIP":
            skipped.append(words[1])
    if released is None or ended is None:
        fail(f"{level}: the simulation ended early, log {work / 'run.log'}\nRESET FAIL")

    core_period = CLOCKS["core_clk"]
    print(f"{level:10s} resets held {hold_ns:.1f} ns ({RESET_CYCLES} cycles of the slowest clock), "
          f"judged from {released:.1f} to {ended:.1f} ns over {samples} clock edges")
    print(f"{level:10s} control outputs: {' '.join(control)}")
    print(f"{level:10s} data outputs: {' '.join(f'{name} ({valid})' for name, valid in data) or 'none'}")
    for name, (when, value) in sorted(first.items(), key=lambda item: item[1][0]):
        cycles = math.floor((when - released) / core_period)
        state = f"still {at_end[name]} at the end" if name in at_end else "defined at the end"
        print(f"{level:10s} X/Z on {name} = {value} at {when:.3f} ns "
              f"(core cycle {cycles} after release), {state}")
    if data_notes:
        print(f"{level:10s} note: X data while its valid is not high (allowed): {', '.join(data_notes)}")
    if skipped:
        print(f"{level:10s} note: X on outputs not judged: {', '.join(skipped)}")
    verdict = "FAIL" if first else "PASS"
    offending = f"  offending: {' '.join(sorted(first))}" if first else ""
    print(f"RESET {verdict}  {level}  {len(control)} control, {len(data)} data outputs, {timer}{offending}")
    sys.exit(1 if first else 0)


if __name__ == "__main__":
    main()
