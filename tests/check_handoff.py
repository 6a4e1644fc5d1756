import argparse
import hashlib
import math
import re
import sys
from collections import Counter
from pathlib import Path

from design_data import CheckError, read_text

CORNERS = ["slow", "typical", "fast"]
# the kit's SS, TT and FF corners
CORNER_CONDITIONS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
TIMED_CORNERS = ["all", "slow", "fast"]
SLACK_KINDS = {"setup": "max", "hold": "min"}
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.01
MACRO_PREFIX = "fakeram"
# how far the layout may stand out of the abstract's outline, as the rails at the rows' ends do
OUTLINE_SLACK_UM = 0.05

SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_load",
    "set_case_analysis", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}


def delivered_files(level, modes):
    return ([f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
            + [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}_{mode}.sdc" for mode in modes])


def within(value, reference):
    return abs(value - reference) <= max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))


# manifest

def check_manifest(folder, level, modes):
    text = read_text(folder / "manifest.txt", "manifest")
    listed = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
            raise CheckError(f"manifest line {number} is not 'name bytes sha256': {line.strip()}")
        if words[0] in listed:
            raise CheckError(f"manifest lists {words[0]} twice")
        listed[words[0]] = (int(words[1]), words[2])

    failures = []
    expected = delivered_files(level, modes)
    for name in expected:
        if name not in listed:
            failures.append(f"manifest does not list {name}")
    for name in listed:
        if name not in expected:
            failures.append(f"manifest lists {name}, which is no delivered file")
    present = {path.name for path in folder.iterdir()} - {"manifest.txt"}
    for name in sorted(present - set(expected)):
        failures.append(f"{folder} holds {name}, which is no delivered file")
    for name, (size, digest) in listed.items():
        path = folder / name
        if not path.is_file():
            failures.append(f"{name} is listed but does not exist")
            continue
        if path.stat().st_size != size:
            failures.append(f"{name} has {path.stat().st_size} bytes, the manifest {size}")
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            failures.append(f"{name} does not match its checksum in the manifest")
    print(f"manifest: {len(listed)} files, {sum(size for size, _ in listed.values())} bytes")
    return failures


# netlist

class Netlist:
    def __init__(self, path, level):
        text = read_text(path, "netlist")
        match = re.search(rf"^\s*module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
        if match is None:
            raise CheckError(f"{path} has no module {level}")
        body = match.group(2)
        self.ports = {}
        for kind, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 body, re.M):
            for name in (name.strip() for name in names.split(",")):
                if high:
                    step = -1 if int(high) >= int(low) else 1
                    for index in range(int(high), int(low) + step, step):
                        self.ports[f"{name}[{index}]"] = kind
                else:
                    self.ports[name] = kind
        if not self.ports:
            raise CheckError(f"{path}: module {level} declares no ports")
        keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}
        self.masters = Counter(master for master, _ in
                               re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)
                               if master not in keywords)


def macro_counts(netlist, blocks):
    counts = Counter()
    for master, count in netlist.masters.items():
        if master in blocks:
            for inner, inner_count in macro_counts(blocks[master], {}).items():
                counts[inner] += count * inner_count
        elif master.startswith(MACRO_PREFIX):
            counts[master] += count
    return counts


def compare_ports(what, pins, netlist):
    failures = []
    missing = sorted(set(netlist.ports) - set(pins))
    extra = sorted(set(pins) - set(netlist.ports))
    if missing:
        failures.append(f"{what} lacks {len(missing)} ports of the netlist, first {' '.join(missing[:3])}")
    if extra:
        failures.append(f"{what} has {len(extra)} pins that the netlist lacks, first {' '.join(extra[:3])}")
    turned = sorted(name for name in set(pins) & set(netlist.ports) if pins[name] != netlist.ports[name])
    if turned:
        failures.append(f"{what} gives {len(turned)} pins another direction than the netlist, first {turned[0]}")
    return failures


# abstract and timing models

