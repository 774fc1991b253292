#!/usr/bin/env python3
# Unbalanced scan chains fault
# Plants a deliberate test bug: the first two flops of chain 0 are moved to the head of chain 1, so both chains still
# trace from scan_in to scan_out and hold every flop once, but differ by four flops.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "faults"))
import layout_fault  # noqa: E402

DEF = "build/fast/final/gannet_cfr.def"


def main():
    path = layout_fault.built_file(sys.argv[1] if len(sys.argv) > 1 else DEF)
    text = layout_fault.read(path)
    layout = layout_fault.Connectivity(text)
    first, second, third = layout_fault.chain_flops(layout, 0)[:3]
    head = layout_fault.chain_flops(layout, 1)[0]
    ahead = layout.net_of[(first, "SI")]
    after_second = layout.net_of[(second, "QN")]
    ahead_head = layout.net_of[(head, "SI")]

    # Close chain 0 around its first two flops, then put them ahead of chain 1's first flop
    text = layout_fault.apply(text, layout.rewire([(third, "SI")], ahead))
    layout = layout_fault.Connectivity(text)
    text = layout_fault.apply(text, layout.rewire([(first, "SI")], ahead_head))
    layout = layout_fault.Connectivity(text)
    text = layout_fault.apply(text, layout.rewire([(head, "SI")], after_second))
    layout_fault.log("moved %s and %s from chain 0 to the head of chain 1" % (first, second))
    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
