#!/usr/bin/env python3
# Broken scan chain fault
# Plants a deliberate test bug: scan chain 3 of the placed DEF is cut open at the scan input of its middle flop.

import layout_fault

DEF = "build/gannet_cfr/6_detail_place.def"
CHAIN = 3


def main():
    path = layout_fault.built_file(DEF)
    text = layout_fault.read(path)
    layout = layout_fault.Connectivity(text)

    # Trace the chain from its scan input
    order = layout_fault.chain_flops(layout, CHAIN)
    layout_fault.log("chain %d runs through %d flops" % (CHAIN, len(order)))

    # Leave the middle flop's scan input unconnected
    flop = order[len(order) // 2]
    cut = layout.net_of[(flop, "SI")]
    text = layout_fault.apply(text, layout.rewire([(flop, "SI")]))
    layout_fault.log("cut %s SI off net %s, flop %d of %d" % (flop, cut, len(order) // 2 + 1, len(order)))

    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
