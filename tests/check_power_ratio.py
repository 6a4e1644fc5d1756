import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

from design_data import REPOSITORY, STANDARD_CELL, CheckError, cell_kind, read_text, read_verilog
from scan_shift_bench import model_ports, platform_folder, threshold_wrappers

IDLE_LIMIT_PCT = 15.0
QUARTER_LIMIT_PCT = 40.0
RUNS = ("workload", "idle", "quarter")
TABLE_RUNS = ("idle", "quarter", "workload")
RUN_NAMES = {"idle": "idle", "quarter": "quarter load", "workload": "full load"}
RUN_SECONDS = 1800
BENCH_TOP = "power_dump_tb"
DESIGN_PATH = f"{BENCH_TOP}.bench.dut"
DUT_SCOPE = DESIGN_PATH.replace(".", "/")
KIT_MODEL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
LIBRARY_GROUPS = ("SEQ", "SIMPLE", "INVBUF", "AO", "OA")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
UNGATED_PARTS = ("tree", "gate", "flop", "other")
PART_KINDS = ("logic", "clock", "sram")
SRAM_ESTIMATE_MW = {"fakeram_256x64": 2.0, "fakeram7_256x32": 1.2}
TOTAL_TOLERANCE = 0.01
CLOCK_RATE_TOLERANCE = 0.01
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
DEFAULT_SDC = REPOSITORY / "constraints" / "tpe_top.sdc"


def sequential_model(base):
    name = STANDARD_CELL.sub("", base)
    match = re.match(r"(SDF|DFF)([HL])(QN|Q)?x", name)
    edge = "negedge" if match and match.group(2) == "L" else "posedge"
    if name.startswith("SDF"):
        ports, body = "QN, D, SE, SI, CLK", [
            "  output QN;", "  reg QN;", "  input D, SE, SI, CLK;",
            f"  always @({edge} CLK) QN <= ~(SE ? SI : D);"]
    elif name.startswith("DFFASRHQN"):
        ports, body = "QN, D, RESETN, SETN, CLK", [
            "  output QN;", "  reg QN;", "  input D, RESETN, SETN, CLK;",
            "  always @(posedge CLK or negedge RESETN or negedge SETN)",
            "    if (!RESETN) QN <= 1'b1;",
            "    else if (!SETN) QN <= 1'b0;",
            "    else QN <= ~D;"]
    elif match and match.group(3) == "QN":
        ports, body = "QN, D, CLK", [
            "  output QN;", "  reg QN;", "  input D, CLK;", f"  always @({edge} CLK) QN <= ~D;"]
    elif match:
        ports, body = "Q, D, CLK", [
            "  output Q;", "  reg Q;", "  input D, CLK;", f"  always @({edge} CLK) Q <= D;"]
    elif re.match(r"D[HL]Lx", name):
        level = "CLK" if name[1] == "H" else "!CLK"
        ports, body = "Q, D, CLK", [
            "  output Q;", "  reg Q;", "  input D, CLK;", f"  always_latch if ({level}) Q = D;"]
    elif name.startswith("ICG"):
        ports, body = "GCLK, ENA, SE, CLK", [
            "  output GCLK;", "  input ENA, SE, CLK;", "  reg enable_latched;",
            "  always_latch if (!CLK) enable_latched = ENA | SE;",
            "  assign GCLK = CLK & enable_latched;"]
    else:
        return None
    return "\n".join([f"module {base} ({ports});", *body, "endmodule", ""])


def netlist_masters(paths):
    masters = set()
    for path, top in paths:
        masters |= set(read_verilog(path, top).cells.values())
    return masters


def port_lists(paths):
    # A model with its ports declared in the header (the clock gate's) reads as "output logic GCLK".
    ports = {}
    for module, entries in model_ports(paths).items():
        ports[module] = []
        for name, kind in entries:
            words = name.split()
            if len(words) > 1:
                if words[0] not in ("input", "output"):
                    raise CheckError(f"cannot read the port {name} of {module}")
                name, kind = words[-1], words[0]
            ports[module].append((name, kind))
    return ports