def check_lef(path, level, netlist):
    text = read_text(path, "abstract")
    match = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$", text, re.S | re.M)
    if match is None:
        raise CheckError(f"{path} has no MACRO {level}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if size is None:
        raise CheckError(f"{path}: MACRO {level} has no SIZE")
    pins = {}
    supplies = set()
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(use.group(1))
            continue
        if direction is None:
            raise CheckError(f"{path}: pin {name} has no DIRECTION")
        pins[name] = direction.group(1).lower()
    failures = compare_ports(path.name, pins, netlist)
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            failures.append(f"{path.name} has no {use.lower()} pin")
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        failures.append(f"{path.name}: {level} is not of CLASS BLOCK")
    outline = (float(size.group(1)), float(size.group(2)))
    print(f"{path.name}: {outline[0]} x {outline[1]} um, {len(pins)} signal pins, {len(supplies)} supply uses")
    return outline, failures


def check_liberty(path, level, corner, netlist):
    text = read_text(path, "timing model")
    failures = []
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(level)}"?\s*\)\s*\{{', text)
    for item, found in (("time_unit", unit), ("nom_voltage", voltage), ("nom_temperature", temperature),
                        (f"cell {level}", cell)):
        if found is None:
            raise CheckError(f"{path} has no {item}")
    if unit.group(1) != "1ps":
        failures.append(f"{path.name}: time unit {unit.group(1)}, not 1ps")
    wanted = CORNER_CONDITIONS[corner]
    found = (float(voltage.group(1)), float(temperature.group(1)))
    if not (math.isclose(found[0], wanted[0], abs_tol=1e-6) and math.isclose(found[1], wanted[1], abs_tol=1e-6)):
        failures.append(f"{path.name}: {found[0]} V and {found[1]} C, not the {corner} corner's "
                        f"{wanted[0]} V and {wanted[1]} C")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text[cell.end():]):
        direction = re.match(r"[^{}]*?direction\s*:\s*(\w+)", text[cell.end() + match.end():])
        if direction is None:
            raise CheckError(f"{path}: pin {match.group(1)} has no direction")
        pins[match.group(1)] = direction.group(1)
    failures += compare_ports(path.name, pins, netlist)
    return failures


def check_spef(path, level):
    with open(path, errors="replace") as stream:
        head = stream.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
    if not head.startswith("*SPEF") or design is None:
        raise CheckError(f"{path} does not begin as a SPEF file with its *DESIGN")
    if design.group(1) != level:
        return [f"{path.name} describes {design.group(1)}, not {level}"]
    return []


def check_sdc(path, level):
    text = read_text(path, "constraints")
    failures = []
    commands = Counter()
    for number, command in sdc_commands(text):
        name = command.split()[0]
        commands[name] += 1
        if name not in SDC_COMMANDS:
            failures.append(f"{path.name} line {number}: {name} is no plain constraint")
        elif name == "set_driving_cell" and "-library" in command.split():
            failures.append(f"{path.name} line {number}: the driving cell names a library, which ties the file "
                            "to one corner")
        if re.search(r'(?:^|[\s{"\[])/[\w.+-]+/', command):
            failures.append(f"{path.name} line {number}: names a path of this machine")
    if commands["current_design"] != 1 or f"current_design {level}" not in text:
        failures.append(f"{path.name} does not name {level} once as its design")
    if not commands["create_clock"]:
        failures.append(f"{path.name} creates no clock")
    return failures, commands


def sdc_commands(text):
    command = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not command:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        command += line
        yield start, command.strip()
        command = ""
    if command:
        raise CheckError(f"the constraints end within a command that begins on line {start}")


# layout

