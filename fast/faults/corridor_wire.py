#!/usr/bin/env python3
# Corridor wire fault
# Plants a deliberate test bug: one signal net of the grade's layout gets an M5 wire inside the monitor corridor in
# the final DEF.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "faults"))
import layout_fault  # noqa: E402

DEF = "build/fast/final/gannet_cfr.def"
X = 118812
Y0, Y1 = 30000, 31000


def main():
    path = layout_fault.built_file(sys.argv[1] if len(sys.argv) > 1 else DEF)
    text = layout_fault.read(path)

    # Give the first routed signal net a stub on an M5 track in the middle of the corridor
    start, end = layout_fault.section(text, "NETS")
    match = re.compile(r"(\n    - (\S+) .*?\+ ROUTED [^\n]*)", re.S).search(text, start, end)
    if not match:
        sys.exit("fault: no routed net in %s" % path)
    stub = "\n      NEW M5 ( %d %d ) ( * %d )" % (X, Y0, Y1)
    text = text[:match.end()] + stub + text[match.end():]
    layout_fault.log("left an M5 wire of %s at x %.3f um, y %.1f to %.1f um" % (match.group(2), X / 1000, Y0 / 1000,
                                                                             Y1 / 1000))
    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
