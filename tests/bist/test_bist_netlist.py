import subprocess
import sys
from pathlib import Path

import pytest

FOLDER = Path(__file__).resolve().parent
MEMORIES = ["way0", "way1", "way2", "way3", "bitmap0", "bitmap1", "bitmap2", "bitmap3", "directory"]


def run(script, *arguments):
    result = subprocess.run([sys.executable, FOLDER / script, *map(str, arguments)], capture_output=True, text=True,
                            timeout=120)
    return result.returncode, result.stdout + result.stderr


def bench_log(fault=None, reported="planted", done="1", passing=None, ending="BENCH PASS"):
    if reported == "planted":
        reported = fault
    lines = []
    if fault is not None:
        memory = MEMORIES.index(fault[1])
        lines.append(f"planted fault: slice {fault[0]} memory {memory} ({fault[1]}) row 147 bit 37 stuck at 1")
    lines.append("BIST run with repeat count 1: all done read after 5185 core cycles (run 4096), 6 polls")
    failing = 0
    for number in range(8):
        bits = " ".join(f"{name} {int((number, name) == reported)}" for name in MEMORIES)
        failing += bits.count(" 1")
        lines.append(f"slice {number}: done {done if number == 3 else '1'}, fail {bits}")
    if passing is None:
        passing = 72 - failing
    lines += ["FIGURE bist_all_done 1", f"FIGURE bist_passing_memories {passing}", ending]
    return "\n".join(lines) + "\n"


def judge(tmp_path, text, *arguments):
    log = tmp_path / "sim.log"
    log.write_text(text)
    return run("check_bist_log.py", log, *arguments)


def test_clean_run_passes(tmp_path):
    code, output = judge(tmp_path, bench_log())
    assert code == 0, output
    assert "PASS 72 of 72 memories pass" in output


def test_planted_fault_passes_where_planted(tmp_path):
    code, output = judge(tmp_path, bench_log(fault=(5, "bitmap2")), "--fault", "5:bitmap2")
    assert code == 0, output
    assert "reported at slice 5 bitmap2 and nowhere else, 71 of 72" in output


@pytest.mark.parametrize("text, arguments, message", [
    (bench_log(reported=(2, "way1")), [], "1 memories fail that hold no planted fault, first slice 2 way1"),
    (bench_log(fault=(5, "bitmap2"), reported=(5, "bitmap3")), ["--fault", "5:bitmap2"],
     "first slice 5 bitmap3"),
    (bench_log(fault=(5, "bitmap2"), reported=(4, "bitmap2")), ["--fault", "5:bitmap2"],
     "first slice 4 bitmap2"),
    (bench_log(fault=(5, "directory"), reported=None), ["--fault", "5:directory"],
     "the planted fault in slice 5 directory is not reported"),
    (bench_log(fault=(5, "bitmap2")), [], "a fault is planted in slice 5 bitmap2"),
    (bench_log(), ["--fault", "5:bitmap2"], "plants faults in none, not in slice 5 bitmap2 alone"),
    (bench_log(done="0"), [], "slice 3 reads done 0"),
    (bench_log(done="x"), [], "slice 3 reads done x"),
    (bench_log().replace("slice 6: done 1, fail way0 0", "slice 6: done 1, fail way0 x"), [], "slice 6 way0 reads fail x"),
    (bench_log().replace("slice 7:", "slice 6:"), [], "slice 6 is reported twice"),
    (bench_log().replace("directory 0\nFIGURE", "\nFIGURE"), [], "reports memories"),
    (bench_log(passing=72, reported=(1, "way0")), [], "FIGURE bist_passing_memories 72 against 71"),
    (bench_log().replace("FIGURE bist_all_done 1", "FIGURE bist_all_done 0"), [], "all done reads 0"),
    (bench_log(ending="BENCH FAIL too many failures"), [], "the run failed: BENCH FAIL too many failures"),
    (bench_log(ending="ERROR: bist_netlist_tb.sv:180: BENCH FAIL 1 failures"), [], "the run failed: ERROR"),
    (bench_log(ending=""), [], "did not end with BENCH PASS"),
    ("\n".join(bench_log().splitlines()[:5]) + "\nBENCH PASS\n", [], "reports slices [0, 1, 2, 3], not 0 to 7"),
    (bench_log().replace("FIGURE bist_passing_memories 72\n", ""), [], "no FIGURE bist_passing_memories"),
    (bench_log(), ["--exit-status", "1"], "exit status 1"),
    (bench_log(), ["--fault", "8:way0"], "--fault takes SLICE:MEMORY"),
    (bench_log(), ["--fault", "5:bitmap9"], "--fault takes SLICE:MEMORY"),
])
def test_bad_runs_fail(tmp_path, text, arguments, message):
    code, output = judge(tmp_path, text, *arguments)
    assert code != 0, output
    assert message in output, output
    assert "Traceback" not in output


