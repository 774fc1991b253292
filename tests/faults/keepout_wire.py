#!/usr/bin/env python3
# Keep-out wire fault
# Plants a deliberate test bug: one M5 segment over the monitor keep-out of the routed DEF is moved down to M3.

import re
import sys

import layout_fault

DEF = "build/gannet_cfr/final/gannet_cfr.def"
FROM_LAYER = "M5"
TO_LAYER = "M3"


def main():
    path = layout_fault.built_file(DEF)
    text = layout_fault.read(path)

    # Find the keep-out from its routing blockage
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = layout_fault.section(text, "BLOCKAGES")
    match = re.search(r"- LAYER %s RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)" % TO_LAYER, text[start:end])
    if not match:
        sys.exit("fault: no %s blockage in %s" % (TO_LAYER, DEF))
    left, bottom, right, top = (int(value) for value in match.groups())
    layout_fault.log("keep-out from (%g %g) to (%g %g) um" % (left / unit, bottom / unit, right / unit, top / unit))

    # Pick the vertical segment with the longest run inside the keep-out
    start, end = layout_fault.section(text, "NETS")
    best = None
    segment = r"(?:NEW|ROUTED) (%s) \( (\d+) (\d+) \) \( \* (\d+) \)" % FROM_LAYER
    for match in re.finditer(segment, text[start:end]):
        x, y0, y1 = (int(value) for value in match.groups()[1:])
        inside = min(max(y0, y1), top) - max(min(y0, y1), bottom)
        if left < x < right and inside > 0 and (best is None or inside > best[0]):
            best = (inside, match)
    if best is None:
        sys.exit("fault: no %s segment crosses the keep-out" % FROM_LAYER)
    inside, match = best
    at = start + match.start(1)
    text = text[:at] + TO_LAYER + text[at + len(FROM_LAYER):]
    layout_fault.log("moved '%s' to %s, %.2f um of it inside the keep-out" % (match.group(0), TO_LAYER, inside / unit))

    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
