import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from design_data import REPOSITORY, STANDARD_CELL, CheckError, cell_kind, read_text, read_verilog
from scan_shift_bench import model_ports, platform_folder, threshold_wrappers

IDLE_LIMIT_PCT = 15.0
QUARTER_LIMIT_PCT = 40.0
RUNS = ("workload", "idle", "quarter")
BUILD_SECONDS = 5400
RUN_SECONDS = 1800
BENCH_TOP = "power_dump_tb"
DUT_SCOPE = f"{BENCH_TOP}/bench/dut"
KIT_MODEL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
LIBRARY_GROUPS = ("SEQ", "SIMPLE", "INVBUF", "AO", "OA")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
UNGATED_PARTS = ("tree", "gate", "flop", "other")
ANNOTATED_MIN_PCT = 95.0
TOTAL_TOLERANCE = 0.01
CLOCK_RATE_TOLERANCE = 0.01
UNANNOTATED_DRIVERS_MAX_PCT = 1.0
UNKNOWN_ACTIVITY_MAX_PCT = 0.1
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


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
    # the kit's flop and latch models are UDP tables, which Verilator does not take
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
    return [*kit, path]


def bench_files():
    # the bench takes its widths from the design package
    models = []
    sources = [REPOSITORY / "rtl" / "tpe_pkg.sv"]
    for line in read_text(REPOSITORY / "tb" / "tpe_tb.f", "bench file list").split():
        if line.startswith("+"):
            continue
        (models if line.startswith("tb/models/") else sources).append(REPOSITORY / line)
    return models, sources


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


def build_simulation(top_netlist, slice_netlist, out, threads):
    masters = netlist_masters([(top_netlist, "tpe_top"), (slice_netlist, "tpe_slice")])
    macros = sorted(master for master in masters if not STANDARD_CELL.search(master) and master != "tpe_slice")
    bench_models, bench_sources = bench_files()
    missing = [macro for macro in macros if not any(path.stem == macro for path in bench_models)]
    if missing:
        raise CheckError(f"no model of {', '.join(missing)} in tb/models")
    files = [*cell_models(masters, out, bench_models), *bench_models, Path(slice_netlist).resolve(),
             Path(top_netlist).resolve(), *bench_sources, REPOSITORY / "tests" / "power" / "power_dump_tb.sv"]
    (out / "power_bench.f").write_text("".join(f"{path}\n" for path in files))
    # The build folder is kept, so that a rerun on the same files skips the 30-minute build.
    objects = out / "simulation"
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(threads), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", BENCH_TOP, "-Mdir", str(objects), f"+incdir+{REPOSITORY / 'tb'}",
               "-f", str(out / "power_bench.f")]
    log = out / "build.log"
    if run_together({"build": (command, log)}, BUILD_SECONDS, out, 1)["build"] != 0:
        raise CheckError(f"the netlist simulation did not build, see {log}")
    return objects / f"V{BENCH_TOP}"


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


def simulate(binary, out, blocks, threads):
    # bench pass over the whole run, then a second pass that dumps the window
    jobs = {run: ([str(binary), f"+test={run}"], out / f"{run}.bench.log") for run in RUNS}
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
        command = [str(binary), f"+test={run}", f"+activity={activity}", f"+window_start_ns={start:.0f}",
                   f"+window_end_ns={end:.0f}"]
        jobs[run] = (command, out / f"{run}.dump.log")
    codes = run_together(jobs, RUN_SECONDS, out, threads)
    for run, (_, log) in jobs.items():
        found = figures(read_text(log, "simulation log"))
        start, end = windows[run]
        if codes[run] != 0 or found.get("dump_end_ns") != end:
            raise CheckError(f"{run} dump did not reach the window end, see {log}")
        if found.get("window_start_ns") != start or found.get("dump_start_ns") != start:
            raise CheckError(f"{run} dump did not start with the bench's window, see {log}")
        trim_activity(out / f"{run}.saif", start, blocks)
    return windows


