#!/usr/bin/env python3
# Supply drop at the monitor landings
import argparse
import collections
import csv
import itertools
import re
import sys
from pathlib import Path

import numpy as np


class CannotRun(Exception):
    pass


def say(text):
    print(text, flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    return path


def read_lef(path):
    """Layers in order (name, type, minimum width), cut classes (cut layer: {(w, l): cuts}) and fixed vias."""
    text = re.sub(r"#[^\n]*", "", need(path).read_text())
    layers, classes, vias = [], {}, {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers.append((name, kind and kind[1], width and float(width[1])))
        for w, l, cuts in re.findall(r"CUTCLASS\s+\S+\s+WIDTH\s+([\d.]+)\s+LENGTH\s+([\d.]+)(?:\s+CUTS\s+(\d+))?", body):
            classes.setdefault(name, {})[(round(float(w) * 1000), round(float(l) * 1000))] = int(cuts or 1)
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        parts = re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body)
        vias[name] = [(layer, [[float(v) for v in r.split()] for r in re.findall(r"RECT([^;]*);", rects)]) for layer, rects in parts]
    if not layers:
        raise CannotRun(f"no layers in {path}")
    return layers, classes, vias


def kit_ohms(rc_path, layers):
    """Ohms a square (routing) and a cut (cut layers): the platform's kilo-ohms a micron at the LEF's minimum width, and a cut."""
    text = need(rc_path).read_text()
    per_um = {m[0]: float(m[1]) * 1000 for m in re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", text)}
    per_cut = {m[0]: float(m[1]) * 1000 for m in re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", text)}
    ohms, source, below = {}, {}, None
    for name, kind, width in layers:
        if kind == "ROUTING" and name in per_um:
            ohms[name], source[name] = per_um[name] * width, f"{per_um[name]:.4g} ohm/um x {width} um min width"
            below = name
        elif kind == "ROUTING" and below:
            ohms[name], source[name] = ohms[below], f"none in the kit: as {below}"
        elif kind == "CUT" and name in per_cut:
            ohms[name], source[name] = per_cut[name], "per cut, as stated"
    return ohms, source


def signoff_ohms(ir_dir, net):
    """The values that the sign-off's IR run set on the database's layers."""
    text = need(Path(ir_dir) / f"{net}.tcl").read_text()
    found = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    if not found:
        raise CannotRun(f"no layer resistances in {ir_dir}/{net}.tcl")
    words = re.findall(r'"([^"]*)"', found[1])
    return {words[k]: float(words[k + 1]) for k in range(0, len(words), 2)}


POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
WIRE = re.compile(rf"^(?:\+ ROUTED|NEW) (\S+) (\d+)((?: \+ [A-Z]+ \S+)*) {POINT}(?: {POINT})?(?: ([A-Za-z]\S*))?(?: ;)?$")
HEAD = re.compile(r"^- (\S+)(?: \( [^)]* \))*(?: \+ [A-Z]+ \S+)*(?: ;)?$")


def read_def(path, nets):
    """Units, via definitions, the supply pins, the blockages and the supply nets' wires and vias."""
    out = {"vias": {}, "pins": collections.defaultdict(list), "blockages": [], "wires": collections.defaultdict(list),
           "placed": collections.defaultdict(list), "dbu": None}
    section, statement, net = None, "", None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                out["dbu"] = int(line.split()[3])
            word = line.split(" ", 1)[0]
            if word in ("VIAS", "PINS", "BLOCKAGES", "SPECIALNETS") and section is None:
                section = word
                continue
            if word == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            if section in ("VIAS", "PINS", "BLOCKAGES"):
                statement += " " + line
                if line.endswith(";"):
                    read_statement(out, section, statement.strip(), nets)
                    statement = ""
            elif section == "SPECIALNETS":
                if HEAD.match(line):
                    net = HEAD.match(line)[1]
                elif WIRE.match(line):
                    if net in nets:
                        layer, width, _, x0, y0, x1, y1, via = WIRE.match(line).groups()
                        x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
                        if x1 is not None and int(width):
                            out["wires"][net].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
                        if via:
                            out["placed"][net].append((via, int(x1 or x0), int(y1 or y0)))
                elif not re.match(r"^(;|\+ [A-Z]+ \S+( ;)?)$", line):
                    raise CannotRun(f"unparsed line {number} of {path}: {line}")
    if not out["dbu"]:
        raise CannotRun(f"no UNITS in {path}")
    return out


def read_statement(out, section, text, nets):
    if section == "VIAS" and text.startswith("- "):
        name = text.split()[1]
        if "+ PATTERN" in text:
            raise CannotRun(f"via {name} has a cut pattern, which this check does not read")
        if "+ VIARULE" in text:
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
            bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
            rows = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            count = int(rows[1]) * int(rows[2]) if rows else 1
            out["vias"][name] = (bottom, top, cut, [(int(size[1]) / out["dbu"], int(size[2]) / out["dbu"])] * count)
        else:
            rects = collections.defaultdict(list)
            for layer, *c in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                rects[layer].append([int(v) / out["dbu"] for v in c])
            out["vias"][name] = list(rects.items())
    elif section == "PINS" and (re.search(r"\+ NET (\S+)", text) or [0, None])[1] in nets:
        net = re.search(r"\+ NET (\S+)", text)[1]
        ports = text.split("+ PORT")[1:] if "+ PORT" in text else [text]
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place or place[3] not in ("N", "S", "FN", "FS") or \
                    len(re.findall(r"\+ (?:FIXED|PLACED|FIRM|COVER) ", port)) > 1:
                raise CannotRun(f"pin of {net}: no placement this check can read")
            sx, sy = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}[place[3]]
            for layer, *c in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                xs = sorted(int(place[1]) + sx * int(v) for v in c[0::2])
                ys = sorted(int(place[2]) + sy * int(v) for v in c[1::2])
                out["pins"][net].append((layer, xs[0], ys[0], xs[1], ys[1]))
    elif section == "BLOCKAGES":
        for c in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            out["blockages"].append(tuple(map(int, c)))


def via_ohms(definition, classes, ohms, order):
    """Bottom and top routing layer, cut layer, ohms and cuts of one via: ohms a cut over its cuts, a long cut counting as its class says."""
    if isinstance(definition, tuple):
        bottom, top, cut, cuts = definition
    else:
        names = [layer for layer, _ in definition]
        cut = next((n for n in names if order.get(n, (0, ""))[1] == "CUT"), None)
        routing = sorted((n for n in names if n != cut), key=lambda n: order[n][0])
        if cut is None or len(routing) != 2:
            raise CannotRun(f"via with layers {names}: no cut between two routing layers")
        bottom, top = routing
        cuts = [(r[2] - r[0], r[3] - r[1]) for layer, rects in definition if layer == cut for r in rects]
    table = classes.get(cut, {})
    count = sum(table.get((round(min(w, h) * 1000), round(max(w, h) * 1000)), 1) for w, h in cuts)
    return bottom, top, cut, ohms[cut] / count if cut in ohms and count else None, count


def build(design, net, keepout, ohms, vias, layers, step):
    """Nodes and resistors of the net on the chosen layers: straps as lines between via nodes, vias as their cuts in parallel."""
    wires = [w for w in design["wires"][net] if w[0] in layers]
    for layer, width, x0, y0, x1, y1 in wires:
        if x0 != x1 and y0 != y1:
            raise CannotRun(f"{net}: a {layer} wire is not straight: ({x0} {y0}) ({x1} {y1})")
    def on(layer, x, y):
        return [w for w in wires if w[0] == layer and (
            (w[2] == w[4] and abs(x - w[2]) * 2 <= w[1] and min(w[3], w[5]) - w[1] / 2 <= y <= max(w[3], w[5]) + w[1] / 2) or
            (w[3] == w[5] and abs(y - w[3]) * 2 <= w[1] and min(w[2], w[4]) - w[1] / 2 <= x <= max(w[2], w[4]) + w[1] / 2))]
    def node(wire, x, y):
        return (wire[0], wire[2], y) if wire[2] == wire[4] else (wire[0], x, wire[3])
    stops, resistors, placed = collections.defaultdict(set), [], {}
    for wire in wires:
        stops[wire] |= {node(wire, wire[2], wire[3]), node(wire, wire[4], wire[5])}
    for name, x, y in design["placed"][net]:
        if name not in vias:
            raise CannotRun(f"{net}: via {name} is defined neither in the layout nor in the LEF")
        bottom, top, cut, r, cuts = vias[name]
        if bottom not in layers or top not in layers:
            continue
        if r is None:
            raise CannotRun(f"{net}: via {name}: no resistance for its cut layer {cut}")
        ends = []
        for layer in (bottom, top):
            under = on(layer, x, y)
            if not under:
                raise CannotRun(f"{net}: via {name} at ({x} {y}) lands on no {layer} wire")
            ends.append(node(under[0], x, y))
            for wire in under:
                stops[wire].add(node(wire, x, y))
                if node(wire, x, y) != ends[-1]:
                    resistors.append((ends[-1], node(wire, x, y), 1e-6, layer))
        resistors.append((ends[0], ends[1], r, cut))
        placed[(x, y, bottom)] = (r, cut)
    # Find the landings: straps of the lowest layer whose rectangle overlaps the keep-out, cut to its span
    lx0, ly0, lx1, ly1 = keepout
    landings = []
    for wire in wires:
        layer, width, x0, y0, x1, y1 = wire
        box = (min(x0, x1) - (width // 2 if x0 == x1 else 0), min(y0, y1) - (width // 2 if y0 == y1 else 0),
               max(x0, x1) + (width // 2 if x0 == x1 else 0), max(y0, y1) + (width // 2 if y0 == y1 else 0))
        if layer == layers[0] and box[0] < lx1 and box[2] > lx0 and box[1] < ly1 and box[3] > ly0:
            lo, hi = (max(ly0, box[1]), min(ly1, box[3])) if x0 == x1 else (max(lx0, box[0]), min(lx1, box[2]))
            points = [node(wire, v, v) for v in np.unique(np.r_[np.arange(lo, hi, step), hi]).astype(int)]
            stops[wire] |= set(points)
            landings.append((wire, points))
    for wire, points in stops.items():
        axis = 2 if wire[2] == wire[4] else 1
        line = sorted(points, key=lambda p: p[axis])
        for a, b in zip(line, line[1:]):
            if b[axis] != a[axis]:
                resistors.append((a, b, ohms[wire[0]] * (b[axis] - a[axis]) / wire[1], wire[0]))
    return resistors, landings, placed, wires


def solve(resistors, grounded, inject):
    """Voltages (per ampere) at every node for unit currents into each node of inject, the grounded nodes held at zero."""
    names = sorted({n for a, b, *_ in resistors for n in (a, b)} - grounded)
    index = {n: k for k, n in enumerate(names)}
    parent = list(range(len(names) + 1))
    def root(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k
    for a, b, *_ in resistors:
        parent[root(index.get(a, len(names)))] = root(index.get(b, len(names)))
    fed = [n for n in names if root(index[n]) == root(len(names))]
    if set(inject) - set(fed):
        raise CannotRun("a landing has no path to the supply pins")
    index = {n: k for k, n in enumerate(fed)}
    g = np.zeros((len(fed), len(fed)))
    for a, b, r, _ in resistors:
        ia, ib = index.get(a), index.get(b)
        for i, j in ((ia, ib), (ib, ia)):
            if i is not None:
                g[i, i] += 1 / r
                if j is not None:
                    g[i, j] -= 1 / r
    rhs = np.zeros((len(fed), len(inject)))
    for col, n in enumerate(inject):
        rhs[index[n], col] = 1
    return np.linalg.solve(g, rhs), index, len(names) - len(fed)


def crosscheck(path, layers, placed, wires, ohms, held, dbu):
    """Fit, from the sign-off's own segment currents, each layer's resistance over this network's: loops must add to zero volts."""
    edges, touch = [], collections.defaultdict(list)
    with open(need(path)) as handle:
        if next(handle).strip() != "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current":
            raise CannotRun(f"{path}: not the segment currents this check reads")
        for row in handle:
            t = row.split(",")
            if t[0] in layers or t[3] in layers:
                a, b = (t[0], round(float(t[1]) * dbu), round(float(t[2]) * dbu)), (t[3], round(float(t[4]) * dbu), round(float(t[5]) * dbu))
                touch[a].append(len(edges)), touch[b].append(len(edges))
                edges.append((a, b, float(t[6])))
    # Orient each node's segments so that its currents add to zero, where only one way does
    into = {}
    for n, ids in touch.items():
        if n[0] in layers:
            size = np.array([edges[i][2] for i in ids])
            ways = [s for s in itertools.product((1, -1), repeat=len(ids)) if s[0] == 1 and abs(np.dot(s, size)) < 2e-3 * size.max() + 1e-12]
            if len(ways) == 1:
                into[n] = dict(zip(ids, ways[0]))
    flip = {}
    for start in into:
        stack, flip[start] = [start], flip.get(start, 1)
        while stack:
            n = stack.pop()
            for i in into[n]:
                m = edges[i][1] if edges[i][0] == n else edges[i][0]
                if m in into and m not in flip:
                    flip[m] = -into[n][i] * flip[n] * into[m][i]
                    stack.append(m)
    rows = []
    for i, (a, b, amps) in enumerate(edges):
        if a in into and b in into and a[0] in layers and b[0] in layers:
            if a[0] == b[0]:
                wire = next((w for w in wires if w[0] == a[0] and (w[2] == w[4] == a[1] == b[1] or w[3] == w[5] == a[2] == b[2])), None)
                r, kind = wire and ohms[a[0]] * (abs(a[1] - b[1]) + abs(a[2] - b[2])) / wire[1], a[0]
            else:
                r, kind = placed.get((a[1], a[2], min(a[0], b[0], key=layers.index)), (None, None))
            if r:
                rows.append((a, b, into[b][i] * flip[b] * amps * r, kind))
    if len(rows) < 100 or held not in {k for *_, k in rows}:
        raise CannotRun(f"{path}: too few segments of {','.join(layers)} to check this network against")
    kinds = sorted({k for *_, k in rows} - {held})
    nodes = {n: k for k, n in enumerate({n for a, b, *_ in rows for n in (a, b)})}
    ia, ib = np.array([nodes[a] for a, *_ in rows]), np.array([nodes[b] for _, b, *_ in rows])
    drop = np.array([d for _, _, d, _ in rows])
    part = np.array([[d if k == kind else 0 for kind in kinds] for _, _, d, k in rows])
    scale = np.abs(part).max(axis=0)
    part = part / scale
    rhs = np.where([k == held for *_, k in rows], drop, 0)
    # Solve node voltages and the factors by least squares (conjugate gradients on the normal equations)
    size = len(nodes)
    def times(x):
        return x[ia] - x[ib] - (part * x[size:]).sum(axis=1)
    def back(y):
        return np.concatenate([np.bincount(ia, y, size) - np.bincount(ib, y, size), -(part * y[:, None]).sum(axis=0)])
    def norm(v):
        return float(np.square(v).sum())
    x = np.zeros(size + len(kinds))
    r = rhs.copy()
    s = back(r)
    p, gamma, stop = s.copy(), norm(s), 1e-24 * norm(s)
    for _ in range(20 * size):
        q = times(p)
        alpha = gamma / norm(q)
        x, r = x + alpha * p, r - alpha * q
        s = back(r)
        if norm(s) < stop:
            break
        p, gamma = s + norm(s) / gamma * p, norm(s)
    return dict(zip(kinds, x[size:] / scale)), len(rows), float(np.sqrt(np.mean(r ** 2)))


def cell_drops(path, supply, box, margin):
    """Worst drop at the cells' supply terminals near the keep-out and anywhere."""
    near, worst = (0.0, None), (0.0, None)
    with open(need(path)) as handle:
        reader = csv.reader(handle)
        if next(reader) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotRun(f"{path}: not the terminal voltages this check reads")
        for inst, _, _, x, y, v in reader:
            drop, x, y = abs(supply - float(v)), float(x), float(y)
            worst = max(worst, (drop, inst))
            if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                near = max(near, (drop, inst))
    if worst[1] is None or near[1] is None:
        raise CannotRun(f"{path}: no cell terminals{'' if worst[1] is None else ' near the keep-out'}")
    return near, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_", metavar="DEF", required=True, help="the routed layout")
    parser.add_argument("--lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--ir-dir", required=True, help="the sign-off's IR folder (NET.tcl, NET.log, NET.voltage.csv, NET.current.csv)")
    parser.add_argument("--rc", help="the platform's setRC.tcl (default: beside the LEF's folder)")
    parser.add_argument("--current-ma", type=float, default=1.6, help="the monitor's current on each rail")
    parser.add_argument("--limit-mv", type=float, default=6.3, help="the block's share of the drop on each rail")
    parser.add_argument("--keepout", type=float, nargs=4, default=[107.64, 55.8, 125.64, 73.8], metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--margin-um", type=float, default=5.0, help="cells this close to the keep-out count as around it")
    parser.add_argument("--layers", default="M5,M6,M7,M8,M9", help="the grid's layers, landing layer first")
    parser.add_argument("--check-layers", default="M5,M6,M7", help="layers whose straps the sign-off also draws as lines; the last one is held")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--draw", choices=("point", "landings", "along"), default="along",
                        help="how the monitor draws its current: at one landing's worst point, shared by the landings'"
                             " worst points, or evenly along every landing (the integration notes' rule)")
    args = parser.parse_args()
    nets, layers, checked, ir = args.nets.split(","), args.layers.split(","), args.check_layers.split(","), Path(args.ir_dir)
    for net in nets:
        for kind in (".tcl", ".log", ".voltage.csv", ".current.csv"):
            need(ir / f"{net}{kind}")
    # Read the kit's resistances and the sign-off run's, and require that they agree
    say(f"reading {args.lef}")
    lef_layers, classes, lef_vias = read_lef(args.lef)
    order = {name: (k, kind) for k, (name, kind, _) in enumerate(lef_layers)}
    ohms, source = kit_ohms(args.rc or Path(args.lef).parent.parent / "setRC.tcl", lef_layers)
    span = [name for name, *_ in lef_layers[order[layers[0]][0]:order[layers[-1]][0] + 1]]
    for net in nets:
        used = signoff_ohms(ir, net)
        for name in span:
            if name not in ohms:
                raise CannotRun(f"{name}: no resistance in the kit")
            if abs(used.get(name, -1) - ohms[name]) > 5e-3 * ohms[name]:
                raise CannotRun(f"{name}: kit {ohms[name]:.4g} ohm, but the sign-off's {net} run used {used.get(name)}")
    # Read the layout
    say(f"reading {args.def_}")
    design = read_def(args.def_, nets)
    dbu = design["dbu"]
    box = [round(v * dbu) for v in args.keepout]
    if tuple(box) not in design["blockages"]:
        raise CannotRun(f"no blockage at the keep-out {args.keepout} in {args.def_}")
    vias = {name: via_ohms(d, classes, ohms, order) for name, d in {**lef_vias, **design["vias"]}.items()}
    say("resistances used (ohm a square, a cut, or a via as placed):")
    for name in layers + sorted({v[2] for v in vias.values() if v[0] in layers and v[1] in layers}):
        say(f"  {name:3s} {ohms[name]:7.4g}  {source[name]}")
    for name, (bottom, top, cut, r, cuts) in sorted(vias.items()):
        if bottom in layers and top in layers and any(v == name for n in nets for v, *_ in design["placed"][n]):
            say(f"  via {name}: {cuts} cuts of {cut} -> {r:.4g} ohm")
    amps, results, failed = args.current_ma / 1000, [], False
    for net in nets:
        # Build and solve the net's network with its top-layer pins held at their supply
        resistors, landings, placed, wires = build(design, net, box, ohms, vias, layers, max(1, dbu // 10))
        if not landings:
            raise CannotRun(f"{net}: no {layers[0]} strap crosses the keep-out")
        top = max((layer for layer, *_ in design["pins"][net]), key=lambda n: order[n][0], default=None)
        pins = [p for p in design["pins"][net] if p[0] == top]
        grounded = {n for a, b, *_ in resistors for n in (a, b)
                    if any(n[0] == p[0] and p[1] <= n[1] <= p[3] and p[2] <= n[2] <= p[4] for p in pins)}
        if not grounded:
            raise CannotRun(f"{net}: no grid node on its {top} pins")
        points = [p for _, pts in landings for p in pts]
        say(f"{net}: {len(resistors)} resistors, {len(grounded)} nodes on the {top} pins, {len(landings)} landings; solving")
        volts, index, loose = solve(resistors, grounded, points)
        # Take each landing's worst point: all current at the worst landing, or spread evenly over the landings' worst points
        z = volts[[index[p] for p in points]]
        column = {p: k for k, p in enumerate(points)}
        worst = []
        for wire, pts in landings:
            r, p = max((z[column[p], column[p]], p) for p in pts)
            worst.append((r, p, wire))
            ends = [z[column[q], column[q]] for q in (pts[0], pts[-1])]
            say(f"  landing {wire[0]} ({pts[0][1] / dbu:.3f} {pts[0][2] / dbu:.3f})..({pts[-1][1] / dbu:.3f} {pts[-1][2] / dbu:.3f}): R to the pins"
                f" {r:.3f} ohm at its worst point ({p[1] / dbu:.3f} {p[2] / dbu:.3f}), {ends[0]:.3f} and {ends[1]:.3f} at its ends")
        single = max(worst)[0] * amps
        picked = [column[p] for _, p, _ in worst]
        spread = (z[np.ix_(picked, picked)].sum(axis=1) * amps / len(picked)).max()
        # Spread the current evenly along the whole length of every landing too, for comparison
        along = (z.sum(axis=1) * amps / len(points)).max()
        # Check the network against the sign-off's segment currents
        say(f"  reading {net}.current.csv")
        factors, used, rms = crosscheck(ir / f"{net}.current.csv", checked, placed, wires, ohms, checked[-1], dbu)
        say(f"  sign-off currents on {used} segments of {','.join(checked)} (holding {checked[-1]}): resistance over this network's "
            + ", ".join(f"{k} {v:.3f}" for k, v in factors.items()) + f"; loop rms {rms * 1e6:.2f} uV")
        if any(abs(v - 1) > 0.03 for v in factors.values()):
            raise CannotRun(f"{net}: the sign-off's currents do not fit this network's resistances")
        # Read the sign-off's drops at the cells
        say(f"  reading {net}.log and {net}.voltage.csv")
        log = need(ir / f"{net}.log").read_text()
        supply = re.search(r"Supply voltage\s*:\s*(\S+)", log)
        if not supply:
            raise CannotRun(f"no supply voltage in {ir}/{net}.log")
        near, anywhere = cell_drops(ir / f"{net}.voltage.csv", float(supply[1]), [v / dbu for v in box], args.margin_um)
        total = near[0] + {"point": single, "landings": spread, "along": along}[args.draw]
        verdict = "PASS" if total * 1000 <= args.limit_mv else "FAIL"
        failed |= verdict == "FAIL"
        results.append((net, len(landings), max(worst)[0], single, spread, along, near, anywhere, total, verdict, loose))
    say(f"\n{args.current_ma} mA a rail; R in ohm, drops in mV; added = all at the worst landing point, spread = shared by"
        f" the landings' worst points, along = evenly along every landing; sum = {args.draw} + near, limit {args.limit_mv} mV")
    say(f"{'rail':4s} {'landings':>8s} {'R worst':>8s} {'added':>8s} {'spread':>8s} {'along':>8s} {'near':>8s} {'anywhere':>8s} {'sum':>8s}")
    for net, count, r, single, spread, along, near, anywhere, total, verdict, loose in results:
        drops = " ".join(f"{v * 1e3:8.3f}" for v in (single, spread, along, near[0], anywhere[0], total))
        say(f"{net:4s} {count:8d} {r:8.3f} {drops}  {verdict}")
        say(f"     worst cell within {args.margin_um} um: {near[1]}; anywhere: {anywhere[1]}; grid nodes with no path to the pins: {loose}")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"ERROR: {error}", file=sys.stderr, flush=True)
        sys.exit(2)
