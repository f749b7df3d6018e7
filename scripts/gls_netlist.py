# =============================================================================
# gls_netlist.py : netlists, cell models and parsing for gate-level runs
# =============================================================================

import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "gls"
SIM_MODELS = ROOT / "sim"
CELL_LIBRARY = WORK / "cells" / "asap7_cells_tt.v"
PARTITIONS = ("zsc_lane", "zsc_eq")

BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP_CELL = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")


class GlsError(Exception):
    pass


def fail(message):
    print(message, flush=True)
    sys.exit(1)


def run(command, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                env=env, timeout=timeout)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise GlsError(f"{Path(command[0]).name} failed, log {log}\n" + "".join(tail))


# -----------------------------------------------------------------------------
# Netlist from a database
# -----------------------------------------------------------------------------

# Taps, fillers and diodes carry no function and have no simulation model.
WRITE_NETLIST_TCL = """\
read_db $::env(GLS_ODB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type] || $signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(GLS_NETLIST)

# Pins of the hard blocks as this database knows them
set ports [open $::env(GLS_BLOCKS) w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      puts $ports "[$master getName] [$mterm getName] [string tolower [$mterm getIoType]]"
    }
  }
}
close $ports
"""


def netlist_from(design, level):
    design = Path(design)
    if not design.is_file():
        raise GlsError(f"missing file {design}")
    if design.suffix in (".v", ".sv"):
        return design.resolve()
    if design.suffix != ".odb":
        raise GlsError(f"{design}: expected a .odb database or a .v netlist")

    folder = WORK / "netlists"
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST_TCL)
    target = folder / f"{level}_{design.stem}.v"
    partial = folder / f"{level}_{design.stem}.{os.getpid()}.v"
    blocks = partial.with_suffix(".blocks")
    env = dict(os.environ, GLS_ODB=str(design.resolve()), GLS_NETLIST=str(partial),
               GLS_BLOCKS=str(blocks))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
        folder / f"{level}_{design.stem}.log", env=env, timeout=600)
    os.replace(blocks, target.with_suffix(".blocks"))
    os.replace(partial, target)
    return target


def block_ports(netlist):
    """Hard-block ports recorded beside a netlist written from a database."""
    record = Path(netlist).with_suffix(".blocks")
    if not record.is_file():
        return {}
    pins = {}
    for line in record.read_text().splitlines():
        master, pin, direction = line.split()
        pins.setdefault(master, []).append((pin, direction))
    modules = {}
    for master, entries in pins.items():
        module = Module(master)
        buses = {}
        for pin, direction in entries:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                buses.setdefault(match.group(1), (direction, []))[1].append(int(match.group(2)))
            else:
                module.ports[pin] = Port(pin, direction)
        for name, (direction, indices) in buses.items():
            module.ports[name] = Port(name, direction, max(indices), min(indices))
        module.port_order = sorted(module.ports)
        modules[master] = module
    return modules


