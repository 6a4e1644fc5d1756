import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from design_data import CheckError, read_text  # noqa: E402

SLICES = 8
MEMORY_NAMES = ["way0", "way1", "way2", "way3", "bitmap0", "bitmap1", "bitmap2", "bitmap3", "directory"]

SLICE_LINE = re.compile(r"slice (\d+): done (\S+), fail((?: \S+ \S+)+)")
PLANTED_LINE = re.compile(r"planted fault: slice (\d+) memory \d+ \((\w+)\) row \d+ bit \d+ stuck at [01]")
FIGURE_LINE = re.compile(r"FIGURE (bist_\w+) (\S+)")


def read_run(path):
    slices = {}
    planted = []
    figures = {}
    passed = False
    for line in read_text(path, "simulation log").splitlines():
        line = line.strip()
        if line.startswith(("BENCH FAIL", "ERROR", "FATAL")):
            raise CheckError(f"the run failed: {line}")
        if line == "BENCH PASS":
            passed = True
            continue
        match = SLICE_LINE.fullmatch(line)
        if match:
            number = int(match.group(1))
            if number in slices:
                raise CheckError(f"slice {number} is reported twice")
            fields = match.group(3).split()
            names = fields[0::2]
            if names != MEMORY_NAMES:
                raise CheckError(f"slice {number} reports memories {' '.join(names)}")
            slices[number] = (match.group(2), dict(zip(names, fields[1::2])))
            continue
        if line.startswith("slice "):
            raise CheckError(f"cannot read {line!r}")
        match = PLANTED_LINE.fullmatch(line)
        if match:
            planted.append((int(match.group(1)), match.group(2)))
            continue
        if line.startswith("planted"):
            raise CheckError(f"cannot read {line!r}")
        match = FIGURE_LINE.fullmatch(line)
        if match:
            figures[match.group(1)] = match.group(2)
    if not passed:
        raise CheckError("the bench did not end with BENCH PASS")
    if sorted(slices) != list(range(SLICES)):
        raise CheckError(f"the log reports slices {sorted(slices)}, not 0 to {SLICES - 1}")
    for name in ("bist_all_done", "bist_passing_memories"):
        if name not in figures:
            raise CheckError(f"the log has no FIGURE {name}")
    return slices, planted, figures


def judge(path, fault):
    slices, planted, figures = read_run(path)
    expected = set()
    if fault is not None:
        if planted != [fault]:
            shown = ", ".join(f"slice {number} {name}" for number, name in planted) or "none"
            raise CheckError(f"the log plants faults in {shown}, not in slice {fault[0]} {fault[1]} alone")
        expected = {fault}
    elif planted:
        raise CheckError(f"a fault is planted in slice {planted[0][0]} {planted[0][1]}")

    failing = set()
    for number, (done, fails) in sorted(slices.items()):
        if done != "1":
            raise CheckError(f"slice {number} reads done {done}")
        for name, value in fails.items():
            if value not in ("0", "1"):
                raise CheckError(f"slice {number} {name} reads fail {value}")
            if value == "1":
                failing.add((number, name))
    if figures["bist_all_done"] != "1":
        raise CheckError(f"all done reads {figures['bist_all_done']}")
    passing = SLICES * len(MEMORY_NAMES) - len(failing)
    if figures["bist_passing_memories"] != str(passing):
        raise CheckError(f"FIGURE bist_passing_memories {figures['bist_passing_memories']} against {passing} "
                         "memories without a fail bit")
    extra = sorted(failing - expected)
    if extra:
        raise CheckError(f"{len(extra)} memories fail that hold no planted fault, first slice {extra[0][0]} "
                         f"{extra[0][1]}")
    missing = sorted(expected - failing)
    if missing:
        raise CheckError(f"the planted fault in slice {missing[0][0]} {missing[0][1]} is not reported")
    return passing


def main():
    parser = argparse.ArgumentParser(description="Judge a netlist BIST run from its simulation log.")
    parser.add_argument("log")
    parser.add_argument("--fault", help="SLICE:MEMORY of the planted fault, such as 5:bitmap2")
    parser.add_argument("--exit-status", type=int, default=0, help="exit status of the simulation")
    arguments = parser.parse_args()

    fault = None
    if arguments.fault is not None:
        slice_text, _, name = arguments.fault.partition(":")
        if not slice_text.isdigit() or int(slice_text) >= SLICES or name not in MEMORY_NAMES:
            raise CheckError(f"--fault takes SLICE:MEMORY with a memory among {', '.join(MEMORY_NAMES)}, "
                             f"not {arguments.fault}")
        fault = (int(slice_text), name)
    if arguments.exit_status != 0:
        raise CheckError(f"the simulation ended with exit status {arguments.exit_status}")

    passing = judge(arguments.log, fault)
    total = SLICES * len(MEMORY_NAMES)
    if fault is None:
        print(f"PASS {passing} of {total} memories pass")
    else:
        print(f"PASS the planted fault is reported at slice {fault[0]} {fault[1]} and nowhere else, "
              f"{passing} of {total} memories pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