def trim_activity(path, start_ns, blocks):
    # The simulator writes the whole bench and counts the time before the file was opened as low
    # time, so only the design's scope is kept and the duration and every T0 are cut back to the window.
    lines = read_text(path, "activity file").splitlines()
    header = {}
    for line in lines[:20]:
        match = re.match(r"\((TIMESCALE|DURATION)\s+([^)]*)\)", line.strip())
        if match:
            header[match.group(1)] = match.group(2).strip()
    unit = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", header.get("TIMESCALE", ""))
    if not unit or not header.get("DURATION", "").isdigit():
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]
    window = int(header["DURATION"]) - round(start_ns / (int(unit.group(1)) * scale))
    if window <= 0:
        raise CheckError(f"{path}: the dump ends before the window starts")

    scopes = DUT_SCOPE.split("/")
    first = None
    depth = 0
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("(INSTANCE ") and text.split()[1] == scopes[depth]:
            depth += 1
            if depth == len(scopes):
                first = number
                break
    if first is None:
        raise CheckError(f"{path}: no scope {DUT_SCOPE}")
    indent = lines[first][:len(lines[first]) - len(lines[first].lstrip())]
    last = next((number for number in range(first + 1, len(lines)) if lines[number] == indent + ")"), None)
    if last is None:
        raise CheckError(f"{path}: scope {DUT_SCOPE} is not closed")
    inner = {line.split()[1] for line in lines[first + 1:last] if line.startswith(indent + " (INSTANCE ")}
    missing = sorted(set(blocks) - inner)
    if missing:
        raise CheckError(f"{path}: no activity of {', '.join(missing)}")

    # A bit that is high when the file opens counts one toggle there, which is dropped where the
    # bit stays high.
    def durations(match):
        high = int(match.group(1))
        toggles = 0 if high == window else int(match.group(3))
        return f"(T0 {window - high}) (T1 {high}) {match.group(2)} (TC {toggles})"

    body = [re.sub(r"\(T0 \d+\) \(T1 (\d+)\) (.*) \(TC (\d+)\)", durations, line)
            for line in lines[first:last + 1]]
    opening = [f"(INSTANCE {scope}" for scope in scopes[:-1]]
    ending = [")" for _ in scopes[:-1]]
    text = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
            f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {window})", *opening, *body, *ending, ")"]
    path.write_text("\n".join(text) + "\n")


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


def lef_files(masters):
    folder = platform_folder() / "lef"
    thresholds = {STANDARD_CELL.search(master).group(1) for master in masters if STANDARD_CELL.search(master)}
    files = sorted(folder.glob("asap7_tech_1x_*.lef"))
    for mark in sorted(thresholds):
        files += sorted(folder.glob(f"asap7sc7p5t_28_{mark}_1x_*.lef"))
    for macro in sorted(master for master in masters if not STANDARD_CELL.search(master) and master != "tpe_slice"):
        files.append(folder / f"{macro}.lef")
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
    return files


