#!/usr/bin/env python3
# Rotated macro fault
# Plants a deliberate test bug: one pulse table macro of the placed DEF is turned by 90 degrees.

import re
import sys

import layout_fault

DEF = "build/gannet_cfr/6_detail_place.def"
MACRO = "u_pulse_tables.u_table0.u_macro"
TURNED = {"N": "W", "W": "S", "S": "E", "E": "N", "FN": "FE", "FE": "FS", "FS": "FW", "FW": "FN"}


def main():
    path = layout_fault.built_file(DEF)
    text = layout_fault.read(path)

    # Turn the macro about its origin
    pattern = r"^(\s*- %s \S+ \+ (?:FIXED|PLACED) \( \S+ \S+ \) )(\w+)" % re.escape(MACRO)
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit("fault: %s is not placed in %s" % (MACRO, DEF))
    orient = match.group(2)
    text = text[:match.start(2)] + TURNED[orient] + text[match.end(2):]
    layout_fault.log("turned %s from %s to %s" % (MACRO, orient, TURNED[orient]))

    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
