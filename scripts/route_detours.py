# =============================================================================
# route_detours.py : routed wire length against the pins' half-perimeter
# =============================================================================

# A report, not a check. Run in OpenROAD's Python:
#   IN_DB=build/DIR/final.odb openroad -python -no_init -no_splash -exit scripts/route_detours.py
# It prints the routed length and the pins' half-perimeter wire length
# (HPWL) summed over every routed signal net, then each net routed longer
# than twice its HPWL plus 40 um and longer than 80 um, with the centre of
# its pins: such detours put a net's wire far above what repair before the
# route estimated for it.
import os
import sys

import openroad

path = os.environ.get("IN_DB", "")
if not path or not os.path.exists(path):
    sys.exit("route_detours: IN_DB (%s) does not exist" % path)
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(path)
block = design.getBlock()
dbu = float(block.getDbUnitsPerMicron())
nets = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    xs, ys = [], []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
    if len(xs) < 2:
        continue
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    nets.append((net.getName(), len(xs), hpwl, wire.getLength() / dbu,
                 (max(xs) + min(xs)) / 2 / dbu, (max(ys) + min(ys)) / 2 / dbu))
if not nets:
    sys.exit("route_detours: no routed signal net in %s" % path)
hpwl = sum(n[2] for n in nets)
routed = sum(n[3] for n in nets)
print("route_detours: %s: %d routed signal nets, HPWL %.0f um, routed %.0f um (%.3f)"
      % (path, len(nets), hpwl, routed, routed / hpwl))
detours = sorted((n for n in nets if n[3] > 80 and n[3] > 2 * n[2] + 40), key=lambda n: -n[3])
print("route_detours: %d nets over twice their HPWL plus 40 um, %.0f um over their HPWL"
      % (len(detours), sum(n[3] - n[2] for n in detours)))
for name, pins, net_hpwl, length, x, y in detours:
    print("  %-40s %3d pins  HPWL %6.1f um  routed %6.1f um  at (%.1f, %.1f)" % (name, pins, net_hpwl, length, x, y))
