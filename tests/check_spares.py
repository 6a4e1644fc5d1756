import argparse
import functools
import json
import re
import sys
from collections import Counter

import numpy

from design_data import (CheckError, unescape, Design, cell_kind, clock_root, load_library, read_text, read_verilog, scan_bits,
                         trace_chain)

MASTERS = {
    "ff_core": r"SDFHx", "ff_fabric": r"SDFHx", "nand2": r"NAND2x", "nor2": r"NOR2x", "inv": r"INVx",
    "aoi21": r"AOI21x", "oai21": r"OAI21x", "ao22": r"AO22x", "aoi22": r"AOI22x", "xor2": r"XOR2x",
    "buf": r"BUFx", "hold": r"HB\d", "tiehi": r"TIEHIx", "tielo": r"TIELOx",
}
FLOP_DOMAINS = {"ff_core": "clk_core", "ff_fabric": "clk_fabric"}
LOGIC_KINDS = ("nand2", "nor2", "inv", "aoi21", "oai21", "ao22", "aoi22", "xor2", "buf", "hold")
TIE_KINDS = ("tiehi", "tielo")
SPARE_NAME = re.compile(rf"spare_(\d\d)_({'|'.join(MASTERS)})_(\d+)")
SPARE_LIKE = re.compile(r"(?:^|[/.])spare_")
CLOCK_PORTS = ("clk_core", "clk_fabric", "tck")
MACRO_CLOCK_PIN = re.compile(r"(?i)(clk|clock)")
DEFAULT_DOMAIN = "clk_core"
# levels whose spare flops take their clock through the level's entry clock gate
GATED_LEVELS = {"tpe_slice"}
NOT_LOGIC = ("physical", "tie_high", "tie_low", "clock_gate", "macro")
REGISTERS = ("flop", "latch", "clock_gate")
ROTATED = {"W", "E", "FW", "FE"}
SHOWN = 3

USAGE = """\
Spare cells are the top-level cells named spare_NN_KIND_N, NN being the cluster. Logic cells are the
placed standard cells other than fill, decap, taps, tie cells, spares, clock gates and the buffers and
inverters of the clock tree. Distances run straight from a logic cell's centre to a spare's centre.

Domains: a flop or latch belongs to the clock port that its CLK traces back to through buffers,
inverters and clock gates. A combinational cell is traced forward through combinational cells to
register inputs (flop and latch pins other than CLK, SE and SI, clock gate enables, and inputs of
hardened blocks and SRAMs other than their scan pins), each register giving the domain of its own
clock, so that the scan enable tree and the chains join no domain; the cell
belongs to every domain it reaches. A cell that reaches only output ports, or nothing, belongs to
clk_core. Cells of a domain without spare flops, such as tck, are held to the combinational spares
only.

Exits 1 on a failed rule and 2 on an input that cannot be read.
"""


# The scan enable and chain pins take no functional data, so their drivers join no domain.
TEST_PINS = {"CLK", "SE", "SI"}

kind_of = functools.lru_cache(maxsize=None)(cell_kind)


def pin_name(instance, pin):
    return pin if instance is None else f"{instance}/{pin}"


def listed(items):
    items = list(items)
    return f"{len(items)}, first {'; '.join(map(str, items[:SHOWN]))}"


# inputs

class SpareEntry:
    def __init__(self, record, where):
        self.name = field(record, "name", str, where)
        self.master = field(record, "master", str, where)
        self.kind = field(record, "kind", str, where)
        self.x = field(record, "x_um", (int, float), where)
        self.y = field(record, "y_um", (int, float), where)
        self.orient = field(record, "orient", str, where)
        if self.kind not in MASTERS:
            raise CheckError(f"{where}: kind {self.kind!r} is none of {', '.join(MASTERS)}")
        flop = self.kind in FLOP_DOMAINS
        self.clock = field(record, "clock_net_root", str, where, flop)
        self.chain = field(record, "chain", str, where, flop)
        self.previous = field(record, "chain_prev", str, where, flop)
        # the layout database writes names with escaped brackets
        self.previous = unescape(self.previous) if self.previous else self.previous


def field(record, key, types, where, needed=True):
    value = record.get(key) if isinstance(record, dict) else None
    if value is None or value == "" or isinstance(value, bool) or not isinstance(value, types):
        if needed:
            raise CheckError(f"{where} has no {key}")
        return None
    return value


