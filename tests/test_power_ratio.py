import subprocess
import sys
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
CASES = TESTS / "cases"
RUNS = ("workload", "idle", "quarter")


def check(reports=None, logs=None):
    reports = dict({run: CASES / f"power_{run}.rpt" for run in RUNS}, **(reports or {}))
    logs = dict({run: CASES / f"power_{run}.log" for run in RUNS}, **(logs or {}))
    arguments = ["--out", CASES]
    arguments += [f"--report={run}={path}" for run, path in reports.items()]
    arguments += [f"--bench-log={run}={path}" for run, path in logs.items()]
    result = subprocess.run([sys.executable, TESTS / "check_power_ratio.py", *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_power_ratio_passes():
    code, output = check()
    assert code == 0, output
    assert "FAIL" not in output
    assert "FIGURE idle_power_pct 12.50" in output
    assert "FIGURE quarter_power_pct 35.00" in output
    assert "FIGURE idle_ungated_clock_pct 6.00" in output


@pytest.mark.parametrize("reports, logs, message", [
    ({"idle": CASES / "power_workload.rpt", "workload": CASES / "power_idle.rpt"}, {},
     "FAIL idle power 800.00% of full load is above 15%"),
    ({"quarter": CASES / "power_quarter_high.rpt"}, {}, "FAIL quarter-load power 45.00% of full load is above 40%"),
    ({"idle": CASES / "power_truncated.rpt"}, {}, "no Clock line in the power report"),
    ({"idle": CASES / "power_unannotated.rpt"}, {}, "no pin activity was read"),
    ({}, {"quarter": CASES / "power_no_window.log"}, "no window_end_ns figure"),
    ({"workload": CASES / "power_missing.rpt"}, {}, "does not exist"),
])
def test_power_ratio_fails(reports, logs, message):
    code, output = check(reports, logs)
    assert code != 0, output
    assert message in output, output
    assert "Traceback" not in output
