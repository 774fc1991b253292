#!/usr/bin/env python3
# Gannet-CFR floorplan and scan check

import argparse
import math
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_32x46.lef"]
WIDE_MACRO = "fakeram_256x128"
INGRESS = [f"s_axis_tdata[{i}]" for i in range(32)] + ["s_axis_tvalid", "s_axis_tready"]
EGRESS = [f"m_axis_tdata[{i}]" for i in range(32)] + ["m_axis_tvalid", "m_axis_tready"]
WEST = INGRESS + ["sym_strobe", "clk", "rst_n"] + [f"sym_num[{i}]" for i in range(8)]
SOUTH = (["pclk", "presetn", "psel", "penable", "pwrite", "pready", "pslverr", "test_mode", "scan_en"]
         + [f"paddr[{i}]" for i in range(16)] + [f"pwdata[{i}]" for i in range(32)]
         + [f"prdata[{i}]" for i in range(32)] + [f"scan_in[{i}]" for i in range(8)]
         + [f"scan_out[{i}]" for i in range(8)])

failures = []


SLVT_SHARE_MAX = 0.28
UPRIGHT = ("N", "S", "FN", "FS")


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lefs():
    sizes, pins = {}, {}
    for name in LEFS:
        text = (PLATFORM / name).read_text()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE (\S+) BY (\S+)", macro.group(2))
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
                rect = re.search(r"RECT (\S+) (\S+) (\S+) (\S+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[(macro.group(1), pin.group(1))] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes, pins


def transform(point, size, origin, orient):
    x, y = point
    w, h = size
    ox, oy = origin
    table = {"N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
             "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x)}
    dx, dy = table[orient]
    return ox + dx, oy + dy


def footprint(size, origin, orient):
    w, h = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return (origin[0], origin[1], origin[0] + w, origin[1] + h)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}", text, re.S | re.M)
    return match.group(0) if match else ""


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout = {"unit": unit, "die": die, "components": {}, "pins": {}, "rows": [], "blockages": [], "special": [],
              "nets": {}}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
        origin = (float(place.group(1)) / unit, float(place.group(2)) / unit) if place else None
        layout["components"][match.group(1)] = (match.group(2), origin, place.group(3) if place else None)
    for match in re.finditer(r"^\s*- (\S+) \+ NET.*?;", section(text, "PINS"), re.S | re.M):
        body = match.group(0)
        layer = re.search(r"LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", body)
        if layer and place:
            layout["pins"][match.group(1)] = (layer.group(1), float(place.group(1)) / unit,
                                              float(place.group(2)) / unit)
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M):
        x, y, count, step = (float(v) for v in match.groups())
        layout["rows"].append((x / unit, y / unit, (x + count * step) / unit, (y + 0.27 * unit) / unit))
    for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                             section(text, "BLOCKAGES"), re.S):
        rect = tuple(float(v) / unit for v in match.groups()[2:])
        layout["blockages"].append((match.group(2) or "PLACEMENT", rect))
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                             section(text, "SPECIALNETS")):
        layer, width = match.group(1), float(match.group(2)) / unit
        x0, y0 = float(match.group(3)) / unit, float(match.group(4)) / unit
        x1 = x0 if match.group(5) == "*" else float(match.group(5)) / unit
        y1 = y0 if match.group(6) == "*" else float(match.group(6)) / unit
        half = width / 2
        layout["special"].append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half,
                                          max(y0, y1) + half)))
    layout["wires"] = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        connections, _, routing = match.group(2).partition("+ ROUTED")
        layout["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
        for segment in re.split(r"\bNEW\b", routing):
            layer = re.match(r"\s*(M\d)", segment)
            if not layer:
                continue
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / unit, last[1] if y == "*" else float(y) / unit))
            for a, b in zip(points, points[1:] or points):
                layout["wires"].append((layer.group(1), (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]),
                                                         max(a[1], b[1]))))
    return layout


