import argparse
import fnmatch
import re
import sys

from design_data import (CheckError, Design, clock_root, layer_number, level_settings, load_library,
                         scan_bits, tcl_list, tied_value, trace_chain)

# The starting utilization counts the synthesized cells, taps and macros, so cells that placement
# adds for timing repair (SOURCE TIMING) are left out. The plan sized the core from an estimate,
# which is why a band of two points either side is taken.
TARGETS = {
    "tpe_slice": {
        "utilization_pct": (54.0, 2.0),
        "aspect": (1.5, 0.015),
        "width_grid_um": 1.728,
        "top_layer": "M6",
        "pin_edges": [("*", "east")],
        "chains": {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core"},
    },
    "tpe_top": {
        "top_layer": "M7",
        "pin_edges": [("host_*", "west"), ("fill_*", "north"), ("clk_fabric", "north"),
                      ("tms", "south"), ("tdi", "south"), ("tdo", "south"), ("tck", "south"),
                      ("test_mode", "south"), ("scan_*", "south")],
        "corner_pins": [("clk_core", 20.0)],
        "slices": ("tpe_slice", 4),
        "channel_max_um": 10.0,
        "chains": {32: "clk_core", 33: "clk_core", 34: "clk_fabric", 35: "tck"},
        "block_chains": ("tpe_slice", 4, "slice_id"),
    },
}

UNROTATED = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, rule, passed, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {rule}: {detail}")
        self.failures += not passed


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def component_box(design, library, component):
    macro = library.macro(component.master)
    if component.location is None:
        raise CheckError(f"{component.name} is not placed")
    width = macro.width * design.units
    height = macro.height * design.units
    if component.orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component.location
    return (x, y, x + width, y + height)


def is_block(library, component):
    return library.macro(component.master).kind.startswith("BLOCK")


def top_layer(setting):
    layers = [layer_number(name) for name in re.split(r"[-\s]+", setting.strip()) if name]
    if not layers:
        raise CheckError(f"no layer in {setting!r}")
    return max(layers)


def pin_edges(design, pin):
    x0, y0, x1, y1 = design.die
    edges = set()
    for _, box in pin.shapes:
        if box[0] <= x0:
            edges.add("west")
        if box[2] >= x1:
            edges.add("east")
        if box[1] <= y0:
            edges.add("south")
        if box[3] >= y1:
            edges.add("north")
    return edges


def check_outline(report, design, targets, settings):
    x0, y0, x1, y1 = design.die
    width = design.microns(x1 - x0)
    height = design.microns(y1 - y0)
    aspect, tolerance = targets["aspect"]
    report.check("outline", abs(width / height - aspect) <= tolerance * aspect,
                 f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1 against {aspect}:1 "
                 f"within {100 * tolerance:.1f}%")

    grid = targets["width_grid_um"]
    steps = width / grid
    report.check("width grid", abs(steps - round(steps)) < 1e-3,
                 f"{width:.3f} um is {steps:.3f} times {grid} um")
    grid_setting = settings.number("grid_x")
    report.check("width grid setting", abs(grid_setting - grid) < 1e-9, f"grid_x {grid_setting}")


def check_utilization(report, design, library, targets, settings, blocks, cells):
    boxes = [component_box(design, library, component) for component in blocks]
    if not design.rows:
        raise CheckError(f"{design.path} has no rows")
    site = None
    for row in design.rows:
        site = library.sites.get(row["site"])
        if site is None:
            raise CheckError(f"no LEF view of site {row['site']}")
        boxes.append((row["x"], row["y"], row["x"] + row["columns"] * site[0] * design.units,
                      row["y"] + row["lines"] * site[1] * design.units))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_um2 = design.microns(core[2] - core[0]) * design.microns(core[3] - core[1])

    def area(components):
        return sum(library.macro(component.master).width * library.macro(component.master).height
                   for component in components)

    start = [component for component in cells if component.source != "TIMING"]
    start_pct = 100 * (area(blocks) + area(start)) / core_um2
    placed_pct = 100 * (area(blocks) + area(cells)) / core_um2
    target, tolerance = targets["utilization_pct"]
    report.check("utilization", abs(start_pct - target) <= tolerance,
                 f"{start_pct:.1f}% at the start ({len(start)} cells and taps, {len(blocks)} macros over "
                 f"{core_um2:.0f} um2 of core), {placed_pct:.1f}% as placed; target {target}% "
                 f"within {tolerance} points")
    setting = 100 * settings.number("utilization")
    report.check("utilization setting", abs(setting - target) <= 1e-6, f"utilization {setting:.1f}%")


def check_keepouts(report, design, library, settings, blocks, cells):
    halo_x = settings.number("row_halo_x") * design.units
    halo_y = settings.number("row_halo_y") * design.units
    rules = []
    for component in blocks:
        x0, y0, x1, y1 = component_box(design, library, component)
        left, bottom, right, top = component.halo or (0, 0, 0, 0)
        grown = (x0 - max(halo_x, left), y0 - max(halo_y, bottom), x1 + max(halo_x, right), y1 + max(halo_y, top))
        rules.append((component, grown, grown[2] - x1, grown[3] - y1))
    narrowest = min((min(width, height) for _, _, width, height in rules), default=0)
    report.check("keep-out width", narrowest > 0,
                 f"{len(rules)} macros, halo {design.microns(halo_x):.3f} x {design.microns(halo_y):.3f} um")

    intruders = []
    for row in design.rows:
        site = library.sites[row["site"]]
        box = (row["x"], row["y"], row["x"] + row["columns"] * site[0] * design.units,
               row["y"] + row["lines"] * site[1] * design.units)
        for component, grown, _, _ in rules:
            if overlaps(box, grown):
                intruders.append(f"row {row['name']} in the halo of {component.name}")
    for cell in cells:
        box = component_box(design, library, cell)
        for component, grown, _, _ in rules:
            if overlaps(box, grown):
                intruders.append(f"{cell.name} in the halo of {component.name}")
    report.check("keep-outs", not intruders,
                 "no row or cell inside a macro halo" if not intruders
                 else f"{len(intruders)} intrusions, first {intruders[0]}")


def check_pins(report, design, targets):
    pins = [pin for pin in design.pins.values() if not pin.special and pin.use not in ("POWER", "GROUND")]
    unplaced = [pin.name for pin in pins if not pin.shapes]
    report.check("pins placed", not unplaced,
                 f"{len(pins)} signal pins" if not unplaced else f"{len(unplaced)} unplaced, first {unplaced[0]}")
    for pattern, edge in targets["pin_edges"]:
        matched = [pin for pin in pins if fnmatch.fnmatchcase(pin.name, pattern)]
        wrong = [pin.name for pin in matched if pin.shapes and pin_edges(design, pin) != {edge}]
        report.check(f"pin edge {pattern}", matched and not wrong,
                     f"{len(matched)} pins on the {edge} edge" if matched and not wrong
                     else f"no pin matches {pattern}" if not matched
                     else f"{len(wrong)} of {len(matched)} off the {edge} edge, first {wrong[0]}")

    x0, y0, _, _ = design.die
    for name, reach in targets.get("corner_pins", []):
        pin = design.pins.get(name)
        if pin is None or not pin.shapes:
            report.check(f"pin {name} corner", False, "pin missing or unplaced")
            continue
        box = pin.shapes[0][1]
        edges = pin_edges(design, pin)
        distance = design.microns(max(box[0] - x0, 0) + max(box[1] - y0, 0))
        report.check(f"pin {name} corner", edges & {"west", "south"} and distance <= reach,
                     f"{'/'.join(sorted(edges)) or 'no'} edge, {distance:.2f} um from the SW corner "
                     f"(at most {reach} um)")


def check_orientations(report, blocks):
    rotated = [f"{component.name} {component.orientation}" for component in blocks
               if component.orientation not in UNROTATED]
    kinds = sorted({UNROTATED.get(component.orientation, component.orientation) for component in blocks})
    report.check("macro orientation", blocks and not rotated,
                 f"{len(blocks)} macros, {', '.join(kinds)}" if not rotated
                 else f"{len(rotated)} rotated, first {rotated[0]}")


def check_slices(report, design, library, targets, blocks):
    master, rows = targets["slices"]
    slices = [component for component in blocks if component.master == master]
    columns = {}
    for component in slices:
        columns.setdefault(component.location[0], []).append(component)
    detail = f"{len(slices)} {master} in {len(columns)} columns"
    passed = len(slices) == 2 * rows and len(columns) == 2
    if passed:
        west, east = (columns[x] for x in sorted(columns))
        west_box = component_box(design, library, west[0])
        east_box = component_box(design, library, east[0])
        passed = (all(component.orientation == "N" for component in west)
                  and all(component.orientation == "FN" for component in east)
                  and len({component.location[1] for component in west}) == rows
                  and {component.location[1] for component in west} == {component.location[1] for component in east}
                  and east_box[0] >= west_box[2])
        detail += (f", west {'/'.join(sorted({UNROTATED.get(c.orientation, c.orientation) for c in west}))}, "
                   f"east {'/'.join(sorted({UNROTATED.get(c.orientation, c.orientation) for c in east}))}, "
                   f"spine {design.microns(east_box[0] - west_box[2]):.3f} um")
    report.check("slice columns", passed, detail + f" (expected {rows} rows, west R0 and east MY)")


def check_channels(report, design, library, targets, blocks):
    master, _ = targets["slices"]
    limit = targets["channel_max_um"]
    rows = {}
    for component in blocks:
        if component.master == master:
            _, bottom, _, top = component_box(design, library, component)
            rows[bottom] = max(top, rows.get(bottom, top))
    if len(rows) < 2:
        report.check("channels", False, f"{len(rows)} rows of {master}, so no channel between rows")
        return

    channels = []
    below = design.die[1]
    for number, bottom in enumerate(sorted(rows)):
        name = "south" if number == 0 else f"rows {number - 1}-{number}"
        channels.append((name, design.microns(bottom - below)))
        below = rows[bottom]
    wide = [f"{name} {width:.3f} um" for name, width in channels if width > limit]
    overlapping = [name for name, width in channels if width < 0]
    detail = ", ".join(f"{name} {width:.3f}" for name, width in channels) + f" um, at most {limit} um"
    if wide:
        detail += f"; too wide: {', '.join(wide)}"
    if overlapping:
        detail += f"; overlapping: {', '.join(overlapping)}"
    report.check("channels", not wide and not overlapping, detail)


def check_chains(report, netlist, targets, settings):
    expected = dict(targets["chains"])
    flow_chains = {}
    words = tcl_list(settings.get("scan_chains"))
    for clock, bits in zip(words[0::2], words[1::2]):
        for bit in tcl_list(bits):
            flow_chains[int(bit)] = clock
    report.check("scan chain setting", flow_chains == expected,
                 f"scan_chains {settings.get('scan_chains')}")

    block_bits = {}
    if "block_chains" in targets:
        master, count, number_pins = targets["block_chains"]
        report.check("block chain setting", settings.number("block_chains") == count,
                     f"block_chains {settings.get('block_chains')}")
        for instance, cell in netlist.cells.items():
            if cell != master:
                continue
            number = 0
            for bit in range(8):
                net = netlist.pin_net(instance, f"{number_pins}[{bit}]")
                if net is None:
                    break
                value = tied_value(netlist, net)
                if value is None:
                    raise CheckError(f"{instance}/{number_pins}[{bit}] is not tied")
                number += value << bit
            for chain in range(count):
                block_bits[number * count + chain] = (instance, chain)

    inputs, outputs = scan_bits(netlist)
    wanted = set(expected) | set(block_bits)
    report.check("scan ports", inputs == outputs == wanted,
                 f"{len(inputs)} scan_in and {len(outputs)} scan_out bits, {len(wanted)} chains expected")
    for bit in sorted(wanted):
        chain = trace_chain(netlist, bit)
        if chain.error:
            report.check(f"chain {bit}", False, chain.error)
            continue
        flops = chain.flops()
        roots = {clock_root(netlist, flop).name() for flop in flops}
        for instance, _ in chain.blocks():
            clock_pins = [pin for pin in netlist.connections[instance] if pin.startswith("clk")]
            roots |= {clock_root(netlist, instance, pin).name() for pin in clock_pins}
        if bit in block_bits:
            passed = chain.blocks() == [block_bits[bit]] and len(roots) == 1
            detail = f"through {' '.join(f'{i} chain {c}' for i, c in chain.blocks()) or 'no block'}"
        else:
            passed = flops and roots == {expected[bit]} and not chain.blocks()
            detail = f"{len(flops)} flops"
        report.check(f"chain {bit}", passed, f"{detail}, clock {', '.join(sorted(roots)) or 'none'}")


def check_layers(report, design, targets, settings):
    limit = layer_number(targets["top_layer"])
    settings.get("signal_layers")
    names = [name for name in settings.values if re.search(r"layers?$", name)]
    for name in sorted(names):
        highest = top_layer(settings.get(name))
        report.check(f"layers {name}", highest <= limit, f"{settings.get(name)}, top layer M{limit}")
    used = {layer for pin in design.pins.values() if not pin.special for layer, _ in pin.shapes}
    for layers in design.net_layers.values():
        used |= layers
    above = sorted(layer for layer in used if re.fullmatch(r"M\d+", layer) and layer_number(layer) > limit)
    report.check("layers used", not above,
                 f"pins and wires on {', '.join(sorted(used)) or 'no layer'}" if not above
                 else f"above M{limit}: {', '.join(above)}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and the flow's settings to the floorplan.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", action="append", help="Tcl settings of the level (default flow/LEVEL/*.tcl)")
    parser.add_argument("--lef", action="append", help="LEF views (default the kit's and the blocks' abstracts)")
    arguments = parser.parse_args()

    targets = TARGETS[arguments.level]
    settings = level_settings(arguments.level, arguments.settings)
    design = Design(arguments.def_file)
    if design.name != arguments.level:
        raise CheckError(f"{arguments.def_file} holds {design.name}, not {arguments.level}")
    if "COMPONENTS" not in design.sections or "NETS" not in design.sections:
        raise CheckError(f"{arguments.def_file} has no COMPONENTS or NETS section")
    masters = {component.master for component in design.components.values()}
    library = load_library(arguments.lef, arguments.def_file, masters)

    blocks = [component for component in design.components.values() if is_block(library, component)]
    cells = [component for component in design.components.values() if not is_block(library, component)]
    unplaced = [component.name for component in design.components.values() if component.location is None]
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are not placed, first {unplaced[0]}")

    report = Report()
    if "aspect" in targets:
        check_outline(report, design, targets, settings)
    if "utilization_pct" in targets:
        check_utilization(report, design, library, targets, settings, blocks, cells)
    check_keepouts(report, design, library, settings, blocks, cells)
    check_pins(report, design, targets)
    check_orientations(report, blocks)
    if "slices" in targets:
        check_slices(report, design, library, targets, blocks)
    if "channel_max_um" in targets:
        check_channels(report, design, library, targets, blocks)
    check_chains(report, design.netlist(library), targets, settings)
    check_layers(report, design, targets, settings)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
