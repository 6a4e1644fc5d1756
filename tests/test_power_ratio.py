import subprocess
import sys
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
CASES = TESTS / "cases"
RUNS = ("workload", "idle", "quarter")
sys.path.insert(0, str(TESTS))

import check_power_ratio  # noqa: E402
from design_data import CheckError  # noqa: E402

# standard-cell groups in mW: sequential, combinational and clock, each internal, switching, leakage
GROUPS = {
    "workload": ((3.0, 0.2, 0.2), (0.3, 0.9, 0.2), (1.6, 1.5, 0.1)),
    "idle": ((0.22, 0.01, 0.17), (0.01, 0.01, 0.08), (0.316, 0.16, 0.024)),
    "quarter": ((0.98, 0.05, 0.19), (0.1, 0.3, 0.08), (0.6, 0.48, 0.02)),
}
SRAM_LEAKAGE_MW = 0.1289


def parts(run, groups):
    # the groups spread over the top and two slices, a fifth on the top
    sequential, combinational, clock = groups
    logic_dynamic = sum(sequential[:2]) + sum(combinational[:2])
    logic_leakage = sequential[2] + combinational[2]
    clock_dynamic = sum(clock[:2])
    clock_leakage = clock[2]
    macro_dynamic = {"workload": 0.6, "idle": 0.0, "quarter": 0.2}[run]
    lines = []
    for owner, share in (("top", 0.2), ("u_slice0", 0.4), ("u_slice1", 0.4)):
        lines.append(f"PART {owner} logic 100 {logic_dynamic * share * 1e-3:.6e} {logic_leakage * share * 1e-3:.6e}")
        lines.append(f"PART {owner} clock 10 {clock_dynamic * share * 1e-3:.6e} {clock_leakage * share * 1e-3:.6e}")
        srams = 0 if owner == "top" else 2
        lines.append(f"PART {owner} sram {srams} {macro_dynamic / 4 * srams * 1e-3:.6e} "
                     f"{SRAM_LEAKAGE_MW * srams * 1e-3:.6e}")
    return lines, macro_dynamic


def srams(run):
    busy = {"workload": 4, "quarter": 3, "idle": 1}[run]
    lines = []
    names = [("u_slice0/lookup.sram", "fakeram_256x64"), ("u_slice0/directory.sram", "fakeram7_256x32"),
             ("u_slice1/lookup.sram", "fakeram_256x64"), ("u_slice1/directory.sram", "fakeram7_256x32")]
    for number, (name, master) in enumerate(names):
        if number < busy:
            lines.append(f"SRAM {name} {master} 0.000000e+00 5.995200e+05 5.995200e+05")
        else:
            lines.append(f"SRAM {name} {master} 0.000000e+00 0.000000e+00 0.000000e+00")
    return lines


def report(run, groups=None):
    groups = groups or GROUPS[run]
    lines = ["FIGURE nets 120000", "FIGURE parasitic_loadless_drivers 2", "FIGURE parasitic_unannotated_drivers 0",
             "FIGURE parasitic_partial_drivers 0", "LOADLESS _22832_/CON", "LOADLESS u_slice0/_9_/CON",
             "Annotated 334916 pin activities.",
             "Group                    Internal    Switching      Leakage        Total",
             "------------------------------------------------------------------------"]
    part_lines, macro_dynamic = parts(run, groups)
    rows = [(name, *(value * 1e-3 for value in values)) for name, values in
            zip(("Sequential", "Combinational", "Clock"), groups)]
    rows.append(("Macro", macro_dynamic * 1e-3, 0.0, 4 * SRAM_LEAKAGE_MW * 1e-3))
    rows.append(("Pad", 0.0, 0.0, 0.0))
    totals = [sum(row[index] for row in rows) for index in (1, 2, 3)]
    rows.append(("Total", *totals))
    grand = sum(totals)
    for name, internal, switching, leakage in rows:
        if name == "Total":
            lines.append("-" * 72)
        total = internal + switching + leakage
        lines.append(f"{name:<20} {internal:.6e} {switching:.6e} {leakage:.6e} {total:.6e} "
                     f"{100 * total / grand:5.1f}%")
    lines += ["saif        334916", "unannotated     0", "FIGURE activity_saif_pins 333600",
              "FIGURE activity_clock_pins 1316", "FIGURE pins_without_file_activity 0",
              "CLOCK clk_core clk_core 1.111000e-09", "CLOCK clk_fabric clk_fabric 1.666000e-09",
              "CLOCK tck tck 1.000000e-08", "FIGURE clock_pins_off_tree 0"]
    ungated = {"tree": (0.3, 0.16, 0.02), "gate": (0.016, 0.0, 0.004), "flop": (0.069, 0.002, 0.009),
               "other": (0.0, 0.0, 0.0)}
    for part, values in ungated.items():
        lines.append(f"FIGURE ungated_{part}_cells {0 if part == 'other' else 412}")
        for kind, value in zip(("internal", "switching", "leakage"), values):
            lines.append(f"FIGURE ungated_{part}_{kind}_w {value * 1e-3:.6e}")
    return "\n".join(lines + part_lines + srams(run)) + "\n"


