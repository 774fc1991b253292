#!/usr/bin/env python3
# Release 1.3 abstract

# The abstract writer obstructs M5 over the whole outline. Open the monitor corridor from the south edge to the
# keep-out's top, and every supply landing over the keep-out with the wide-metal spacing around it, since a router
# reads an obstruction over a pin as a short.

import argparse
import re
import sys

LANDING_SPACING = 0.072


def fail(message):
    sys.exit(f"abstract: {message}")


# Cut rectangles out of a rectangle, keeping the rest as rectangles
def subtract(rects, hole):
    hx0, hy0, hx1, hy1 = hole
    kept = []
    for x0, y0, x1, y1 in rects:
        if hx1 <= x0 or hx0 >= x1 or hy1 <= y0 or hy0 >= y1:
            kept.append((x0, y0, x1, y1))
            continue
        cx0, cy0, cx1, cy1 = max(x0, hx0), max(y0, hy0), min(x1, hx1), min(y1, hy1)
        pieces = [(x0, y0, cx0, y1), (cx1, y0, x1, y1), (cx0, y0, cx1, cy0), (cx0, cy1, cx1, y1)]
        kept += [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
    return kept


# Join rectangles that share a side over its whole length
def merge(rects):
    rects = sorted(set(rects))
    joined = True
    while joined:
        joined = False
        for first in rects:
            for second in rects:
                if first is second:
                    continue
                if first[1] == second[1] and first[3] == second[3] and abs(first[2] - second[0]) < 1e-9:
                    union = (first[0], first[1], second[2], first[3])
                elif first[0] == second[0] and first[2] == second[2] and abs(first[3] - second[1]) < 1e-9:
                    union = (first[0], first[1], first[2], second[3])
                else:
                    continue
                rects = [rect for rect in rects if rect is not first and rect is not second] + [union]
                joined = True
                break
            if joined:
                break
    return rects


def number(value):
    return f"{round(value, 4):g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--corridor", nargs=3, type=float, required=True, help="x0 x1 top in um")
    args = parser.parse_args()
    text = open(args.lef).read()
    x0, x1, top = args.corridor

    # Find the landings: the supply pins' M5 shapes
    landings = []
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", text, re.M | re.S)
        if not pin:
            fail(f"{args.lef} has no pin {net}")
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M5":
                landings.append(tuple(float(value) for value in words[1:5]))
    if not landings:
        fail(f"{args.lef} has no supply landing on M5")

    # Keep the supply pins after the signal pins, where release 1.2's abstract has them. The writer puts a pin that
    # gained shapes first.
    blocks = []
    for net in ("VDD", "VSS"):
        block = re.search(rf"^  PIN {net}\n.*?^  END {net}\n", text, re.M | re.S)
        blocks.append(block.group(0))
        text = text.replace(block.group(0), "")
    if text.count("\n  OBS\n") != 1:
        fail(f"{args.lef} has no single OBS section")
    text = text.replace("\n  OBS\n", "\n" + "".join(blocks) + "  OBS\n")

    # Replace the whole-outline obstruction on M5
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    width, height = size.groups()
    whole = f"    LAYER M5 ;\n     RECT  0 0 {width} {height} ;\n"
    if text.count(whole) != 1:
        fail(f"{args.lef} has no single whole-outline obstruction on M5")
    rects = subtract([(0.0, 0.0, float(width), float(height))], (x0, 0.0, x1, top))
    for lx0, ly0, lx1, ly1 in landings:
        rects = subtract(rects, (lx0 - LANDING_SPACING, ly0 - LANDING_SPACING, lx1 + LANDING_SPACING,
                                 ly1 + LANDING_SPACING))
    rects = merge(rects)
    rects.sort(key=lambda rect: (rect[1], rect[0]))
    body = "".join(f"     RECT  {' '.join(number(value) for value in rect)} ;\n" for rect in rects)
    text = text.replace(whole, "    LAYER M5 ;\n" + body)
    with open(args.lef, "w") as handle:
        handle.write(text)
    print(f"abstract: M5 open over the corridor {x0} to {x1} up to {top} and {len(landings)} landings, "
          f"{len(rects)} obstruction rectangles in {args.lef}")


if __name__ == "__main__":
    main()
