#!/usr/bin/env python3
"""Power and slack of the layouts of a leakage recovery"""

import argparse
import collections
import json
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netlist import Netlist, read_pin_directions  # noqa: E402

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SLACK_HEADER = ["instance", "master", "flavour", "clock_tree", "slack_ps", "leakage_w"]
FLAVOURS = ["LVT", "SLVT", "RVT"]
SUFFIX_FLAVOUR = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SRAM = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE")
KINDS = ["register", "clock tree", "port buffer", "scan enable", "logic"]
UNITS = ["u_engine", "u_egress", "u_regfile", "u_pulse_tables", "u_ingress", "u_framer", "u_apb_slave",
         "u_symbol_buffers", "reset synchronisers"]
UNATTRIBUTED = "unattributed"
WALK_LIMIT = 2000
ROOM_THRESHOLDS_PS = [25, 50, 100, 150, 200]
RELATIVE_TOLERANCE = 1e-3

# Checks of the layout flow's timer, with their slack bins in ps
SETUP_EDGES = [0, 25, 50, 100, 150, 200, 300, 500]
HOLD_EDGES = [0, 10, 20, 50, 100, 200]
CHECKS = [
    ("func_SS_max", "Functional setup at SS", SETUP_EDGES),
    ("shift_SS_max", "Scan shift setup at SS", SETUP_EDGES),
    ("func_FF_min", "Functional hold at FF", HOLD_EDGES),
    ("shift_FF_min", "Scan shift hold at FF", HOLD_EDGES),
]


class ReportError(Exception):
    pass


class Cell:
    __slots__ = ("name", "master", "kind", "flavour", "unit", "internal", "switching", "leakage", "total",
                 "clock_tree", "slack", "leakage_ss")

    def __init__(self, name, master, internal, switching, leakage, total):
        self.name = name
        self.master = master
        self.internal = internal
        self.switching = switching
        self.leakage = leakage
        self.total = total
        self.kind = None
        self.flavour = None
        self.unit = None
        self.clock_tree = False
        self.slack = {}
        self.leakage_ss = None


class Layout:
    def __init__(self, label, paths):
        self.label = label
        self.paths = paths
        self.figures = {}
        self.top = ""
        self.cells = {}
        self.physical = 0
        self.physical_power = 0.0
        self.timed = set()
        self.netlist = None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not a finite number")
    return value


def read_rows(path, header):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise ReportError(f"{path}:1: header is {' '.join(first)!r}, expected {' '.join(header)!r}")
        for line_number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise ReportError(f"{path}:{line_number}: last line has no end, so the file looks truncated")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[0]:
                raise ReportError(f"{path}:{line_number}: cannot parse {line.rstrip()!r}, "
                                  f"expected {len(header)} tab-separated fields")
            yield f"{path}:{line_number}", fields


def flavour_of(master, where):
    match = FLAVOUR_SUFFIX.search(master)
    if not match:
        raise ReportError(f"{where}: cannot tell the threshold flavour of master {master}")
    return SUFFIX_FLAVOUR[match.group(1)]


def relative(path):
    full = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return full[len(here):] if full.startswith(here) else full


def lower(text):
    return text[:1].lower() + text[1:]


def unit_of_name(name):
    top = name.split(".", 1)[0]
    return "reset synchronisers" if top.startswith("u_reset_") else top


# Reading

def read_figures(layout, path):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: cannot parse the JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReportError(f"{path}: no 'figures' object")
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ReportError(f"{path}: figure {name} is missing or not a number")
        layout.figures[name] = float(value)
    layout.top = report.get("top", "")


def read_power(layout, path):
    if os.path.isdir(path):
        for candidate in (os.path.join(path, "instances.tsv"), os.path.join(path, "power", "instances.tsv")):
            if os.path.isfile(candidate):
                path = candidate
                break
        else:
            raise ReportError(f"missing file {path}/instances.tsv")
    layout.paths["power"] = path
    for where, fields in read_rows(path, POWER_HEADER):
        name, master = fields[0], fields[1]
        internal, switching, leakage, total = (number(text, where) for text in fields[2:])
        if PHYSICAL.match(master):
            layout.physical += 1
            layout.physical_power += total
            continue
        if name in layout.cells:
            raise ReportError(f"{where}: instance {name} appears twice")
        layout.cells[name] = Cell(name, master, internal, switching, leakage, total)


