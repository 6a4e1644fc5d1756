import argparse
import sys
from collections import Counter

from design_data import CheckError, cell_kind, read_verilog, threshold, trace_back

SLVT_LIMIT_PCT = 25.0
GATED_MINIMUM_PCT = 90.0
THRESHOLD_NAMES = {"R": "rvt", "L": "lvt", "SL": "slvt"}


class Census:
    def __init__(self, netlist):
        self.thresholds = Counter()
        self.aside = Counter()
        for master in netlist.cells.values():
            kind = cell_kind(master)
            if kind == "macro":
                self.aside[master] += 1
            elif kind != "physical":
                self.thresholds[threshold(master)] += 1
        flops = [instance for instance in netlist.cells if netlist.kind(instance) == "flop"]
        self.flops = len(flops)
        self.ungated_roots = Counter()
        for flop in flops:
            trace = trace_back(netlist, netlist.pin_net(flop, "CLK"))
            driver = trace.driver
            if not (driver and driver[0] and driver[1] == "GCLK" and netlist.kind(driver[0]) == "clock_gate"):
                self.ungated_roots[trace.name()] += 1

    def add(self, other, copies):
        for master, count in other.thresholds.items():
            self.thresholds[master] += count * copies
        self.flops += other.flops * copies
        for root, count in other.ungated_roots.items():
            self.ungated_roots[root] += count * copies

    def cells(self):
        return sum(self.thresholds.values())

    def ungated(self):
        return sum(self.ungated_roots.values())


def main():
    parser = argparse.ArgumentParser(description="Threshold mix and clock gating of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=NETLIST of a hardened block, counted once for each instance")
    parser.add_argument("--threshold-figures", action="store_true",
                        help="also give the cells of each threshold, none included, as figures")
    arguments = parser.parse_args()

    netlist = read_verilog(arguments.netlist, arguments.top)
    census = Census(netlist)
    if census.cells() == 0:
        raise CheckError(f"{arguments.netlist}: no standard cells")
    print(f"{netlist.name}: {census.cells()} standard cells, " + ", ".join(
        f"{count} {name}" for name, count in sorted(census.thresholds.items()))
          + f", {census.flops} flops, {census.ungated()} of them on an ungated clock")
    if census.aside:
        print("set aside: " + ", ".join(f"{count} {master}" for master, count in sorted(census.aside.items())))

    for argument in arguments.block:
        master, _, path = argument.partition("=")
        if not path:
            raise CheckError(f"--block takes MASTER=NETLIST, not {argument}")
        copies = census.aside.pop(master, 0)
        if copies == 0:
            raise CheckError(f"{netlist.name} has no instance of {master}")
        block = Census(read_verilog(path, master))
        census.add(block, copies)
        print(f"with {copies} {master}: {block.cells()} cells and {block.flops} flops each")

    if census.flops == 0:
        raise CheckError(f"{arguments.netlist}: no flops")
    slvt_pct = 100.0 * census.thresholds["SL"] / census.cells()
    gated_pct = 100.0 * (census.flops - census.ungated()) / census.flops
    if arguments.threshold_figures:
        unknown = sorted(set(census.thresholds) - set(THRESHOLD_NAMES))
        if unknown:
            raise CheckError(f"cells of threshold {', '.join(unknown)} are not counted as RVT, LVT or SLVT")
        for mark, name in THRESHOLD_NAMES.items():
            print(f"FIGURE {name}_cells {census.thresholds[mark]}")
    print(f"FIGURE slvt_share_pct {slvt_pct:.2f}")
    print(f"FIGURE gated_flop_pct {gated_pct:.2f}")

    # ungated flops by what drives their clock
    for root, count in census.ungated_roots.most_common(5):
        print(f"  {count} flops clocked from {root}")

    failures = []
    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {slvt_pct:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
    if gated_pct < GATED_MINIMUM_PCT:
        failures.append(f"gated flops {gated_pct:.2f}% is below {GATED_MINIMUM_PCT:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
