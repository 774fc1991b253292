#!/usr/bin/env python3
"""Cell area of a gate-level netlist by unit, by register group and by cell class.

Registers, clock gates and macros belong to the unit in their instance name. Every other cell is charged to the
registers, macros and outputs that its output reaches through logic alone, split evenly among their units and
register groups: a cell in a multiplier's cone belongs to the register that holds the product. Cells that reach
only outputs are charged to "ports". Sizes come from the kit's LEF views.

    unit_area.py NETLIST.v [--out DIR] [--core-area UM2]

writes units.tsv, groups.tsv, classes.tsv and registers.tsv to DIR and prints the unit table.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_32x46.lef"]

# Cell classes by master, first match wins
CLASSES = [
    ("flops", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("adder cells (FA, HA, MAJ, XOR, XNOR)", r"^(FA|HA|MAJ|XOR|XNOR)"),
    ("AND-OR selects (AO, OA, AOI, OAI)", r"^(AO|OA)"),
    ("buffers and inverters", r"^(BUF|INV|HB|CKINV)"),
    ("other gates", r"^(AND|OR|NAND|NOR|A2O1A1|O2A1O1|XNOR|TIE)"),
    ("macros", r"^fakeram"),
    ("fill, taps and decaps", r"^(FILL|TAP|DECAP)"),
]


def read_lefs():
    sizes, outputs = {}, collections.defaultdict(set)
    for name in LEFS:
        text = (PLATFORM / name).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            master, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[master] = float(size.group(1)) * float(size.group(2))
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[master].add(pin.group(1))
    return sizes, outputs


def cell_class(master):
    for name, pattern in CLASSES:
        if re.match(pattern, master):
            return name
    return "other gates"


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                for index, part in enumerate(reversed(net.strip("{} ").split(","))):
                    connections[f"{pin}[{index}]"] = part.strip()
            else:
                connections[pin] = net
        cells[name.lstrip("\\")] = (master, connections)
    ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", body, re.M)
    return cells, ports, assigns


def owner(name):
    """Unit and register group of a register, clock gate or macro instance."""
    path = re.sub(r"\$.*$", "", name)
    path = re.sub(r"\[\d+\]", "", path)
    parts = path.split(".")
    # Cells that the layout added carry a prefix or suffix on the owner's name; keep the hierarchy only
    unit = ".".join(p for p in parts[:-1][:3]) or "top"
    return unit, path


def attribute(cells, ports, assigns, sizes, outputs):
    sequential = {n for n, (m, _) in cells.items() if re.match(r"^(DFF|SDF|ICG|fakeram|DLL|DHL)", m)}
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if not net:
                continue
            if re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ()):
                drivers[net] = name
            elif name in sequential and pin.lower() == "clk":
                loads[net].append("<clock>")
            else:
                loads[net].append(name)
    alias = collections.defaultdict(list)
    for left, right in assigns:
        alias[right].append(left)

    def net_loads(net, seen=None):
        found = list(loads.get(net, []))
        if net in ports:
            found.append("<port>")
        for other in alias.get(net, []):
            found.extend(net_loads(other))
        return found

    fanout = {}
    for name, (master, connections) in cells.items():
        if name in sequential:
            continue
        out = []
        for pin, net in connections.items():
            if net and re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ()):
                out.extend(net_loads(net))
        fanout[name] = out

    memo = {}
    sys.setrecursionlimit(100000)

    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        stack = [(name, iter(fanout.get(name, [])))]
        # Iterative depth-first walk, each logic cell's set of reached sinks memoised
        order = []
        visiting = {name}
        while stack:
            node, children = stack[-1]
            advanced = False
            for child in children:
                if child in ("<port>", "<clock>") or child in sequential:
                    continue
                if child not in memo and child not in visiting:
                    visiting.add(child)
                    stack.append((child, iter(fanout.get(child, []))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            sinks = set()
            for child in fanout.get(node, []):
                if child == "<port>":
                    sinks.add(("ports", "ports"))
                elif child == "<clock>":
                    sinks.add(("clock tree", "clock tree"))
                elif child in sequential:
                    sinks.add(owner(child))
                else:
                    sinks |= memo.get(child, frozenset())
            memo[node] = frozenset(sinks)
            visiting.discard(node)
        return memo[name]

    rows = []
    for name, (master, _) in cells.items():
        area = sizes.get(master)
        if area is None:
            raise SystemExit(f"unit_area: no size for master {master} of {name}")
        if name in sequential:
            rows.append((master, area, [owner(name)]))
        else:
            sinks = reach(name) or {("unread", "unread")}
            rows.append((master, area, sorted(sinks)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", default=None)
    parser.add_argument("--core-area", type=float, default=None)
    parser.add_argument("--skip", default=r"^(FILL|TAP|DECAP)", help="masters left out of the figures")
    args = parser.parse_args()
    sizes, outputs = read_lefs()
    cells, ports, assigns = read_netlist(args.netlist)
    if not cells:
        raise SystemExit("unit_area: no cells read")
    cells = {n: c for n, c in cells.items() if not re.match(args.skip, c[0])}
    rows = attribute(cells, ports, assigns, sizes, outputs)

    unit_area = collections.defaultdict(lambda: collections.Counter())
    group_area = collections.Counter()
    class_area = collections.Counter()
    registers = collections.Counter()
    total = macros = 0.0
    for master, area, sinks in rows:
        kind = cell_class(master)
        class_area[kind] += area
        total += area
        if kind == "macros":
            macros += area
        share = area / len(sinks)
        for unit, group in sinks:
            unit_area[unit][kind] += share
            group_area[(unit, group)] += share
        if kind == "flops":
            registers[sinks[0]] += 1

    kinds = [name for name, _ in CLASSES if name not in ("macros", "fill, taps and decaps")]
    lines = ["unit\tcells_um2\t" + "\t".join(kinds)]
    for unit, counter in sorted(unit_area.items(), key=lambda item: -sum(v for k, v in item[1].items()
                                                                      if k != "macros")):
        logic = sum(v for k, v in counter.items() if k != "macros")
        lines.append(f"{unit}\t{logic:.1f}\t" + "\t".join(f"{counter[k]:.1f}" for k in kinds))
    logic_total = total - macros
    lines.append(f"total\t{logic_total:.1f}\t" + "\t".join(f"{class_area[k]:.1f}" for k in kinds))
    units_text = "\n".join(lines) + "\n"
    groups_text = "unit\tregister group\tcells_um2\n" + "".join(
        f"{u}\t{g}\t{a:.1f}\n" for (u, g), a in group_area.most_common())
    classes_text = "class\tum2\n" + "".join(f"{k}\t{v:.1f}\n" for k, v in class_area.most_common())
    registers_text = "unit\tregister group\tflops\n" + "".join(
        f"{u}\t{g}\t{n}\n" for (u, g), n in registers.most_common())
    print(units_text, end="")
    print(f"standard cells {logic_total:.1f} um2, macros {macros:.1f} um2, cells {len(rows)}")
    if args.core_area:
        print(f"utilisation {100 * total / args.core_area:.1f}% of {args.core_area:.1f} um2")
    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "units.tsv").write_text(units_text)
        (out / "groups.tsv").write_text(groups_text)
        (out / "classes.tsv").write_text(classes_text)
        (out / "registers.tsv").write_text(registers_text)


if __name__ == "__main__":
    main()