def read_slack(layout, folder):
    reference = None
    for check, _, _ in CHECKS:
        path = os.path.join(folder, f"{check}.tsv")
        seen = {}
        for where, fields in read_rows(path, SLACK_HEADER):
            # Undo the timer's escapes of brackets in instance names
            name = re.sub(r"\\(.)", r"\1", fields[0])
            master, flavour, clock_tree, slack_text, leakage_text = fields[1:]
            if name in seen:
                raise ReportError(f"{where}: instance {name} appears twice")
            if flavour not in FLAVOURS or flavour != flavour_of(master, where):
                raise ReportError(f"{where}: flavour {flavour} does not match master {master}")
            if clock_tree not in ("0", "1"):
                raise ReportError(f"{where}: clock_tree is {clock_tree!r}, expected 0 or 1")
            slack = None if slack_text == "untimed" else number(slack_text, where)
            leakage = number(leakage_text, where)
            cell = layout.cells.get(name)
            if cell is None:
                raise ReportError(f"{where}: instance {name} is not in the power file {layout.paths['power']}")
            if cell.master != master:
                raise ReportError(f"{where}: {name} is {master} here and {cell.master} in the power file")
            seen[name] = clock_tree
            cell.slack[check] = slack
            if check == "func_SS_max":
                cell.leakage_ss = leakage
                cell.clock_tree = clock_tree == "1"

        # Check the file against the power file and the first slack file
        # The timer writes cells of class CORE alone, so the macros and the tie cells (class CORE TIELOW) are
        # expected to be missing.
        expected = {name for name, cell in layout.cells.items()
                    if not SRAM.match(cell.master) and not TIE.match(cell.master)}
        missing = sorted(expected - set(seen))
        if missing:
            raise ReportError(f"{path}: {len(missing)} instances of the power file are missing, "
                              f"for example {', '.join(missing[:3])}")
        if reference is not None and seen != reference:
            differing = sorted(name for name in seen if seen[name] != reference.get(name))
            raise ReportError(f"{path}: clock-tree cells differ from {CHECKS[0][0]}.tsv, "
                              f"for example {', '.join(differing[:3])}")
        reference = seen
        layout.paths[check] = path
    layout.timed = set(reference)


def read_netlist(layout, path, directions):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    try:
        netlist = Netlist(path, directions)
    except ValueError as error:
        raise ReportError(str(error))
    cells = {name: master for name, (master, _) in netlist.cells.items() if not PHYSICAL.match(master)}
    only_netlist = sorted(set(cells) - set(layout.cells))
    only_power = sorted(set(layout.cells) - set(cells))
    if only_netlist or only_power:
        raise ReportError(f"{path}: {len(only_netlist)} cells are missing from the power file "
                          f"({', '.join(only_netlist[:3])}) and {len(only_power)} cells of the power file are "
                          f"missing here ({', '.join(only_power[:3])})")
    differing = sorted(name for name, master in cells.items() if layout.cells[name].master != master)
    if differing:
        name = differing[0]
        raise ReportError(f"{path}: {len(differing)} cells have another master in the power file, for example "
                          f"{name} is {cells[name]} here and {layout.cells[name].master} there")
    layout.netlist = netlist


# Classification

def classify(layout):
    for name, cell in layout.cells.items():
        if SRAM.match(cell.master):
            cell.kind = "SRAM"
            continue
        cell.flavour = flavour_of(cell.master, f"{layout.paths['power']}: {name}")
        if REGISTER.match(cell.master):
            cell.kind = "register"
        elif cell.clock_tree:
            cell.kind = "clock tree"
        elif re.fullmatch(r"(input|output)\d+", name):
            cell.kind = "port buffer"
        elif re.match(r"scan_en_(leaf|trunk)_", name):
            cell.kind = "scan enable"
        else:
            cell.kind = "logic"


