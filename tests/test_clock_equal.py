import subprocess
import sys
from pathlib import Path

TESTS = Path(__file__).resolve().parent
GOOD = TESTS / "cases" / "clock_good.rpt"
CHANGED_PIN = "u_slice0/free_release[3]$_SDFF_PP0_/CLK"


def run(*arguments):
    result = subprocess.run([sys.executable, TESTS / "check_clock_equal.py", *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def copy(tmp_path, name, old="", new=""):
    text = GOOD.read_text()
    if old:
        assert text.count(old) == 1
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return path


def test_equal_tables_pass(tmp_path):
    code, output = run(GOOD, copy(tmp_path, "after.rpt"))
    assert code == 0, output
    assert "FAIL" not in output
    assert "FIGURE clock_arrivals_compared 11" in output
    assert "FIGURE clock_arrivals_differing 0" in output
    assert "clk_core after: insertion 571.3 ps, skew 83.5 ps over 7 flops" in output


def test_one_changed_inner_arrival_is_listed(tmp_path):
    after = copy(tmp_path, "after.rpt", f"{CHANGED_PIN} 470.18 536.44", f"{CHANGED_PIN} 470.18 536.45")
    code, output = run(GOOD, after)
    assert code == 0, output
    assert f"clk_core {CHANGED_PIN}: flop 470.18 536.44 before, flop 470.18 536.45 after" in output
    assert "FIGURE clock_arrivals_differing 1" in output
    assert "note: 1 register clock pins arrive at other times, at most 0.01 ps apart" in output


def test_changed_insertion_fails(tmp_path):
    lines = [line.split() for line in GOOD.read_text().splitlines()]
    flops = [fields for fields in lines if len(fields) == 5 and fields[0] == "clk_core" and fields[1] == "flop"]
    latest = max(flops, key=lambda fields: float(fields[4]))
    old = " ".join(latest[2:])
    new = f"{latest[2]} {latest[3]} {float(latest[4]) + 0.5:.2f}"
    code, output = run(GOOD, copy(tmp_path, "after.rpt", old, new))
    assert code == 1, output
    assert "FAIL clk_core: insertion 571.3 ps" in output
    assert "Traceback" not in output


def test_missing_pin_fails(tmp_path):
    after = copy(tmp_path, "after.rpt", f"clk_core flop {CHANGED_PIN} 470.18 536.44\n")
    code, output = run(GOOD, after)
    assert code == 1, output
    assert f"only before: clk_core {CHANGED_PIN}" in output
    assert "are missing from" in output


def test_unreadable_table_fails(tmp_path):
    code, output = run(GOOD, copy(tmp_path, "after.rpt", "clock kind pin early late", "clock pin early late"))
    assert code == 1, output
    assert "FAIL line 9 is not part of an arrival table" in output
    code, output = run(GOOD, tmp_path / "missing.rpt")
    assert code == 1, output
    assert "does not exist" in output