class Manifest:
    def __init__(self, path):
        text = read_text(path, "spare manifest")
        try:
            data = json.loads(text)
        except json.JSONDecodeError as error:
            raise CheckError(f"{path}: not JSON ({error})") from None
        where = f"spare manifest {path}"
        self.level = field(data, "level", str, where)
        self.limit = float(field(data, "limit_um", (int, float), where))
        self.clusters = {}
        for number, record in enumerate(field(data, "clusters", list, where)):
            name = field(record, "name", str, f"{where} cluster {number}")
            domains = field(record, "domains", list, f"{where} cluster {name}")
            if not all(isinstance(domain, str) for domain in domains):
                raise CheckError(f"{where} cluster {name}: domains are not all names")
            self.clusters[name] = domains
        self.cells = {}
        for number, record in enumerate(field(data, "cells", list, where)):
            entry = SpareEntry(record, f"{where} cell {number}")
            if entry.name in self.cells:
                raise CheckError(f"{where} lists {entry.name} twice")
            self.cells[entry.name] = entry
        if not self.clusters or not self.cells:
            raise CheckError(f"{where} lists no {'clusters' if not self.clusters else 'cells'}")


def check_counts(path, design):
    # the shared reader passes over statements it cannot read, which only the declared counts show
    text = read_text(path, "DEF file")
    for section, found in (("COMPONENTS", design.components), ("PINS", design.pins), ("NETS", design.nets)):
        start = text.find(f"\n{section} ")
        header = re.compile(rf"\n{section}\s+(\d+)\s*;").match(text, start) if start >= 0 else None
        if header is None or section not in design.sections:
            raise CheckError(f"{path} has no {section} section")
        if int(header.group(1)) != len(found) or not found:
            raise CheckError(f"{path}: {section} declares {header.group(1)} statements and {len(found)} were read")


class Level:
    def __init__(self, arguments):
        self.manifest = Manifest(arguments.manifest)
        self.design = Design(arguments.def_file)
        check_counts(arguments.def_file, self.design)
        masters = {component.master for component in self.design.components.values()}
        self.library = load_library(arguments.lef, arguments.def_file, masters)
        self.netlist = read_verilog(arguments.netlist, arguments.top, self.library)
        if not self.netlist.cells:
            raise CheckError(f"{arguments.netlist} holds no cell")
        self.spare_domains = {domain for domains in self.manifest.clusters.values() for domain in domains}
        self.roots = {}

    def root(self, instance, pin="CLK"):
        if (instance, pin) not in self.roots:
            self.roots[instance, pin] = clock_root(self.netlist, instance, pin)
        return self.roots[instance, pin]

    def kind(self, name):
        return kind_of(self.netlist.cells[name])

    def centre(self, name):
        component = self.design.components[name]
        macro = self.library.macros.get(component.master)
        if macro is None or macro.width is None:
            raise CheckError(f"no LEF size of {component.master}")
        width, height = macro.width, macro.height
        if component.orientation in ROTATED:
            width, height = height, width
        x, y = component.location
        return self.design.microns(x) + width / 2, self.design.microns(y) + height / 2

    def pin_directions(self, instance, wanted):
        macro = self.library.macros.get(self.netlist.cells[instance])
        if macro is None:
            raise CheckError(f"no LEF view of {self.netlist.cells[instance]}")
        return sorted(pin for pin, direction in macro.pins.items() if direction == wanted)


class Report:
    def __init__(self):
        self.failures = []
        self.data = {}

    def fail(self, message):
        self.failures.append(message)


# cells and their places

def check_placement(level, report):
    design, netlist = level.design, level.netlist
    missing = sorted(name for name in netlist.cells if name not in design.components)
    if missing:
        report.fail(f"cells of the netlist missing from the DEF: {listed(missing)}")
    extra = sorted(name for name, component in design.components.items()
                   if name not in netlist.cells and kind_of(component.master) not in ("macro", "physical"))
    if extra:
        report.fail(f"cells of the DEF missing from the netlist: {listed(extra)}")
    changed = sorted(f"{name} ({master} in the netlist, {design.components[name].master} in the DEF)"
                     for name, master in netlist.cells.items()
                     if name in design.components and design.components[name].master != master)
    if changed:
        report.fail(f"cells whose master differs between the DEF and the netlist: {listed(changed)}")
    unplaced = sorted(name for name, component in design.components.items()
                      if component.location is None and kind_of(component.master) != "macro")
    if unplaced:
        report.fail(f"unplaced standard cells: {listed(unplaced)}")
    return {name for name in netlist.cells
            if name in design.components and design.components[name].location is not None}