def walk(start, netlist, forward, outputs, inputs):
    votes = collections.Counter()
    seen = {start}
    queue = collections.deque([start])
    while queue and len(seen) < WALK_LIMIT:
        current = queue.popleft()
        if forward:
            neighbours = [load for net in outputs[current] for load, _ in netlist.loads.get(net, ())]
        else:
            neighbours = [netlist.driver[net][0] for net in inputs[current] if net in netlist.driver]
        for neighbour in neighbours:
            if neighbour == "PORT" or neighbour in seen:
                continue
            seen.add(neighbour)
            if "." in neighbour:
                votes[unit_of_name(neighbour)] += 1
            else:
                queue.append(neighbour)
    if not votes:
        return None
    return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]


def attribute_units(layout, directions):
    netlist = layout.netlist
    outputs = {}
    inputs = {}
    for name, (master, pins) in netlist.cells.items():
        outputs[name] = [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]
        inputs[name] = [net for pin, net in pins.items() if directions[master].get(pin) != "OUTPUT"]

    # Flat-named cells take the unit of the registers they feed.
    # A walk stops at the first hierarchically named cells and at the ports, which name no unit, and the
    # cones that reach ports alone are walked backwards instead.
    counts = collections.Counter()
    for name in sorted(layout.cells):
        cell = layout.cells[name]
        if "." in name:
            cell.unit = unit_of_name(name)
            counts["named"] += 1
            continue
        cell.unit = walk(name, netlist, True, outputs, inputs)
        if cell.unit:
            counts["forward"] += 1
            continue
        cell.unit = walk(name, netlist, False, outputs, inputs)
        if cell.unit:
            counts["backward"] += 1
            continue
        cell.unit = UNATTRIBUTED
        counts[UNATTRIBUTED] += 1
    return counts


def load_layout(label, power, figures, slack_dir, netlist_path, directions):
    layout = Layout(label, {"figures": figures, "netlist": netlist_path})
    started = time.time()
    read_figures(layout, figures)
    read_power(layout, power)
    print(f"power-report: {label}: {len(layout.cells)} cells and {layout.physical} physical cells in "
          f"{relative(layout.paths['power'])}")
    read_slack(layout, slack_dir)
    print(f"power-report: {label}: {len(layout.timed)} cells in each of the four slack files of "
          f"{relative(slack_dir)}")
    read_netlist(layout, netlist_path, directions)
    print(f"power-report: {label}: netlist {relative(netlist_path)} matches the power file")
    check_figures(layout)
    classify(layout)
    counts = attribute_units(layout, directions)
    print(f"power-report: {label}: units of {counts['named']} named cells, {counts['forward']} by their loads, "
          f"{counts['backward']} by their drivers, {counts[UNATTRIBUTED]} unattributed "
          f"({time.time() - started:.1f} s)")
    return layout


# Sums

def sums(cells):
    total = {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "leakage_ss": 0.0, "total": 0.0,
             "without_ss": 0}
    for cell in cells:
        total["cells"] += 1
        total["internal"] += cell.internal
        total["switching"] += cell.switching
        total["leakage"] += cell.leakage
        total["total"] += cell.total
        if cell.leakage_ss is None:
            total["without_ss"] += 1
        else:
            total["leakage_ss"] += cell.leakage_ss
    return total


def logic_cells(layout):
    return [cell for cell in layout.cells.values() if cell.kind != "SRAM"]


def sram_cells(layout):
    return [cell for cell in layout.cells.values() if cell.kind == "SRAM"]


def check_figures(layout):
    every = sums(layout.cells.values())
    for part, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                         ("leakage", "leakage_power_mw")):
        summed = every[part] * 1e3
        stated = layout.figures[figure]
        if abs(summed - stated) > RELATIVE_TOLERANCE * max(abs(stated), 1e-6):
            raise ReportError(f"{layout.paths['power']}: its {part} power adds up to {summed:.6f} mW, but "
                              f"{layout.paths['figures']} states {stated:.6f} mW, so they come from different runs")