def cell_models(masters, out, bench_models):
    # Flops, latches and clock gates run on plain models of their function rather than the kit's
    # UDP tables, so that the file list also runs in a two-state simulator.
    folder = platform_folder() / "verilog" / "stdcell"
    kit = [path for group in KIT_MODEL_GROUPS for path in sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))]
    if len(kit) != len(KIT_MODEL_GROUPS):
        raise CheckError(f"expected the {', '.join(KIT_MODEL_GROUPS)} cell models in {folder}")
    ports = port_lists(kit + bench_models)
    standard = {master for master in masters if STANDARD_CELL.search(master)}
    sequential = []
    bases = {STANDARD_CELL.sub("_ASAP7_75t_R", master) for master in standard if cell_kind(master) != "physical"}
    for base in sorted(bases - set(ports)):
        model = sequential_model(base)
        if model is None:
            raise CheckError(f"no simulation model of {base}")
        sequential.append(model)
    path = out / "power_cells.v"
    path.write_text("".join(sequential))
    ports.update(port_lists([path]))
    path.write_text("".join(sequential) + threshold_wrappers(standard, ports))
    return kit, path


def bench_files(rtl, bench):
    # The bench takes its widths from the design package. Its file list names files from the folder
    # above its own, as tb/... from the checkout.
    models = []
    sources = [rtl / "tpe_pkg.sv"]
    for line in read_text(bench / "tpe_tb.f", "bench file list").split():
        if line.startswith("+"):
            continue
        if not line.startswith("tb/"):
            raise CheckError(f"{bench / 'tpe_tb.f'} names {line}, which is not in the bench folder")
        path = bench / line[len("tb/"):]
        (models if line.startswith("tb/models/") else sources).append(path)
    return models, sources


def simulation_files(top_netlist, slice_netlist, out, rtl=REPOSITORY / "rtl", bench=REPOSITORY / "tb"):
    masters = netlist_masters([(top_netlist, "tpe_top"), (slice_netlist, "tpe_slice")])
    macros = sorted(master for master in masters if not STANDARD_CELL.search(master) and master != "tpe_slice")
    bench_models, bench_sources = bench_files(rtl, bench)
    missing = [macro for macro in macros if not any(path.stem == macro for path in bench_models)]
    if missing:
        raise CheckError(f"no model of {', '.join(missing)} in tb/models")
    kit, cells = cell_models(masters, out, bench_models)
    # a bench model of a cell that the kit's models already hold would define it twice
    kit_modules = set(model_ports(kit))
    bench_models = [path for path in bench_models if path.stem not in kit_modules]
    files = [*kit, cells, *bench_models, Path(slice_netlist).resolve(), Path(top_netlist).resolve(), *bench_sources,
             REPOSITORY / "tests" / "power" / "power_dump_tb.sv"]
    path = out / "power_bench.f"
    path.write_text("".join(f"{file}\n" for file in files))
    return path


def run_together(jobs, seconds, cwd, limit, environments=None):
    # at most limit jobs at a time, each with its own time-out
    waiting = list(jobs)
    running = {}
    codes = {}
    while waiting or running:
        while waiting and len(running) < limit:
            name = waiting.pop(0)
            command, log = jobs[name]
            environment = environments[name] if environments else None
            with open(log, "w") as stream:
                try:
                    process = subprocess.Popen(command, cwd=cwd, env=environment, stdout=stream,
                                               stderr=subprocess.STDOUT)
                except FileNotFoundError:
                    raise CheckError(f"{command[0]} is not installed")
            running[name] = (process, time.monotonic())
        time.sleep(1)
        for name, (process, started) in list(running.items()):
            if process.poll() is not None:
                codes[name] = process.returncode
                del running[name]
            elif time.monotonic() - started > seconds:
                for other, _ in running.values():
                    other.kill()
                raise CheckError(f"{name} took longer than {seconds} s, see {jobs[name][1]}")
    return codes


def figures(text):
    found = {}
    for name, value in re.findall(rf"^FIGURE (\w+) ({NUMBER})\s*$", text, re.M):
        found[name] = float(value)
    return found


