#!/usr/bin/env python3
# ============================================================================
# ir_share.py : static IR drop of each level against its share
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

TOP = "zsc_top"
SHARES = {"zsc_lane": 0.5, "zsc_eq": 0.5, "zsc_top": 1.5}
TOTAL = 2.0
INSTANCES = {"u_lane0": "zsc_lane", "u_lane1": "zsc_lane", "u_lane2": "zsc_lane", "u_lane3": "zsc_lane",
             "u_eq": "zsc_eq"}

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
DROP_TEXT = re.compile(rf"^({NUMBER}) % \(at most {NUMBER}\), ({NUMBER}) mV at (\S+)")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off results
# ----------------------------------------------------------------------------

def level_drops(level, folder):
    """{net: (percent, millivolts, instance)} from the ir check of one run."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path} can't be read ({error})") from None
    if report.get("name") != level:
        raise Unreadable(f"{path} is the run of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unreadable(f"{path} has no ir check, so the run left it out")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].removeprefix("drop/")
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Unreadable(f"{path}: no figure for {net} ({item.get('text', '')!r})")
        drops[net] = (float(match[1]), float(match[2]), match[3])
    if not drops:
        raise Unreadable(f"{path}: the ir check gives no drop for any net")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)) or abs(figure - max(entry[0] for entry in drops.values())) > 1e-3:
        raise Unreadable(f"{path}: ir_drop_pct {figure!r} does not match the worst net")
    return drops


def instance_drops(folder, net, percent, millivolts):
    """{instance: percent} of the partitions in the top's voltage file of one net."""
    path = folder / "ir" / (re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
    if not path.exists() or percent <= 0:
        return {}
    supply = millivolts / percent * 100 / 1000
    with open(path, newline="") as stream:
        rows = [{key.strip(): value.strip() for key, value in row.items() if key} for row in csv.DictReader(stream)]
    volts = {}
    for row in rows:
        name = row.get("Instance", "").replace("\\", "")
        if name in INSTANCES:
            try:
                volts.setdefault(name, []).append(float(row["Voltage"]))
            except (KeyError, ValueError):
                raise Unreadable(f"{path}: unreadable voltage for {name}") from None
    every = [float(row["Voltage"]) for row in rows if re.fullmatch(NUMBER, row.get("Voltage", ""))]
    nominal = supply if every and sorted(every)[len(every) // 2] > supply / 2 else 0.0
    return {name: 100 * max(abs(value - nominal) for value in values) / supply for name, values in volts.items()}


def grid_drops(path, supply):
    """{net: (percent, millivolts, where)} and {net: {instance: percent}} from the
    loaded nodes that top_grid_ir.py --voltages writes."""
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error})") from None
    worst = {}
    at_pins = {}
    for row in rows:
        try:
            name, net, millivolts = row["instance"], row["net"], float(row["drop_mv"])
            where = f"{name} on {row['layer']} ({float(row['x']):.3f}, {float(row['y']):.3f})"
        except (KeyError, TypeError, ValueError):
            raise Unreadable(f"{path}: unreadable row {row}") from None
        percent = 100 * millivolts / 1000 / supply
        if net not in worst or millivolts > worst[net][1]:
            worst[net] = (percent, millivolts, where)
        if name in INSTANCES:
            at_pins.setdefault(net, {})
            at_pins[net][name] = max(at_pins[net].get(name, 0.0), percent)
    if not worst:
        raise Unreadable(f"{path}: no loaded node")
    for net in worst:
        missing = [name for name in INSTANCES if name not in at_pins.get(net, {})]
        if missing:
            raise Unreadable(f"{path}: no drop for {', '.join(missing)} on {net}")
    return worst, at_pins


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", metavar="LEVEL=FOLDER",
                        help="signoff output folder of each level (default build/signoff/LEVEL)")
    parser.add_argument("--top-grid", help="the top's drops from top_grid_ir.py --voltages, in place of "
                        "sign-off's, whose IR check puts each partition's current at one node")
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    folders = {level: Path("build/signoff") / level for level in SHARES}
    for entry in args.runs:
        level, _, folder = entry.partition("=")
        if level not in SHARES or not folder:
            parser.error(f"{entry}: expected LEVEL=FOLDER with LEVEL one of {', '.join(SHARES)}")
        folders[level] = Path(folder)

    failures = 0

    def judge(name, passed, detail):
        nonlocal failures
        failures += not passed
        print(f"IR {'PASS' if passed else 'FAIL'}  {name:<24} {detail}")

    drops = {}
    grid_pins = None
    if args.top_grid:
        try:
            drops[TOP], grid_pins = grid_drops(args.top_grid, args.supply)
        except Unreadable as error:
            judge(TOP, False, str(error))
        else:
            for net, (percent, millivolts, where) in sorted(drops[TOP].items()):
                judge(f"{TOP}/{net}", percent <= SHARES[TOP] + 1e-9,
                      f"{percent:.3f}% ({millivolts:.2f} mV at {where}, own grid solve), share {SHARES[TOP]}%")
    for level, folder in folders.items():
        if level == TOP and args.top_grid:
            continue
        try:
            drops[level] = level_drops(level, folder)
        except Unreadable as error:
            judge(level, False, str(error))
            continue
        for net, (percent, millivolts, where) in sorted(drops[level].items()):
            judge(f"{level}/{net}", percent <= SHARES[level] + 1e-9,
                  f"{percent:.3f}% ({millivolts:.2f} mV at {where}), share {SHARES[level]}%")

    # A partition's cells see the top's drop at its pins as well as their own.
    # Where the top's voltage file names the instance, its own figure is used,
    # otherwise the top's worst.
    if TOP in drops:
        for net, (top_percent, top_millivolts, _) in sorted(drops[TOP].items()):
            try:
                if grid_pins is not None:
                    at_pins = grid_pins[net]
                else:
                    at_pins = instance_drops(folders[TOP], net, top_percent, top_millivolts)
            except Unreadable as error:
                judge(f"stack/{net}", False, str(error))
                continue
            for instance, level in INSTANCES.items():
                if level not in drops:
                    continue
                if net not in drops[level]:
                    judge(f"stack/{instance}/{net}", False, f"{level} has no drop for {net}")
                    continue
                outside = at_pins.get(instance, top_percent)
                basis = "at its pins" if instance in at_pins else "worst"
                inside = drops[level][net][0]
                judge(f"stack/{instance}/{net}", outside + inside <= TOTAL + 1e-9,
                      f"top {outside:.3f}% ({basis}) + {level} {inside:.3f}% = {outside + inside:.3f}%, limit {TOTAL}%")

    if failures:
        print(f"IR FAIL: {failures} checks failed")
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
