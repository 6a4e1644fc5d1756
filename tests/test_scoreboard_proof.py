import shutil
import subprocess
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
JOB = REPOSITORY / "tests" / "formal" / "scoreboard_index.sby"
SCOREBOARD = "rtl/tpe_scoreboard.sv"
ENGINE_RESET = "    if (rst) begin\n      engine_active <= 1'b0;\n"


def prove(task, tmp_path, job=JOB):
    if shutil.which("sby") is None:
        pytest.fail("sby is not installed")
    result = subprocess.run(["sby", "-f", "-d", str(tmp_path / task), str(job), task], cwd=REPOSITORY,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


# The replay engine reads nonempty[engine_entry] and compares engine_entry with each entry only while
# engine_active is high. From the first reset on, the index is then below the depth of 10.
def test_engine_entry_below_depth_by_pdr(tmp_path):
    code, output = prove("proof", tmp_path)
    assert code == 0, output
    assert "DONE (PASS" in output, output


def test_engine_entry_below_depth_by_induction(tmp_path):
    code, output = prove("induction", tmp_path)
    assert code == 0, output
    assert "successful proof by k-induction" in output, output
    assert "DONE (PASS" in output, output


def test_engine_entry_below_depth_for_15_cycles(tmp_path):
    code, output = prove("bounded", tmp_path)
    assert code == 0, output
    assert "DONE (PASS" in output, output


# the last entry is reached, so a bound one lower must fail
def test_bound_one_lower_fails(tmp_path):
    code, output = prove("lower", tmp_path)
    assert code == 2, output
    assert "failed assertion scoreboard_index_proof.index_below_bound" in output, output
    assert "DONE (FAIL" in output, output


# a copy of the scoreboard whose engine keeps its state through reset must fail
def test_engine_without_reset_fails(tmp_path):
    text = (REPOSITORY / SCOREBOARD).read_text()
    assert text.count(ENGINE_RESET) == 1
    faulty = tmp_path / "tpe_scoreboard.sv"
    faulty.write_text(text.replace(ENGINE_RESET, "    if (rst) begin\n"))

    job_text = JOB.read_text()
    assert job_text.count(f"\n{SCOREBOARD}\n") == 1
    job = tmp_path / "scoreboard_index.sby"
    job.write_text(job_text.replace(f"\n{SCOREBOARD}\n", f"\n{faulty}\n"))

    code, output = prove("induction", tmp_path, job)
    assert code == 2, output
    assert "failed assertion scoreboard_index_proof.index_below_bound" in output, output
    assert "DONE (FAIL" in output, output
