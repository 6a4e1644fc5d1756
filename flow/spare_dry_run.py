"""Map a past patch onto a level's spare cells by count and by place.

Each cell that the patch added is rewritten in the spare kinds that a metal-only change can use,
placed where the patch put it, and given the nearest spare of each kind that is still free within
reach. A new clock gate cannot be made in metal, so each register behind it takes a hold term (an
AO22 around the spare flop with an inverter for the flop's QN). The report gives, for each kind,
what the patch needs, what the spares within reach give, and which kind runs out first.
"""

import argparse
import collections
import json
import re
import sys

import numpy

# master family: spare kinds that make it, as counts
DECOMPOSITION = {
    "INV": {"inv": 1},
    "BUF": {"buf": 1},
    "NAND2": {"nand2": 1},
    "NOR2": {"nor2": 1},
    "AND2": {"nand2": 1, "inv": 1},
    "OR2": {"nor2": 1, "inv": 1},
    "AND3": {"nand2": 1, "inv": 1, "nor2": 1},
    "AND4": {"nand2": 2, "nor2": 1},
    "AND5": {"nand2": 3, "nor2": 1, "inv": 1},
    "XOR2": {"xor2": 1},
    "XNOR2": {"xor2": 1, "inv": 1},
    "AOI21": {"aoi21": 1},
    "OAI21": {"oai21": 1},
    "AO21": {"aoi21": 1, "inv": 1},
    "OA21": {"oai21": 1, "inv": 1},
    "AO22": {"ao22": 1},
    "AOI22": {"aoi22": 1},
    "OAI22": {"nor2": 2, "inv": 2, "nand2": 1},
    "AO32": {"nand2": 1, "inv": 1, "ao22": 1},
    "AO33": {"nand2": 2, "inv": 2, "ao22": 1},
    "OA211": {"oai21": 1, "inv": 1, "nor2": 1},
    "OA331": {"nor2": 4, "nand2": 2, "inv": 1},
}


def family(master):
    return re.sub(r"x\w*$", "", master.split("_ASAP7")[0])


def read_patch(path):
    """Added cells and their masters, and which cells a clock gate drives."""
    masters = {}
    nets = collections.defaultdict(dict)
    with open(path) as patch:
        for line in patch:
            created = re.search(r"findMaster (\S+)\] \{([^}]+)\}", line)
            if created:
                masters[created.group(2).replace("\\", "")] = created.group(1)
            connected = re.search(r"findInst \{([^}]+)\}\] findITerm (\w+)\] connect \[\$block findNet \{([^}]+)\}", line)
            if connected:
                nets[connected.group(1).replace("\\", "")][connected.group(2)] = connected.group(3)
    if not masters:
        sys.exit(f"{path}: no added cells")
    return masters, nets


def read_places(path, names):
    places = {}
    with open(path) as deffile:
        text = deffile.read()
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        if name in names:
            places[name] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    missing = set(names) - set(places)
    if missing:
        sys.exit(f"{path}: {len(missing)} added cells are not placed, such as {sorted(missing)[0]}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="the patch script of the past change")
    parser.add_argument("--patched-def", required=True, help="the final DEF of the patched level")
    parser.add_argument("--spares", required=True, help="the spare stage's manifest")
    parser.add_argument("--domain", default="clk_fabric", help="clock domain of the patch's new registers")
    parser.add_argument("--reach", type=float, default=50.0, help="largest distance from a cell to its spare, um")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    masters, nets = read_patch(arguments.patch)
    places = read_places(arguments.patched_def, masters)
    with open(arguments.spares) as manifest:
        spares = json.load(manifest)["cells"]
    flop_kind = {"clk_core": "ff_core", "clk_fabric": "ff_fabric"}[arguments.domain]

    # needs, each at its cell's place
    gates = [name for name, master in masters.items() if master.startswith("ICG")]
    gated = {net for gate in gates for pin, net in nets[gate].items() if pin == "GCLK"}
    needs = []
    unknown = collections.Counter()
    for name, master in sorted(masters.items()):
        kind = family(master)
        if kind.startswith("ICG"):
            needs.append(("inv", name))
            continue
        if kind.startswith("SDF"):
            needs.append((flop_kind, name))
            if nets[name].get("CLK") in gated:
                needs.extend([("ao22", name), ("inv", name)])
            continue
        if kind not in DECOMPOSITION:
            unknown[master] += 1
            continue
        for spare_kind, count in DECOMPOSITION[kind].items():
            needs.extend([(spare_kind, name)] * count)
    if unknown:
        sys.exit(f"no spare decomposition for {dict(unknown)}")

    # free spares, nearest first
    free = collections.defaultdict(list)
    for spare in spares:
        free[spare["kind"]].append((spare["name"], numpy.array([spare["x_um"], spare["y_um"]])))
    used = set()
    short = collections.Counter()
    farthest = collections.defaultdict(float)
    for kind, name in needs:
        place = numpy.array(places[name])
        candidates = [(float(numpy.hypot(*(point - place))), spare) for spare, point in free[kind] if spare not in used]
        candidates = [entry for entry in candidates if entry[0] <= arguments.reach]
        if not candidates:
            short[kind] += 1
            continue
        distance, spare = min(candidates)
        used.add(spare)
        farthest[kind] = max(farthest[kind], distance)

    needed = collections.Counter(kind for kind, _ in needs)
    reachable = collections.Counter()
    centre = numpy.mean([places[name] for name in masters], axis=0)
    for kind, entries in free.items():
        reachable[kind] = sum(1 for _, point in entries if numpy.hypot(*(point - centre)) <= arguments.reach)

    print(f"{len(masters)} added cells, {len(needs)} spare cells needed, reach {arguments.reach} um")
    print(f"{'kind':10} {'needed':>6} {'in reach':>8} {'short':>5} {'farthest um':>11}")
    for kind in sorted(needed):
        print(f"{kind:10} {needed[kind]:6d} {reachable[kind]:8d} {short[kind]:5d} {farthest[kind]:11.1f}")
    first = max(needed, key=lambda kind: (short[kind] / needed[kind], short[kind])) if short else None
    print(f"first to run out: {first}" if first else "every need met")
    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump({"needed": needed, "short": short, "reachable": reachable, "first_short": first,
                       "farthest_um": farthest}, out, indent=1)
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