def write_reports(folder, changes=None):
    paths = {}
    for run in RUNS:
        text = report(run)
        for old, new in (changes or {}).get(run, []):
            assert old in text, old
            text = text.replace(old, new)
        paths[run] = folder / f"power_{run}.rpt"
        paths[run].write_text(text)
    return paths


def check(folder, reports=None, logs=None, activities=None):
    reports = dict(write_reports(folder), **(reports or {}))
    logs = dict({run: CASES / f"power_{run}.log" for run in RUNS}, **(logs or {}))
    activities = dict({run: CASES / "power_activity.saif" for run in RUNS}, **(activities or {}))
    arguments = ["--out", folder / "out"]
    arguments += [f"--report={run}={path}" for run, path in reports.items()]
    arguments += [f"--bench-log={run}={path}" for run, path in logs.items()]
    arguments += [f"--activity={run}={path}" for run, path in activities.items()]
    result = subprocess.run([sys.executable, TESTS / "check_power_ratio.py", *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_power_ratio_passes(tmp_path):
    code, output = check(tmp_path)
    assert code == 0, output
    assert "FAIL" not in output
    assert "FIGURE workload_standard_cell_mw 8.000" in output
    assert "FIGURE idle_power_pct 12.50" in output
    assert "FIGURE quarter_power_pct 35.00" in output
    assert "FIGURE idle_ungated_clock_tree_pct 6.00" in output
    assert "FIGURE idle_ungated_flops_pct 1.00" in output
    assert "FIGURE idle_other_leakage_pct 3.01" in output
    assert "idle: outputs that drive nothing, by pin: CON 2" in output


def test_power_ratio_writes_the_table(tmp_path):
    code, output = check(tmp_path)
    assert code == 0, output
    table = (tmp_path / "out" / "power_table.rst").read_text()
    assert table.split("\n\n", 1)[1] in output
    rows = [line.split("  ") for line in table.splitlines() if line.startswith("full load")]
    rows = [[cell.strip() for cell in row if cell.strip()] for row in rows]
    # each slice has a 256x64 and a 256x32 SRAM, both accessed at full load, and the top has none
    assert rows[0] == ["full load", "slice, mean of 2", "1.760", "1.240", "0.200", "3.200", "0.558", "6.958",
                       "2 of 2"]
    assert rows[1] == ["full load", "top's own logic", "0.880", "0.620", "0.100", "0.000", "0.000", "1.600", "none"]
    assert rows[2] == ["full load", "whole block", "4.400", "3.100", "0.500", "6.400", "1.116", "15.516", "4 of 4"]
    idle = [line for line in table.splitlines() if line.startswith("idle")]
    assert "1 of 4" in idle[2] and "2.000" in idle[2]


def test_power_ratio_counts_a_single_access(tmp_path):
    code, output = check(tmp_path)
    assert code == 0, output
    quarter = [line for line in output.splitlines() if line.startswith("quarter load  whole block")]
    assert len(quarter) == 1 and "3 of 4" in quarter[0] and "5.200" in quarter[0]


@pytest.mark.parametrize("old, new, active", [
    ("SRAM u_slice0/directory.sram fakeram7_256x32 0.000000e+00 0.000000e+00 0.000000e+00",
     "SRAM u_slice0/directory.sram fakeram7_256x32 1.000000e+00 0.000000e+00 5.995200e+05", "2 of 4"),
    ("SRAM u_slice0/lookup.sram fakeram_256x64 0.000000e+00 5.995200e+05 5.995200e+05",
     "SRAM u_slice0/lookup.sram fakeram_256x64 0.000000e+00 5.995200e+05 0.000000e+00", "0 of 4"),
])
def test_power_ratio_takes_an_sram_as_active_while_enabled_and_clocked(tmp_path, old, new, active):
    code, output = check(tmp_path, changed(tmp_path, "idle", old, new))
    assert code == 0, output
    whole = [line for line in output.splitlines() if line.startswith("idle") and "whole block" in line]
    assert len(whole) == 1 and whole[0].rstrip().endswith(active), whole


def scaled_total(text, factor):
    lines = text.splitlines()
    index = next(number for number, line in enumerate(lines) if line.startswith("Total "))
    words = lines[index].split()
    lines[index] = f"{'Total':<20} {words[1]} {words[2]} {words[3]} {float(words[4]) * factor:.6e} {words[5]}"
    return "\n".join(lines) + "\n"


def test_power_ratio_takes_rounded_total(tmp_path):
    # the tool's own total, summed in single precision, falls a few tenths of a percent short
    path = tmp_path / "rounded.rpt"
    path.write_text(scaled_total(report("idle"), 0.996))
    code, output = check(tmp_path, {"idle": path})
    assert code == 0, output
    assert "FIGURE idle_power_pct 12.50" in output


def changed(folder, run, old, new, name="changed"):
    path = folder / f"{name}_{run}.rpt"
    text = report(run)
    assert old in text, old
    path.write_text(text.replace(old, new))
    return {run: path}


@pytest.mark.parametrize("run, old, new, message", [
    ("idle", "unannotated     0", "unannotated  1180", "idle: the activity file gave no activity to 1180 pins"),
    ("idle", "FIGURE pins_without_file_activity 0",
     "FIGURE pins_without_file_activity 28000\nNO_ACTIVITY u_slice0/_1_/A unknown",
     "idle: 28000 pins have no activity from the file in the power analysis, u_slice0/_1_/A (unknown) among them"),
    ("workload", "FIGURE clock_pins_off_tree 0", "FIGURE clock_pins_off_tree 2\nOFF_TREE u_slice0/_2_/Y",
     "workload: 2 pins take a clock's activity off the ungated tree, u_slice0/_2_/Y among them"),
    ("quarter", "FIGURE parasitic_unannotated_drivers 0",
     "FIGURE parasitic_unannotated_drivers 1952\nUNANNOTATED u_slice0/output157/Y",
     "quarter: 1952 drivers of routed nets have no parasitics, u_slice0/output157/Y among them"),
    ("idle", "FIGURE parasitic_partial_drivers 0", "FIGURE parasitic_partial_drivers 835\nPARTIAL _21710_/Y",
     "idle: 835 drivers have only part of their net's parasitics, _21710_/Y among them"),
    ("idle", "LOADLESS _22832_/CON\n", "", "idle: 2 drivers are counted as driving nothing but 1 are listed"),
    ("idle", "FIGURE pins_without_file_activity 0\n", "", "no pins_without_file_activity figure"),
    ("idle", "FIGURE parasitic_partial_drivers 0\n", "", "no parasitic_partial_drivers figure"),
    ("idle", "PART top clock", "PART top clocks", "the power of the top and of each block is not given"),
    ("workload", "PART u_slice1 logic 100 ", "PART u_slice1 logic 100 1",
     "the standard cells of the top and its blocks"),
    ("workload", "SRAM u_slice1/directory.sram fakeram7_256x32 0.000000e+00 5.995200e+05 5.995200e+05\n", "",
     "u_slice1 has 2 SRAMs but the accesses of 1"),
    ("idle", "fakeram7_256x32", "fakeram_512x8", "no power estimate of the SRAM fakeram_512x8"),
])
def test_power_ratio_fails_on_annotation_and_parts(tmp_path, run, old, new, message):
    code, output = check(tmp_path, changed(tmp_path, run, old, new))
    assert code != 0, output
    assert message in output, output
    assert "Traceback" not in output


@pytest.mark.parametrize("reports, logs, activities, message", [
    ("swap", {}, {}, "FAIL idle power 800.00% of full load is above 15%"),
    ("quarter_high", {}, {}, "FAIL quarter-load power 45.00% of full load is above 40%"),
    ("truncated", {}, {}, "no Clock line in the power report"),
    ("mismatch", {}, {}, "not to the total of"),
    ({}, {}, {"idle": CASES / "power_stopped_clock.saif"}, "clock clk_fabric has 0.000 edges a nanosecond"),
    ({}, {"quarter": CASES / "power_no_window.log"}, {}, "no window_end_ns figure"),
    ({}, {"idle": CASES / "power_workload.log"}, {}, "expected the bench's idle test, found workload"),
    ({"workload": CASES / "power_missing.rpt"}, {}, {}, "does not exist"),
])
def test_power_ratio_fails(tmp_path, reports, logs, activities, message):
    if reports == "swap":
        paths = write_reports(tmp_path)
        reports = {"idle": paths["workload"], "workload": paths["idle"]}
    elif reports == "quarter_high":
        path = tmp_path / "quarter_high.rpt"
        path.write_text(report("quarter", ((1.78, 0.05, 0.19), *GROUPS["quarter"][1:])))
        reports = {"quarter": path}
    elif reports == "truncated":
        path = tmp_path / "truncated.rpt"
        path.write_text(report("idle").split("\nClock ")[0] + "\n")
        reports = {"idle": path}
    elif reports == "mismatch":
        path = tmp_path / "mismatch.rpt"
        path.write_text(scaled_total(report("idle"), 1.2))
        reports = {"idle": path}
    code, output = check(tmp_path, reports, logs, activities)
    assert code != 0, output
    assert message in output, output
    assert "Traceback" not in output


ACTIVITY = """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(PROGRAM_NAME "test")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 2000000)
(INSTANCE power_dump_tb
(INSTANCE bench
(INSTANCE dut
(NET
(clk_core (T0 1000000) (T1 1000000) (TX 0) (TC 3600))
)
(INSTANCE u_slice0
(NET
(n1 (T0 1500000) (T1 500000) (TX 0) (TC 12))
)
(INSTANCE _1_
(NET
(A (T0 1500000) (T1 500000) (TX 0) (TC 12))
)
)
)
(INSTANCE u_slice1
(NET
(n1 (T0 2000000) (T1 0) (TX 0) (TC 0))
)
)
)
)
)
)
"""


def test_activity_file_passes(tmp_path):
    path = tmp_path / "run.saif"
    path.write_text(ACTIVITY)
    check_power_ratio.check_activity(path, 1000, 3000, ["u_slice0", "u_slice1"])


@pytest.mark.parametrize("old, new, message", [
    ("(DURATION 2000000)", "(DURATION 2500000)", "spans 2500 ns, not the window of 2000 ns"),
    ("(A (T0 1500000) (T1 500000) (TX 0)", "(A (T0 1400000) (T1 500000) (TX 100000)",
     "1 pins are unknown for part of the window, power_dump_tb/bench/dut/u_slice0/_1_/A among them"),
    ("(INSTANCE u_slice1", "(INSTANCE u_slice9", "no activity of u_slice1 under power_dump_tb/bench/dut"),
    ("(TIMESCALE 1 ps)\n", "", "no TIMESCALE or DURATION"),
])
def test_activity_file_fails(tmp_path, old, new, message):
    path = tmp_path / "run.saif"
    path.write_text(ACTIVITY.replace(old, new))
    with pytest.raises(CheckError, match=message.replace("(", r"\(").replace(")", r"\)")):
        check_power_ratio.check_activity(path, 1000, 3000, ["u_slice0", "u_slice1"])


# the bench's files, from the checkout or from a patched copy

def test_bench_files_of_the_checkout():
    models, sources = check_power_ratio.bench_files(check_power_ratio.REPOSITORY / "rtl",
                                                    check_power_ratio.REPOSITORY / "tb")
    assert sources[0] == check_power_ratio.REPOSITORY / "rtl" / "tpe_pkg.sv"
    assert check_power_ratio.REPOSITORY / "tb" / "tpe_tb.sv" in sources
    assert all(path.parent == check_power_ratio.REPOSITORY / "tb" / "models" for path in models)
    assert all(path.is_file() for path in models + sources)


def test_bench_files_of_a_copy(tmp_path):
    (tmp_path / "src" / "tb" / "models").mkdir(parents=True)
    (tmp_path / "src" / "tb" / "tpe_tb.f").write_text("+incdir+tb\ntb/models/fakeram_256x64.sv\ntb/tpe_tb.sv\n")
    models, sources = check_power_ratio.bench_files(tmp_path / "src" / "rtl", tmp_path / "src" / "tb")
    assert models == [tmp_path / "src" / "tb" / "models" / "fakeram_256x64.sv"]
    assert sources == [tmp_path / "src" / "rtl" / "tpe_pkg.sv", tmp_path / "src" / "tb" / "tpe_tb.sv"]


def test_bench_files_outside_the_bench_fail(tmp_path):
    (tmp_path / "tb").mkdir()
    (tmp_path / "tb" / "tpe_tb.f").write_text("tb/tpe_tb.sv\nrtl/tpe_top.sv\n")
    with pytest.raises(CheckError, match="names rtl/tpe_top.sv, which is not in the bench folder"):
        check_power_ratio.bench_files(tmp_path / "rtl", tmp_path / "tb")


def test_bench_folder_must_exist(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text("module tpe_top ();\nendmodule\n")
    result = subprocess.run(
        [sys.executable, TESTS / "check_power_ratio.py", "--top", netlist, "--slice", netlist, "--top-spef", netlist,
         "--slice-spef", netlist, "--simulator", "true", "--analysis", "true", "--bench", tmp_path / "tb",
         "--out", tmp_path / "out"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert f"FAIL {tmp_path / 'tb'} does not exist" in result.stdout


# the grade's period, given to the simulation runs and taken from its constraints

def test_plusargs_reach_every_run(tmp_path, monkeypatch):
    seen = {}

    def record(jobs, seconds, cwd, limit, environments=None):
        seen.update(jobs)
        raise CheckError("recorded")

    monkeypatch.setattr(check_power_ratio, "run_together", record)
    with pytest.raises(CheckError, match="recorded"):
        check_power_ratio.simulate(["simulate"], tmp_path / "files.f", tmp_path, ["u_slice0"], 1, ["+period_ns=1.000"])
    assert sorted(seen) == sorted(RUNS)
    for run, (command, _) in seen.items():
        assert command[command.index("--") + 1:] == [f"+test={run}", "+period_ns=1.000"]


@pytest.mark.parametrize("arguments, message", [
    (["--plusarg", "period_ns=1.000"], "period_ns=1.000 is not a plusargument"),
    (["--sdc", "missing.sdc"], "missing.sdc does not exist"),
])
def test_grade_options_fail(tmp_path, arguments, message):
    netlist = tmp_path / "netlist.v"
    netlist.write_text("module tpe_top ();\nendmodule\n")
    result = subprocess.run(
        [sys.executable, TESTS / "check_power_ratio.py", "--top", netlist, "--slice", netlist, "--top-spef", netlist,
         "--slice-spef", netlist, "--simulator", "true", "--analysis", "true", *arguments,
         "--out", tmp_path / "out"], capture_output=True, text=True, timeout=60, cwd=tmp_path)
    assert result.returncode == 1
    assert message in result.stdout