def bench_window(log, run=None):
    text = read_text(log, "simulation log")
    if run:
        tests = re.findall(r"^test (\w+): ", text, re.M)
        if tests != [run]:
            raise CheckError(f"{log}: expected the bench's {run} test, found {', '.join(tests) or 'none'}")
    found = figures(text)
    for edge in ("start", "end"):
        if f"window_{edge}_ns" not in found:
            raise CheckError(f"{log}: no window_{edge}_ns figure")
    start, end = found["window_start_ns"], found["window_end_ns"]
    if end <= start:
        raise CheckError(f"{log}: window ends at {end:g} ns, not after its start at {start:g} ns")
    return start, end, text


def simulate(simulator, files, out, blocks, threads, plusargs=()):
    # a run of the whole test for its window and verdict, then a run that records the window
    command = [*simulator, "--files", str(files), "--top", BENCH_TOP, "--design", DESIGN_PATH,
               "--work", str(out / "simulation")]
    jobs = {run: ([*command, "--", f"+test={run}", *plusargs], out / f"{run}.bench.log") for run in RUNS}
    codes = run_together(jobs, RUN_SECONDS, out, threads)
    windows = {}
    for run, (_, log) in jobs.items():
        start, end, text = bench_window(log, run)
        if codes[run] != 0 or "BENCH PASS" not in text:
            raise CheckError(f"{run} run on the netlist did not pass, see {log}")
        windows[run] = (start, end)

    jobs = {}
    for run, (start, end) in windows.items():
        activity = out / f"{run}.saif"
        activity.unlink(missing_ok=True)
        jobs[run] = ([*command, "--activity", str(activity), "--from-ps", f"{round(start * 1000)}", "--",
                      f"+test={run}", *plusargs, f"+window_start_ns={start:.0f}", f"+window_end_ns={end:.0f}"],
                     out / f"{run}.dump.log")
    codes = run_together(jobs, RUN_SECONDS, out, threads)
    for run, (_, log) in jobs.items():
        found = figures(read_text(log, "simulation log"))
        start, end = windows[run]
        if codes[run] != 0 or found.get("dump_end_ns") != end:
            raise CheckError(f"{run} dump did not reach the window end, see {log}")
        if found.get("window_start_ns") != start or found.get("dump_start_ns") != start:
            raise CheckError(f"{run} dump did not start with the bench's window, see {log}")
        check_activity(out / f"{run}.saif", start, end, blocks)
    return windows


def check_activity(path, start_ns, end_ns, blocks):
    # The file must span the window exactly, hold every block instance, and give no pin any time
    # in an unknown state, which the analysis would count as neither high nor low.
    header = {}
    stack = []
    depths = []
    depth = 0
    children = set()
    unknown = []
    try:
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"\((TIMESCALE|DURATION)\s+([^)]*)\)$", text)
                if match:
                    header[match.group(1)] = match.group(2).strip()
                    continue
                match = re.match(r"\(INSTANCE\s+(\S+)", text)
                if match:
                    stack.append(match.group(1))
                    depths.append(depth)
                    depth += 1
                    if "/".join(stack[:-1]) == DUT_SCOPE:
                        children.add(match.group(1))
                    continue
                match = re.match(r"\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TX (\d+)\)", text)
                if match:
                    if int(match.group(2)) > 0:
                        unknown.append("/".join(stack + [match.group(1)]))
                    continue
                depth += text.count("(") - text.count(")")
                while depths and depth <= depths[-1]:
                    stack.pop()
                    depths.pop()
    except OSError as error:
        raise CheckError(f"cannot read activity file {path}: {error}") from error
    if "TIMESCALE" not in header or not header.get("DURATION", "").isdigit():
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    duration_ns = int(header["DURATION"]) * timescale_seconds(header["TIMESCALE"], path) * 1e9
    if abs(duration_ns - (end_ns - start_ns)) > 1e-6 * (end_ns - start_ns):
        raise CheckError(f"{path}: the file spans {duration_ns:g} ns, not the window of {end_ns - start_ns:g} ns")
    missing = sorted(set(blocks) - children)
    if missing:
        raise CheckError(f"{path}: no activity of {', '.join(missing)} under {DUT_SCOPE}")
    if unknown:
        raise CheckError(f"{path}: {len(unknown)} pins are unknown for part of the window, "
                         f"{', '.join(unknown[:3])} among them")