def parts(layout):
    figures = layout.figures
    sram = sums(sram_cells(layout))
    logic = sums(logic_cells(layout))
    return collections.OrderedDict([
        ("Total", figures["power_mw"]),
        ("Internal", figures["internal_power_mw"]),
        ("Switching", figures["switching_power_mw"]),
        ("Leakage", figures["leakage_power_mw"]),
        ("Leakage of the SRAMs", sram["leakage"] * 1e3),
        ("Leakage of the standard cells", logic["leakage"] * 1e3),
        ("Clock", figures["clock_power_mw"]),
        ("Sequential", figures["sequential_power_mw"]),
        ("Combinational", figures["combinational_power_mw"]),
        ("Macros", figures["macro_power_mw"]),
        ("Pads", figures["pad_power_mw"]),
        ("Logic (total less macros)", figures["power_mw"] - figures["macro_power_mw"]),
        ("Logic, summed over the cells", logic["total"] * 1e3),
    ])


def slack_bin(slack, edges):
    if slack is None:
        return "untimed"
    if slack < edges[0]:
        return f"< {edges[0]}"
    for low, high in zip(edges, edges[1:]):
        if slack < high:
            return f"{low} to {high}"
    return f"{edges[-1]} or more"


def bin_labels(edges):
    return ([f"< {edges[0]}"] + [f"{low} to {high}" for low, high in zip(edges, edges[1:])]
            + [f"{edges[-1]} or more", "untimed"])


def histogram_cells(layout):
    return [layout.cells[name] for name in sorted(layout.timed) if not layout.cells[name].clock_tree]


def worst_slack(layout, check):
    values = [layout.cells[name].slack[check] for name in layout.timed
              if layout.cells[name].slack[check] is not None]
    return min(values) if values else None


def room(layout):
    rows = []
    cells = [cell for cell in histogram_cells(layout) if cell.slack["func_SS_max"] is not None]
    for threshold in ROOM_THRESHOLDS_PS:
        row = {"threshold_ps": threshold}
        for flavour in ("LVT", "SLVT"):
            chosen = [cell for cell in cells if cell.flavour == flavour and cell.slack["func_SS_max"] > threshold]
            total = sums(chosen)
            row[flavour] = {"cells": total["cells"], "leakage_mw": total["leakage"] * 1e3,
                            "internal_mw": total["internal"] * 1e3}
        rows.append(row)
    return rows


def swaps(before, after):
    """Master changes between two layouts, read from the power files, which hold the netlists' own cells"""
    transitions = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    leakage = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    others = []
    for name in sorted(set(before.cells) | set(after.cells)):
        old = before.cells.get(name)
        new = after.cells.get(name)
        if old is None or new is None:
            present, absent = (after, before) if old is None else (before, after)
            others.append(f"{name} ({present.cells[name].master}) is in {present.label} only, "
                          f"not in {absent.label}")
            continue
        if old.master == new.master:
            continue
        if old.kind == "SRAM" or FLAVOUR_SUFFIX.sub("", old.master) != FLAVOUR_SUFFIX.sub("", new.master):
            others.append(f"{name} changes from {old.master} to {new.master}, which is more than its flavour")
            continue
        transition = f"{old.flavour} to {new.flavour}"
        transitions[transition] += 1
        by_unit[old.unit][transition] += 1
        sums_of = leakage[transition]
        sums_of[0] += old.leakage
        sums_of[1] += new.leakage
        sums_of[2] += old.internal
        sums_of[3] += new.internal
    return transitions, by_unit, leakage, others


# Writing

def list_table(title, header, rows, lines):
    lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}")
    lines.append("")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def microwatts(watts):
    return f"{watts * 1e6:.2f}"


