#!/usr/bin/env python3
"""Functional patch from a resynthesized netlist"""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_pin_directions, function_of  # noqa: E402
from simulate import PATTERN_WORDS, Simulator, leaf_source, read_functions  # noqa: E402

WIDTH = 8192
SEED = "gannet-eco"
SCAN_MASTER = "SDFHx1_ASAP7_75t_L"
SKIP_PORTS = re.compile(r"^scan_out\[")
CLOCK_PINS = {"CLK", "clk"}


def log(message):
    print(f"eco-patch: {message}", flush=True)


def endpoints(netlist, directions):
    """Register, clock gate and macro inputs and output ports, each with its net"""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_sequential(name):
            continue
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT" or pin in CLOCK_PINS:
                continue
            if master.startswith(("SDF",)) and pin in ("SE", "SI"):
                continue
            if master.startswith("ICG") and pin == "SE":
                continue
            points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not SKIP_PORTS.match(port):
            points[("PORT", port)] = port
    return points


def port_net(netlist, port):
    """Net that a port sits on in a netlist written with port names as nets"""
    return port


def structure(netlist, directions):
    """Hash of each net's cone by structure, with buffers passed through and registers, ports and macros named"""
    memo = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = hash(("UNDRIVEN", current))
                stack.pop()
                continue
            if driver[0] == "PORT":
                memo[current] = hash(("PORT", driver[1]))
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.cells[name]
            if netlist.is_sequential(name):
                memo[current] = hash(("CELL", name, pin))
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if directions[master][p] != "OUTPUT")
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            family = function_of(master)
            if family in BUFFERS and len(inputs) == 1:
                memo[current] = memo[inputs[0][1]]
            else:
                memo[current] = hash((family, pin, tuple((p, memo[n]) for p, n in inputs)))
            stack.pop()
        return memo[net]
    return visit


BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")