def liberty_files(masters):
    folder = platform_folder() / "lib" / "NLDM"
    thresholds = {STANDARD_CELL.search(master).group(1) for master in masters if STANDARD_CELL.search(master)}
    files = []
    for mark in sorted(thresholds):
        if mark not in THRESHOLD_NAMES:
            raise CheckError(f"no typical library for threshold {mark}")
        for group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{THRESHOLD_NAMES[mark]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one typical {group} {THRESHOLD_NAMES[mark]} library in {folder}")
            files += found
    for macro in sorted(master for master in masters if not STANDARD_CELL.search(master) and master != "tpe_slice"):
        files.append(folder / f"{macro}.lib")
    return files


def measure(analysis, top_netlist, slice_netlist, top_spef, slice_spef, blocks, out, threads, sdc=DEFAULT_SDC):
    masters = netlist_masters([(top_netlist, "tpe_top"), (slice_netlist, "tpe_slice")])
    macros = sorted(master for master in masters if not STANDARD_CELL.search(master) and master != "tpe_slice")
    environment = dict(os.environ, SIGNOFF_MODE="func", POWER_TOP="tpe_top",
                       POWER_LIBERTY=" ".join(map(str, liberty_files(masters))),
                       POWER_NETLISTS=f"{Path(slice_netlist).resolve()} {Path(top_netlist).resolve()}",
                       POWER_SDC=str(Path(sdc).resolve()), POWER_SCOPE=DUT_SCOPE,
                       POWER_TOP_SPEF=str(Path(top_spef).resolve()), POWER_BLOCK_SPEF=str(Path(slice_spef).resolve()),
                       POWER_BLOCKS=" ".join(blocks), POWER_MACROS=" ".join(macros))
    command = [*analysis, str(REPOSITORY / "tests" / "power" / "power_report.tcl")]
    jobs = {run: (command, out / f"{run}.power.rpt") for run in RUNS}
    environments = {run: dict(environment, POWER_ACTIVITY=str(out / f"{run}.saif")) for run in RUNS}
    codes = run_together(jobs, RUN_SECONDS, out, threads, environments)
    for run, (_, log) in jobs.items():
        if codes[run] != 0:
            raise CheckError(f"power analysis of {run} failed, see {log}")


def read_report(path):
    text = read_text(path, "power report")
    groups = {}
    for group in POWER_GROUPS:
        match = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%\s*$", text, re.M)
        if not match:
            raise CheckError(f"{path}: no {group} line in the power report")
        groups[group] = [float(value) for value in match.groups()]
    # The tool adds every instance into the total in single precision, where the small leakage terms
    # are rounded away against the macros' leakage, so the total falls some tenths of a percent short.
    summed = sum(groups[group][3] for group in POWER_GROUPS if group != "Total")
    if abs(summed - groups["Total"][3]) > TOTAL_TOLERANCE * groups["Total"][3]:
        raise CheckError(f"{path}: the groups add up to {summed:g} W, not to the total of {groups['Total'][3]:g} W")
    found = figures(text)

    # every pin of the netlists, clock pins included, so that stopped clocks show
    counts = dict((name, int(value)) for name, value in
                  re.findall(r"^(vcd|saif|input|unannotated)\s+(\d+)\s*$", text, re.M))
    if "saif" not in counts or "unannotated" not in counts:
        raise CheckError(f"{path}: no annotation summary")
    origins = {name[len("activity_"):-len("_pins")]: int(value) for name, value in found.items()
               if re.fullmatch(r"activity_\w+_pins", name)}
    if "saif" not in origins:
        raise CheckError(f"{path}: no count of the pins that take their activity from the file")
    for name in ("pins_without_file_activity", "clock_pins_off_tree"):
        if name not in found:
            raise CheckError(f"{path}: no {name} figure")

    for name in ("nets", "parasitic_loadless_drivers", "parasitic_unannotated_drivers", "parasitic_partial_drivers"):
        if name not in found:
            raise CheckError(f"{path}: no {name} figure")

    clocks = {}
    for name, port, period in re.findall(rf"^CLOCK (\S+) (\S+) ({NUMBER})\s*$", text, re.M):
        clocks[port] = (name, float(period))
    if not clocks:
        raise CheckError(f"{path}: no clock list")

    ungated = {}
    for part in UNGATED_PARTS:
        names = [f"ungated_{part}_{kind}_w" for kind in ("internal", "switching", "leakage")]
        missing = [name for name in names + [f"ungated_{part}_cells"] if name not in found]
        if missing:
            raise CheckError(f"{path}: no {missing[0]} figure")
        ungated[part] = [found[name] for name in names]
    if found["ungated_tree_cells"] == 0:
        raise CheckError(f"{path}: no buffer found on the ungated clock tree")
    standard = sum(groups[group][3] for group in STANDARD_GROUPS)
    if standard <= 0:
        raise CheckError(f"{path}: standard-cell power is {standard:g} W")

    parts = {}
    for owner, kind, cells, dynamic, leakage in re.findall(rf"^PART (\S+) (\w+) (\d+) ({NUMBER}) ({NUMBER})\s*$",
                                                           text, re.M):
        parts[(owner, kind)] = (int(cells), float(dynamic), float(leakage))
    owners = sorted({owner for owner, _ in parts})
    if "top" not in owners or any((owner, kind) not in parts for owner in owners for kind in PART_KINDS):
        raise CheckError(f"{path}: the power of the top and of each block is not given for "
                         f"{', '.join(PART_KINDS)}")
    srams = []
    for name, master, duty, density, clock in re.findall(
            rf"^SRAM (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER})\s*$", text, re.M):
        srams.append((name, master, float(duty), float(density), float(clock)))
    return {"standard": standard, "groups": groups, "ungated": ungated, "counts": counts, "origins": origins,
            "clocks": clocks, "figures": found, "parts": parts, "srams": srams,
            "no_activity": re.findall(r"^NO_ACTIVITY (\S+) (\S*)\s*$", text, re.M),
            "off_tree": re.findall(r"^OFF_TREE (\S+)\s*$", text, re.M),
            "loadless": re.findall(r"^LOADLESS (\S+)\s*$", text, re.M),
            "unannotated": re.findall(r"^UNANNOTATED (\S+)\s*$", text, re.M),
            "partial": re.findall(r"^PARTIAL (\S+)\s*$", text, re.M)}


def annotation_failures(run, report):
    # Beyond the pins on the ungated clock tree and the outputs that drive nothing, every pin has its
    # activity from the file and every net its parasitics.
    found = report["figures"]
    failures = []
    if len(report["loadless"]) != found["parasitic_loadless_drivers"]:
        failures.append(f"{run}: {found['parasitic_loadless_drivers']:.0f} drivers are counted as driving nothing "
                        f"but {len(report['loadless'])} are listed")
    if report["counts"]["unannotated"] > 0:
        failures.append(f"{run}: the activity file gave no activity to {report['counts']['unannotated']} pins")
    if found["pins_without_file_activity"] > 0:
        examples = ", ".join(f"{name} ({origin or 'none'})" for name, origin in report["no_activity"][:3])
        failures.append(f"{run}: {found['pins_without_file_activity']:.0f} pins have no activity from the file in "
                        f"the power analysis, {examples} among them")
    if found["clock_pins_off_tree"] > 0:
        failures.append(f"{run}: {found['clock_pins_off_tree']:.0f} pins take a clock's activity off the ungated tree, "
                        f"{', '.join(report['off_tree'][:3])} among them")
    if found["parasitic_unannotated_drivers"] > 0:
        failures.append(f"{run}: {found['parasitic_unannotated_drivers']:.0f} drivers of routed nets have no "
                        f"parasitics, {', '.join(report['unannotated'][:3])} among them")
    if found["parasitic_partial_drivers"] > 0:
        failures.append(f"{run}: {found['parasitic_partial_drivers']:.0f} drivers have only part of their net's "
                        f"parasitics, {', '.join(report['partial'][:3])} among them")
    return failures


def timescale_seconds(text, path):
    unit = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.strip())
    if not unit:
        raise CheckError(f"{path}: cannot read the TIMESCALE {text}")
    return int(unit.group(1)) * {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[unit.group(2)]


def port_toggles(path):
    # the design's own nets come first in its scope, before the first instance below it
    header = {}
    toggles = {}
    depth = 0
    scopes = len(DUT_SCOPE.split("/"))
    try:
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"\((TIMESCALE|DURATION)\s+([^)]*)\)", text)
                if match:
                    header[match.group(1)] = match.group(2)
                elif text.startswith("(INSTANCE "):
                    depth += 1
                    if depth > scopes:
                        break
                elif depth == scopes:
                    match = re.match(r"\((\S+) \(T0 \d+\) \(T1 \d+\) .*\(TC (\d+)\)\)$", text)
                    if match:
                        toggles[match.group(1)] = int(match.group(2))
    except OSError as error:
        raise CheckError(f"cannot read activity file {path}: {error}") from error
    if "TIMESCALE" not in header or not header.get("DURATION", "").isdigit():
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    return int(header["DURATION"]) * timescale_seconds(header["TIMESCALE"], path), toggles