def find_spares(level, report, placed):
    netlist, manifest = level.netlist, level.manifest
    spares = {}
    odd = []
    for name in sorted(set(netlist.cells) | set(level.design.components)):
        match = SPARE_NAME.fullmatch(name)
        if match:
            spares[name] = match.group(2)
        elif SPARE_LIKE.search(name):
            odd.append(name)
    if odd:
        report.fail(f"cells named like spares but not spare_NN_KIND_N at the top: {listed(odd)}")

    absent = [name for name in manifest.cells if name not in netlist.cells or name not in placed]
    if absent:
        report.fail(f"spares of the manifest missing from the placed netlist: {listed(absent)}")
    unlisted = [name for name in spares if name not in manifest.cells]
    if unlisted:
        report.fail(f"spares missing from the manifest: {listed(unlisted)}")

    wrong = []
    for name, kind in spares.items():
        master = netlist.cells.get(name) or level.design.components[name].master
        entry = manifest.cells.get(name)
        if not re.fullmatch(MASTERS[kind] + r"\w*_ASAP7_75t_R", master):
            wrong.append(f"{name} is a {master}, not an RVT {kind} cell")
        if entry is not None and (entry.kind != kind or entry.master != master):
            wrong.append(f"{name} is a {kind} {master} and the manifest says {entry.kind} {entry.master}")
        cluster = SPARE_NAME.fullmatch(name).group(1)
        if cluster not in manifest.clusters:
            wrong.append(f"{name} is in cluster {cluster}, which the manifest does not list")
    if wrong:
        report.fail(f"spares at odds with their name or the manifest: {listed(wrong)}")
    return {name: kind for name, kind in spares.items() if name in netlist.cells and name in placed}


def check_mix(level, report, spares, placed):
    netlist = level.netlist
    base = [name for name in placed if name not in spares
            and level.kind(name) not in ("macro", "physical", "tie_high", "tie_low")]
    counts = Counter(spares.values())
    total = sum(counts.values())
    print(f"{netlist.name}: {len(base)} placed standard cells besides fill, decap, taps, tie cells and spares")
    print(f"{'spare kind':12} {'cells':>6} {'share':>7}")
    for kind in MASTERS:
        print(f"{kind:12} {counts[kind]:6} {100 * counts[kind] / max(len(base), 1):6.2f}%")
    share = 100 * total / max(len(base), 1)
    print(f"{'total':12} {total:6} {share:6.2f}%")
    report.data.update(base_cells=len(base), spares={kind: counts[kind] for kind in MASTERS},
                       spare_total=total, share_pct=round(share, 3))
    if not base:
        report.fail("the level has no placed standard cells besides spares")
    for kind in MASTERS:
        if not counts[kind] and (kind not in FLOP_DOMAINS or FLOP_DOMAINS[kind] in level.spare_domains):
            report.fail(f"no spare {kind} in the level")
    return share


def check_pins_agree(level, report, spares):
    design, netlist = level.design, level.netlist
    in_def = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            if instance in spares:
                in_def.setdefault(instance, {})[pin] = net
    differ = []
    for name in spares:
        def_pins = in_def.get(name, {})
        for pin in sorted(set(netlist.connections.get(name, {})) | set(def_pins)):
            net = netlist.pin_net(name, pin)
            members = set()
            if net is not None:
                members = set(netlist.net_pins.get(net, ()))
                members |= {("PIN", port) for port in netlist.net_ports.get(net, ())}
            def_members = set(design.nets[def_pins[pin]]) if pin in def_pins else set()
            if members != def_members:
                differ.append(f"{name}/{pin}")
    if differ:
        report.fail(f"spare pins connected differently in the DEF and the netlist: {listed(differ)}")


# spare flops

def trace_chains(netlist):
    places = {}
    errors = {}
    inputs, outputs = scan_bits(netlist)
    for bit in sorted(inputs & outputs):
        chain = trace_chain(netlist, bit)
        if chain.error:
            errors[bit] = chain.error
        for index, stage in enumerate(chain.stages):
            if isinstance(stage, str):
                before = chain.stages[index - 1] if index else None
                if before is None:
                    previous = f"scan_in[{bit}]"
                elif isinstance(before, str):
                    previous = before
                else:
                    previous = f"{before[0]}/scan_out[{before[1]}]"
                places[stage] = (chain, previous)
    return places, errors


