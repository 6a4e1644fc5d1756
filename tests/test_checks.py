import os
import subprocess
import sys
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
CASES = TESTS / "cases"
BUILD = TESTS.parent / "build"
CASE_LEF = ["--lef", CASES / "floorplan_cells.lef"]


def run(script, *arguments, environment=None):
    result = subprocess.run([sys.executable, TESTS / script, *map(str, arguments)], capture_output=True,
                            text=True, env=environment, timeout=900)
    return result.returncode, result.stdout + result.stderr


def passes(script, *arguments):
    code, output = run(script, *arguments)
    assert code == 0, output
    assert "FAIL" not in output
    return output


def fails(script, *arguments, message, environment=None):
    code, output = run(script, *arguments, environment=environment)
    assert code != 0, output
    assert message in output, output
    assert "Traceback" not in output
    return output


# floorplan

def test_floorplan_slice_passes():
    passes("check_floorplan.py", "tpe_slice", CASES / "floorplan_slice.def",
           "--settings", CASES / "floorplan_slice.tcl", *CASE_LEF)


@pytest.mark.parametrize("case, settings, message", [
    ("floorplan_slice_rotated.def", "floorplan_slice.tcl", "FAIL macro orientation"),
    ("floorplan_slice_pin_side.def", "floorplan_slice.tcl", "FAIL pin edge *"),
    ("floorplan_slice_halo.def", "floorplan_slice.tcl", "FAIL keep-outs: 1 intrusions, first chain_3"),
    ("floorplan_slice_utilization.def", "floorplan_slice.tcl", "FAIL utilization: 41.4%"),
    ("floorplan_slice_outline.def", "floorplan_slice.tcl", "FAIL width grid"),
    ("floorplan_slice_mixed_clock.def", "floorplan_slice.tcl", "FAIL chain 3: 2 flops, clock clk_core, clk_other"),
    ("floorplan_slice_truncated.def", "floorplan_slice.tcl", "has no COMPONENTS or NETS section"),
    ("floorplan_slice.def", "floorplan_slice_layers.tcl", "FAIL layers signal_layers: M2-M7"),
    ("floorplan_slice.def", "floorplan_slice_incomplete.tcl", "setting grid_x is not set"),
    ("floorplan_slice.def", "floorplan_slice_computed.tcl", "setting utilization in"),
    ("missing.def", "floorplan_slice.tcl", "does not exist"),
])
def test_floorplan_slice_fails(case, settings, message):
    fails("check_floorplan.py", "tpe_slice", CASES / case, "--settings", CASES / settings, *CASE_LEF,
          message=message)


def test_floorplan_needs_the_kit():
    environment = {name: value for name, value in os.environ.items() if name not in ("FLOW_HOME", "PLATFORM_DIR")}
    fails("check_floorplan.py", "tpe_slice", CASES / "floorplan_slice.def", "--settings", CASES / "floorplan_slice.tcl",
          message="neither PLATFORM_DIR nor FLOW_HOME is set", environment=environment)


def test_floorplan_top_passes():
    output = passes("check_floorplan.py", "tpe_top", CASES / "floorplan_top.def",
                    "--settings", CASES / "floorplan_top.tcl", *CASE_LEF)
    assert "ok   channels: south 1.080, rows 0-1 1.080, rows 1-2 1.080, rows 2-3 1.080 um" in output


def test_floorplan_top_sides_fail():
    output = fails("check_floorplan.py", "tpe_top", CASES / "floorplan_top_sides.def",
                   "--settings", CASES / "floorplan_top.tcl", *CASE_LEF, message="FAIL slice columns")
    assert "FAIL pin edge host_*: 1 of 2 off the west edge" in output
    assert "FAIL pin clk_core corner" in output


@pytest.mark.parametrize("case, message", [
    ("floorplan_top_channel.def", "too wide: rows 1-2 11.160 um"),
    ("floorplan_top_south.def", "too wide: south 11.160 um"),
])
def test_floorplan_top_channel_fails(case, message):
    output = fails("check_floorplan.py", "tpe_top", CASES / case, "--settings", CASES / "floorplan_top.tcl",
                   *CASE_LEF, message="FAIL channels")
    assert message in output
    assert output.count("FAIL") == 1, output


def test_floorplan_top_chains_fail():
    output = fails("check_floorplan.py", "tpe_top", CASES / "floorplan_top_chains.def",
                   "--settings", CASES / "floorplan_top.tcl", *CASE_LEF,
                   message="FAIL chain 5: ends on scan_out[6], not scan_out[5]")
    assert "FAIL chain 6" in output


# cells

def test_cells_pass():
    output = passes("check_cells.py", CASES / "cells_good.v")
    assert "FIGURE slvt_share_pct 21.43" in output
    assert "FIGURE gated_flop_pct 90.00" in output


