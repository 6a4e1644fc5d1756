import argparse
import re
import sys
from collections import Counter

from design_data import OUTPUT_PINS, CheckError, cell_kind, read_text, unescape

CLOCK_PORTS = ("clk_core", "clk_fabric", "tck")
MACRO_CLOCK_PIN = re.compile(r"(?i)(clk|clock)")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"SHIELDNET", "VPIN", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
                  "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
COMPARED_ATTRIBUTES = ("USE", "NONDEFAULTRULE", "SHIELDNET")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 5
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Net:
    def __init__(self, name, pins, attributes, wiring):
        self.name = name
        self.pins = pins
        self.attributes = attributes
        self.wiring = wiring


def plain(name):
    return unescape(name) if "\\" in name else name


class Routing:
    def __init__(self, path):
        self.path = path
        text = read_text(path, "DEF file")
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if design is None or units is None:
            raise CheckError(f"{path}: no DESIGN or UNITS, so this is not a DEF file")
        self.name = design.group(1)
        self.units = int(units.group(1))
        self.components = {}
        self.nets = {}
        for piece in self.statements(text, "COMPONENTS"):
            _, name, master, *rest = piece.split(None, 3)
            self.components[plain(name)] = (master, rest[0] if rest else "")
        for piece in self.statements(text, "NETS"):
            self.read_net(piece.split())

    def statements(self, text, section):
        start = text.find(f"\n{section} ")
        header = re.compile(rf"\n{section}\s+(\d+)\s*;").match(text, start) if start >= 0 else None
        if header is None:
            raise CheckError(f"{self.path} has no {section} section")
        end = text.find(f"\nEND {section}", header.end() - 1)
        if end < 0:
            raise CheckError(f"{self.path}: section {section} has no END")
        pieces = text[header.end():end].split(";")
        if pieces[-1].strip():
            raise CheckError(f"{self.path}: {section} ends inside a statement: {pieces[-1].strip()[:60]}")
        pieces.pop()
        for piece in pieces:
            words = piece.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                line = text.count("\n", 0, start) + 2
                raise CheckError(f"{self.path}: cannot read {section} (from line {line}) at {piece.strip()[:80]!r}")
        if len(pieces) != int(header.group(1)):
            raise CheckError(f"{self.path}: {section} declares {header.group(1)} statements and holds {len(pieces)}")
        return pieces

    def placement(self, name):
        master, rest = self.components[name]
        match = PLACEMENT.search(rest)
        if match is None:
            return master, None
        return master, (int(match.group(2)), int(match.group(3)), match.group(4))

    def read_net(self, words):
        name = plain(words[1])
        pins = []
        position = 2
        while position < len(words) and words[position] == "(":
            try:
                close = words.index(")", position)
            except ValueError:
                raise CheckError(f"{self.path}: net {name} has an unclosed pin") from None
            if close < position + 3:
                raise CheckError(f"{self.path}: net {name} has a pin without a name")
            pins.append((plain(words[position + 1]), plain(words[position + 2])))
            position = close + 1

        attributes = {}
        wiring = []
        while position < len(words):
            if words[position] != "+" or position + 1 >= len(words):
                raise CheckError(f"{self.path}: net {name}: cannot read {' '.join(words[position:position + 6])!r}")
            keyword = words[position + 1]
            try:
                following = words.index("+", position + 2)
            except ValueError:
                following = len(words)
            if keyword in WIRING:
                wiring.append(" ".join(words[position + 1:following]))
            elif keyword in NET_ATTRIBUTES:
                attributes[keyword] = " ".join(words[position + 2:following])
            else:
                raise CheckError(f"{self.path}: net {name}: cannot read + {keyword}")
            position = following
        self.nets[name] = Net(name, pins, attributes, wiring)


# wiring in normalized form

def describe(element):
    kind, status, layer = element[:3]
    if kind == "wire":
        (x0, y0, _), (x1, y1, _) = element[5:7]
        return f"{status} {layer} wire ({x0} {y0}) to ({x1} {y1})"
    if kind == "via":
        x, y = element[6]
        return f"{status} via {element[3]} on {layer} at ({x} {y})"
    if kind == "rect":
        return f"{status} {layer} patch ({' '.join(map(str, element[4]))})"
    x, y = element[3][:2]
    return f"{status} {layer} {kind} at ({x} {y})"


def wiring_elements(net, path):
    elements = Counter()
    for group in net.wiring:
        try:
            read_wiring(group.split(), elements)
        except (ValueError, IndexError, TypeError):
            raise CheckError(f"{path}: net {net.name}: cannot read the wiring {group[:80]!r}") from None
    return elements


