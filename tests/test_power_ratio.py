import subprocess
import sys
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
CASES = TESTS / "cases"
RUNS = ("workload", "idle", "quarter")


def check(reports=None, logs=None, activities=None):
    reports = dict({run: CASES / f"power_{run}.rpt" for run in RUNS}, **(reports or {}))
    logs = dict({run: CASES / f"power_{run}.log" for run in RUNS}, **(logs or {}))
    activities = dict({run: CASES / "power_activity.saif" for run in RUNS}, **(activities or {}))
    arguments = ["--out", CASES]
    arguments += [f"--report={run}={path}" for run, path in reports.items()]
    arguments += [f"--bench-log={run}={path}" for run, path in logs.items()]
    arguments += [f"--activity={run}={path}" for run, path in activities.items()]
    result = subprocess.run([sys.executable, TESTS / "check_power_ratio.py", *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_power_ratio_passes():
    code, output = check()
    assert code == 0, output
    assert "FAIL" not in output
    assert "FIGURE workload_standard_cell_mw 8.000" in output
    assert "FIGURE idle_power_pct 12.50" in output
    assert "FIGURE quarter_power_pct 35.00" in output
    assert "FIGURE idle_ungated_clock_tree_pct 6.00" in output
    assert "FIGURE idle_ungated_flops_pct 1.00" in output
    assert "FIGURE idle_other_leakage_pct 3.01" in output


def test_power_ratio_counts_macro_reads_apart():
    code, output = check({"idle": CASES / "power_macro_read.rpt"})
    assert code == 0, output
    assert "0.00% with none in use and 8.36% more behind the macros' read ports" in output


def test_power_ratio_takes_rounded_total():
    code, output = check({"idle": CASES / "power_rounded_total.rpt"})
    assert code == 0, output
    assert "FIGURE idle_power_pct 12.50" in output


@pytest.mark.parametrize("reports, logs, activities, message", [
    ({"idle": CASES / "power_workload.rpt", "workload": CASES / "power_idle.rpt"}, {}, {},
     "FAIL idle power 800.00% of full load is above 15%"),
    ({"quarter": CASES / "power_quarter_high.rpt"}, {}, {}, "FAIL quarter-load power 45.00% of full load is above 40%"),
    ({"idle": CASES / "power_truncated.rpt"}, {}, {}, "no Clock line in the power report"),
    ({"idle": CASES / "power_total_mismatch.rpt"}, {}, {}, "not to the total of"),
    ({"idle": CASES / "power_unannotated.rpt"}, {}, {}, "gave the activity of 10.0% of the pins, below 95%"),
    ({"idle": CASES / "power_no_parasitics.rpt"}, {}, {}, "idle: 30.72% of the nets have no or only part of"),
    ({"idle": CASES / "power_unreached.rpt"}, {}, {}, "idle: 6.57% of the pins have no activity in the power analysis outside"),
    ({}, {}, {"idle": CASES / "power_stopped_clock.saif"}, "clock clk_fabric has 0.000 edges a nanosecond"),
    ({}, {"quarter": CASES / "power_no_window.log"}, {}, "no window_end_ns figure"),
    ({}, {"idle": CASES / "power_workload.log"}, {}, "expected the bench's idle test, found workload"),
    ({"workload": CASES / "power_missing.rpt"}, {}, {}, "does not exist"),
])
def test_power_ratio_fails(reports, logs, activities, message):
    code, output = check(reports, logs, activities)
    assert code != 0, output
    assert message in output, output
    assert "Traceback" not in output