def headed(name, layouts):
    if len(layouts) == 1:
        return [name]
    return [f"{name}, {layout.label}" for layout in layouts]


def grouped(layouts, groups, key, metrics, cells_of, keep_empty=True):
    """Rows of one group each, with one column per metric and layout"""
    buckets = []
    for layout in layouts:
        bucket = collections.defaultdict(list)
        for cell in cells_of(layout):
            bucket[key(cell)].append(cell)
        buckets.append(bucket)
    header = []
    for name, _ in metrics:
        header += headed(name, layouts)
    rows = []
    for group in groups:
        if not keep_empty and not any(bucket.get(group) for bucket in buckets):
            continue
        row = [group]
        for _, measure in metrics:
            row += [measure(bucket.get(group, []), layout) for bucket, layout in zip(buckets, layouts)]
        rows.append(row)
    row = ["All"]
    for _, measure in metrics:
        row += [measure(cells_of(layout), layout) for layout in layouts]
    rows.append(row)
    return header, rows


def share(cells, layout):
    whole = sums(logic_cells(layout))["total"]
    return f"{100 * sums(cells)['total'] / whole:.1f}" if whole else "-"


POWER_METRICS = [
    ("Cells", lambda cells, layout: str(len(cells))),
    ("Internal (mW)", lambda cells, layout: milliwatts(sums(cells)["internal"])),
    ("Switching (mW)", lambda cells, layout: milliwatts(sums(cells)["switching"])),
    ("Leakage (µW)", lambda cells, layout: microwatts(sums(cells)["leakage"])),
    ("Total (mW)", lambda cells, layout: milliwatts(sums(cells)["total"])),
    ("Share (%)", share),
]
FLAVOUR_METRICS = [
    ("Cells", lambda cells, layout: str(len(cells))),
    ("Internal (mW)", lambda cells, layout: milliwatts(sums(cells)["internal"])),
    ("Switching (mW)", lambda cells, layout: milliwatts(sums(cells)["switching"])),
    ("Leakage at TT (µW)", lambda cells, layout: microwatts(sums(cells)["leakage"])),
    ("Leakage at SS (µW)", lambda cells, layout: microwatts(sums(cells)["leakage_ss"])),
    ("Total (mW)", lambda cells, layout: milliwatts(sums(cells)["total"])),
]


def histogram_metrics():
    metrics = []
    for flavour in FLAVOURS:
        metrics.append((flavour, lambda cells, layout, flavour=flavour:
                        str(sum(1 for cell in cells if cell.flavour == flavour))))
    metrics.append(("Leakage at TT (µW)", lambda cells, layout: microwatts(sums(cells)["leakage"])))
    return metrics