def clock_failures(report, activity):
    # The tool takes the ungated clock tree's activity from the constraints' periods and never from the
    # activity file, so a clock that the bench stops or slows would still count as running.
    duration, toggles = port_toggles(activity)
    failures = []
    for port, (name, period) in sorted(report["clocks"].items()):
        if port not in toggles:
            raise CheckError(f"{activity}: no activity of the clock port {port}")
        simulated = toggles[port] / duration
        expected = 2.0 / period
        if abs(simulated - expected) > CLOCK_RATE_TOLERANCE * expected:
            failures.append(f"clock {name} has {simulated * 1e-9:.3f} edges a nanosecond in {activity}, not the "
                            f"{expected * 1e-9:.3f} of its period that the power of its ungated tree assumes")
    return failures


def idle_parts(report, full):
    # shares of full load, so that they read against the budget
    ungated = report["ungated"]
    leakage = sum(report["groups"][group][2] for group in STANDARD_GROUPS)
    parts = {"ungated_clock_tree": sum(ungated["tree"]), "clock_gates_on_it": sum(ungated["gate"]),
             "ungated_flops": sum(ungated["flop"]),
             "other_leakage": leakage - sum(ungated[part][2] for part in ("tree", "gate", "flop"))}
    parts["other_dynamic"] = report["standard"] - sum(parts.values())
    return {name: 100.0 * value / full for name, value in parts.items()}


