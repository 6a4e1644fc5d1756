"""Count the distinct DRC windows that several sign-off runs covered, and which windows that hold
the given nets' wiring are still to be drawn."""

import argparse
import pathlib
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        sys.exit(f"{path}: no shapes")

    # the window is where every layer's clipped shapes overlap most: take the median edges
    def median(values):
        values = sorted(values)
        return values[len(values) // 2]

    left = median([box.left for box in boxes])
    right = median([box.right for box in boxes])
    bottom = median([box.bottom for box in boxes])
    top_edge = median([box.top for box in boxes])
    return (left + right) / 2, (bottom + top_edge) / 2


def net_windows(def_path, names, size):
    """Windows that the wiring of the named nets passes through."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    windows = set()
    found = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        if match.group(1) not in names:
            continue
        found.add(match.group(1))
        for path in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            path = re.sub(r"RECT\s*\([^)]*\)", " ", path)
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", path):
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                start = previous or (x, y)
                steps = max(1, int(max(abs(x - start[0]), abs(y - start[1])) / (size / 4)))
                for step in range(steps + 1):
                    px = start[0] + (x - start[0]) * step / steps
                    py = start[1] + (y - start[1]) * step / steps
                    windows.add((int(px // size), int(py // size)))
                previous = (x, y)
    missing = names - found
    if missing:
        sys.exit(f"{def_path}: no net {sorted(missing)[0]}")
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--size", type=float, default=10.0, help="window size (um)")
    parser.add_argument("--def", dest="def_path", help="DEF whose nets' windows must be drawn")
    parser.add_argument("--nets", help="those nets, one a line")
    args = parser.parse_args()

    covered = set()
    for run in args.runs:
        files = sorted(pathlib.Path(run).glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if not files:
            sys.exit(f"{run}: no window GDS")
        windows = set()
        for path in files:
            x, y = window_centre(path)
            windows.add((int(x // args.size), int(y // args.size)))
        new = windows - covered
        covered |= windows
        print(f"{run}: {len(files)} windows, {len(windows)} distinct, {len(new)} new, {len(covered)} in all")
    print(f"FIGURE drc_windows_covered {len(covered)}")
    if args.def_path:
        names = {line.strip() for line in open(args.nets) if line.strip()}
        targets = net_windows(args.def_path, names, args.size)
        left = sorted(targets - covered)
        print(f"windows holding the nets: {len(targets)}, drawn: {len(targets) - len(left)}")
        for x, y in left:
            print(f"  not drawn: x {x * args.size:g} to {(x + 1) * args.size:g} um, y {y * args.size:g} to {(y + 1) * args.size:g} um")
        print(f"FIGURE drc_net_windows {len(targets)}")
        print(f"FIGURE drc_net_windows_not_drawn {len(left)}")
        return 1 if left else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
