#!/usr/bin/env python3
# Unreset register fault
# Plants a deliberate test bug: the register behind m_axis_tvalid in the placed DEF loses its reset, and keeps its data path.

import re
import sys

import layout_fault

DEF = "build/gannet_cfr/6_detail_place.def"
OUTPUT = "m_axis_tvalid"
SYNCHRONISER = re.compile(r"^u_reset_\w+\.stage2\b")
FLOP = re.compile(r"^(SDF|DFF)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
GATES = {
    "INV": lambda values: invert(values[0]),
    "BUF": lambda values: values[0],
    "HB": lambda values: values[0],
    "AND": lambda values: all_of(values),
    "NAND": lambda values: invert(all_of(values)),
    "OR": lambda values: any_of(values),
    "NOR": lambda values: invert(any_of(values)),
}


def invert(value):
    return None if value is None else 1 - value


def all_of(values):
    return 0 if 0 in values else None if None in values else 1


def any_of(values):
    return 1 if 1 in values else None if None in values else 0


def level(layout, net, in_reset, depth=0):
    """Logic level of a net with test_mode low and the reset synchronisers in or out of reset, or None if unknown."""
    if ("PIN", "test_mode") in layout.pins.get(net, []):
        return 0
    driver = layout.driver(net)
    if driver is None or depth > 8:
        return None
    instance, pin = driver
    master = layout.masters[instance]
    if SYNCHRONISER.match(instance) and FLOP.match(master):
        return int(in_reset) if pin == "QN" else int(not in_reset)
    if master.startswith("TIELO"):
        return 0
    if master.startswith("TIEHI"):
        return 1
    kind = re.match(r"^(INV|BUF|HB|NAND|AND|NOR|OR)\d?x", master)
    if not kind:
        return None
    inputs = [net for pin, net in sorted(layout.inputs(instance).items())]
    return GATES[kind.group(1)]([level(layout, net, in_reset, depth + 1) for net in inputs])


def pass_back(layout, net, alone=False):
    """Driver of a net through buffers and inverters, which may have to drive nothing else."""
    while True:
        if alone and len(layout.loads(net)) != 1:
            sys.exit("fault: %s has more than one load" % net)
        if layout.driver(net) is None:
            sys.exit("fault: %s has no single driver" % net)
        instance, pin = layout.driver(net)
        if not PASS_THROUGH.match(layout.masters[instance]):
            return instance, pin
        net = layout.inputs(instance)["A"]


def main():
    path = layout_fault.built_file(DEF)
    text = layout_fault.read(path)
    layout = layout_fault.Connectivity(text)

    # Find the register behind the output
    register, _ = pass_back(layout, layout.net_of[("PIN", OUTPUT)])
    if not FLOP.match(layout.masters[register]):
        sys.exit("fault: %s is driven by %s, not by a register" % (OUTPUT, register))
    layout_fault.log("%s comes from %s" % (OUTPUT, register))

    # Find the gate in front of its D pin, which must feed this register alone
    gate, _ = pass_back(layout, layout.net_of[(register, "D")], alone=True)
    layout_fault.log("D of %s comes from %s (%s)" % (register, gate, layout.masters[gate]))

    # Find the gate's reset pins and the level they hold out of reset
    reset_pins = {}
    for pin, net in sorted(layout.inputs(gate).items()):
        idle, active = level(layout, net, False), level(layout, net, True)
        if idle is not None and active is not None and idle != active:
            reset_pins[pin] = idle
    if not reset_pins or len(reset_pins) == len(layout.inputs(gate)) or len(set(reset_pins.values())) != 1:
        sys.exit("fault: no separate reset pins at one level on %s (%s)" % (gate, reset_pins))
    idle = set(reset_pins.values()).pop()

    # Tie the reset pins to a constant net at that level
    tie = "TIELO" if idle == 0 else "TIEHI"
    nets = sorted(net for net in layout.pins if any(layout.masters.get(instance, "").startswith(tie)
                                                   for instance, _ in layout.pins[net]))
    if not nets:
        sys.exit("fault: no %s net in %s" % (tie, DEF))
    text = layout_fault.apply(text, layout.rewire([(gate, pin) for pin in sorted(reset_pins)], nets[0]))
    layout_fault.log("tied %s of %s to %s net %s, so the reset never reaches %s" % (
        ", ".join(sorted(reset_pins)), gate, tie, nets[0], register))

    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
