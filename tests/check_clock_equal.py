import argparse
import sys

from check_clock_tree import parse_table
from design_data import CheckError, read_text

SHOWN = 20


def read_arrivals(path):
    slices, arrivals = parse_table(read_text(path, "arrival table"))
    table = {}
    for arrival in arrivals:
        key = (arrival.clock, arrival.pin)
        if key in table:
            raise CheckError(f"{path} lists {arrival.pin} of clock {arrival.clock} twice")
        table[key] = arrival
    return slices, table


def figures(table, clock):
    late = [arrival.late for (name, _), arrival in table.items() if name == clock and arrival.kind == "flop"]
    if not late:
        return None
    return round(max(late), 1), round(max(late) - min(late), 1), len(late)


def tree(table, clock):
    found = figures(table, clock)
    if found is None:
        return "no flops"
    return f"insertion {found[0]:.1f} ps, skew {found[1]:.1f} ps over {found[2]} flops"


def main():
    parser = argparse.ArgumentParser(
        description="Flat insertion and skew of each clock in two arrival tables, which must be the same to "
                    "0.1 ps over the same registers. Arrivals that differ are listed: wires that a "
                    "metal change reroutes beside a clock wire change its coupling, not its wiring.")
    parser.add_argument("before", metavar="B0_TABLE")
    parser.add_argument("after", metavar="B1_TABLE")
    parser.add_argument("--shown", type=int, default=SHOWN, help="differences listed, the largest first; 0 lists all")
    arguments = parser.parse_args()

    before_slices, before = read_arrivals(arguments.before)
    after_slices, after = read_arrivals(arguments.after)

    failures = []
    if before_slices != after_slices:
        failures.append(f"the slices differ: {' '.join(before_slices)} before, {' '.join(after_slices)} after")
    for clock in sorted({clock for clock, _ in before} | {clock for clock, _ in after}):
        print(f"{clock} before: {tree(before, clock)}")
        print(f"{clock} after: {tree(after, clock)}")
        if figures(before, clock) != figures(after, clock):
            failures.append(f"{clock}: {tree(before, clock)} before, {tree(after, clock)} after")

    gone = sorted(key for key in before if key not in after)
    added = sorted(key for key in after if key not in before)
    changed = []
    for key in before.keys() & after.keys():
        old, new = before[key], after[key]
        if old.kind != new.kind or old.early != new.early or old.late != new.late:
            size = round(max(abs(new.early - old.early), abs(new.late - old.late)), 6)
            changed.append((size, key, old, new))
    changed.sort(key=lambda entry: (-entry[0], entry[1]))

    shown = arguments.shown if arguments.shown > 0 else None
    for size, (clock, pin), old, new in changed[:shown]:
        print(f"  {clock} {pin}: {old.kind} {old.early} {old.late} before, {new.kind} {new.early} {new.late} after")
    for label, keys in (("only before", gone), ("only after", added)):
        for clock, pin in keys[:shown]:
            print(f"  {label}: {clock} {pin}")
    left = sum(len(items[shown:]) for items in (changed, gone, added)) if shown else 0
    if left:
        print(f"  {left} more differences not listed (--shown 0 lists all)")

    print(f"FIGURE clock_arrivals_compared {len(before.keys() & after.keys())}")
    print(f"FIGURE clock_arrivals_differing {len(changed) + len(gone) + len(added)}")
    if changed:
        print(f"note: {len(changed)} register clock pins arrive at other times, at most {changed[0][0]:g} ps apart")
    if gone:
        failures.append(f"{len(gone)} register clock pins of {arguments.before} are missing from {arguments.after}")
    if added:
        failures.append(f"{len(added)} register clock pins of {arguments.after} are missing from {arguments.before}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