def measure(top_netlist, slice_netlist, top_spef, slice_spef, blocks, out, threads):
    masters = netlist_masters([(top_netlist, "tpe_top"), (slice_netlist, "tpe_slice")])
    environment = dict(os.environ, SIGNOFF_MODE="func", POWER_TOP="tpe_top",
                       POWER_LIBERTY=" ".join(map(str, liberty_files(masters))),
                       POWER_LEF=" ".join(map(str, lef_files(masters))),
                       POWER_NETLISTS=f"{Path(slice_netlist).resolve()} {Path(top_netlist).resolve()}",
                       POWER_SDC=str(REPOSITORY / "constraints" / "tpe_top.sdc"), POWER_SCOPE=DUT_SCOPE,
                       POWER_TOP_SPEF=str(Path(top_spef).resolve()) if top_spef else "",
                       POWER_BLOCK_SPEF=str(Path(slice_spef).resolve()) if slice_spef else "",
                       POWER_BLOCKS=" ".join(blocks),
                       POWER_MACROS=" ".join(sorted(master for master in masters
                                                    if not STANDARD_CELL.search(master) and master != "tpe_slice")))
    script = REPOSITORY / "tests" / "power" / "power_report.tcl"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)]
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

    # every pin counts, clock pins included, so that stopped clocks show
    counts = dict((name, int(value)) for name, value in
                  re.findall(r"^(vcd|saif|input|unannotated)\s+(\d+)\s*$", text, re.M))
    if "saif" not in counts or "unannotated" not in counts:
        raise CheckError(f"{path}: no annotation summary")
    annotated_pct = 100.0 * counts["saif"] / (sum(counts.values()) or 1)
    if annotated_pct < ANNOTATED_MIN_PCT:
        raise CheckError(f"{path}: the activity file gave the activity of {annotated_pct:.1f}% of the pins, "
                         f"below {ANNOTATED_MIN_PCT:.0f}%")

    drivers = re.search(r"^Found (\d+) unannotated drivers\.\s*$", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.\s*$", text, re.M)
    if not drivers or not partial:
        raise CheckError(f"{path}: no parasitic annotation summary")
    found = figures(text)
    nets = found.get("nets")
    if not nets:
        raise CheckError(f"{path}: no nets figure")
    unannotated_drivers_pct = 100.0 * (int(drivers.group(1)) + int(partial.group(1))) / nets

    clocks = {}
    for name, port, period in re.findall(rf"^CLOCK (\S+) (\S+) ({NUMBER})\s*$", text, re.M):
        clocks[port] = (name, float(period))
    if not clocks:
        raise CheckError(f"{path}: no clock list")

    origins = {name: value for name, value in found.items() if re.fullmatch(r"activity_\w+_pins", name)}
    if "activity_saif_pins" not in origins:
        raise CheckError(f"{path}: no count of the pins that take their activity from the file")
    if "macro_read_unknown_pins" not in found:
        raise CheckError(f"{path}: no count of the macros' read pins without activity")
    pins = sum(origins.values())
    macro_read_pct = 100.0 * found["macro_read_unknown_pins"] / pins
    unknown_pct = 100.0 * (origins.get("activity_unknown_pins", 0) - found["macro_read_unknown_pins"]) / pins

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
    return {"standard": standard, "groups": groups, "ungated": ungated, "annotated_pct": annotated_pct,
            "unannotated_drivers_pct": unannotated_drivers_pct, "unknown_pct": unknown_pct,
            "macro_read_pct": macro_read_pct, "clocks": clocks, "figures": found}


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


def ratios(reports, logs, activities):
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
        parts = ", ".join(f"{group.lower()} {groups[group][3] * 1e3:.3f}" for group in STANDARD_GROUPS)
        print(f"{run}: standard cells {report['standard'] * 1e3:.3f} mW ({parts}), leakage "
              f"{sum(groups[group][2] for group in STANDARD_GROUPS) * 1e3:.3f} mW, macros "
              f"{groups['Macro'][3] * 1e3:.3f} mW left out, {report['annotated_pct']:.1f}% of pins annotated, "
              f"{report['unknown_pct']:.2f}% with none in use and {report['macro_read_pct']:.2f}% more behind the macros' "
              f"read ports, {report['unannotated_drivers_pct']:.2f}% of nets without parasitics")
        print(f"FIGURE {run}_standard_cell_mw {report['standard'] * 1e3:.3f}")
        if report["unannotated_drivers_pct"] > UNANNOTATED_DRIVERS_MAX_PCT:
            failures.append(f"{run}: {report['unannotated_drivers_pct']:.2f}% of the nets have no or only part of "
                            f"their parasitics, above {UNANNOTATED_DRIVERS_MAX_PCT:.0f}%")
        if report["unknown_pct"] > UNKNOWN_ACTIVITY_MAX_PCT:
            failures.append(f"{run}: {report['unknown_pct']:.2f}% of the pins have no activity in the power analysis "
                            f"outside the macros' read data, above {UNKNOWN_ACTIVITY_MAX_PCT:.1f}%")
        failures += clock_failures(report, activities[run])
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
    parser.add_argument("--out", required=True, help="folder of the runs and reports")
    parser.add_argument("--threads", type=int, default=4, help="simulation build jobs and runs at a time")
    parser.add_argument("--report", action="append", default=[], help="RUN=PATH of a power report")
    parser.add_argument("--bench-log", action="append", default=[], help="RUN=PATH of a simulation log")
    parser.add_argument("--activity", action="append", default=[], help="RUN=PATH of a trimmed activity file")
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
        if not arguments.top or not arguments.slice:
            raise CheckError("--top and --slice go together")
        for path in (arguments.top, arguments.slice, arguments.top_spef, arguments.slice_spef):
            if path and not Path(path).is_file():
                raise CheckError(f"{path} does not exist")
        if arguments.threads < 1:
            raise CheckError("--threads must be at least 1")
        out.mkdir(parents=True, exist_ok=True)
        started = time.monotonic()
        binary = build_simulation(arguments.top, arguments.slice, out, arguments.threads)
        print(f"simulation build: {time.monotonic() - started:.0f} s")
        blocks = [instance for instance, master in read_verilog(arguments.top, "tpe_top").cells.items()
                  if master == "tpe_slice"]
        started = time.monotonic()
        windows = simulate(binary, out, blocks, arguments.threads)
        print(f"simulation runs: {time.monotonic() - started:.0f} s")
        for run, (start, end) in windows.items():
            print(f"{run}: window {start:.0f} to {end:.0f} ns")
        started = time.monotonic()
        measure(arguments.top, arguments.slice, arguments.top_spef, arguments.slice_spef, blocks, out,
                arguments.threads)
        print(f"power analysis: {time.monotonic() - started:.0f} s")
        print(f"netlists {Path(arguments.top).resolve()} and {Path(arguments.slice).resolve()}, typical corner, "
              f"parasitics {'of both levels' if arguments.top_spef and arguments.slice_spef else 'incomplete'}")
    return ratios(reports, logs, activities)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