@pytest.mark.parametrize("case, message", [
    ("cells_slvt.v", "FAIL SLVT share 35.71% is above 25%"),
    ("cells_ungated.v", "FAIL gated flops 80.00% is below 90%"),
    ("cells_positional.v", "connects by position"),
    ("missing.v", "does not exist"),
])
def test_cells_fail(case, message):
    fails("check_cells.py", CASES / case, message=message)


def test_cells_threshold_figures():
    output = passes("check_cells.py", CASES / "cells_good.v", "--threshold-figures")
    assert "FIGURE slvt_cells 3" in output
    assert "FIGURE slvt_cells" not in passes("check_cells.py", CASES / "cells_good.v")
    fails("check_cells.py", CASES / "cells_slvt.v", "--threshold-figures", message="FAIL SLVT share 35.71% is above 25%")


def test_cells_count_blocks():
    output = passes("check_cells.py", CASES / "cells_top.v", "--block", f"cells_demo={CASES / 'cells_good.v'}")
    assert "FIGURE gated_flop_pct 90.48" in output
    fails("check_cells.py", CASES / "cells_top.v", "--block", f"cells_demo={CASES / 'cells_ungated.v'}",
          message="FAIL gated flops 80.95% is below 90%")


# scan chains

def test_scan_chains_pass():
    output = passes("check_scan_chains.py", CASES / "scan_good.v")
    assert "chain 0: 2 flops, 3 inversions (inverting), clock clk" in output
    assert "chain 1: 3 flops, 3 inversions (inverting), clock clk" in output


@pytest.mark.parametrize("case, message", [
    ("scan_broken.v", "FAIL chain 0 broken after data_q[0]$_DFF_P_"),
    ("scan_mixed_clock.v", "FAIL chain 1 mixes clocks: 2 of clk, 1 of clk_other"),
    ("scan_sync_end.v", "FAIL chain 1 ends on synchronizer flop u_req_sync.stage1$_DFF_P_"),
    ("scan_cross_domain.v", "its D comes from fabric_q$_DFF_P_ of clk_other"),
    ("scan_gate_enable.v", "clock gates without scan_en on SE, first u_gate.u_icg"),
    ("scan_stuck_enable.v", "1 flops have SE not driven from scan_en, first hold_q$_DFF_P_"),
    ("cells_positional.v", "connects by position"),
    ("missing.v", "does not exist"),
])
def test_scan_chains_fail(case, message):
    fails("check_scan_chains.py", CASES / case, message=message)


def test_scan_chains_through_blocks():
    output = passes("check_scan_chains.py", CASES / "scan_top.v", "--block", f"scan_demo={CASES / 'scan_good.v'}")
    assert "chain 1: 3 flops, 3 inversions (inverting), clock clk, through u_block chain 1" in output
    fails("check_scan_chains.py", CASES / "scan_top.v", "--block", f"scan_demo={CASES / 'scan_broken.v'}",
          message="scan_demo chain 0 broken")


def test_scan_shift_bench_written(tmp_path):
    output = passes("scan_shift_bench.py", CASES / "scan_good.v", "--out", tmp_path)
    assert "chain 1: 3 flops, inverting" in output
    bench = (tmp_path / "scan_shift_tb.sv").read_text()
    assert "LENGTH [CHAINS] = '{2, 3};" in bench
    assert "INVERTING [CHAINS] = '{1, 1};" in bench
    assert "clk = 1'b1;" in bench
    files = (tmp_path / "scan_shift.f").read_text().split()
    assert files[-2:] == [str(CASES / "scan_good.v"), str(tmp_path / "scan_shift_tb.sv")]


@pytest.mark.parametrize("case, message", [
    ("scan_broken.v", "chain 0 broken after data_q[0]$_DFF_P_"),
    ("missing.v", "does not exist"),
])
def test_scan_shift_bench_fails(tmp_path, case, message):
    fails("scan_shift_bench.py", CASES / case, "--out", tmp_path, message=message)


def test_scan_shift_bench_needs_the_kit(tmp_path):
    environment = {name: value for name, value in os.environ.items() if name not in ("FLOW_HOME", "PLATFORM_DIR")}
    fails("scan_shift_bench.py", CASES / "scan_good.v", "--out", tmp_path,
          message="neither PLATFORM_DIR nor FLOW_HOME is set", environment=environment)


# clock tree

def test_clock_tree_passes():
    output = passes("check_clock_tree.py", CASES / "clock_good.rpt")
    assert "FIGURE clock_insertion_ps 571.3" in output
    assert "FIGURE clock_skew_ps 83.5" in output
    assert "SRAM clock pins (not counted): 1, 603.5 to 603.5 ps" in output


def test_clock_tree_reads_nanoseconds():
    output = passes("check_clock_tree.py", CASES / "clock_ns.rpt")
    assert "FIGURE clock_insertion_ps 571.3" in output
    assert "FIGURE clock_skew_ps 83.5" in output


def test_clock_tree_other_clock():
    output = passes("check_clock_tree.py", CASES / "clock_good.rpt", "--clock", "clk_fabric")
    assert "FIGURE clock_insertion_ps 207.6" in output
    assert "FIGURE clock_skew_ps 9.8" in output


