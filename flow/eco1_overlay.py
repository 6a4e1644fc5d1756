"""Mark the ECO's cells on the window pictures that flow/eco1_image.tcl saved."""

import argparse
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.image as mpimg  # noqa: E402
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("listing")
parser.add_argument("--label", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

windows = {}
cells = {}
for line in Path(args.listing).read_text().splitlines():
    fields = line.split("\t")
    if fields[0] == "window":
        windows[fields[1]] = [float(value) for value in fields[2:7]]
    elif fields[0] == "cell":
        cells.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])

for index, (left, bottom, right, top, resolution) in windows.items():
    image = mpimg.imread(Path(args.listing).with_name(f"8_final_eco{index}.png"))
    figure, axes = plt.subplots(figsize=(4, 4 * (top - bottom) / (right - left) + 0.5), dpi=90)
    axes.imshow(image, extent=(left, right, bottom, top))
    # on the whole die a cell is too small to see, so it gets a ring
    for x0, y0, x1, y1 in cells.get(index, []):
        if index == "0":
            axes.plot((x0 + x1) / 2, (y0 + y1) / 2, "o", markersize=6, markerfacecolor="none", markeredgecolor="red")
        else:
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="red", linewidth=1.2))
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"tpe_top_eco1, {len(cells.get(index, []))} ECO cells marked in red ({args.label})", fontsize=9)
    figure.tight_layout()
    figure.savefig(Path(args.out) / ("tpe_top_eco1_die.png" if index == "0" else "tpe_top_eco1_window.png"))
    plt.close(figure)
