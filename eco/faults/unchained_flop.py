#!/usr/bin/env python3
# Unchained register fault
# Plants a deliberate test bug: one register that the LAST_SYMBOL ECO adds is taken off its scan chain, and the chain
# is closed around it, so every chain still traces from scan_in to scan_out.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "faults"))
import layout_fault  # noqa: E402

DEF = "build/last_symbol/final/gannet_cfr.def"
FLOP = "u_engine.last_valid$_DFFE_PP_"


def main():
    path = layout_fault.built_file(sys.argv[1] if len(sys.argv) > 1 else DEF)
    text = layout_fault.read(path)
    layout = layout_fault.Connectivity(text)
    if FLOP not in layout.masters:
        sys.exit("fault: %s is not in %s" % (FLOP, path))

    # Find the chain net ahead of the register and the scan input that follows it
    ahead = layout.net_of.get((FLOP, "SI"))
    output = layout.net_of.get((FLOP, "QN"))
    after = [(instance, pin) for instance, pin in layout.loads(output) if pin == "SI"]
    if ahead is None or len(after) != 1:
        sys.exit("fault: %s is not stitched between two chain flops" % FLOP)

    # Join the next scan input to the net ahead, and leave the register's own scan input open
    text = layout_fault.apply(text, layout.rewire([(FLOP, "SI")]))
    layout = layout_fault.Connectivity(text)
    text = layout_fault.apply(text, layout.rewire(after, ahead))
    layout_fault.log("took %s off its chain: %s now follows %s directly" % (FLOP, after[0][0], ahead))
    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