def power_parts(run, report):
    # An SRAM is active when its chip enable is high for some of the window while its clock toggles.
    # The enable's duty comes to three places, so a single access shows in its toggles instead.
    owners = sorted({owner for owner, _ in report["parts"]})
    srams = {owner: [] for owner in owners}
    for name, master, duty, density, clock in report["srams"]:
        owner = name.split("/")[0] if name.split("/")[0] in owners and "/" in name else "top"
        if master not in SRAM_ESTIMATE_MW:
            raise CheckError(f"{run}: no power estimate of the SRAM {master}")
        srams[owner].append((master, clock > 0 and (density > 0 or duty > 0.5)))
    rows = {}
    for owner in owners:
        logic, clock, sram = (report["parts"][(owner, kind)] for kind in PART_KINDS)
        if len(srams[owner]) != sram[0]:
            raise CheckError(f"{run}: {owner} has {sram[0]} SRAMs but the accesses of {len(srams[owner])}")
        estimate = sum(SRAM_ESTIMATE_MW[master] for master, active in srams[owner] if active) * 1e-3
        rows[owner] = {"logic": logic[1], "clock": clock[1], "leakage": logic[2] + clock[2], "estimate": estimate,
                       "liberty": sram[1] + sram[2], "active": sum(active for _, active in srams[owner]),
                       "srams": len(srams[owner])}

    # the parts must add up to the report's own groups
    standard = sum(row["logic"] + row["clock"] + row["leakage"] for row in rows.values())
    clock_tree = sum(sum(report["parts"][(owner, "clock")][1:]) for owner in owners)
    macros = sum(row["liberty"] for row in rows.values())
    for name, value, reported in (("standard cells", standard, report["standard"]),
                                  ("clock tree", clock_tree, report["groups"]["Clock"][3]),
                                  ("SRAMs", macros, report["groups"]["Macro"][3])):
        if abs(value - reported) > TOTAL_TOLERANCE * max(reported, 1e-9):
            raise CheckError(f"{run}: the {name} of the top and its blocks add up to {value * 1e3:.3f} mW, not to "
                             f"the report's {reported * 1e3:.3f} mW")
    return rows