class Patch:
    def __init__(self, old, new, directions, old_values, new_values, full_cones, base=None):
        self.base = base
        self.base_index = {}
        if base is not None:
            self.base_hash = structure(base, directions)
            self.new_hash = structure(new, directions)
            for net, driver in base.driver.items():
                if driver[0] == "PORT" or base.is_sequential(driver[0]):
                    continue
                name, pin = driver
                if name not in old.cells or function_of(old.cells[name][0]) != function_of(base.cells[name][0]):
                    continue
                target = old.cells[name][1].get(pin)
                if target is not None:
                    self.base_index.setdefault(self.base_hash(net), target)
        self.old = old
        self.new = new
        self.mask = 0
        self.directions = directions
        self.old_values = old_values
        self.new_values = new_values
        self.full_cones = full_cones
        self.cells = {}
        self.nets = []
        self.mapped = {}
        self.new_flops = {}
        self.reconnect = []
        self.switch_gates = {}
        self.index = self._index()

    def _index(self):
        """Nets of the old layout by value, preferring nets that a logic gate drives"""
        index = {}
        for net, value in self.old_values.items():
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "PORT":
                rank = 2
            else:
                name, _ = driver
                master = self.old.cells[name][0]
                if name.startswith(("clkbuf", "clkload")) or master.startswith("ICG"):
                    continue
                rank = 1 if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4") else 0
            best = index.get(value)
            if best is None or rank < best[0]:
                index[value] = (rank, net)
        return index

    def new_net(self):
        name = f"eco_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def map_net(self, net, full):
        """Net of the patched layout that carries a net of the new netlist"""
        key = (net, full)
        if key in self.mapped:
            return self.mapped[key]
        driver = self.new.driver.get(net)
        if driver is None:
            raise ValueError(f"new netlist: net {net} has no driver")
        result = None
        if driver[0] == "PORT":
            result = self._port_input(driver[1])
        else:
            name, pin = driver
            master, pins = self.new.cells[name]
            if self.new.is_sequential(name):
                if name in self.old.cells:
                    result = self.old.cells[name][1].get(pin)
                    if result is None:
                        raise ValueError(f"old layout: {name} has no {pin}")
                else:
                    result = self._new_flop(name, pin)
            elif not full and self.new_values[net] in self.index:
                result = self.index[self.new_values[net]][1]
            elif full and self.base is not None and self.new_hash(net) in self.base_index:
                result = self.base_index[self.new_hash(net)]
            else:
                result = self._copy_gate(name, pin, full)
        self.mapped[key] = result
        return result

    def _port_input(self, port):
        value = self.new_values[port]
        if value in self.index:
            return self.index[value][1]
        return port

    def _new_flop(self, name, pin):
        if name not in self.new_flops:
            self.new_flops[name] = {"qn": self.new_net()}
        if pin != "QN":
            raise ValueError(f"new register {name} drives its {pin}, only QN is handled")
        return self.new_flops[name]["qn"]

    def cost(self, net, seen):
        """Gates that copying a net of the new netlist would add"""
        stack = [net]
        count = 0
        while stack:
            current = stack.pop()
            if current in seen or (current, False) in self.mapped:
                continue
            seen.add(current)
            driver = self.new.driver.get(current)
            if driver is None or driver[0] == "PORT":
                continue
            name, _ = driver
            if self.new.is_sequential(name) or self.new_values[current] in self.index:
                continue
            master, pins = self.new.cells[name]
            count += 1
            stack.extend(n for p, n in pins.items() if self.directions[master][p] != "OUTPUT")
        return count

    def cone_nets(self, net):
        """Nets in the fan-in of a net of the new netlist, up to registers and ports"""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.new.driver.get(current)
            if driver is None or driver[0] == "PORT" or self.new.is_sequential(driver[0]):
                continue
            master, pins = self.new.cells[driver[0]]
            stack.extend(n for p, n in pins.items() if self.directions[master][p] != "OUTPUT")
        return seen

    def add_gate(self, master, pins):
        """Output of a switch gate, shared where an equal gate exists already"""
        key = (master, tuple(sorted(pins.items())))
        if key in self.switch_gates:
            return self.switch_gates[key]
        name = f"eco_fix_{len(self.cells)}"
        output = self.new_net()
        self.cells[name] = {"master": master, "pins": dict(pins, Y=output), "from": name}
        self.switch_gates[key] = output
        return output

    def polarity(self, value, net):
        """Net of the patched layout carrying a value, or its complement through an inverter"""
        mask = self.mask
        if value in self.index:
            return self.index[value][1]
        if (~value & mask) in self.index:
            return self.add_gate("INVx1_ASAP7_75t_L", {"A": self.index[~value & mask][1]})
        return self.map_net(net, False)

    def rectify(self, new_net, old_net):
        """Keep the old cone and switch to a small new term where the two differ, if such a term is found"""
        mask = self.mask
        fn = self.new_values[new_net]
        fo = self.old_values[old_net]
        delta = fn ^ fo

        # Candidate selects: nets that cover every differing pattern, alone or ANDed in pairs, cheapest first
        covers = sorted((bin(value).count("1"), net) for net, value in self.new_values.items()
                        if value & delta == delta and value != mask)[:150]
        prices = {net: self.cost(net, set()) for _, net in covers}
        options = [(prices[net], (net,)) for _, net in covers]
        for index, (_, first) in enumerate(covers):
            for _, second in covers[index + 1:]:
                if prices[first] + prices[second] < 12:
                    options.append((prices[first] + prices[second] + 1, (first, second)))
        options.sort(key=lambda option: option[0])

        # Terms: nets of the new cone, cheapest first
        terms = sorted((self.cost(net, set()), net) for net in self.cone_nets(new_net) if net in self.new_values)
        best = None
        for price, nets in options:
            if best is not None and price >= best[0]:
                break
            value = mask
            for net in nets:
                value &= self.new_values[net]
            on = fn & value
            if on == 0:
                best = (price, nets, "clear", None, False)
                continue
            if on == value:
                best = (price, nets, "set", None, False)
                continue
            for term_price, term in terms:
                if best is not None and price + term_price >= best[0]:
                    break
                term_value = self.new_values[term]
                if term_value & value == on:
                    best = (price + term_price, nets, "mux", term, False)
                    break
                if ~term_value & value == on:
                    best = (price + term_price + 1, nets, "mux", term, True)
                    break
        if best is None:
            return None
        total, nets, kind, term, inverted = best
        value = mask
        for net in nets:
            value &= self.new_values[net]
        log(f"switch {kind} on {' & '.join(nets)} (covers {bin(value).count('1')} patterns of which "
            f"{bin(delta).count('1')} differ), term {term}, {total} new gates")

        # Build the select, then the switch
        selects = [self.map_net(net, False) for net in nets]
        select_net = selects[0] if len(selects) == 1 else \
            self.add_gate("AND2x2_ASAP7_75t_L", {"A": selects[0], "B": selects[1]})
        if kind == "set":
            return self.add_gate("OR2x2_ASAP7_75t_L", {"A": old_net, "B": select_net})
        if kind == "clear" or fo & value:
            select_inverse = self.index[~value & mask][1] if (~value & mask) in self.index else \
                self.add_gate("INVx1_ASAP7_75t_L", {"A": select_net})
        if kind == "clear":
            return self.add_gate("AND2x2_ASAP7_75t_L", {"A": old_net, "B": select_inverse})
        term_net = self.map_net(term, False)
        if inverted:
            term_net = self.add_gate("INVx1_ASAP7_75t_L", {"A": term_net})
        if fo & value == 0:
            return self.add_gate("AO21x1_ASAP7_75t_L", {"A1": select_net, "A2": term_net, "B": old_net})
        return self.add_gate("AO22x1_ASAP7_75t_L", {"A1": select_net, "A2": term_net, "B1": select_inverse,
                                                    "B2": old_net})

    def _copy_gate(self, name, out_pin, full):
        copy = f"eco_{name}" if not full else f"eco_full_{name}"
        if copy not in self.cells:
            master, pins = self.new.cells[name]
            connections = {}
            self.cells[copy] = {"master": master, "pins": connections, "from": name}
            for pin, net in pins.items():
                if self.directions[master][pin] == "OUTPUT":
                    connections[pin] = self.new_net()
            for pin, net in pins.items():
                if self.directions[master][pin] != "OUTPUT":
                    connections[pin] = self.map_net(net, full)
        return self.cells[copy]["pins"][out_pin]


