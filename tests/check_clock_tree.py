import argparse
import re
import sys

from design_data import CheckError, read_text

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
UNITS_PS = {"ps": 1.0, "ns": 1000.0}
UNIT_NAMES = {"time", "capacitance", "resistance", "voltage", "current", "power", "distance"}
KINDS = ("flop", "sram")
NUMBER = r"-?\d+(?:\.\d+)?"
# the only clock of the hardened slices
SLICE_CLOCK = "clk_core"


class Arrival:
    def __init__(self, clock, kind, pin, early, late):
        self.clock = clock
        self.kind = kind
        self.pin = pin
        self.early = early
        self.late = late


def parse_table(text):
    # The table follows report_units and the slice instances: a header line, then one register clock
    # pin a line with its clock, its kind (flop or sram) and its early and late arrival from the
    # clock's pin:
    #
    #    time 1ps
    #   slices u_slice0 u_slice1
    #   clock kind pin early late
    #   clk_core flop u_slice3/lookup.in_data[41]$_DFFE_PP_/CLK 449.77 519.66
    #   clk_core sram u_slice3/directory.sram.u_ram/clk 504.28 583.01
    unit = None
    slices = None
    header = False
    arrivals = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[0] in UNIT_NAMES:
            if words[0] == "time":
                match = re.fullmatch(r"1(ps|ns)", words[1])
                if not match:
                    raise CheckError(f"line {number}: time unit {words[1]} is not 1ps or 1ns")
                unit = match.group(1)
            continue
        if words[0] == "slices" and not header:
            slices = words[1:]
            continue
        if words == ["clock", "kind", "pin", "early", "late"]:
            header = True
            continue
        if (header and len(words) == 5 and words[1] in KINDS
                and re.fullmatch(NUMBER, words[3]) and re.fullmatch(NUMBER, words[4])):
            arrivals.append(Arrival(words[0], words[1], words[2], float(words[3]), float(words[4])))
            continue
        raise CheckError(f"line {number} is not part of an arrival table: {line.strip()}")
    if unit is None:
        raise CheckError("the table gives no time unit (a 'time 1ps' line from report_units)")
    if slices is None:
        raise CheckError("the table does not name the slice instances (a 'slices' line)")
    if not arrivals:
        raise CheckError("the table lists no register clock pins")
    scale = UNITS_PS[unit]
    for arrival in arrivals:
        arrival.early *= scale
        arrival.late *= scale
    return slices, arrivals


def group(pin, slices):
    # a slice's instance, or the first part of a flop's name at the top
    owner = pin.split("/")[0]
    if owner in slices:
        return owner
    return owner.split(".")[0]


def main():
    parser = argparse.ArgumentParser(
        description="Insertion delay and skew of a clock over its flops, from a flat arrival table.")
    parser.add_argument("table")
    parser.add_argument("--clock", default="clk_core")
    arguments = parser.parse_args()

    slices, arrivals = parse_table(read_text(arguments.table, "arrival table"))
    arrivals = [arrival for arrival in arrivals if arrival.clock == arguments.clock]
    flops = [arrival for arrival in arrivals if arrival.kind == "flop"]
    if not flops:
        raise CheckError(f"{arguments.table} lists no flops of clock {arguments.clock}")
    if arguments.clock == SLICE_CLOCK:
        unclocked = [name for name in slices if not any(group(arrival.pin, slices) == name for arrival in flops)]
        if unclocked:
            raise CheckError(f"{arguments.table} lists no flops of {arguments.clock} in {', '.join(unclocked)}")

    # Insertion and skew are taken on the late arrival, which carries the late derate.
    earliest = min(flops, key=lambda arrival: arrival.late)
    latest = max(flops, key=lambda arrival: arrival.late)
    insertion = latest.late
    skew = latest.late - earliest.late
    print(f"{arguments.clock}: {len(flops)} flops, late arrival {earliest.late:.1f} to {latest.late:.1f} ps")
    print(f"  earliest {earliest.pin}")
    print(f"  latest {latest.pin}")
    middle = [(arrival.early + arrival.late) / 2 for arrival in flops]
    print(f"  midway between early and late: {min(middle):.1f} to {max(middle):.1f} ps")

    groups = {}
    for arrival in flops:
        groups.setdefault(group(arrival.pin, slices), []).append(arrival.late)
    for name in sorted(groups, key=lambda name: min(groups[name])):
        times = groups[name]
        print(f"  {name}: {len(times)} flops, {min(times):.1f} to {max(times):.1f} ps")
    srams = [arrival.late for arrival in arrivals if arrival.kind == "sram"]
    if srams:
        print(f"  SRAM clock pins (not counted): {len(srams)}, {min(srams):.1f} to {max(srams):.1f} ps")

    print(f"FIGURE clock_insertion_ps {insertion:.1f}")
    print(f"FIGURE clock_skew_ps {skew:.1f}")
    failures = []
    if insertion > INSERTION_LIMIT_PS:
        failures.append(f"insertion delay {insertion:.1f} ps is above {INSERTION_LIMIT_PS:.0f} ps")
    if skew > SKEW_LIMIT_PS:
        failures.append(f"skew {skew:.1f} ps is above {SKEW_LIMIT_PS:.0f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
