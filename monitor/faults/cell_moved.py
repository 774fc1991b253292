#!/usr/bin/env python3
# Moved cell fault
# Plants a deliberate test bug: a cell under the monitor corridor is moved by one site in the final DEF, as a
# reroute that legalized its neighbours would.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "faults"))
import layout_fault  # noqa: E402

DEF = "build/monitor_access/final/gannet_cfr.def"
X0, X1, TOP = 117804, 119820, 55800
SITE = 54


def main():
    path = layout_fault.built_file(sys.argv[1] if len(sys.argv) > 1 else DEF)
    text = layout_fault.read(path)

    # Move the first logic cell placed under the corridor one site east
    pattern = re.compile(r"(\n    - (\S+) (\S+) \+ PLACED \( )(\d+) (\d+)( \) \S+)")
    for match in pattern.finditer(text):
        x, y = int(match.group(4)), int(match.group(5))
        if X0 <= x <= X1 and y < TOP and not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(3)):
            break
    else:
        sys.exit("fault: no placed cell under the corridor in %s" % path)
    moved = "%s%d %d%s" % (match.group(1), x + SITE, y, match.group(6))
    text = text[:match.start()] + moved + text[match.end():]
    layout_fault.log("moved %s (%s) from x %.3f to %.3f um" % (match.group(2), match.group(3), x / 1000, (x + SITE) / 1000))
    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