def chain_domains(level, chain):
    roots = {level.root(flop).name() for flop in chain.flops()}
    for instance, _ in chain.blocks():
        pins = [pin for pin in level.netlist.connections[instance] if MACRO_CLOCK_PIN.match(pin)]
        roots |= {level.root(instance, pin).name() for pin in pins}
    return roots


def check_flops(level, report, spares):
    netlist, design, manifest = level.netlist, level.design, level.manifest
    places, errors = trace_chains(netlist)
    gated_level = design.name in GATED_LEVELS
    rows = []
    for name in sorted(name for name, kind in spares.items() if kind in FLOP_DOMAINS):
        domain = FLOP_DOMAINS[spares[name]]
        entry = manifest.cells.get(name)
        row = {"name": name, "domain": domain}
        rows.append(row)

        # place
        component = design.components[name]
        if entry is not None:
            x, y = component.location
            units = design.units
            if (abs(x - entry.x * units) > 0.5 or abs(y - entry.y * units) > 0.5
                    or component.orientation != entry.orient):
                report.fail(f"spare flop {name} moved: ({design.microns(x):.3f}, {design.microns(y):.3f}) "
                            f"{component.orientation} in the DEF, ({entry.x:.3f}, {entry.y:.3f}) {entry.orient} "
                            "in the manifest")
            if entry.clock != domain:
                report.fail(f"spare flop {name}: the manifest gives clock {entry.clock}, not {domain}")

        # data
        net = netlist.pin_net(name, "D")
        drivers = netlist.drivers(net) if net is not None else []
        if not (len(drivers) == 1 and drivers[0][0] is not None
                and level.kind(drivers[0][0]) in ("tie_high", "tie_low")):
            source = "not connected" if net is None else "undriven" if not drivers else "driven by " + ", ".join(
                pin_name(*driver) for driver in drivers)
            report.fail(f"spare flop {name}: D is {source}, not tied by a tie cell")

        # clock
        trace = level.root(name)
        row["clock_gates"] = list(reversed(trace.clock_gates))
        if trace.name() != domain:
            report.fail(f"spare flop {name}: CLK comes from {trace.name()}, not {domain}")
        elif trace.clock_gates and not gated_level:
            report.fail(f"spare flop {name}: CLK passes clock gate {', '.join(reversed(trace.clock_gates))}, "
                        "and spare flops here must be ungated leaves")

        # chain
        if name not in places:
            broken = f" (chains with errors: {listed(f'{bit} {error}' for bit, error in errors.items())})"
            report.fail(f"spare flop {name} is on no scan chain{broken if errors else ''}")
            continue
        chain, previous = places[name]
        row.update(chain=f"scan_out[{chain.bit}]", previous=previous)
        if chain.error:
            report.fail(f"spare flop {name} is on chain {chain.bit}, which {chain.error}")
        roots = chain_domains(level, chain)
        if roots != {domain}:
            report.fail(f"spare flop {name} is on chain {chain.bit} of {', '.join(sorted(roots))}, not {domain}")
        if entry is None:
            continue
        if entry.chain != row["chain"]:
            report.fail(f"spare flop {name} is on {row['chain']}, and the manifest says {entry.chain}")
        elif entry.previous != previous:
            detail = f"spare flop {name} follows {previous}, and the manifest says {entry.previous}"
            if entry.previous not in netlist.cells and not re.fullmatch(r"scan_in\[\d+\]|.*/scan_out\[\d+\]",
                                                                        entry.previous):
                detail += ", which is not in the netlist (renamed?)"
            if previous in spares:
                detail += f"; {previous} is a spare"
            report.fail(detail)
        if previous in spares:
            row["previous_is_spare"] = True

    for domain in sorted(set(FLOP_DOMAINS.values())):
        mine = [row for row in rows if row["domain"] == domain]
        if not mine:
            continue
        gates = Counter(" > ".join(row.get("clock_gates", [])) or "ungated" for row in mine)
        after_spares = sum(1 for row in mine if row.get("previous_is_spare"))
        print(f"spare flops of {domain}: {len(mine)}, clock "
              + ", ".join(f"{count} {'through ' + gate if gate != 'ungated' else gate}"
                          for gate, count in sorted(gates.items()))
              + (f"; {after_spares} follow another spare in their chain" if after_spares else ""))
    report.data["flops"] = rows


