"""Changed shapes per layer of a metal-only change: the wires and vias of each changed net in the
start DEF and in the final DEF, by layer."""

import argparse
import re
import sys
from collections import Counter


def net_wiring(path, names):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        if match.group(1) in names:
            found[match.group(1)] = match.group(2)
    return found, units


def shapes(wiring, units):
    lengths = Counter()
    wires = Counter()
    vias = Counter()
    for path in re.split(r"\+ ROUTED|\bNEW\b", wiring)[1:]:
        layer = path.split()[0]
        # a patch is a rectangle beside the last point, not a point of the path
        patches = re.findall(r"RECT\s*\([^)]*\)", path)
        if patches:
            vias[f"patch {layer}"] += len(patches)
            path = re.sub(r"RECT\s*\([^)]*\)", " ", path)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", path)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None and (x, y) != previous:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                wires[layer] += 1
            previous = (x, y)
        for via in re.findall(r"\)\s+([A-Za-z]\w*)", path):
            if via in ("NEW", "RECT", "VIRTUAL"):
                continue
            vias[via] += 1
    return lengths, wires, vias


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
args = parser.parse_args()

names = {line.strip() for line in open(args.nets) if line.strip()}
before, units = net_wiring(args.start, names)
after, _ = net_wiring(args.final, names)
missing = names - set(after)
if missing:
    sys.exit(f"{args.final}: no net {sorted(missing)[0]}")
totals = {}
for label, table in (("start", before), ("final", after)):
    lengths, wires, vias = Counter(), Counter(), Counter()
    for wiring in table.values():
        found = shapes(wiring, units)
        lengths.update(found[0])
        wires.update(found[1])
        vias.update(found[2])
    totals[label] = (lengths, wires, vias)

print(f"changed nets: {len(names)} ({len(names) - len(before)} new)")
print(f"{'layer':8} {'wires start':>11} {'wires final':>11} {'um start':>9} {'um final':>9}")
layers = sorted(set(totals["start"][0]) | set(totals["final"][0]))
for layer in layers:
    print(f"{layer:8} {totals['start'][1][layer]:11d} {totals['final'][1][layer]:11d} "
          f"{totals['start'][0][layer]:9.1f} {totals['final'][0][layer]:9.1f}")
print(f"{'via':12} {'start':>7} {'final':>7}")
for via in sorted(set(totals["start"][2]) | set(totals["final"][2])):
    print(f"{via:12} {totals['start'][2][via]:7d} {totals['final'][2][via]:7d}")
for layer in ("M8", "M9"):
    if totals["final"][1][layer] or totals["start"][1][layer]:
        sys.exit(f"FAIL a changed net has wiring on {layer}")
print(f"FIGURE changed_wire_um {sum(totals['final'][0].values()):.1f}")
print(f"FIGURE changed_vias {sum(totals['final'][2].values())}")