def check_gds(path, level, netlist, blocks, outline):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"KLayout's Python module is needed to read {path.name}: {error}") from None
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise CheckError(f"{path.name} has the top cells {' '.join(tops) or 'none'}, not {level} alone")
    top = layout.cell(level)
    failures = []

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not name.startswith(MACRO_PREFIX)]
    if unexpected:
        failures.append(f"{path.name}: {len(unexpected)} cells have no layout, first {' '.join(unexpected[:3])}")

    # instances of each cell under the top, through the hierarchy
    placed = Counter()

    def visit(cell, count):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            placed[child.name] += count * instance.size()
            visit(child, count * instance.size())

    visit(top, 1)
    for block in blocks:
        if placed[block] != netlist.masters[block]:
            failures.append(f"{path.name} places {placed[block]} copies of {block}, the netlist "
                            f"{netlist.masters[block]}")
    macros = macro_counts(netlist, blocks)
    found = Counter({name: count for name, count in placed.items() if name.startswith(MACRO_PREFIX)})
    if found != macros:
        failures.append(f"{path.name} holds the SRAMs {dict(sorted(found.items()))}, the netlists "
                        f"{dict(sorted(macros.items()))}")

    box = top.dbbox()
    if (box.left < -OUTLINE_SLACK_UM or box.bottom < -OUTLINE_SLACK_UM or box.right > outline[0] + OUTLINE_SLACK_UM
            or box.top > outline[1] + OUTLINE_SLACK_UM or box.width() < outline[0] - OUTLINE_SLACK_UM
            or box.height() < outline[1] - OUTLINE_SLACK_UM):
        failures.append(f"{path.name} spans {box}, not the abstract's {outline[0]} x {outline[1]} um")
    print(f"{path.name}: {layout.cells()} cells, " + ", ".join(f"{count} {name}" for name, count in
                                                               sorted(placed.items()) if name in blocks
                                                               or name.startswith(MACRO_PREFIX))
          + f", empty {' '.join(empty) or 'none'}")
    return failures


# timing figures

class Figures:
    def __init__(self, path, mode):
        text = read_text(path, "timing figures")
        self.name = path.name
        self.slack = {}
        self.counts = {}
        self.mode = None
        scale = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if len(words) == 2 and words[0] == "mode":
                self.mode = words[1]
            elif len(words) == 2 and words[0] == "time_unit":
                scale = {"1ps": 1.0, "1ns": 1000.0}.get(words[1])
                if scale is None:
                    raise CheckError(f"{path} line {number}: time unit {words[1]} is not 1ps or 1ns")
            elif len(words) == 3 and words[0] in SLACK_KINDS and words[1] in TIMED_CORNERS:
                if scale is None:
                    raise CheckError(f"{path} line {number}: a slack before the time unit")
                value = float(words[2])
                if not math.isfinite(value) or abs(value) > 1e20:
                    raise CheckError(f"{path} line {number}: no {words[0]} path was timed at {words[1]}")
                self.slack[(words[0], words[1])] = value * scale
            elif len(words) == 2 and words[0] in ("unannotated", "partial") and words[1].isdigit():
                self.counts[words[0]] = int(words[1])
            elif words:
                raise CheckError(f"{path} line {number} is not part of the timing figures: {line.strip()}")
        if self.mode is None:
            raise CheckError(f"{path} names no mode")
        if self.mode != mode:
            raise CheckError(f"{path} is of mode {self.mode}, not {mode}")
        missing = [f"{kind} {corner}" for kind in SLACK_KINDS for corner in TIMED_CORNERS
                   if (kind, corner) not in self.slack]
        missing += [name for name in ("unannotated", "partial") if name not in self.counts]
        if missing:
            raise CheckError(f"{path} has no {', '.join(missing)}")


def read_flow_report(path):
    text = read_text(path, "final report")
    worst = {}
    for side in SLACK_KINDS.values():
        found = re.findall(rf"^worst slack {side} (\S+)$", text, re.M)
        if len(found) != 1:
            raise CheckError(f"{path} gives {len(found)} lines 'worst slack {side}', not one")
        try:
            worst[side] = float(found[0])
        except ValueError:
            raise CheckError(f"{path}: worst slack {side} {found[0]} is no number") from None
    return worst


def session_failures(path):
    text = read_text(path, "session log")
    failures = []
    unknown = re.findall(r"^.*STA-\d+\].*'[^']+' not found.*$", text, re.M)
    if unknown:
        failures.append(f"{path.name}: {len(unknown)} constraints name nothing, first {unknown[0].strip()}")
    errors = re.findall(r"^\[ERROR.*$|^Error: .*$", text, re.M)
    if errors:
        failures.append(f"{path.name}: {errors[0].strip()}")
    return failures