def check_other_spares(level, report, spares):
    netlist = level.netlist
    ties = ("tie_high", "tie_low")
    floating, untied, loaded = [], [], []
    for name, kind in sorted(spares.items()):
        if kind in FLOP_DOMAINS:
            continue
        for pin in level.pin_directions(name, "input"):
            net = netlist.pin_net(name, pin)
            if net is None:
                floating.append(f"{name}/{pin}")
                continue
            drivers = netlist.drivers(net)
            if not drivers or any(instance is None or level.kind(instance) not in ties for instance, _ in drivers):
                sources = ", ".join(pin_name(*driver) for driver in drivers) or "undriven"
                untied.append(f"{name}/{pin} ({sources})")
        for pin in level.pin_directions(name, "output"):
            net = netlist.pin_net(name, pin)
            if net is None:
                continue
            others = [member for member in netlist.net_pins.get(net, ()) if member != (name, pin)]
            others += [(None, port) for port in netlist.net_ports.get(net, ())]
            if kind in TIE_KINDS:
                others = [(instance, other) for instance, other in others
                          if instance not in spares or netlist.direction(instance, other) == "output"]
            if others:
                loaded.append(f"{name}/{pin} reaches {pin_name(*others[0])}")
    if floating:
        report.fail(f"spare inputs not connected: {listed(floating)}")
    if untied:
        report.fail(f"spare inputs driven by other than tie cells: {listed(untied)}")
    if loaded:
        report.fail(f"spare outputs connected (tie spares may feed spares only): {listed(loaded)}")


# distance to the nearest spare

