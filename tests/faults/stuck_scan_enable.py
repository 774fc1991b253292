#!/usr/bin/env python3
# Stuck scan enable fault
# Plants a deliberate test bug: the middle flop of scan chain 3 in the placed DEF has its SE pin tied low, with its
# SI and QN wiring left in place.

import sys

import layout_fault

DEF = "build/gannet_cfr/6_detail_place.def"
CHAIN = 3


def main():
    path = layout_fault.built_file(DEF)
    text = layout_fault.read(path)
    layout = layout_fault.Connectivity(text)

    # Pick the middle flop of the chain
    flops = layout_fault.chain_flops(layout, CHAIN)
    flop = flops[len(flops) // 2]
    enable = layout.net_of.get((flop, "SE"))
    if enable is None:
        sys.exit("fault: %s has no SE connection" % flop)
    layout_fault.log("chain %d runs through %d flops, flop %d is %s (%s), SE on %s" % (
        CHAIN, len(flops), len(flops) // 2 + 1, flop, layout.masters[flop], enable))

    # Move its SE pin onto a tie-low net
    nets = sorted(net for net in layout.pins if any(layout.masters.get(instance, "").startswith("TIELO")
                                                   for instance, _ in layout.pins[net]))
    if not nets:
        sys.exit("fault: no TIELO net in %s" % DEF)
    text = layout_fault.apply(text, layout.rewire([(flop, "SE")], nets[0]))
    layout_fault.log("tied SE of %s to TIELO net %s, so it captures D in every shift cycle" % (flop, nets[0]))

    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