def check_timing(work, modes, flow_report):
    failures = []
    flow = read_flow_report(flow_report)
    for mode in modes:
        reference = Figures(work / "sdc" / f"reference_{mode}.rpt", mode)
        readings = {timer: Figures(work / "readback" / f"{timer}_{mode}.rpt", mode) for timer in ("layout", "open")}
        for path in [work / "sdc" / f"{mode}.log"] + [work / "readback" / f"{timer}_{mode}.log" for timer in readings]:
            failures += session_failures(path)

        layout = readings["layout"]
        for kind in SLACK_KINDS:
            for corner in TIMED_CORNERS:
                key = (kind, corner)
                if not within(layout.slack[key], reference.slack[key]):
                    failures.append(f"{mode} {kind} at {corner}: read back {layout.slack[key]:.2f} ps, "
                                    f"on the layout {reference.slack[key]:.2f} ps")
        if mode == "func":
            for kind, side in SLACK_KINDS.items():
                if not within(layout.slack[(kind, "all")], flow[side]):
                    failures.append(f"{mode} {kind}: read back {layout.slack[(kind, 'all')]:.2f} ps, "
                                    f"the final report {flow[side]:.2f} ps")
        for timer, reading in readings.items():
            if reading.counts != reference.counts:
                failures.append(f"{mode}, {timer} timer: {reading.counts['unannotated']} drivers without "
                                f"parasitics and {reading.counts['partial']} in part, on the layout "
                                f"{reference.counts['unannotated']} and {reference.counts['partial']}")

        def worst(figures):
            return ", ".join(f"{kind} {figures.slack[(kind, 'all')]:.2f}" for kind in SLACK_KINDS)

        final = f" (final report {flow['max']:.1f}, {flow['min']:.1f})" if mode == "func" else ""
        print(f"{mode}: read back {worst(layout)} ps{final}, on the layout {worst(reference)}")
        gaps = ", ".join(f"{kind} {readings['open'].slack[(kind, 'all')] - reference.slack[(kind, 'all')]:+.2f}"
                         for kind in SLACK_KINDS)
        print(f"  OpenROAD, not held to the bar: {worst(readings['open'])} ({gaps} against the layout)")
        for kind in SLACK_KINDS:
            print(f"FIGURE handoff_{mode}_{kind}_slack_ps {layout.slack[(kind, 'all')]:.2f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="The delivered views of one level, read back.")
    parser.add_argument("level")
    parser.add_argument("folder", type=Path, help="the level's hand-off folder")
    parser.add_argument("--work", type=Path, required=True, help="the level's work folder with the session reports")
    parser.add_argument("--flow-report", type=Path, required=True, help="the log of the flow's final stage")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block and its delivered netlist")
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.folder
    if "func" not in arguments.modes:
        raise CheckError("the modes must include func, which the final report times")
    if not folder.is_dir():
        raise CheckError(f"hand-off folder {folder} does not exist")

    failures = check_manifest(folder, level, arguments.modes)
    missing = [name for name in delivered_files(level, arguments.modes) if not (folder / name).is_file()]
    if missing:
        for failure in failures:
            print(f"FAIL {failure}")
        raise CheckError(f"{len(missing)} delivered files are missing, first {missing[0]}")
    netlist = Netlist(folder / f"{level}.v", level)
    blocks = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        if not path:
            raise CheckError(f"--block {entry} is not NAME=NETLIST")
        blocks[name] = Netlist(Path(path), name)
    print(f"{level}.v: {len(netlist.ports)} ports, " + ", ".join(
        f"{count} {name}" for name, count in sorted(macro_counts(netlist, blocks).items())) + " in all")

    outline, lef_failures = check_lef(folder / f"{level}.lef", level, netlist)
    failures += lef_failures
    for corner in CORNERS:
        failures += check_liberty(folder / f"{level}_{corner}.lib", level, corner, netlist)
    failures += check_spef(folder / f"{level}.spef", level)
    for mode in arguments.modes:
        sdc_failures, commands = check_sdc(folder / f"{level}_{mode}.sdc", level)
        failures += sdc_failures
        print(f"{level}_{mode}.sdc: {sum(commands.values())} constraints, {commands['create_clock']} clocks")
    failures += check_gds(folder / f"{level}.gds", level, netlist, blocks, outline)
    failures += check_timing(arguments.work, arguments.modes, arguments.flow_report)

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS hand-off of {level}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