def main():
    parser = argparse.ArgumentParser(description="Copy the changed fan-in cones of a new netlist into a layout's netlist.")
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", default=None, help="synthesized netlist that the layout was built from")
    parser.add_argument("--full", default=None, help="file of endpoints whose cones are copied down to registers")
    parser.add_argument("--patterns", default=None, help="JSON list of leaf values that showed a difference")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # Read both netlists and the cells' functions
    directions = read_pin_directions()
    functions = read_functions()
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    log(f"read {len(old.cells)} cells of the layout and {len(new.cells)} of the new netlist")

    # Simulate both from the same values at registers, ports and macros
    patterns = []
    if args.patterns and os.path.exists(args.patterns):
        for entry in json.load(open(args.patterns)):
            patterns.append({tuple(key.split(" ")): value for key, value in entry.items()})
    leaves = leaf_source(SEED, WIDTH, patterns)
    width = WIDTH + 64 * PATTERN_WORDS * len(patterns)
    old_values = Simulator(old, functions, width).run(leaves)
    new_values = Simulator(new, functions, width).run(leaves)
    log(f"simulated {WIDTH} random patterns and {len(patterns)} words around counterexamples "
        f"in {time.time() - start:.0f} s")

    # Find the endpoints that change
    old_points = endpoints(old, directions)
    new_points = endpoints(new, directions)
    full = set()
    if args.full and os.path.exists(args.full):
        for line in open(args.full):
            if line.strip():
                cell, pin = line.split()
                full.add((cell, pin))
    removed = [point for point in old_points if point[0] != "PORT" and point[0] not in new.cells]
    if removed:
        raise SystemExit(f"eco-patch: registers without a successor are not handled: {removed[:5]}")
    changed = []
    for point, net in sorted(new_points.items()):
        if point in full:
            changed.append((point, True))
        elif point not in old_points:
            changed.append((point, False))
        elif old_values.get(old_points[point], 0) != new_values.get(net, 0):
            changed.append((point, False))
    log(f"{len(changed)} endpoints change ({len(full)} copied down to registers)")

    # Copy their cones
    base = Netlist(args.base, directions) if args.base else None
    patch = Patch(old, new, directions, old_values, new_values, full, base)
    patch.mask = (1 << width) - 1
    rectified = 0
    for (cell, pin), whole in changed:
        net = None
        if not whole and cell in old.cells and cell != "PORT":
            net = patch.rectify(new_points[(cell, pin)], old_points[(cell, pin)])
            rectified += net is not None
        if net is None:
            net = patch.map_net(new_points[(cell, pin)], whole)
        if cell == "PORT":
            raise SystemExit(f"eco-patch: output port {pin} changes, which is not handled")
        if cell in old.cells:
            patch.reconnect.append((cell, pin, net))
        else:
            patch.new_flops.setdefault(cell, {"qn": patch.new_net()})["d"] = net
    for name, flop in patch.new_flops.items():
        master, pins = new.cells[name]
        clock_net = pins["CLK"]
        siblings = sorted(cell for cell, pin in new.loads.get(clock_net, []) if cell in old.cells and pin == "CLK")
        if not siblings:
            raise SystemExit(f"eco-patch: new register {name} shares its clock with no old register")
        flop["siblings"] = siblings
        flop["master"] = SCAN_MASTER
        if "d" not in flop:
            raise SystemExit(f"eco-patch: new register {name} has no data input")

    # Sweep the gates that the change leaves without loads
    loads = {net: set(cells) for net, cells in old.loads.items()}
    for cell, pin, net in patch.reconnect:
        loads[old.cells[cell][1][pin]].discard((cell, pin))
    for copy in patch.cells.values():
        for pin, net in copy["pins"].items():
            if net in loads or net in old.driver:
                loads.setdefault(net, set()).add((copy["from"], pin))
    for flop in patch.new_flops.values():
        loads.setdefault(flop["d"], set()).add(("new", "D"))
    dead = set()
    already_dead = {name for name, (master, pins) in old.cells.items() if not old.is_sequential(name) and
                    all(not old.loads.get(net) for pin, net in pins.items() if directions[master][pin] == "OUTPUT")}
    work = list(old.cells)
    while work:
        name = work.pop()
        if name in dead or name in already_dead or old.is_sequential(name):
            continue
        master, pins = old.cells[name]
        outputs = [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
        if any(loads.get(net) for net in outputs):
            continue
        dead.add(name)
        for pin, net in pins.items():
            if directions[master][pin] != "OUTPUT" and net in loads:
                loads[net].discard((name, pin))
                driver = old.driver.get(net)
                if driver and driver[0] != "PORT":
                    work.append(driver[0])
    log(f"{rectified} endpoints keep their old cone behind a switch to a new term")
    log(f"{len(patch.cells)} gates and {len(patch.new_flops)} registers added, {len(dead)} gates removed, "
        f"{len(patch.reconnect)} register pins reconnected")

    # Write the patch for the layout and a netlist of the patched layout
    result = {
        "cells": patch.cells,
        "nets": patch.nets,
        "new_flops": patch.new_flops,
        "reconnect": patch.reconnect,
        "removed": sorted(dead),
        "changed": [f"{cell} {pin}" for (cell, pin), _ in changed],
    }
    json.dump(result, open(os.path.join(args.out, "patch.json"), "w"), indent=1)
    write_tcl(result, os.path.join(args.out, "patch.tcl"))
    write_netlist(old, result, os.path.join(args.out, "patched.v"))
    log(f"wrote {args.out}/patch.json, patch.tcl and patched.v in {time.time() - start:.0f} s")


def tcl_name(name):
    return "{" + name + "}"


def db_name(name):
    """Instance or net name as the database holds names read from Verilog, with bus brackets escaped"""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# Generated by eco/eco_patch.py: the functional patch as database edits\n")
        out.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n")
        out.write("proc eco_master {name} {\n    set master [$::eco_db findMaster $name]\n"
                  "    if {$master eq \"NULL\"} { error \"no master $name\" }\n    return $master\n}\n")
        out.write("proc eco_net {name} {\n    set net [$::eco_block findNet $name]\n"
                  "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $::eco_block $name] }\n    return $net\n}\n")
        out.write("proc eco_inst {name} {\n    set inst [$::eco_block findInst $name]\n"
                  "    if {$inst eq \"NULL\"} { error \"no instance $name\" }\n    return $inst\n}\n")
        out.write("proc eco_connect {inst pin net} {\n    set iterm [$inst findITerm $pin]\n"
                  "    if {$iterm eq \"NULL\"} { error \"[$inst getName] has no pin $pin\" }\n"
                  "    set old [$iterm getNet]\n"
                  "    if {$old ne \"NULL\"} { lappend ::eco_touched [$old getName] }\n"
                  "    $iterm disconnect\n    $iterm connect [eco_net $net]\n    lappend ::eco_touched $net\n}\n")
        out.write("proc eco_remove {name} {\n    set inst [eco_inst $name]\n"
                  "    foreach iterm [$inst getITerms] {\n        set net [$iterm getNet]\n"
                  "        if {$net ne \"NULL\" && ![$net isSpecial]} { lappend ::eco_touched [$net getName] }\n"
                  "    }\n    odb::dbInst_destroy $inst\n}\n")
        out.write("set eco_added {}\nset eco_new_flops {}\nset eco_touched {}\nset eco_siblings {}\n")

        # Remove dead gates
        out.write("\n# Remove the gates that lose every load\n")
        for name in patch["removed"]:
            out.write(f"eco_remove {tcl_name(name)}\n")

        # Add gates and registers
        out.write("\n# Add the copied gates\n")
        for name, cell in patch["cells"].items():
            out.write(f"set inst [odb::dbInst_create $eco_block [eco_master {cell['master']}] {db_name(name)}]\n")
            out.write("lappend eco_added $inst\n")
            for pin, net in cell["pins"].items():
                out.write(f"eco_connect $inst {pin} {tcl_name(net)}\n")
        out.write("\n# Add the new registers as scan flops, clocked and chained later\n")
        for name, flop in patch["new_flops"].items():
            out.write(f"set inst [odb::dbInst_create $eco_block [eco_master {flop['master']}] {db_name(name)}]\n")
            out.write("lappend eco_added $inst\nlappend eco_new_flops $inst\n")
            out.write(f"eco_connect $inst D {tcl_name(flop['d'])}\n")
            out.write(f"eco_connect $inst QN {tcl_name(flop['qn'])}\n")
            siblings = " ".join(tcl_name(name) for name in flop["siblings"])
            out.write(f"dict set eco_siblings {db_name(name)} [list {siblings}]\n")

        # Reconnect changed register inputs
        out.write("\n# Move the changed register inputs to their new cones\n")
        for cell, pin, net in patch["reconnect"]:
            out.write(f"eco_connect [eco_inst {tcl_name(cell)}] {pin} {tcl_name(net)}\n")

        # Drop nets left without pins
        out.write("\n# Drop the nets that the removed gates leave empty\n")
        out.write("foreach net [$eco_block getNets] {\n"
                  "    if {[$net isSpecial]} continue\n"
                  "    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n"
                  "        odb::dbNet_destroy $net\n    }\n}\n")


def connection_list(pins, ref):
    """Pin connections, with the bits of a bus pin joined MSB first"""
    buses = {}
    connections = []
    for pin, net in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = net
        else:
            connections.append(f".{pin}({ref(net)})")
    for pin, bits in buses.items():
        joined = ", ".join(ref(bits[index]) for index in range(max(bits), -1, -1))
        connections.append(f".{pin}({{{joined}}})")
    return ", ".join(connections)


def write_netlist(old, patch, path):
    """Layout netlist with the patch applied, for the equivalence check"""
    removed = set(patch["removed"])
    reconnect = {(cell, pin): net for cell, pin, net in patch["reconnect"]}
    nets = set()

    def escape(name):
        return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else f"\\{name} "

    def ref(net):
        if re.match(r"^[A-Za-z_]\w*\[\d+\]$", net) and net.split("[")[0] in bus_names:
            return net
        return escape(net)

    bus_names = {port.split("[")[0] for port in old.ports if "[" in port}
    lines = []
    for name, (master, pins) in old.cells.items():
        if name in removed:
            continue
        connected = {pin: reconnect.get((name, pin), net) for pin, net in pins.items()}
        nets.update(connected.values())
        lines.append(f"  {master} {escape(name)} ({connection_list(connected, ref)});")
    for name, cell in patch["cells"].items():
        nets.update(cell["pins"].values())
        lines.append(f"  {cell['master']} {escape(name)} ({connection_list(cell['pins'], ref)});")
    for name, flop in patch["new_flops"].items():
        clock = None
        sibling = flop["siblings"][0]
        clock = old.cells[sibling][1]["CLK"]
        nets.update([flop["d"], flop["qn"], clock])
        lines.append(f"  DFFHQNx1_ASAP7_75t_L {escape(name)} (.CLK({ref(clock)}), .D({ref(flop['d'])}), "
                     f".QN({ref(flop['qn'])}));")
    with open(path, "w") as out:
        out.write("// Generated by eco/eco_patch.py: the layout's netlist with the functional patch\n")
        buses = {}
        for port, direction in old.ports.items():
            match = re.match(r"^(\w+)\[(\d+)\]$", port)
            if match:
                entry = buses.setdefault(match.group(1), [direction, 0])
                entry[1] = max(entry[1], int(match.group(2)))
            else:
                buses[port] = [direction, None]
        out.write(f"module gannet_cfr ({', '.join(buses)});\n")
        for name, (direction, high) in buses.items():
            width = f" [{high}:0]" if high is not None else ""
            out.write(f"  {direction}{width} {name};\n")
        for net in sorted(nets):
            if net in old.ports or net.split("[")[0] in buses:
                continue
            out.write(f"  wire {escape(net)};\n")
        out.write("\n".join(lines) + "\nendmodule\n")


if __name__ == "__main__":
    main()
