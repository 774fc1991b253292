#!/usr/bin/env python3
# Vt flavour map of a layout

import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import read_def, read_lefs  # noqa: E402

COLOURS = {"SL": (230, 60, 40), "L": (240, 200, 40), "R": (60, 120, 230)}
MACRO = (90, 90, 90)
BACKGROUND = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--pixels-per-um", type=float, default=3.0)
    args = parser.parse_args()

    # Read the placed cells and their sizes
    print(f"vt-picture: reading {args.def_file}", flush=True)
    sizes, _ = read_lefs()
    layout = read_def(args.def_file)
    scale = args.pixels_per_um
    width = int(layout["die"][2] * scale) + 1
    height = int(layout["die"][3] * scale) + 1

    # Give each pixel the colour of the flavour with the most cell area on it, and macros their own
    area = [[{} for _ in range(width)] for _ in range(height)]
    pixels = [[BACKGROUND] * width for _ in range(height)]
    counts = {}
    for master, origin, orient in layout["components"].values():
        if origin is None or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in sizes:
            sys.exit(f"vt-picture: no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(origin[0] * scale), int(origin[1] * scale)
        x1, y1 = int((origin[0] + w) * scale), int((origin[1] + h) * scale)
        flavour = master.rsplit("_", 1)[-1]
        if master.startswith("fakeram"):
            for y in range(y0, min(y1 + 1, height)):
                for x in range(x0, min(x1 + 1, width)):
                    pixels[y][x] = MACRO
            continue
        if flavour not in COLOURS:
            sys.exit(f"vt-picture: {master} has no Vt flavour")
        counts[flavour] = counts.get(flavour, 0) + 1
        share = w * h
        for y in range(y0, min(y1 + 1, height)):
            for x in range(x0, min(x1 + 1, width)):
                area[y][x][flavour] = area[y][x].get(flavour, 0.0) + share
    for y in range(height):
        for x in range(width):
            if area[y][x]:
                pixels[y][x] = COLOURS[max(area[y][x], key=area[y][x].get)]

    # Write the map upside down into image rows, then convert it
    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        for row in reversed(pixels):
            handle.write(bytes(value for pixel in row for value in pixel))
        ppm = handle.name
    subprocess.run(["convert", ppm, "-strip", args.png], check=True)
    os.unlink(ppm)
    print(f"vt-picture: {counts} cells drawn into {args.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
