#!/usr/bin/env python3
# Overlapping macro fault
# Plants a deliberate test bug: the peak list macro of the placed DEF is moved onto its nearest macro, still upright.

import math
import re
import sys
from pathlib import Path

import layout_fault

DEF = "build/gannet_cfr/6_detail_place.def"
MACRO = "u_engine.u_peak_finder.u_list.u_memory.u_macro"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
UPRIGHT = ("N", "S", "FN", "FS")


def size(master):
    text = (PLATFORM / (master + ".lef")).read_text()
    match = re.search(r"SIZE (\S+) BY (\S+)", text)
    if not match:
        sys.exit("fault: no size for %s" % master)
    return float(match.group(1)), float(match.group(2))


def distance(a, b):
    return math.hypot(max(a[0] - b[2], b[0] - a[2], 0.0), max(a[1] - b[3], b[1] - a[3], 0.0))


def main():
    path = layout_fault.built_file(DEF)
    text = layout_fault.read(path)
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Find the macros and their footprints
    start, end = layout_fault.section(text, "COMPONENTS")
    pattern = r"^\s*- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)"
    macros = {}
    for match in re.finditer(pattern, text[start:end], re.M):
        name, master, x, y, orient = match.groups()
        if orient not in UPRIGHT:
            sys.exit("fault: %s is not upright (%s)" % (name, orient))
        width, height = (round(value * unit) for value in size(master))
        macros[name] = (int(x), int(y), int(x) + width, int(y) + height, start + match.start(3), start + match.end(4))
    if MACRO not in macros:
        sys.exit("fault: %s is not placed in %s" % (MACRO, DEF))
    layout_fault.log("%d macros placed" % len(macros))

    # Pick the nearest other macro
    box = macros[MACRO]
    neighbour = min((name for name in macros if name != MACRO), key=lambda name: distance(box, macros[name]))
    other = macros[neighbour]
    layout_fault.log("nearest to %s is %s, %.2f um away" % (MACRO, neighbour, distance(box, other) / unit))

    # Move the macro the least distance that puts it wholly on the neighbour
    width, height = box[2] - box[0], box[3] - box[1]
    if width > other[2] - other[0] or height > other[3] - other[1]:
        sys.exit("fault: %s does not fit on %s" % (MACRO, neighbour))
    x = min(max(box[0], other[0]), other[2] - width)
    y = min(max(box[1], other[1]), other[3] - height)
    text = text[:box[4]] + "%d %d" % (x, y) + text[box[5]:]
    layout_fault.log("moved %s from (%g %g) to (%g %g) um, on %s, orientation kept" % (
        MACRO, box[0] / unit, box[1] / unit, x / unit, y / unit, neighbour))

    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
