#!/usr/bin/env python3
# Corridor wire fault
# Plants a deliberate test bug: one rerouted net keeps an M5 wire inside the monitor corridor in the final DEF.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "faults"))
import layout_fault  # noqa: E402

DEF = "build/monitor_access/final/gannet_cfr.def"
NETS = "build/monitor_access/nets.txt"
X = 118812
Y0, Y1 = 30000, 31000


def main():
    path = layout_fault.built_file(sys.argv[1] if len(sys.argv) > 1 else DEF)
    text = layout_fault.read(path)

    # Give the first net that once crossed the corridor a stub on an M5 track in the middle of it
    names = [line.strip() for line in open(layout_fault.built_file(NETS)) if line.strip()]
    for name in names:
        pattern = re.compile(r"(\n    - %s .*?\+ ROUTED [^\n]*)" % re.escape(name), re.S)
        match = pattern.search(text)
        if match:
            break
    else:
        sys.exit("fault: no routed corridor net in %s" % path)
    stub = "\n      NEW M5 ( %d %d ) ( * %d )" % (X, Y0, Y1)
    text = text[:match.end()] + stub + text[match.end():]
    layout_fault.log("left an M5 wire of %s at x %.3f um, y %.1f to %.1f um" % (name, X / 1000, Y0 / 1000, Y1 / 1000))
    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
