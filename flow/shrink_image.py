"""Shrink a layout picture for the documents by averaging square blocks of pixels."""

import argparse

import matplotlib

matplotlib.use("Agg")
import matplotlib.image as mpimg  # noqa: E402
import numpy as np  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--width", type=int, default=480, help="width to aim at (pixels)")
args = parser.parse_args()

image = mpimg.imread(args.source)
height, width = image.shape[:2]
factor = max(1, round(width / args.width))
rows, columns = height // factor, width // factor
blocks = image[:rows * factor, :columns * factor].reshape(rows, factor, columns, factor, -1)
mpimg.imsave(args.target, np.clip(blocks.mean(axis=(1, 3)), 0, 1))
