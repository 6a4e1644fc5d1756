"""Mark the spare clusters, and for a metal-only change the used spares and changed nets, on a
picture of the whole die that flow/spare_image.tcl saved."""

import argparse
import json
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.image as mpimg  # noqa: E402
import matplotlib.pyplot as plt  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("image")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--spares", required=True, help="the spare stage's manifest")
parser.add_argument("--patch", help="the mapped patch's summary, for a metal-only change")
parser.add_argument("--level", required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
manifest = json.load(open(args.spares))

image = mpimg.imread(args.image)
width, height = die[2] - die[0], die[3] - die[1]
figure, axes = plt.subplots(figsize=(6, 6 * height / width + 0.6), dpi=110)
axes.imshow(image, extent=(die[0], die[2], die[1], die[3]))

# clusters, by the domains of their flops
for cluster in manifest["clusters"]:
    both = len(cluster["domains"]) > 1
    axes.plot(cluster["x_um"], cluster["y_um"], "s", markersize=7, markerfacecolor="none",
              markeredgecolor="magenta" if both else "cyan", markeredgewidth=1.4)
title = f"{args.level}, {len(manifest['clusters'])} spare clusters (cyan core, magenta core and fabric)"

if args.patch:
    patch = json.load(open(args.patch))
    used = set(patch["spares_used"])
    places = {cell["name"]: cell for cell in manifest["cells"]}
    for name in used:
        axes.plot(places[name]["x_um"], places[name]["y_um"], "o", markersize=4, color="red")
    # changed nets, drawn from their wiring in the DEF
    nets_section = text[text.index("\nNETS "):text.index("END NETS")]
    for name in patch["nets_changed"]:
        match = re.search(r"^\s*- " + re.escape(name) + r"\b(.*?);\s*$", nets_section, re.M | re.S)
        if not match:
            continue
        for segment in re.findall(r"\(\s*(\d+)\s+(\d+)[^)]*\)\s*\(\s*(\d+|\*)\s+(\d+|\*)", match.group(1)):
            x0, y0 = int(segment[0]) / units, int(segment[1]) / units
            x1 = x0 if segment[2] == "*" else int(segment[2]) / units
            y1 = y0 if segment[3] == "*" else int(segment[3]) / units
            axes.plot([x0, x1], [y0, y1], color="yellow", linewidth=1.0)
    title = f"{args.level}, {len(used)} used spares (red) and {len(patch['nets_changed'])} changed nets (yellow)"

axes.set_xlabel("x (um)")
axes.set_ylabel("y (um)")
axes.set_title(f"{title}\n{args.label}", fontsize=8)
figure.tight_layout()
figure.savefig(args.out)
