#!/usr/bin/env python3
# Swapped clock buffer fault
# Plants a deliberate test bug: one leaf buffer of the clk tree is swapped to RVT in the final DEF, which moves the
# insertion delay that the views publish.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "faults"))
import layout_fault  # noqa: E402

DEF = "build/low_power/final/gannet_cfr.def"
BUFFER = "clkbuf_leaf_0_clk"


def main():
    path = layout_fault.built_file(sys.argv[1] if len(sys.argv) > 1 else DEF)
    text = layout_fault.read(path)
    pattern = re.compile(r"(- %s )(\w+)_ASAP7_75t_L( )" % re.escape(BUFFER))
    match = pattern.search(text)
    if not match:
        sys.exit("fault: no LVT cell %s in %s" % (BUFFER, path))
    text = pattern.sub(r"\1\2_ASAP7_75t_R\3", text, count=1)
    layout_fault.log("swapped %s from %s_ASAP7_75t_L to RVT" % (BUFFER, match.group(2)))
    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