def power_table(reports):
    header = ("Run", "Part", "Standard cells", "Clock tree", "Leakage", "SRAMs, estimate", "SRAMs, Liberty",
              "Total", "Active SRAMs")
    lines = []
    for run in TABLE_RUNS:
        rows = power_parts(run, reports[run])
        blocks = [owner for owner in rows if owner != "top"]
        if not blocks:
            raise CheckError(f"{run}: no block instance in the power report")
        mean = {key: sum(rows[owner][key] for owner in blocks) / len(blocks) for key in rows["top"]}
        whole = {key: sum(row[key] for row in rows.values()) for key in rows["top"]}
        for part, row in ((f"slice, mean of {len(blocks)}", mean), ("top's own logic", rows["top"]),
                          ("whole block", whole)):
            values = [row[key] * 1e3 for key in ("logic", "clock", "leakage", "estimate", "liberty")]
            active = f"{row['active']:g} of {row['srams']:g}" if row["srams"] else "none"
            lines.append((RUN_NAMES[run], part, *(f"{value:.3f}" for value in values), f"{sum(values):.3f}", active))
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)) for line in lines]
    return "\n".join([*text, rule, ""])


def ratios(reports, logs, activities, out):
    for run in RUNS:
        text = bench_window(logs[run], run)[2]
        if "BENCH PASS" not in text:
            raise CheckError(f"{logs[run]}: the {run} run did not pass")
    reports = {run: read_report(reports[run]) for run in RUNS}
    full = reports["workload"]["standard"]
    failures = []
    for run in RUNS:
        report = reports[run]
        groups = report["groups"]
        found = report["figures"]
        parts = ", ".join(f"{group.lower()} {groups[group][3] * 1e3:.3f}" for group in STANDARD_GROUPS)
        print(f"{run}: standard cells {report['standard'] * 1e3:.3f} mW ({parts}), leakage "
              f"{sum(groups[group][2] for group in STANDARD_GROUPS) * 1e3:.3f} mW, SRAMs' Liberty power "
              f"{groups['Macro'][3] * 1e3:.3f} mW left out; pins with activity from the file "
              f"{report['origins']['saif']}, from the clocks {report['origins'].get('clock', 0)}, from neither "
              f"{found['pins_without_file_activity']:.0f}; drivers without parasitics "
              f"{found['parasitic_unannotated_drivers']:.0f}, with part {found['parasitic_partial_drivers']:.0f}, "
              f"driving nothing {found['parasitic_loadless_drivers']:.0f} of {found['nets']:.0f} nets")
        print(f"FIGURE {run}_standard_cell_mw {report['standard'] * 1e3:.3f}")
        print(f"FIGURE {run}_pins_without_file_activity {found['pins_without_file_activity']:.0f}")
        print(f"FIGURE {run}_drivers_without_parasitics "
              f"{found['parasitic_unannotated_drivers'] + found['parasitic_partial_drivers']:.0f}")
        failures += annotation_failures(run, report)
        pins = Counter(name.rsplit("/", 1)[-1] for name in report["loadless"])
        print(f"{run}: outputs that drive nothing, by pin: "
              f"{', '.join(f'{pin} {count}' for pin, count in sorted(pins.items())) or 'none'}")
        failures += clock_failures(report, activities[run])

    table = power_table(reports)
    out.mkdir(parents=True, exist_ok=True)
    (out / "power_table.rst").write_text(
        "Power of each part in mW at the typical corner. The SRAMs' estimate is the specification's, for each "
        "SRAM accessed in the run's window, and their Liberty power comes on top of it.\n\n" + table)
    print(table, end="")
    idle_pct = 100.0 * reports["idle"]["standard"] / full
    quarter_pct = 100.0 * reports["quarter"]["standard"] / full
    print(f"FIGURE idle_power_pct {idle_pct:.2f}")
    print(f"FIGURE quarter_power_pct {quarter_pct:.2f}")
    for name, share in idle_parts(reports["idle"], full).items():
        print(f"FIGURE idle_{name}_pct {share:.2f}")

    if idle_pct > IDLE_LIMIT_PCT:
        failures.append(f"idle power {idle_pct:.2f}% of full load is above {IDLE_LIMIT_PCT:.0f}%")
    if quarter_pct > QUARTER_LIMIT_PCT:
        failures.append(f"quarter-load power {quarter_pct:.2f}% of full load is above {QUARTER_LIMIT_PCT:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-load standard-cell power against full load.")
    parser.add_argument("--top", help="netlist of tpe_top")
    parser.add_argument("--slice", help="netlist of tpe_slice")
    parser.add_argument("--top-spef", help="parasitics of the top's own nets")
    parser.add_argument("--slice-spef", help="parasitics of the slice, read into every slice instance")
    parser.add_argument("--simulator", help="command of the netlist simulation")
    parser.add_argument("--analysis", help="command of the power analysis session")
    parser.add_argument("--out", required=True, help="folder of the runs and reports")
    parser.add_argument("--threads", type=int, default=4, help="runs at a time")
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl", help="folder of the design package")
    parser.add_argument("--bench", type=Path, default=REPOSITORY / "tb", help="folder of the bench and its file list")
    parser.add_argument("--sdc", type=Path, default=DEFAULT_SDC,
                        help="constraints of the top, whose clock periods the analysis takes")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="plusargument given to every simulation run, such as +period_ns=1.000")
    parser.add_argument("--report", action="append", default=[], help="RUN=PATH of a power report")
    parser.add_argument("--bench-log", action="append", default=[], help="RUN=PATH of a simulation log")
    parser.add_argument("--activity", action="append", default=[], help="RUN=PATH of an activity file")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    reports = {run: out / f"{run}.power.rpt" for run in RUNS}
    logs = {run: out / f"{run}.bench.log" for run in RUNS}
    activities = {run: out / f"{run}.saif" for run in RUNS}
    for table, given in ((reports, arguments.report), (logs, arguments.bench_log), (activities, arguments.activity)):
        for argument in given:
            run, _, path = argument.partition("=")
            if run not in RUNS or not path:
                raise CheckError(f"expected RUN=PATH with RUN one of {', '.join(RUNS)}, not {argument}")
            table[run] = Path(path)
    if arguments.top or arguments.slice:
        inputs = (arguments.top, arguments.slice, arguments.top_spef, arguments.slice_spef)
        if not all(inputs):
            raise CheckError("--top, --slice, --top-spef and --slice-spef go together")
        if not arguments.simulator or not arguments.analysis:
            raise CheckError("--simulator and --analysis are needed to run the check")
        for path in inputs:
            if not Path(path).is_file():
                raise CheckError(f"{path} does not exist")
        for folder in (arguments.rtl, arguments.bench):
            if not folder.is_dir():
                raise CheckError(f"{folder} does not exist")
        if not arguments.sdc.is_file():
            raise CheckError(f"{arguments.sdc} does not exist")
        malformed = [plusarg for plusarg in arguments.plusarg if not re.fullmatch(r"\+\w+(=\S+)?", plusarg)]
        if malformed:
            raise CheckError(f"{malformed[0]} is not a plusargument")
        if arguments.threads < 1:
            raise CheckError("--threads must be at least 1")
        out.mkdir(parents=True, exist_ok=True)
        blocks = [instance for instance, master in read_verilog(arguments.top, "tpe_top").cells.items()
                  if master == "tpe_slice"]
        files = simulation_files(arguments.top, arguments.slice, out, arguments.rtl.resolve(), arguments.bench.resolve())
        started = time.monotonic()
        windows = simulate(shlex.split(arguments.simulator), files, out, blocks, arguments.threads, arguments.plusarg)
        print(f"simulation runs: {time.monotonic() - started:.0f} s")
        for run, (start, end) in windows.items():
            print(f"{run}: window {start:.0f} to {end:.0f} ns")
        started = time.monotonic()
        measure(shlex.split(arguments.analysis), arguments.top, arguments.slice, arguments.top_spef,
                arguments.slice_spef, blocks, out, arguments.threads, arguments.sdc)
        print(f"power analysis: {time.monotonic() - started:.0f} s")
        print(f"netlists {Path(arguments.top).resolve()} and {Path(arguments.slice).resolve()}, typical corner, "
              f"parasitics of both levels")
    return ratios(reports, logs, activities, out)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