def read_wiring(words, elements):
    status = words[0]
    position = 1
    while position < len(words):
        layer = words[position]
        position += 1
        style = []
        while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE"):
            width = 1 if words[position] == "TAPER" else 2
            style += words[position:position + width]
            position += width
        style = tuple(style)
        point = None
        mask = None
        virtual = False
        added = 0
        while position < len(words) and words[position] != "NEW":
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3):
                    raise ValueError(values)
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                new = (x, y, extension)
                if point is not None and not virtual:
                    ends = tuple(sorted((point, new), key=lambda end: end[:2]))
                    elements[("wire", status, layer, style, mask) + ends] += 1
                    added += 1
                point, mask, virtual = new, None, False
                position = close + 1
            elif word == "MASK":
                mask = words[position + 1]
                position += 2
            elif word == "VIRTUAL":
                if words[position + 1] != "(" or words[position + 4] != ")":
                    raise ValueError(word)
                point = (int(words[position + 2]), int(words[position + 3]), None)
                virtual = True
                position += 5
            elif word == "RECT":
                if words[position + 1] != "(" or words[position + 6] != ")":
                    raise ValueError(word)
                offsets = [int(value) for value in words[position + 2:position + 6]]
                box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
                elements[("rect", status, layer, mask, box)] += 1
                added += 1
                mask = None
                position += 7
            else:
                orientation = None
                if position + 1 < len(words) and words[position + 1] in ORIENTATIONS:
                    orientation = words[position + 1]
                elements[("via", status, layer, word, orientation, mask, point[:2])] += 1
                added += 1
                # the path goes on from the via's other layer
                layer = f"{layer}/{word}"
                mask = None
                position += 2 if orientation else 1
        if point is None:
            raise ValueError(layer)
        if not added:
            elements[("point", status, layer, point)] += 1
        position += 1


# clock nets

def clock_network(routing):
    connections = {}
    for net in routing.nets.values():
        for instance, pin in net.pins:
            if instance != "PIN":
                connections.setdefault(instance, {})[pin] = net.name

    def kind(instance):
        component = routing.components.get(instance)
        if component is None:
            raise CheckError(f"{routing.path}: a net names unknown component {instance}")
        return cell_kind(component[0])

    def output(instance):
        found = [net for pin, net in connections[instance].items() if pin in OUTPUT_PINS]
        return found[0] if len(found) == 1 else None

    nets = {}
    cells = set()
    port_nets = {net.name: pin for net in routing.nets.values() for instance, pin in net.pins
                 if instance == "PIN" and pin in CLOCK_PORTS}
    for start, port in port_nets.items():
        pending = [start]
        while pending:
            name = pending.pop()
            if name in nets:
                continue
            nets[name] = port
            for instance, pin in routing.nets[name].pins:
                if instance == "PIN":
                    continue
                cell = kind(instance)
                if (cell in ("buffer", "inverter") and pin == "A") or (cell == "clock_gate" and pin == "CLK"):
                    cells.add(instance)
                    following = output(instance)
                    if following:
                        pending.append(following)

    # nets on clock pins that no clock port reaches through buffers, as behind a clock mux
    for net in routing.nets.values():
        if net.name in nets:
            continue
        sink = any(instance != "PIN" and (
            (pin == "CLK" and kind(instance) in ("flop", "latch", "clock_gate"))
            or (kind(instance) == "macro" and MACRO_CLOCK_PIN.match(pin))) for instance, pin in net.pins)
        name = net.name
        while sink and name not in nets:
            nets[name] = None
            drivers = [(instance, pin) for instance, pin in routing.nets[name].pins
                       if instance != "PIN" and pin in OUTPUT_PINS
                       and kind(instance) in ("buffer", "inverter", "clock_gate")]
            if len(drivers) != 1:
                break
            instance, _ = drivers[0]
            cells.add(instance)
            name = connections[instance].get("CLK" if kind(instance) == "clock_gate" else "A")
            if name is None:
                break
    return nets, cells


def where(placement):
    if placement is None:
        return "nowhere"
    x, y, orientation = placement
    return f"at ({x} {y}) {orientation}"