def clock_tree(netlist):
    cells = set()
    pending = [netlist.port_nets[port] for port in CLOCK_PORTS if port in netlist.port_nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads(net):
            if instance is None:
                continue
            kind = kind_of(netlist.cells[instance])
            if (kind in ("buffer", "inverter") and pin == "A") or (kind == "clock_gate" and pin == "CLK"):
                cells.add(instance)
                pending += [output for output_pin, output in netlist.connections[instance].items()
                            if netlist.direction(instance, output_pin) == "output"]
    return cells


def cell_domains(level, logic):
    netlist = level.netlist
    seeds = {}
    for instance in netlist.cells:
        kind = level.kind(instance)
        pins = netlist.connections[instance]
        if kind in REGISTERS:
            domains = {level.root(instance).name()}
            inputs = [pin for pin in pins if pin not in TEST_PINS and netlist.direction(instance, pin) != "output"]
        elif kind == "macro":
            clocks = [pin for pin in pins if MACRO_CLOCK_PIN.match(pin)]
            domains = {level.root(instance, pin).name() for pin in clocks}
            inputs = [pin for pin in pins if pin not in clocks and not pin.startswith("scan_")
                      and netlist.direction(instance, pin) != "output"]
        else:
            continue
        for domain in domains:
            seeds.setdefault(domain, set()).update(pins[pin] for pin in inputs)

    combinational = {name for name in logic if level.kind(name) not in REGISTERS}
    found = {}
    for domain, nets in seeds.items():
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, _ in netlist.drivers(net):
                if instance in combinational:
                    found.setdefault(instance, set()).add(domain)
                    pending += [source for input_pin, source in netlist.connections[instance].items()
                                if netlist.direction(instance, input_pin) != "output"]

    domains = {}
    for name in logic:
        if level.kind(name) in REGISTERS:
            domains[name] = {level.root(name).name()}
        else:
            domains[name] = found.get(name, {DEFAULT_DOMAIN})
    return domains


def nearest(points, targets):
    # some four million gaps at a time
    rows = max(1, 4_000_000 // len(targets))
    distances = numpy.empty(len(points))
    for start in range(0, len(points), rows):
        block = points[start:start + rows]
        gaps = numpy.hypot(block[:, None, 0] - targets[None, :, 0], block[:, None, 1] - targets[None, :, 1])
        distances[start:start + rows] = gaps.min(axis=1)
    return distances


def check_distances(level, report, spares, placed):
    netlist, limit = level.netlist, level.manifest.limit
    clock_cells = clock_tree(netlist)
    logic = sorted(name for name in placed if name not in spares and name not in clock_cells
                   and level.kind(name) not in NOT_LOGIC)
    if not logic:
        report.fail("no placed logic cell to measure")
        return None
    domains = cell_domains(level, logic)
    points = numpy.array([level.centre(name) for name in logic])
    census = Counter(domain for name in logic for domain in domains[name])
    others = {domain: count for domain, count in census.items() if domain not in level.spare_domains}
    print(f"logic cells: {len(logic)}; by domain "
          + ", ".join(f"{domain} {count}" for domain, count in sorted(census.items()))
          + (f" ({', '.join(sorted(others))} measured to combinational spares only)" if others else ""))

    groups = [(kind, domain, numpy.array([domain in domains[name] for name in logic]))
              for kind, domain in FLOP_DOMAINS.items() if domain in level.spare_domains]
    groups += [(kind, None, numpy.ones(len(logic), dtype=bool)) for kind in LOGIC_KINDS]

    print(f"nearest spare from each logic cell, limit {limit:g} um")
    rows = []
    farthest = 0.0
    for kind, domain, chosen in groups:
        label = f"{kind} ({domain})" if domain else kind
        targets = [level.centre(name) for name, spare_kind in spares.items() if spare_kind == kind]
        if not chosen.any() or not targets:
            # a kind without spares has failed the mix already
            print(f"  {label:22} {'no cell' if not chosen.any() else 'no spare'}")
            continue
        distances = nearest(points[chosen], numpy.array(targets))
        worst = int(numpy.argmax(distances))
        cell = logic[numpy.flatnonzero(chosen)[worst]]
        beyond = int((distances > limit).sum())
        farthest = max(farthest, float(distances[worst]))
        rows.append({"spare": kind, "domain": domain, "cells": int(chosen.sum()),
                     "farthest_um": round(float(distances[worst]), 3), "cell": cell, "beyond_limit": beyond})
        print(f"  {label:22} {distances[worst]:7.2f} um  {cell} ({int(chosen.sum())} cells)")
        if beyond:
            report.fail(f"{beyond} logic cells are farther than {limit:g} um from a spare {label}, "
                        f"farthest {cell} at {distances[worst]:.2f} um")
    report.data.update(limit_um=limit, distances=rows, domains=dict(sorted(census.items())))
    return farthest


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed and routed level against the "
                                                 "spare stage's manifest.",
                                     epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("netlist")
    parser.add_argument("manifest", help="the spare stage's 5_spare.json")
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", help="LEF views (default the kit's and the blocks' abstracts)")
    parser.add_argument("--json", metavar="PATH", help="write the report as JSON")
    arguments = parser.parse_args()

    report = Report()
    try:
        level = Level(arguments)
        manifest = level.manifest
        unknown = sorted(domain for domain in level.spare_domains if domain not in FLOP_DOMAINS.values())
        if unknown:
            report.fail(f"the manifest names domains without a spare flop kind: {', '.join(unknown)}")
        if not manifest.level.startswith(level.design.name):
            report.fail(f"the manifest is for {manifest.level}, the DEF holds {level.design.name}")
        report.data.update(level=manifest.level, design=level.design.name)

        # cells and spares
        placed = check_placement(level, report)
        spares = find_spares(level, report, placed)
        share = check_mix(level, report, spares, placed)
        check_pins_agree(level, report, spares)

        # spare connections
        check_flops(level, report, spares)
        check_other_spares(level, report, spares)

        # reach
        farthest = check_distances(level, report, spares, placed)
    except CheckError as error:
        print(f"FAIL {error}")
        if arguments.json:
            write_json(arguments.json, {"passed": False, "error": str(error)})
        return 2

    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_share_pct {share:.2f}")
    if farthest is not None:
        print(f"FIGURE spare_farthest_um {farthest:.2f}")
    for failure in report.failures:
        print(f"FAIL {failure}")
    if arguments.json and not write_json(arguments.json, dict(report.data, passed=not report.failures,
                                                              failures=report.failures)):
        return 2
    return 1 if report.failures else 0


def write_json(path, data):
    try:
        with open(path, "w") as stream:
            json.dump(data, stream, indent=1)
            stream.write("\n")
    except OSError as error:
        print(f"FAIL cannot write {path}: {error}")
        return False
    return True


if __name__ == "__main__":
    sys.exit(main())
