import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "check_ir_sum.py"


def write_run(folder, drops, status="pass", levels="pass", text=None):
    folder.mkdir(parents=True, exist_ok=True)
    items = [{"name": f"drop/{rail}", "status": "pass",
              "text": text or f"{drop} % (at most 1.9), 8.3 mV at _1_ (1.0, 2.0)"} for rail, drop in drops.items()]
    checks = {"ir": {"status": status, "items": items}}
    if levels is not None:
        checks["levels"] = {"status": levels, "items": []}
    (folder / "report.json").write_text(json.dumps({"name": folder.name, "checks": checks}))
    return folder


def run(top, block):
    result = subprocess.run([sys.executable, SCRIPT, "--top", top, "--slice", block], capture_output=True,
                            text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_released_figures_pass(tmp_path):
    top = write_run(tmp_path / "top", {"VDD": 1.19, "VSS": 0.77})
    block = write_run(tmp_path / "slice", {"VDD": 0.433, "VSS": 0.422}, levels=None)
    code, output = run(top, block)
    assert code == 0, output
    assert "FIGURE ir_drop_scaled_vdd_pct 2.029" in output
    assert "FIGURE ir_drop_scaled_vss_pct 1.490" in output
    assert "FAIL" not in output


@pytest.mark.parametrize("top_drops, top_options, slice_drops, message", [
    ({"VDD": 1.96, "VSS": 0.77}, {}, {"VDD": 0.5, "VSS": 0.42}, "FAIL VDD drop 3.075% at 1.25 times full load"),
    ({"VDD": 1.19, "VSS": 0.77}, {"levels": None}, {"VDD": 0.43, "VSS": 0.42}, "levels check is not run"),
    ({"VDD": 1.19, "VSS": 0.77}, {"levels": "fail"}, {"VDD": 0.43, "VSS": 0.42}, "levels check is fail"),
    ({"VDD": 1.19, "VSS": 0.77}, {"status": "fail"}, {"VDD": 0.43, "VSS": 0.42}, "the ir check is fail"),
    ({"VDD": 1.19}, {}, {"VDD": 0.43, "VSS": 0.42}, "rails differ: top VDD, slice VDD, VSS"),
    ({}, {}, {"VDD": 0.43, "VSS": 0.42}, "gives no rail's drop"),
    ({"VDD": 1.19, "VSS": 0.77}, {"text": "n/a"}, {"VDD": 0.43, "VSS": 0.42}, "unread drop of VDD: n/a"),
])
def test_bad_runs_fail(tmp_path, top_drops, top_options, slice_drops, message):
    top = write_run(tmp_path / "top", top_drops, **top_options)
    block = write_run(tmp_path / "slice", slice_drops, levels=None)
    code, output = run(top, block)
    assert code != 0, output
    assert message in output, output
    assert "Traceback" not in output


def test_missing_and_broken_reports_fail(tmp_path):
    block = write_run(tmp_path / "slice", {"VDD": 0.43, "VSS": 0.42}, levels=None)
    code, output = run(tmp_path / "none", block)
    assert code != 0 and "report.json does not exist" in output, output

    broken = tmp_path / "broken"
    broken.mkdir()
    (broken / "report.json").write_text("{")
    code, output = run(broken, block)
    assert code != 0 and "is not JSON" in output, output

    partial = tmp_path / "partial"
    partial.mkdir()
    (partial / "report.json").write_text(json.dumps({"checks": {"lock": {"status": "pass"}}}))
    code, output = run(partial, block)
    assert code != 0 and "the ir check did not run" in output, output
