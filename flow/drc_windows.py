"""Count the distinct DRC windows that several sign-off runs covered."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--size", type=float, default=10.0, help="window size (um)")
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


if __name__ == "__main__":
    main()