def test_missing_log_fails(tmp_path):
    code, output = run("check_bist_log.py", tmp_path / "missing.log")
    assert code != 0
    assert "does not exist" in output


SLICE_NETLIST = """\
module tpe_slice (clk_core, slice_id);
 input clk_core;
 input [2:0] slice_id;
{instances}
endmodule
"""

TOP_NETLIST = """\
module tpe_top (clk_core);
 input clk_core;
 wire one;
 wire zero;
 TIEHIx1_ASAP7_75t_R tie_high (.H(one));
 TIELOx1_ASAP7_75t_R tie_low (.L(zero));
{instances}
endmodule
"""

SRAMS = ["fakeram_256x64 \\lookup.way[{0}].sram.u_ram  (.clk(clk_core));".format(way) for way in range(4)]
SRAMS += ["fakeram_256x64 \\pool[{0}].allocator.u_bitmap.u_ram  (.clk(clk_core));".format(pool) for pool in range(4)]
SRAMS += ["fakeram7_256x32 \\directory.sram.u_ram  (.clk(clk_core));"]


def slice_ties(numbers):
    lines = []
    for instance, number in enumerate(numbers):
        bits = ", ".join("one" if number >> bit & 1 else "zero" for bit in (2, 1, 0))
        lines.append(f" tpe_slice u_slice{instance} (.clk_core(clk_core), .slice_id({{{bits}}}));")
    return "\n".join(lines)


def generate(tmp_path, srams=SRAMS, numbers=range(8), top_text=None):
    block = tmp_path / "slice.v"
    block.write_text(SLICE_NETLIST.format(instances="\n".join(f" {line}" for line in srams)))
    top = tmp_path / "top.v"
    top.write_text(top_text or TOP_NETLIST.format(instances=slice_ties(numbers)))
    return run("bist_netlist.py", "--top", top, "--slice", block, "--out", tmp_path / "out")


def test_generator_writes_the_fault_table(tmp_path):
    code, output = generate(tmp_path, numbers=[0, 1, 2, 3, 4, 6, 5, 7])
    assert code == 0, output
    include = (tmp_path / "out" / "bist_memories.svh").read_text()
    assert "'{64, 64, 64, 64, 64, 64, 64, 64, 32}" in include
    assert "    51: begin\n      dut.u_slice6.\\pool[2].allocator.u_bitmap.u_ram .fault_row = row;" in include
    assert "    62: begin\n      dut.u_slice5.\\directory.sram.u_ram .fault_row = row;" in include
    assert "memory 8: directory, directory.sram.u_ram" in output


@pytest.mark.parametrize("srams, numbers, message", [
    (SRAMS[:-1], range(8), "has no SRAM for memory 8"),
    (SRAMS + ["fakeram_256x64 \\spare.u_ram  (.clk(clk_core));"], range(8), "SRAM spare.u_ram has no memory number"),
    (SRAMS + [SRAMS[2].replace("\\lookup", "\\spare.lookup")], range(8), "both take memory number 2"),
    (SRAMS + ["fakeram_512x8 \\lookup.spare  (.clk(clk_core));"], range(8), "which is no known SRAM"),
    (SRAMS, [0, 1, 2, 3, 4, 5, 6, 6], "are both tied to slice 6"),
    (SRAMS, range(7), "ties slices [0, 1, 2, 3, 4, 5, 6], not 0 to 7"),
])
def test_generator_fails(tmp_path, srams, numbers, message):
    code, output = generate(tmp_path, srams, numbers)
    assert code != 0, output
    assert message in output, output
    assert "Traceback" not in output


def test_generator_needs_tied_slice_numbers(tmp_path):
    text = TOP_NETLIST.format(instances=slice_ties(range(8))).replace(".slice_id({zero, zero, zero})",
                                                                       ".slice_id({zero, zero, clk_core})")
    code, output = generate(tmp_path, top_text=text)
    assert code != 0, output
    assert "slice_id of u_slice0 is not tied" in output, output