def compare_net(before, after, routings):
    if after is None:
        return ["missing from B1"]
    found = []
    pins_before, pins_after = Counter(before.pins), Counter(after.pins)
    if pins_before != pins_after:
        parts = []
        for side, pins in (("B0", pins_before - pins_after), ("B1", pins_after - pins_before)):
            if pins:
                shown = ", ".join(f"{instance}/{pin}" for instance, pin in sorted(pins)[:SHOWN])
                parts.append(f"only in {side} {shown}")
        found.append("pins: " + "; ".join(parts))
    for attribute in COMPARED_ATTRIBUTES:
        if before.attributes.get(attribute) != after.attributes.get(attribute):
            found.append(f"{attribute} {before.attributes.get(attribute, 'none')} in B0, "
                         f"{after.attributes.get(attribute, 'none')} in B1")
    elements_before = wiring_elements(before, routings[0].path)
    elements_after = wiring_elements(after, routings[1].path)
    if not elements_before and len(before.pins) > 1:
        found.append(f"{len(before.pins)} pins and no wiring in B0")
    if elements_before != elements_after:
        lost = sorted(elements_before - elements_after, key=str)
        gained = sorted(elements_after - elements_before, key=str)
        detail = f"wiring: {len(lost)} pieces only in B0, {len(gained)} only in B1"
        if lost:
            detail += f"; B0 has {describe(lost[0])}"
        if gained:
            detail += f"; B1 has {describe(gained[0])}"
        found.append(detail)
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Clock nets and clock cells of a metal-only ECO (B1) against the routed design it "
                    "starts from (B0).",
        epilog="Clock nets are found in B0: from the ports clk_core, clk_fabric and tck through buffers, "
               "inverters and clock gates, and back from every flop, latch or clock gate CLK pin and "
               "every clock pin of a hardened block or SRAM through buffers, inverters and clock gates. "
               "Each must keep its pins, its rule and its wiring (wires, vias and patches, in any order), "
               "and each clock buffer, inverter and gate its master, place and orientation. "
               "Exits 1 on a difference, 2 on an input that cannot be read.")
    parser.add_argument("before", metavar="B0_DEF")
    parser.add_argument("after", metavar="B1_DEF")
    parser.add_argument("--list-changed", action="store_true", help="list the signal nets whose wiring or pins differ")
    arguments = parser.parse_args()

    routings = (Routing(arguments.before), Routing(arguments.after))
    before, after = routings
    clock_nets, clock_cells = clock_network(before)

    # clock nets and cells
    failures = []
    if before.name != after.name:
        failures.append(f"B0 holds {before.name} and B1 holds {after.name}")
    if before.units != after.units:
        failures.append(f"B0 has {before.units} and B1 {after.units} units to the micron")

    ports = Counter(port for port in clock_nets.values())
    if not clock_nets:
        failures.append(f"no clock net in {before.path}: none of {', '.join(CLOCK_PORTS)} reaches a clock pin")
    differences = []
    for name in sorted(clock_nets):
        for difference in compare_net(before.nets[name], after.nets.get(name), routings):
            differences.append(f"clock net {name}: {difference}")
    for name in sorted(clock_cells):
        master, placement = before.placement(name)
        if name not in after.components:
            differences.append(f"clock cell {name}: missing from B1")
            continue
        master_after, placement_after = after.placement(name)
        if master != master_after:
            differences.append(f"clock cell {name}: master {master} in B0, {master_after} in B1")
        if placement != placement_after:
            differences.append(f"clock cell {name}: placed {where(placement)} in B0, {where(placement_after)} in B1")

    # the ECO's own nets
    changed = []
    for name in sorted(set(before.nets) | set(after.nets)):
        if name in clock_nets:
            continue
        net_before, net_after = before.nets.get(name), after.nets.get(name)
        if net_before is None or net_after is None:
            changed.append(f"{name} (only in {'B1' if net_before is None else 'B0'})")
            continue
        what = []
        if net_before.wiring != net_after.wiring and (wiring_elements(net_before, before.path)
                                                      != wiring_elements(net_after, after.path)):
            what.append("wiring")
        if Counter(net_before.pins) != Counter(net_after.pins):
            what.append("pins")
        if what:
            changed.append(f"{name} ({', '.join(what)})")

    # report
    reached = ", ".join(f"{ports[port]} from {port}" for port in CLOCK_PORTS if ports[port])
    print(f"clock nets compared: {len(clock_nets)} ({reached or 'none from a clock port'}"
          f"{f', {ports[None]} behind logic' if ports[None] else ''})")
    print(f"clock cells compared: {len(clock_cells)}")
    print(f"signal nets changed: {len(changed)} of {len(set(before.nets) | set(after.nets)) - len(clock_nets)}")
    if arguments.list_changed:
        for line in changed:
            print(f"  changed {line}")
    print(f"FIGURE clock_nets_compared {len(clock_nets)}")
    print(f"FIGURE clock_differences {len(differences)}")
    print(f"FIGURE changed_signal_nets {len(changed)}")
    for failure in failures + differences:
        print(f"FAIL {failure}")
    return 1 if failures or differences else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(2)