def check_floorplan(layout, settings, sizes, lef_pins, low, high):
    die = layout["die"]
    margin = float(settings["core_margin"][0])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline and utilisation
    check(abs(width / height - 1.2) < 0.001, f"aspect ratio {width / height:.4f} is 1.2")
    unknown = sorted({master for master, _, _ in layout["components"].values() if master not in sizes})
    check(not unknown, f"every cell's master has a size ({len(unknown)} without: {' '.join(unknown[:3])})")
    area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in layout["components"].values()
               if master in sizes and not master.startswith(("FILLER", "DECAP")))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    check(low <= area / core_area <= high, f"utilisation {100 * area / core_area:.1f}% within {100 * low:.0f} "
          f"to {100 * high:.0f}%")

    # Keep-out
    size = float(settings["keepout_size"][0])
    centre = (0.6 * width, 0.4 * height)
    keepout = (centre[0] - size / 2, centre[1] - size / 2, centre[0] + size / 2, centre[1] + size / 2)
    close = lambda rect: all(abs(a - b) < 0.01 for a, b in zip(rect, keepout))
    check(any(kind == "PLACEMENT" and close(rect) for kind, rect in layout["blockages"]),
          "keep-out is a placement blockage of 18 x 18 um at 60% and 40%")
    for layer in ("M1", "M2", "M3", "M4"):
        check(any(kind == layer and close(rect) for kind, rect in layout["blockages"]),
              f"keep-out blocks routing on {layer}")
        inside = [rect for wire_layer, rect in layout["special"] if wire_layer == layer and overlaps(rect, keepout)]
        check(not inside, f"no supply wire on {layer} in the keep-out ({len(inside)} found)")
        inside = [rect for wire_layer, rect in layout["wires"] if wire_layer == layer and overlaps(rect, keepout)]
        check(not inside, f"no signal wire or via on {layer} in the keep-out ({len(inside)} found)")
    check(not any(overlaps(row, keepout) for row in layout["rows"]), "no row in the keep-out")
    placed = {name: (master, footprint(sizes[master], origin, orient), origin, orient)
              for name, (master, origin, orient) in layout["components"].items() if origin and master in sizes}
    inside = [name for name, (_, box, _, _) in placed.items() if overlaps(box, keepout)]
    check(not inside, f"no instance in the keep-out ({len(inside)} found)")

    # Macro orientation, overlap and clearance, with the north row above the keep-out
    macros = {name: item for name, item in placed.items() if item[0].startswith("fakeram")}
    check(len(macros) == 9, f"nine macros placed ({len(macros)} found)")
    row_gap = float(settings["keepout_macro_gap"][0])
    for name, (master, box, origin, orient) in sorted(macros.items()):
        check(orient in UPRIGHT, f"{name} stands upright ({orient})")
        # Shrink by half a database unit, because the shared edge of abutting macros rounds either way in microns
        half = 0.5 / layout["unit"]
        inner = (box[0] + half, box[1] + half, box[2] - half, box[3] - half)
        covered = [other for other, item in sorted(macros.items()) if other != name and overlaps(inner, item[1])]
        covered += ["the keep-out"] if overlaps(inner, keepout) else []
        check(not covered, f"{name} overlaps no other macro or the keep-out ({', '.join(covered) or 'none'})")
        if box[1] >= keepout[3]:
            check(box[1] - keepout[3] >= row_gap, f"{name} ends {box[1] - keepout[3]:.2f} um above the keep-out")
        else:
            check(distance(box, keepout) >= 10.0, f"{name} is {distance(box, keepout):.2f} um from the keep-out")

    # Facing pairs, channels and clock pins at the channel mouth
    wide = {name: item for name, item in macros.items() if item[0] == WIDE_MACRO}
    for name, (master, box, origin, orient) in sorted(wide.items()):
        clock = transform(lef_pins[(master, "clk")], sizes[master], origin, orient)
        data = transform(lef_pins[(master, "rd_out[0]")], sizes[master], origin, orient)
        partner = None
        for other, (_, other_box, _, _) in wide.items():
            if other == name:
                continue
            gap = other_box[0] - box[2] if other_box[0] > box[0] else box[0] - other_box[2]
            if abs(gap - 10.0) < 0.05:
                partner = other_box
        check(partner is not None, f"{name} faces a partner across a 10 um channel")
        if partner is None:
            continue
        channel = (min(box[2], partner[2]), box[1], max(box[0], partner[0]), box[3])
        faces = abs(clock[0] - (box[2] if partner[0] > box[0] else box[0])) < 0.1
        mouth = box[1] if die[3] - box[3] < box[1] - die[1] else box[3]
        at_mouth = abs(clock[1] - mouth) < 3.0
        check(faces and at_mouth and data != clock, f"{name} ({orient}) has its pins toward the channel and "
              f"clk at the mouth")
        overlap = min(channel[2], keepout[2]) - max(channel[0], keepout[0])
        mouth_limit = float(settings["keepout_mouth_overlap"][0])
        check(overlap <= mouth_limit, f"channel beside {name} opens at most {mouth_limit:.1f} um over the keep-out "
              f"({max(overlap, 0.0):.2f} um)")
        cells = [other for other, (_, other_box, _, _) in placed.items()
                 if other not in macros and overlaps(other_box, channel)]
        check(not cells, f"channel beside {name} holds no cells ({len(cells)} found)")
        check(not any(overlaps(row, channel) for row in layout["rows"]), f"channel beside {name} holds no rows")

    # Threshold voltage share
    cells = [master for master, _, _ in layout["components"].values()
             if not master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    check(cells and share <= SLVT_SHARE_MAX, f"SLVT share {100 * share:.1f}% of {len(cells)} cells is at most "
          f"{100 * SLVT_SHARE_MAX:.0f}%")

    # Pin sides and bit order
    pins = layout["pins"]
    def edge(name):
        _, x, y = pins[name]
        return "W" if x < 0.5 else "E" if x > die[2] - 0.5 else "S" if y < 0.5 else "N"
    missing = [name for name in WEST + EGRESS + SOUTH if name not in pins]
    check(not missing, f"every port has a pin ({len(missing)} missing)")
    if not missing:
        for group, side in ((WEST, "W"), (EGRESS, "E"), (SOUTH, "S")):
            wrong = [name for name in group if edge(name) != side]
            check(not wrong, f"{len(group)} pins on the {side} edge ({', '.join(wrong[:4])} elsewhere)")
        heights = [pins[name][2] for name in INGRESS]
        check(all(abs(pins[a][2] - pins[b][2]) < 0.001 for a, b in zip(INGRESS, EGRESS)),
              "egress pins at the heights of the ingress pins")
        check(heights == sorted(heights, reverse=True), "ingress and egress in bit order from the top")

    # Layers
    top_signal = int(settings["signal_layers"][0].split("-")[1][1:])
    check(top_signal <= 7, f"signals routed up to M{top_signal}")
    supply = {name: item[0] for name, item in pins.items() if name in ("VDD", "VSS")}
    check(supply == {"VDD": "M9", "VSS": "M9"}, f"supply pins on M9 ({supply})")


def clock_port(layout, net_of, flop):
    """Clock port that reaches a flop through buffers and clock gates"""
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        connections = layout["nets"].get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            return ports[0]
        drivers = [inst for inst, pin in connections if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            return None
        net = net_of.get((drivers[0], "CLK" if layout["components"][drivers[0]][0].startswith("ICG") else "A"))
    return None


def check_chains(layout, settings, balance=False):
    components = layout["components"]
    loads = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {(inst, pin): net for net, connections in layout["nets"].items() for inst, pin in connections}
    scan_flops = {name for name, (master, _, _) in components.items() if master.startswith("SDF")}
    plain = [name for name, (master, _, _) in components.items() if master.startswith(("DFF", "DHL", "DLL"))]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain)")
    seen = set()
    lengths = {}
    count = int(settings["scan_chains"][0])
    # Follow buffers, including hold buffers that repair put into a chain, to the next SI pin or scan_out
    def reach(net, chain):
        found = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, "SI"))
                elif pin == "A" and inst in components and re.match(r"(BUF|HB|INV)", components[inst][0]):
                    frontier.append(net_of.get((inst, "Y")))
        return found

    for chain in range(count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends = False
        while net is not None:
            found = reach(net, chain)
            if found == [("PIN", f"scan_out[{chain}]")]:
                ends = True
                break
            if len(found) != 1 or found[0][0] in order:
                break
            order.append(found[0][0])
            net = net_of.get((found[0][0], "QN"))
        check(ends and order, f"chain {chain} runs from scan_in to scan_out through {len(order)} flops")
        if order:
            check(settings["synchroniser_first_stage"][0] not in order[-1],
                  f"chain {chain} ends on {order[-1]}, no synchroniser first stage")
        seen.update(order)
        if balance and order:
            lengths.setdefault(clock_port(layout, net_of, order[0]), []).append(len(order))
    if balance:
        for clock, counts in sorted(lengths.items(), key=lambda item: str(item[0])):
            check(clock is not None and max(counts) - min(counts) <= 1,
                  f"{len(counts)} chains on {clock} hold {min(counts)} to {max(counts)} flops, within one")
    check(seen == scan_flops, f"chains hold all {len(scan_flops)} scan flops once ({len(seen)} stitched)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(Path(__file__).with_name("settings.tcl")))
    parser.add_argument("--chains", action="store_true", help="also trace the scan chains")
    parser.add_argument("--balance", action="store_true", help="check that the chains of each clock differ by one flop at most")
    parser.add_argument("--utilisation", nargs=2, type=float, default=(0.50, 0.62))
    args = parser.parse_args()
    print(f"Checking {args.def_file}")
    settings = read_settings(args.settings)
    sizes, lef_pins = read_lefs()
    layout = read_def(args.def_file)
    check_floorplan(layout, settings, sizes, lef_pins, *args.utilisation)
    if args.chains:
        check_chains(layout, settings, args.balance)
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
