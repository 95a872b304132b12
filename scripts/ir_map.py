#!/usr/bin/env python3
"""Drop map of a level from sign-off's IR voltage files, as a small PNG

python3 scripts/ir_map.py --dir build/signoff/LEVEL/ir --volts 0.7 --limit-pct 2.0 --out runs/LEVEL_ir.png

VDD is drawn above and VSS below. Each pixel is the worst drop of the
instance terminals that fall in it, on a scale from white (none) through
yellow to red at the limit; terminals over the limit are black. Pixels with
no terminal are grey.
"""

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy as np


def read_drops(path, volts, rail):
    xs, ys, drops = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts - voltage if rail == "VDD" else voltage)
    if not drops:
        sys.exit(f"ir_map: {path} holds no terminal")
    return np.array(xs), np.array(ys), np.array(drops)


def raster(xs, ys, drops, width, height, pixel):
    columns, rows = int(np.ceil(width / pixel)), int(np.ceil(height / pixel))
    grid = np.full((rows, columns), np.nan)
    cx = np.clip((xs / pixel).astype(int), 0, columns - 1)
    cy = np.clip((ys / pixel).astype(int), 0, rows - 1)
    for x, y, drop in zip(cx, cy, drops):
        if np.isnan(grid[y, x]) or drop > grid[y, x]:
            grid[y, x] = drop
    return grid[::-1]


def colour(grid, limit):
    rgb = np.zeros(grid.shape + (3,), dtype=np.uint8)
    empty = np.isnan(grid)
    share = np.clip(np.nan_to_num(grid) / limit, 0.0, 1.0)
    # white to yellow over the first half of the limit, yellow to red over the second
    rgb[..., 0] = 255
    rgb[..., 1] = np.where(share < 0.5, 255, (255 * (1.0 - share) * 2).astype(int))
    rgb[..., 2] = np.where(share < 0.5, (255 * (1.0 - share * 2)).astype(int), 0)
    rgb[np.nan_to_num(grid) > limit] = 0
    rgb[empty] = 160
    return rgb


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--pixel", type=float, default=1.0, help="pixel size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit = args.volts * args.limit_pct / 100.0
    rails = {}
    for rail in ("VDD", "VSS"):
        path = os.path.join(args.dir, f"{rail}.voltage.csv")
        if not os.path.isfile(path):
            sys.exit(f"ir_map: there is no {path}")
        rails[rail] = read_drops(path, args.volts, rail)
    width = max(float(rails[rail][0].max()) for rail in rails) + args.pixel
    height = max(float(rails[rail][1].max()) for rail in rails) + args.pixel
    pictures = [colour(raster(*rails[rail], width, height, args.pixel), limit) for rail in ("VDD", "VSS")]
    gap = np.full((4, pictures[0].shape[1], 3), 255, dtype=np.uint8)
    write_png(args.out, np.concatenate([pictures[0], gap, pictures[1]]))
    for rail in ("VDD", "VSS"):
        worst = float(rails[rail][2].max())
        print(f"ir_map: {rail} worst {worst * 1000:.2f} mV ({worst / args.volts * 100:.3f}%), limit {limit * 1000:.2f} mV")
    print(f"ir_map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