def partition_source(name, design, overrides):
    """A partition's database or netlist: given, or the same stage beside the level's."""
    if name in overrides:
        return Path(overrides[name])
    design = Path(design)
    return design.parent.parent / name / design.name


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def cell_library():
    if CELL_LIBRARY.is_file():
        return CELL_LIBRARY
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    commands = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(kit.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise GlsError(f"no {group} {flavor} Liberty in {kit}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    CELL_LIBRARY.parent.mkdir(parents=True, exist_ok=True)
    partial = CELL_LIBRARY.with_suffix(f".{os.getpid()}.v")

    # The clock gates have no Liberty function, so they are left out here
    # and taken from the project's own model.
    commands.append(f"write_verilog -noattr {partial}")
    run(["yosys", "-q", "-p", "; ".join(commands)], CELL_LIBRARY.with_suffix(".log"))
    text = partial.read_text()
    partial.write_text("`timescale 1ns/100fs\n" + text)
    os.replace(partial, CELL_LIBRARY)
    return CELL_LIBRARY


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


def model_files(cells, defined, folder):
    """Model files for every cell and macro that the netlists use."""
    library = cell_library()
    known = module_names(library)
    files = [library]
    missing = []

    # Taps and fillers, when a netlist keeps them
    physical = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell" / "empty.v"
    if set(cells) & module_names(physical):
        files.append(physical)
        known |= module_names(physical)

    for cell in sorted(set(cells) - defined - known):
        own = SIM_MODELS / f"{cell}.sv"
        gate = SIM_MODELS / "ICGx1_ASAP7_75t_R.sv"
        if own.is_file():
            files.append(own)
        elif cell.startswith("ICG") and gate.is_file():
            copy = Path(folder) / f"{cell}.sv"
            copy.write_text(gate.read_text().replace("ICGx1_ASAP7_75t_R", cell))
            files.append(copy)
        else:
            missing.append(cell)
    if missing:
        raise GlsError(f"no simulation model for {' '.join(missing)}")
    return files


# -----------------------------------------------------------------------------
# Netlist parsing
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


class Port:
    def __init__(self, name, direction, msb=None, lsb=None):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb

    @property
    def width(self):
        return 1 if self.msb is None else abs(self.msb - self.lsb) + 1

    def bits(self):
        if self.msb is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return [f"{self.name}[{index}]" for index in range(self.msb, self.lsb + step, step)]

    def declaration(self):
        width = "" if self.msb is None else f"[{self.msb}:{self.lsb}] "
        return f"{self.direction} {width}{self.name}"


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "skip":
            yield kind, match.group(kind)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise GlsError("netlist ends early")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise GlsError(f"netlist: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def names(self):
        found = [self.take()]
        while self.peek() == ",":
            self.take(",")
            found.append(self.take())
        self.take(";")
        return found

    def expression(self, module):
        """Bits of a connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return [value]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{plain(value)}[{index}]" for index in range(high, low + step, step)]
        if value in module.ranges:
            return Port(plain(value), "wire", *module.ranges[value]).bits()
        return [value]

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.port_order.append(plain(value))
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                msb, lsb = self.range()
                for name in self.names():
                    module.ports[plain(name)] = Port(plain(name), word, msb, lsb)
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
            elif word in ("wire", "supply0", "supply1"):
                msb, lsb = self.range()
                for name in self.names():
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                for target_bit, source_bit in zip(target, source):
                    module.instances.append(Instance("assign", f"assign {target_bit}",
                                                     {"A": [source_bit], "Y": [target_bit]}))
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def parse_netlist(path):
    parser = Parser(Path(path).read_text())
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


def load_netlist(design, level):
    """Netlist of a level from an .odb or .v, parsed, with its module present."""
    netlist = netlist_from(design, level)
    modules = parse_netlist(netlist)
    if level not in modules:
        raise GlsError(f"{netlist}: no module {level}")
    return netlist, modules


def check_partition_pins(top, partition, source):
    """Fails where an instance and its partition's netlist disagree on pins."""
    ports = partition.ports
    inputs = {pin for pin, port in ports.items() if port.direction == "input"}
    for inst in top.instances:
        if inst.cell != partition.name:
            continue
        differ = (set(inst.pins) - set(ports)) | (inputs - set(inst.pins))
        if differ:
            raise GlsError(f"{plain(inst.name)} and {partition.name} in {source} differ in pins: "
                           f"{' '.join(sorted(differ))}")


def parse_ports(path, name):
    """Ports of one module, from the declarations alone."""
    text = Path(path).read_text()
    header = re.search(rf"^\s*module\s+{re.escape(name)}\b(.*?)^\s*(wire|assign|endmodule)\b", text, re.S | re.M)
    if header is None:
        raise GlsError(f"{path}: no module {name}")
    module = Module(name)
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(1), re.M):
        for item in names.split(","):
            item = plain(item.strip())
            module.port_order.append(item)
            module.ports[item] = Port(item, direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return module


def pin_directions(library_path):
    """Input and output pins of every library cell."""
    directions = {}
    current = None
    for line in Path(library_path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "module":
            current = directions.setdefault(words[1].split("(")[0], {})
        elif words[0] in ("input", "output") and current is not None:
            current[words[-1]] = words[0]
    return directions


class Timer:
    def __init__(self):
        self.start = time.time()

    def __str__(self):
        return f"{time.time() - self.start:.0f} s"