@pytest.mark.parametrize("case, message", [
    ("clock_insertion.rpt", "FAIL insertion delay 612.4 ps is above 595 ps"),
    ("clock_skew.rpt", "FAIL skew 125.8 ps is above 100 ps"),
    ("clock_bad_unit.rpt", "time unit 1fs is not 1ps or 1ns"),
    ("clock_no_unit.rpt", "gives no time unit"),
    ("clock_no_slices.rpt", "does not name the slice instances"),
    ("clock_no_header.rpt", "line 9 is not part of an arrival table"),
    ("clock_unclocked_slice.rpt", "lists no flops of clk_core in u_slice1"),
    ("missing.rpt", "does not exist"),
])
def test_clock_tree_fails(case, message):
    fails("check_clock_tree.py", CASES / case, message=message)


def test_clock_tree_fails_without_flops_of_the_clock():
    fails("check_clock_tree.py", CASES / "clock_good.rpt", "--clock", "clk_other",
          message="lists no flops of clock clk_other")


# flat timing

def test_flat_timing_passes():
    output = passes("check_flat_timing.py", CASES / "flat_slow.rpt", CASES / "flat_fast.rpt")
    assert "FIGURE flat_setup_slack_ps_slow 29.0" in output
    assert "FIGURE flat_hold_slack_ps_fast 15.2" in output
    assert "u_slice1: in setup 368.0 (top side 318.3 of 550)" in output


@pytest.mark.parametrize("case, message", [
    ("flat_bad_unit.rpt", "time unit 1fs is not 1ps or 1ns"),
    ("flat_no_unit.rpt", "gives no time unit"),
    ("flat_missing_section.rpt", "has no hold TNS, hold paths u_slice1.out"),
    ("flat_truncated.rpt", "line 23 is not part of a flat timing report"),
    ("flat_negative.rpt", "FAIL fast hold slack -12.2 ps, TNS -12.2 ps"),
    ("flat_negative_path.rpt", "FAIL fast setup u_slice1.in -4.3 ps"),
    ("flat_unannotated.rpt", "FAIL fast: 2 drivers with loads have no parasitics"),
    ("flat_partial.rpt", "FAIL fast: 1 drivers have parasitics on part of their nets only"),
    ("flat_ideal_clock.rpt", "FAIL fast: clock clk_fabric is ideal"),
    ("flat_slice_reference.rpt", "port delays of clk_core count from u_slice1/"),
    ("flat_slow.rpt", "corner slow is reported twice"),
    ("missing.rpt", "does not exist"),
])
def test_flat_timing_fails(case, message):
    fails("check_flat_timing.py", CASES / "flat_slow.rpt", CASES / case, message=message)


def test_flat_timing_needs_every_corner():
    fails("check_flat_timing.py", CASES / "flat_slow.rpt", message="no report of corner fast")


def test_flat_timing_takes_the_period():
    output = passes("check_flat_timing.py", CASES / "flat_slow.rpt", CASES / "flat_fast.rpt", "--period-ps", "1000")
    assert "(slice side" in output and "of 417)" in output
    assert "of 528)" not in output
    fails("check_flat_timing.py", CASES / "flat_slow.rpt", CASES / "flat_fast.rpt", "--period-ps", "583",
          message="leaves the slice no side of its ports")


# flow outputs
# These run on the build folder only when CHECK_BUILD names them (floorplan, cells, scan, clock, flat
# or all), since CI reaches them at different stages. A named check fails when its input is missing.

def wanted(check):
    names = os.environ.get("CHECK_BUILD", "").split(",")
    if check not in names and "all" not in names:
        pytest.skip(f"CHECK_BUILD does not name {check}")


@pytest.mark.parametrize("level", ["tpe_slice", "tpe_top"])
def test_build_floorplan(level):
    wanted("floorplan")
    passes("check_floorplan.py", level, BUILD / level / "5_place.def")


@pytest.mark.parametrize("level", ["tpe_slice", "tpe_top"])
def test_build_cells(level):
    wanted("cells")
    blocks = ["--block", f"tpe_slice={BUILD / 'tpe_slice' / '5_place.v'}"] if level == "tpe_top" else []
    passes("check_cells.py", BUILD / level / "5_place.v", *blocks)


@pytest.mark.parametrize("level", ["tpe_slice", "tpe_top"])
def test_build_scan_chains(level):
    wanted("scan")
    blocks = ["--block", f"tpe_slice={BUILD / 'tpe_slice' / '5_place.v'}"] if level == "tpe_top" else []
    passes("check_scan_chains.py", BUILD / level / "5_place.v", *blocks)


def test_build_clock_tree():
    wanted("clock")
    passes("check_clock_tree.py", BUILD / "flat" / "slow" / "clock_arrivals.rpt")


def test_build_flat_timing():
    wanted("flat")
    passes("check_flat_timing.py", BUILD / "flat" / "slow" / "timing.rpt", BUILD / "flat" / "fast" / "timing.rpt")