def write_report(layouts, path):
    comparing = len(layouts) == 2
    first = layouts[0]
    top = first.top or "the block"
    lines = []
    if comparing:
        title = f"Power of {top}: {layouts[1].label} against {first.label}"
    else:
        title = f"Power of {top}: {first.label}"
    lines += [title, "=" * len(title), ""]
    lines += [
        f"The power below is the sign-off's, at TT on its simulated workload of "
        f"{first.figures['workload_ns'] / 1e3:.1f} µs, for every cell of the layout. The slack comes from the "
        f"layout flow's timer, as the worst slack over the pins of each cell. Power is given in mW and leakage "
        f"in µW, because the standard cells leak little at TT.",
        "",
    ]

    # Inputs
    header = ["Input"] + [layout.label for layout in layouts]
    rows = [["Power per instance"] + [relative(layout.paths["power"]) for layout in layouts],
            ["Sign-off figures"] + [relative(layout.paths["figures"]) for layout in layouts],
            ["Netlist"] + [relative(layout.paths["netlist"]) for layout in layouts]]
    rows += [[f"Slack, {lower(description)}"] + [relative(layout.paths[check]) for layout in layouts]
             for check, description, _ in CHECKS]
    list_table("Inputs", header, rows, lines)

    # Power parts
    lines += ["Power parts", "-----------", ""]
    for layout in layouts:
        sram = sums(sram_cells(layout))
        extra = layout.figures["macro_power_mw"] - sram["total"] * 1e3
        lines += [
            f"In {layout.label} the macro power of {layout.figures['macro_power_mw']:.3f} mW holds "
            f"{sram['total'] * 1e3:.3f} mW from the {sram['cells']} SRAMs' views and {extra:.3f} mW that the "
            f"sign-off adds as an estimate. That estimate is in the total, but not in internal, switching and "
            f"leakage. The SRAMs leak {sram['leakage'] * 1e3:.3f} mW of the {layout.figures['leakage_power_mw']:.3f} "
            f"mW of leakage. The layout also holds {layout.physical} physical cells (taps and fillers), which "
            f"are left out of every table"
            + (" and draw no power." if layout.physical_power == 0 else
               f" and draw {layout.physical_power * 1e3:.3f} mW."),
            "",
        ]
    every = [parts(layout) for layout in layouts]
    header = ["Part"] + headed("Power (mW)", layouts)
    if comparing:
        header += ["Change (mW)", "Change (%)"]
    rows = []
    for name in every[0]:
        row = [name] + [f"{values[name]:.3f}" for values in every]
        if comparing:
            change = every[1][name] - every[0][name]
            row += [f"{change:+.3f}", f"{100 * change / every[0][name]:+.1f}" if every[0][name] else "-"]
        rows.append(row)
    list_table("Power parts", header, rows, lines)

    # Units
    lines += ["Logic power by unit", "-------------------", "",
              "The logic is every cell but the SRAMs. Cells with flat names are counted in the unit of the "
              "registers that they feed.", ""]
    for layout in layouts:
        seen = {cell.unit for cell in logic_cells(layout)}
        order = UNITS + sorted(seen - set(UNITS) - {UNATTRIBUTED}) + [UNATTRIBUTED]
        header, rows = grouped([layout], order, lambda cell: cell.unit, POWER_METRICS, logic_cells, False)
        list_table(f"Logic power of {layout.label} by unit", ["Unit"] + header, rows, lines)

    # Kinds
    lines += ["Logic power by kind", "-------------------", "",
              "Clock tree counts the buffers and clock gates that the timer finds on the clock trees. Port "
              "buffers are the input and output buffers, and scan enable is the buffer tree of the scan enable.",
              ""]
    metrics = POWER_METRICS if not comparing else [POWER_METRICS[index] for index in (0, 1, 3, 4)]
    header, rows = grouped(layouts, KINDS, lambda cell: cell.kind, metrics, logic_cells)
    list_table("Logic power by kind", ["Kind"] + header, rows, lines)

    # Flavours
    lines += ["Logic power by flavour", "----------------------", ""]
    without = sums(logic_cells(first))["without_ss"]
    if without:
        lines += [f"Leakage at SS comes from the timer's functional setup file at SS, 0.63 V and 100 C, which "
                  f"leaves out the {without} tie cells, so their leakage at SS is missing.", ""]
    metrics = FLAVOUR_METRICS if not comparing else [FLAVOUR_METRICS[index] for index in (0, 1, 3, 4, 5)]
    header, rows = grouped(layouts, FLAVOURS, lambda cell: cell.flavour, metrics, logic_cells)
    list_table("Logic power by flavour", ["Flavour"] + header, rows, lines)

    # Slack
    lines += ["Slack", "-----", ""]
    for layout in layouts:
        clock = sum(1 for name in layout.timed if layout.cells[name].clock_tree)
        worst = ", ".join(f"{lower(description)} {worst_slack(layout, check):.2f} ps"
                          for check, description, _ in CHECKS)
        lines += [f"In {layout.label} the worst slack is: {worst}. The {clock} clock-tree cells are left out of "
                  f"the histograms below.", ""]
    for check, description, edges in CHECKS:
        header, rows = grouped(layouts, bin_labels(edges), lambda cell, check=check, edges=edges:
                               slack_bin(cell.slack[check], edges), histogram_metrics(), histogram_cells)
        list_table(f"{description}, cells by worst slack", ["Slack (ps)"] + header, rows, lines)

    # Room
    lines += ["Room for recovery", "-----------------", "",
              "The table counts the LVT and SLVT cells whose worst functional setup slack at SS is above each "
              "threshold, leaving out the clock trees and the untimed cells. You can read the size of a "
              "recovery from it, since a cell with more slack than its swap costs can take a higher threshold "
              "without a new setup violation.", ""]
    for layout in layouts:
        header = ["Slack above (ps)", "LVT cells", "LVT leakage (µW)", "LVT internal (mW)", "SLVT cells",
                  "SLVT leakage (µW)", "SLVT internal (mW)"]
        rows = []
        for row in room(layout):
            rows.append([str(row["threshold_ps"])]
                        + [value for flavour in ("LVT", "SLVT")
                           for value in (str(row[flavour]["cells"]), f"{row[flavour]['leakage_mw'] * 1e3:.2f}",
                                         f"{row[flavour]['internal_mw']:.3f}")])
        list_table(f"Room for recovery in {layout.label}", header, rows, lines)

    # Swaps
    if comparing:
        transitions, by_unit, leakage, others = swaps(*layouts)
        lines += ["Threshold swaps", "---------------", ""]
        lines += [f"{sum(transitions.values())} cells of {first.label} have another flavour in "
                  f"{layouts[1].label}, matched by instance name.", ""]
        order = sorted(transitions)
        header = ["Swap", "Cells", f"Leakage at TT, {first.label} (µW)", f"Leakage at TT, {layouts[1].label} (µW)",
                  f"Internal, {first.label} (mW)", f"Internal, {layouts[1].label} (mW)"]
        rows = [[transition, str(transitions[transition])] + [microwatts(value) for value in leakage[transition][:2]]
                + [milliwatts(value) for value in leakage[transition][2:]] for transition in order]
        every = [sum(leakage[transition][index] for transition in order) for index in range(4)]
        rows.append(["All", str(sum(transitions.values()))] + [microwatts(value) for value in every[:2]]
                    + [milliwatts(value) for value in every[2:]])
        list_table("Threshold swaps by flavour", header, rows, lines)
        header = ["Unit"] + order + ["All"]
        rows = [[unit] + [str(by_unit[unit][transition]) for transition in order]
                + [str(sum(by_unit[unit].values()))]
                for unit in UNITS + sorted(set(by_unit) - set(UNITS)) if unit in by_unit]
        rows.append(["All"] + [str(transitions[transition]) for transition in order]
                    + [str(sum(transitions.values()))])
        list_table("Threshold swaps by unit", header, rows, lines)
        lines += [f"Other changes of cells: {len(others)}" + ("." if not others else ", listed below."), ""]
        lines += [f"- {line}" for line in others]
        if others:
            lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def summary(layout):
    def block(cells):
        total = sums(cells)
        return {"cells": total["cells"], "internal_mw": total["internal"] * 1e3,
                "switching_mw": total["switching"] * 1e3, "leakage_mw": total["leakage"] * 1e3,
                "total_mw": total["total"] * 1e3}

    logic = logic_cells(layout)
    by_flavour = {}
    for flavour in FLAVOURS:
        cells = [cell for cell in logic if cell.flavour == flavour]
        by_flavour[flavour] = block(cells)
        by_flavour[flavour]["leakage_ss_mw"] = sums(cells)["leakage_ss"] * 1e3
    return {
        "label": layout.label,
        "inputs": {name: relative(path) for name, path in layout.paths.items()},
        "figures": layout.figures,
        "parts_mw": parts(layout),
        "physical_cells": layout.physical,
        "logic": block(logic),
        "by_unit": {unit: block([cell for cell in logic if cell.unit == unit])
                    for unit in sorted({cell.unit for cell in logic})},
        "by_kind": {kind: block([cell for cell in logic if cell.kind == kind]) for kind in KINDS},
        "by_flavour": by_flavour,
        "worst_slack_ps": {check: worst_slack(layout, check) for check, _, _ in CHECKS},
        "clock_tree_cells": sum(1 for name in layout.timed if layout.cells[name].clock_tree),
        "room": room(layout),
    }


