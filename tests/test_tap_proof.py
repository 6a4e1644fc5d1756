import shutil
import subprocess
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
FORMAL = REPOSITORY / "tests" / "formal"


def prove(task, tmp_path, job="tap_tdo.sby"):
    if shutil.which("sby") is None:
        pytest.fail("sby is not installed")
    result = subprocess.run(["sby", "-f", "-d", str(tmp_path / task), str(FORMAL / job), task], cwd=REPOSITORY,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


# tdo is 0 from the first falling edge after a rising edge of tck with TMS high, from any TAP state,
# which the synthesized netlist inherits through its proven equivalence with the RTL
def test_tdo_settles_under_tms_high(tmp_path):
    code, output = prove("proof", tmp_path)
    assert code == 0, output
    assert "DONE (PASS" in output, output


# checked from the first rising edge alone, before tdo has been clocked, the proof must fail
def test_tdo_proof_fails_before_the_falling_edge(tmp_path):
    code, output = prove("early", tmp_path)
    assert code == 2, output
    assert "DONE (FAIL" in output, output


# Wherever five TMS samples high force Test-Logic-Reset, the state diagram leads there as well, from
# any TAP state once four rising edges have filled the TMS history.
def test_forced_reset_follows_the_state_diagram(tmp_path):
    code, output = prove("proof", tmp_path, "tap_reset.sby")
    assert code == 0, output
    assert "DONE (PASS" in output, output


# checked after three rising edges, while the history still holds a sample from the start, the proof
# must fail
def test_forced_reset_proof_fails_before_the_history_is_filled(tmp_path):
    code, output = prove("early", tmp_path, "tap_reset.sby")
    assert code == 2, output
    assert "DONE (FAIL" in output, output
