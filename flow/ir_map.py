"""Draw maps of the static drop from the sign-off run's per-terminal voltages."""

import argparse
import csv
import pathlib
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy as np  # noqa: E402


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            sys.exit(f"{path}: header {header} is not {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"{path}:{number}: {len(row)} fields, expected 6")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable number in {row}")
            names.append(row[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        sys.exit(f"{path}: no terminal voltages")
    return names, np.array(xs), np.array(ys), np.array(volts)


def die_size(path):
    units = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                if units is None:
                    sys.exit(f"{path}: DIEAREA before UNITS")
                numbers = [float(field) for field in fields if field.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    sys.exit(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    sys.exit(f"{path}: no DIEAREA")


def draw(args, net, names, xs, ys, volts):
    ground = net.upper().startswith("VSS")
    drop = volts if ground else args.supply - volts
    drop_mv = drop * 1000.0

    # worst bin per grid square
    columns = max(1, int(np.ceil(args.width / args.bin)))
    rows = max(1, int(np.ceil(args.height / args.bin)))
    grid = np.full((rows, columns), np.nan)
    column = np.clip((xs / args.bin).astype(int), 0, columns - 1)
    row = np.clip((ys / args.bin).astype(int), 0, rows - 1)
    order = np.argsort(drop_mv)
    grid[row[order], column[order]] = drop_mv[order]

    worst = int(np.argmax(drop_mv))
    worst_pct = 100.0 * drop[worst] / args.supply

    figure, axes = plt.subplots(figsize=(args.inches * args.width / max(args.width, args.height) + 1.6,
                                         args.inches * args.height / max(args.width, args.height)))
    image = axes.imshow(grid, origin="lower", extent=(0, columns * args.bin, 0, rows * args.bin),
                        cmap="inferno", interpolation="nearest", vmin=0.0, vmax=max(drop_mv[worst], 1e-3))
    # hardened blocks and macros are single terminals: draw them large
    blocks = np.array([name.startswith(args.block_prefix) for name in names]) if args.block_prefix else None
    if blocks is not None and blocks.any():
        axes.scatter(xs[blocks], ys[blocks], c=drop_mv[blocks], cmap="inferno", vmin=0.0,
                     vmax=max(drop_mv[worst], 1e-3), s=90, marker="s", edgecolors="white", linewidths=0.8)
    axes.plot(xs[worst], ys[worst], marker="x", color="cyan", markersize=10, markeredgewidth=2)
    axes.annotate(f"{names[worst]}\n{drop_mv[worst]:.2f} mV ({worst_pct:.2f}%)", (xs[worst], ys[worst]),
                  xytext=(0.03, 0.04), textcoords="axes fraction", color="cyan", fontsize=8,
                  arrowprops={"arrowstyle": "->", "color": "cyan"})
    axes.set_xlim(0, args.width)
    axes.set_ylim(0, args.height)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    rise = "rise" if ground else "drop"
    axes.set_title(f"{args.level} {net} static {rise}, {args.label}", fontsize=9)
    bar = figure.colorbar(image, ax=axes, fraction=0.05)
    bar.set_label(f"worst {rise} in {args.bin:g} um square (mV)")
    figure.tight_layout()
    out = pathlib.Path(args.out) / f"{args.level}_ir_{net.lower()}.png"
    figure.savefig(out, dpi=args.dpi)
    plt.close(figure)
    print(f"{args.level} {net}: worst {drop_mv[worst]:.3f} mV ({worst_pct:.3f}%) at {names[worst]} "
          f"({xs[worst]:.3f}, {ys[worst]:.3f}); {len(volts)} terminals; {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--bin", type=float, default=2.0, help="square size (um)")
    parser.add_argument("--label", default="", help="run and commit shown in the title")
    parser.add_argument("--block-prefix", default="", help="instances drawn as single large terminals")
    parser.add_argument("--inches", type=float, default=7.0)
    parser.add_argument("--dpi", type=int, default=110)
    parser.add_argument("--out", default="doc/images")
    args = parser.parse_args()
    args.width, args.height = die_size(args.def_file)

    for net in args.nets:
        path = pathlib.Path(args.ir_dir) / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"{path}: missing")
        draw(args, net, *read_voltages(path))


if __name__ == "__main__":
    main()