def write_json(layouts, path):
    data = {"layouts": [summary(layout) for layout in layouts]}
    if len(layouts) == 2:
        transitions, by_unit, leakage, others = swaps(*layouts)
        data["swaps"] = {
            "by_flavour": {transition: {"cells": count, "leakage_before_mw": leakage[transition][0] * 1e3,
                                        "leakage_after_mw": leakage[transition][1] * 1e3}
                           for transition, count in sorted(transitions.items())},
            "by_unit": {unit: dict(counts) for unit, counts in sorted(by_unit.items())},
            "other_changes": others,
        }
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")


def print_summary(layout):
    print(f"power-report: {layout.label}: power parts (mW)")
    for name, value in parts(layout).items():
        print(f"    {name:32s} {value:9.3f}")
    print(f"power-report: {layout.label}: logic by flavour (cells, leakage at TT and SS in µW, total in mW)")
    for flavour in FLAVOURS:
        total = sums([cell for cell in logic_cells(layout) if cell.flavour == flavour])
        print(f"    {flavour:5s} {total['cells']:6d} {total['leakage'] * 1e6:10.2f} {total['leakage_ss'] * 1e6:10.2f} "
              f"{total['total'] * 1e3:9.3f}")
    print(f"power-report: {layout.label}: room, cells above a functional setup slack at SS "
          f"(cells, leakage at TT in µW, internal in mW)")
    for row in room(layout):
        print(f"    > {row['threshold_ps']:3d} ps  " + "  ".join(
            f"{flavour} {row[flavour]['cells']:6d} {row[flavour]['leakage_mw'] * 1e3:8.2f} "
            f"{row[flavour]['internal_mw']:7.3f}" for flavour in ("LVT", "SLVT")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power check, or its folder")
    parser.add_argument("--figures", required=True, help="report.json of the sign-off")
    parser.add_argument("--slack-dir", required=True, help="folder of the timer's four slack files")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--label", required=True)
    parser.add_argument("--after-power")
    parser.add_argument("--after-figures")
    parser.add_argument("--after-slack-dir")
    parser.add_argument("--after-netlist")
    parser.add_argument("--after-label")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--json", required=True, help="JSON file of the main numbers")
    arguments = parser.parse_args()

    after = [arguments.after_power, arguments.after_figures, arguments.after_slack_dir, arguments.after_netlist,
             arguments.after_label]
    if any(after) and not all(after):
        parser.error("give all of --after-power, --after-figures, --after-slack-dir, --after-netlist and "
                     "--after-label, or none")
    if all(after) and arguments.after_label == arguments.label:
        parser.error("the two labels must differ")

    started = time.time()
    try:
        directions = read_pin_directions()
        layouts = [load_layout(arguments.label, arguments.power, arguments.figures, arguments.slack_dir,
                               arguments.netlist, directions)]
        if all(after):
            layouts.append(load_layout(arguments.after_label, arguments.after_power, arguments.after_figures,
                                       arguments.after_slack_dir, arguments.after_netlist, directions))
        for layout in layouts:
            print_summary(layout)
        if len(layouts) == 2:
            transitions, _, _, others = swaps(*layouts)
            print(f"power-report: {sum(transitions.values())} threshold swaps "
                  f"({', '.join(f'{name} {count}' for name, count in sorted(transitions.items())) or 'none'}), "
                  f"{len(others)} other changes")
            for line in others[:20]:
                print(f"    {line}")
        write_report(layouts, arguments.out)
        write_json(layouts, arguments.json)
    except ReportError as error:
        sys.exit(f"power-report: error: {error}")
    except OSError as error:
        sys.exit(f"power-report: error: {error.filename}: {error.strerror}")
    print(f"power-report: wrote {arguments.out} and {arguments.json} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
