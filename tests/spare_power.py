"""The spare cells' share of a level's power at idle, quarter and full load, read in the same
analysis as the power ratio check, from that check's activity files."""

import argparse
import os
import re
import sys
from pathlib import Path

from check_power_ratio import (DUT_SCOPE, RUNS, liberty_files, netlist_masters, read_report,
                               run_together)
from design_data import REPOSITORY, CheckError, STANDARD_CELL

SECONDS = 1800


def figure(text, name, path):
    match = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    if not match:
        raise CheckError(f"{path}: no figure {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--activity", required=True, type=Path, help="the power ratio check's folder")
    parser.add_argument("--analysis", required=True, help="command of the power analysis session")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    masters = netlist_masters([(arguments.top, "tpe_top"), (arguments.slice, "tpe_slice")])
    macros = sorted(master for master in masters if not STANDARD_CELL.search(master) and master != "tpe_slice")
    blocks = [f"u_slice{index}" for index in range(8)]
    environment = dict(os.environ, SIGNOFF_MODE="func", POWER_TOP="tpe_top",
                       POWER_LIBERTY=" ".join(map(str, liberty_files(masters))),
                       POWER_NETLISTS=f"{Path(arguments.slice).resolve()} {Path(arguments.top).resolve()}",
                       POWER_SDC=str(Path(arguments.sdc).resolve()), POWER_SCOPE=DUT_SCOPE,
                       POWER_TOP_SPEF=str(Path(arguments.top_spef).resolve()),
                       POWER_BLOCK_SPEF=str(Path(arguments.slice_spef).resolve()),
                       POWER_BLOCKS=" ".join(blocks), POWER_MACROS=" ".join(macros))
    arguments.out.mkdir(parents=True, exist_ok=True)
    command = [*arguments.analysis.split(), str(REPOSITORY / "tests" / "power" / "spare_power.tcl")]
    jobs, environments = {}, {}
    for run in RUNS:
        activity = arguments.activity / f"{run}.saif"
        if not activity.exists():
            raise CheckError(f"{activity} does not exist; run the power ratio check first")
        jobs[run] = (command, arguments.out / f"{run}.spare_power.rpt")
        environments[run] = dict(environment, POWER_ACTIVITY=str(activity.resolve()))
    codes = run_together(jobs, SECONDS, arguments.out, arguments.threads, environments)

    print(f"{'run':9} {'standard cells mW':>17} {'spare leakage uW':>16} {'spare flops clock uW':>20} {'spare share':>11}")
    for run in RUNS:
        path = jobs[run][1]
        if codes[run] != 0:
            raise CheckError(f"the analysis of {run} failed, see {path}")
        standard = read_report(path)["standard"]
        text = path.read_text()
        leakage = sum(figure(text, f"{part}_leakage_w", path) for part in ("spare_flops", "spare_gates"))
        flop_dynamic = figure(text, "spare_flops_internal_w", path) + figure(text, "spare_flops_switching_w", path)
        gate_dynamic = figure(text, "spare_gates_internal_w", path) + figure(text, "spare_gates_switching_w", path)
        share = (leakage + flop_dynamic + gate_dynamic) / standard
        print(f"{run:9} {standard * 1e3:17.2f} {leakage * 1e6:16.2f} {flop_dynamic * 1e6:20.2f} {share:11.2%}")
        print(f"FIGURE {run}_spare_leakage_uw {leakage * 1e6:.3f}")
        print(f"FIGURE {run}_spare_flop_clock_uw {flop_dynamic * 1e6:.3f}")
        print(f"FIGURE {run}_spare_share_pct {share * 100:.3f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
