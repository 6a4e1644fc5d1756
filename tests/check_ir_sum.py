import argparse
import json
import re
import sys
from pathlib import Path

from design_data import CheckError, read_text

LOAD_SCALE = 1.25
LIMIT_PCT = 3.0
DROP_ITEM = re.compile(r"drop/(\w+)")
DROP_TEXT = re.compile(r"(\d+(?:\.\d+)?) % ")


def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}") from error
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise CheckError(f"{path} has no checks")
    return path, report


def rail_drops(run):
    path, report = read_report(run)
    check = report["checks"].get("ir")
    if check is None:
        raise CheckError(f"{path}: the ir check did not run")
    if check.get("status") != "pass":
        raise CheckError(f"{path}: the ir check is {check.get('status')}, not pass")
    drops = {}
    for item in check.get("items", []):
        rail = DROP_ITEM.fullmatch(item.get("name", ""))
        if not rail:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if not value:
            raise CheckError(f"{path}: unread drop of {rail.group(1)}: {item.get('text')}")
        drops[rail.group(1)] = float(value.group(1))
    if not drops:
        raise CheckError(f"{path}: the ir check gives no rail's drop")
    return path, report, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--slice", required=True, help="the slice's sign-off run folder")
    arguments = parser.parse_args()

    top_path, top_report, top = rail_drops(arguments.top)
    slice_path, _, block = rail_drops(arguments.slice)

    # Without a passing levels check the top's run leaves the slices' own current out of its drop,
    # which then reads far too low.
    levels = top_report["checks"].get("levels", {}).get("status")
    if levels != "pass":
        raise CheckError(f"{top_path}: the levels check is {levels or 'not run'}, "
                         "so the slices' own power is left out")
    if set(top) != set(block):
        raise CheckError(f"rails differ: top {', '.join(sorted(top))}, slice {', '.join(sorted(block))}")

    print(f"top {top_report.get('name', '?')} from {top_path}")
    print(f"slice from {slice_path}")
    failures = []
    for rail in sorted(top):
        total = top[rail] + block[rail]
        scaled = LOAD_SCALE * total
        print(f"{rail}: top {top[rail]:.3f}% + slice {block[rail]:.3f}% = {total:.3f}% at full load, "
              f"{scaled:.3f}% at {LOAD_SCALE:g} times full load (limit {LIMIT_PCT:g}%)")
        print(f"FIGURE ir_drop_scaled_{rail.lower()}_pct {scaled:.3f}")
        if scaled > LIMIT_PCT:
            failures.append(f"{rail} drop {scaled:.3f}% at {LOAD_SCALE:g} times full load "
                            f"is above {LIMIT_PCT:g}%")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
