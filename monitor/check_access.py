#!/usr/bin/env python3
# Monitor access check

import argparse
import sys
import time

SUPPLIES = ("VDD", "VSS")
CORRIDOR_LAYERS = ("M5", "V4", "V5")
READ_SECTIONS = ("VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS")
SECTIONS = READ_SECTIONS + ("COMPONENTS", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES",
                            "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT")
NET_OPTIONS = ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PROPERTY", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
               "PATTERN", "ESTCAP", "SHIELDNET", "VOLTAGE", "XTALK")
PIN_OPTIONS = ("SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
# Map each orientation to the images of the unit vectors x and y
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, 1, -1, 0), "E": (0, -1, 1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
SHOW = 5


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


def dbu(text, units):
    value = float(text) * units
    need(abs(value - round(value)) < 1e-6, f"{text} is off the {1 / units:g} um grid")
    return round(value)


def box(a, b, c, d):
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def place(rect, x, y, orient="N"):
    need(orient in ORIENTS, f"unknown orientation {orient}")
    a, b, c, d = ORIENTS[orient]
    x0, y0, x1, y1 = rect
    return box(x + a * x0 + c * y0, y + b * x0 + d * y0, x + a * x1 + c * y1, y + b * x1 + d * y1)


def um(rect, units):
    return "(" + " ".join(f"{value / units:g}" for value in rect) + ")"


# Find the spacing to a shape of this width: the plain spacing or the spacing table's rows that the width exceeds
def spacing(rules, width):
    return max([rules["spacing"]] + [value for above, value in rules["table"] if width > above])


# Read widths, spacing tables and fixed vias from the technology LEF, in DEF units
def read_tech(path, units):
    text = "".join(part for index, part in enumerate(open(path).read().split('"')) if index % 2 == 0)
    layers, vias, kind, name, layer, table = {}, {}, None, None, None, False
    for line in text.splitlines():
        w = line.split("#")[0].split()
        if not w:
            continue
        if kind is None:
            if w[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO", "UNITS", "PROPERTYDEFINITIONS"):
                kind, name = w[0], w[1] if w[0] not in ("UNITS", "PROPERTYDEFINITIONS") else w[0]
                if kind == "LAYER":
                    layers[name] = {"width": 0, "spacing": 0, "table": []}
                elif kind == "VIA":
                    vias[name] = []
        elif w[:2] == ["END", name]:
            kind = None
        elif kind == "LAYER":
            if w[0] in ("WIDTH", "SPACING") and w[2:] == [";"] and not table:
                layers[name][w[0].lower()] = dbu(w[1], units)
            elif table and w[0] == "WIDTH":
                row = [float(value) * units for value in w[1:] if value != ";"]
                layers[name]["table"].append((row[0], round(max(row[1:]))))
            table = (table or w[0] == "SPACINGTABLE") and ";" not in w
        elif kind == "VIA" and w[0] == "LAYER":
            layer = w[1]
        elif kind == "VIA" and w[0] == "RECT":
            vias[name].append((layer, box(*(dbu(value, units) for value in w[1:5]))))
    for layer in ("M4", "M5"):
        need(layer in layers and layers[layer]["width"] and layers[layer]["spacing"], f"{path}: no {layer} rules")
    need({"M4", "V4", "M5"} <= {layer for layer, _ in vias.get("VIA45", [])}, f"{path}: no VIA45 on M4, V4 and M5")
    return layers, vias


# Read a DEF rectangle ( a b ) ( c d ) from its opening parenthesis
def rect_at(t, i):
    need(t[i] == "(" and t[i + 3:i + 5] == [")", "("] and t[i + 7] == ")", f"unread rectangle {' '.join(t[i:i + 8])}")
    return box(int(t[i + 1]), int(t[i + 2]), int(t[i + 5]), int(t[i + 6]))


# Give a DEF via its rectangles: its own, or a via rule's metal enclosures and cut array
def def_via(name, t):
    rects, params, i = [], {}, 0
    while i < len(t):
        need(t[i] == "+", f"via {name}: unread {t[i]}")
        if t[i + 1] == "RECT":
            rects.append((t[i + 2], rect_at(t, i + 3)))
            i += 11
            continue
        need(t[i + 1] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                          "PATTERN"), f"via {name}: unread + {t[i + 1]}")
        end = i + 2
        while end < len(t) and t[end] != "+":
            end += 1
        params[t[i + 1]], i = t[i + 2:end], end
    if "VIARULE" in params:
        cw, ch, sx, sy = map(int, params["CUTSIZE"] + params["CUTSPACING"])
        bottom, cut, top = params["LAYERS"]
        bx, by, tx, ty = map(int, params["ENCLOSURE"])
        rows, cols = map(int, params.get("ROWCOL", ["1", "1"]))
        ox, oy = map(int, params.get("ORIGIN", ["0", "0"]))
        obx, oby, otx, oty = map(int, params.get("OFFSET", ["0"] * 4))
        w, h = cols * cw + (cols - 1) * sx, rows * ch + (rows - 1) * sy
        for layer, (dx, dy, ex, ey) in ((bottom, (obx, oby, bx, by)), (top, (otx, oty, tx, ty))):
            x, y = ox + dx, oy + dy
            rects.append((layer, (x - w / 2 - ex, y - h / 2 - ey, x + w / 2 + ex, y + h / 2 + ey)))
        if cut in CORRIDOR_LAYERS:
            for r in range(rows):
                for c in range(cols):
                    x, y = ox - w / 2 + c * (cw + sx), oy - h / 2 + r * (ch + sy)
                    rects.append((cut, (x, y, x + cw, y + ch)))
    return rects


class Layout:
    """The DEF's shapes near the corridor, its supply straps and supply pin shapes on M5, and its keep-out."""

    def __init__(self, tech_lef, corridor):
        self.tech_lef, self.corridor_um, self.units, self.vias = tech_lef, corridor, None, {}
        self.offenders, self.straps, self.pin_shapes, self.keepout = [], [], [], []

    def prepare(self, units):
        self.units = units
        self.layers, self.tech_vias = read_tech(self.tech_lef, units)
        for name, rects in self.tech_vias.items():
            self.add_via(name, rects)
        x0, x1, top = (dbu(value, units) for value in self.corridor_um)
        need(x0 < x1 and top > 0, f"empty corridor {' '.join(self.corridor_um)}")
        self.corridor = (x0, 0, x1, top)

    def add_via(self, name, rects):
        metals = [layer for layer, _ in rects if self.layers.get(layer, {}).get("width")]
        self.vias[name] = ([(layer, rect) for layer, rect in rects if layer in CORRIDOR_LAYERS], metals)

    def width(self, layer, rule):
        return rule.get(layer, (self.layers[layer]["width"], self.layers[layer]["width"] / 2))

    # Record a shape: an offender if within spacing of the corridor (M5 by its width's spacing), a strap if a
    # supply's M5 special wire
    def shape(self, net, layer, rect, what):
        if layer not in CORRIDOR_LAYERS:
            return
        space = self.layers["M5"]["spacing"]
        if layer == "M5":
            space = spacing(self.layers["M5"], min(rect[2] - rect[0], rect[3] - rect[1]))
        if overlaps(rect, grow(self.corridor, space)):
            self.offenders.append((net, layer, rect, what))
        if what == "special wire" and layer == "M5" and net in SUPPLIES:
            self.straps.append((net, rect))

    # Parse wiring from its first layer name up to the next option, recording its shapes
    def wiring(self, net, t, i, special, rule):
        while True:
            layer = t[i]
            need(layer in self.layers, f"net {net}: unknown layer {layer}")
            if special:
                width, ext, i = int(t[i + 1]), 0, i + 2
                while t[i:i + 2] == ["+", "SHAPE"]:
                    i += 3
            else:
                (width, ext), i = self.width(layer, rule), i + 1
                if t[i] == "TAPER":
                    (width, ext), i = self.width(layer, {}), i + 1
            need(t[i] not in ("STYLE", "TAPERRULE") and t[i:i + 2] != ["+", "STYLE"], f"net {net}: unread {t[i]}")
            last = None
            while t[i] not in ("NEW", "+", ";"):
                if t[i] == "(":
                    end = t.index(")", i)
                    values = t[i + 1:end]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    point = (x, y, int(values[2]) if len(values) == 3 else ext)
                    if last is not None and layer in CORRIDOR_LAYERS:
                        need(x == last[0] or y == last[1], f"net {net}: diagonal wire")
                        (ax, ay, ae), (bx, by, be) = sorted([last, point])
                        if ax == bx:
                            rect = (ax - width / 2, ay - ae, ax + width / 2, by + be)
                        else:
                            rect = (ax - ae, ay - width / 2, bx + be, ay + width / 2)
                        self.shape(net, layer, rect, "special wire" if special else "wire")
                    last, i = point, end + 1
                elif t[i] == "MASK":
                    i += 2
                elif t[i] == "RECT":
                    need(last is not None and t[i + 1] == "(" and t[i + 6] == ")", f"net {net}: unread RECT")
                    self.shape(net, layer, place(box(*map(int, t[i + 2:i + 6])), last[0], last[1]), "patch")
                    i += 7
                else:
                    need(last is not None and t[i] in self.vias, f"net {net}: unread {t[i]}")
                    name, orient, i = t[i], "N", i + 1
                    if t[i] in ORIENTS:
                        orient, i = t[i], i + 1
                    for cut_layer, rect in self.vias[name][0]:
                        self.shape(net, cut_layer, place(rect, last[0], last[1], orient), "via")
                    # Go on from the via on its other metal
                    if t[i] == "(":
                        need(not special, f"net {net}: special wiring through a via")
                        layer = [metal for metal in self.vias[name][1] if metal != layer][0]
                        width, ext = self.width(layer, rule)
            if t[i] != "NEW":
                return i
            i += 1

    def net(self, t, special, rules):
        name, i, t = t[1], 2, t + [";"]
        while t[i] == "(":
            i = t.index(")", i) + 1
        rule = rules.get(t[t.index("NONDEFAULTRULE") + 1], {}) if "NONDEFAULTRULE" in t else {}
        while t[i] != ";":
            need(t[i] == "+", f"net {name}: unread {t[i]}")
            key = t[i + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                i = self.wiring(name, t, i + 2, special, rule)
            elif key == "SHIELD" and special:
                i = self.wiring(name, t, i + 3, special, rule)
            elif key == "RECT" and special:
                layer, i = t[i + 2], i + 3 + (3 if t[i + 3:i + 5] == ["+", "MASK"] else 0)
                self.shape(name, layer, rect_at(t, i), "special rect")
                i += 8
            else:
                need(key in NET_OPTIONS, f"net {name}: unread + {key}")
                i += 2
                while t[i] not in ("+", ";"):
                    i += 1

    def pin(self, t):
        net, ports, i, t = t[1], [], 2, t + [";"]
        while t[i] != ";":
            need(t[i] == "+", f"pin {t[1]}: unread {t[i]}")
            key = t[i + 1]
            if key == "PORT" or not ports:
                ports.append({"shapes": [], "at": None})
                i += 2 if key == "PORT" else 0
            elif key == "NET":
                net, i = t[i + 2], i + 3
            elif key == "LAYER":
                layer, i = t[i + 2], i + 3
                while t[i] != "(":
                    need(t[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"), f"pin {t[1]}: unread {t[i]}")
                    i += 2
                ports[-1]["shapes"].append((layer, rect_at(t, i)))
                i += 8
            elif key == "VIA":
                name, i = t[i + 2], i + 3
                need(name in self.vias and t[i] == "(", f"pin {t[1]}: unread via {name}")
                ports[-1]["shapes"] += [(layer, place(rect, int(t[i + 1]), int(t[i + 2])))
                                        for layer, rect in self.vias[name][0]]
                i += 4
            elif key in ("FIXED", "PLACED", "COVER"):
                need(t[i + 2] == "(" and t[i + 5] == ")", f"pin {t[1]}: unread placement")
                ports[-1]["at"], i = (int(t[i + 3]), int(t[i + 4]), t[i + 6]), i + 7
            else:
                need(key in PIN_OPTIONS or key.startswith("ANTENNA"), f"pin {t[1]}: unread + {key}")
                i += 2
                while t[i] not in ("+", ";"):
                    i += 1
        for port in ports:
            need(port["at"] or not port["shapes"], f"pin {t[1]}: port without placement")
            for layer, rect in port["shapes"]:
                rect = place(rect, *port["at"])
                self.shape(net, layer, rect, "pin")
                if net in SUPPLIES and layer == "M5":
                    self.pin_shapes.append((net, rect))

    def statement(self, section, t, rules):
        if section == "VIAS":
            self.add_via(t[1], def_via(t[1], t[2:]))
        elif section == "NONDEFAULTRULES":
            rule = rules.setdefault(t[1], {})
            for k in [k for k, word in enumerate(t) if word == "LAYER"]:
                need(t[k + 2] == "WIDTH", f"rule {t[1]}: unread LAYER {t[k + 1]}")
                width, options = int(t[k + 3]), t[k + 4:t.index("+", k) if "+" in t[k:] else len(t)]
                ext = int(options[options.index("WIREEXT") + 1]) if "WIREEXT" in options else width / 2
                rule[t[k + 1]] = (width, ext)
        elif section == "PINS":
            self.pin(t)
        elif section == "BLOCKAGES" and t[1:3] == ["LAYER", "M1"]:
            need("POLYGON" not in t, "M1 blockage as a polygon")
            self.keepout += [rect_at(t, k + 1) for k, word in enumerate(t) if word == "RECT"]
        elif section in ("SPECIALNETS", "NETS"):
            self.net(t, section == "SPECIALNETS", rules)
        elif section == "FILLS":
            need(t[1] == "LAYER" and "POLYGON" not in t, "fill other than rectangles")
            for k in [k for k, word in enumerate(t) if word == "RECT"]:
                self.shape("(fill)", t[2], rect_at(t, k + 1), "fill")

    # Read the DEF in one pass, statement by statement; skip the sections without wiring, pins or blockages
    def read(self, path):
        rules, section, t = {}, None, []
        for number, line in enumerate(open(path), 1):
            w = line.split()
            if section is None:
                if w[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.prepare(int(w[3]))
                elif w and w[0] in SECTIONS:
                    need(self.units, f"{path}: {w[0]} before UNITS")
                    section, t = w[0], []
                continue
            if w[:2] == ["END", section]:
                need(not t, f"{path}:{number}: {section} ends inside a statement")
                section = None
            elif section in READ_SECTIONS:
                for word in w:
                    if word != ";":
                        t.append(word)
                        continue
                    need(t[:1] == ["-"] and len(t) > 2, f"{path}:{number}: unread statement in {section}")
                    try:
                        self.statement(section, t, rules)
                    except (IndexError, KeyError, TypeError, ValueError) as error:
                        raise Unreadable(f"{path}:{number}: unread {section} statement {t[1]} ({error})")
                    t = []
        need(section is None and self.units, f"{path}: ends inside {section or 'its header'}")
        need(len(self.keepout) == 1, f"{path}: expected one M1 blockage for the keep-out, found {len(self.keepout)}")
        self.keepout = self.keepout[0]


# Read the abstract: its lines, the supply pins' shapes and the obstructions, each with its layer
def read_abstract(path, units):
    lines = open(path).read().splitlines()
    supply, obstruction, pin, in_obs, layer = [], [], None, False, None
    for number, line in enumerate(lines, 1):
        w = line.split()
        if w[:1] == ["PIN"]:
            pin, layer = w[1], None
        elif pin and w == ["END", pin]:
            pin = None
        elif w == ["OBS"]:
            in_obs, layer = True, None
        elif in_obs and w == ["END"]:
            in_obs = False
        elif in_obs or pin in SUPPLIES:
            if w[:1] == ["LAYER"]:
                need(len(w) == 3 and w[2] == ";", f"{path}:{number}: unread {line.strip()}")
                layer = w[1]
            elif w[:1] == ["RECT"]:
                need(len(w) == 6 and w[5] == ";" and layer, f"{path}:{number}: unread {line.strip()}")
                rect = box(*(dbu(value, units) for value in w[1:5]))
                (obstruction if in_obs else supply).append((pin, layer, rect))
            else:
                need(w[:1] in ([], ["PORT"], ["END"], ["DIRECTION"], ["USE"], ["SHAPE"]),
                     f"{path}:{number}: unread {line.strip()}")
    need(lines and lines[-1].strip() == "END LIBRARY", f"{path}: does not end with END LIBRARY")
    return lines, supply, obstruction


# Drop the M5 obstruction and the supply pins' M5 shapes, with any port left empty, for the text comparison
def kept_lines(lines):
    kept, pin, in_obs, layer = [], None, False, None
    for line in lines:
        w = line.split()
        if w[:1] == ["PIN"]:
            pin = w[1]
        elif pin and w == ["END", pin]:
            pin = None
        in_obs = (in_obs or w == ["OBS"]) and not (in_obs and w == ["END"])
        if w[:1] in (["LAYER"], ["PORT"], ["END"], ["OBS"]):
            layer = w[1] if w[0] == "LAYER" else None
        if (in_obs or pin in SUPPLIES) and layer == "M5" and w[:1] in (["LAYER"], ["RECT"]):
            continue
        if pin in SUPPLIES and w == ["END"] and kept and kept[-1].split() == ["PORT"]:
            kept.pop()
            continue
        kept.append(line)
    return kept


# Cut the plane at every rectangle edge and give each cell's centre to a test
def cells(rects):
    xs = sorted({rect[k] for rect in rects for k in (0, 2)})
    ys = sorted({rect[k] for rect in rects for k in (1, 3)})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            yield (x0, y0, x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)


def covers(rects, point):
    return any(r[0] < point[0] < r[2] and r[1] < point[1] < r[3] for r in rects)


def report(results, item, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {item}  {detail}", flush=True)
    results.append(good)


def main():
    parser = argparse.ArgumentParser(description="Check the monitor corridor, the supply landings and the abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--corridor", nargs=3, required=True, metavar=("X0", "X1", "TOP"))
    args = parser.parse_args()
    start, results = time.time(), []

    # Read the layout, then both abstracts in the layout's units
    try:
        print(f"check_access: reading {args.def_path}", flush=True)
        layout = Layout(args.tech_lef, args.corridor)
        layout.read(args.def_path)
        units, corridor, keepout, layers = layout.units, layout.corridor, layout.keepout, layout.layers
        print(f"check_access: keep-out {um(keepout, units)}, corridor {um(corridor, units)}, "
              f"{len(layout.straps)} supply M5 wires, read in {time.time() - start:.0f} s", flush=True)
        print(f"check_access: reading {args.lef} and {args.reference}", flush=True)
        lines, supply, obstruction = read_abstract(args.lef, units)
        reference, _, reference_obstruction = read_abstract(args.reference, units)
    except (OSError, UnicodeError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL  read  {error}")
        return 1

    # 1. Find block shapes and cuts within spacing of the corridor
    nets = list(dict.fromkeys(net for net, *_ in layout.offenders))
    wide = spacing(layers["M5"], float("inf"))
    report(results, "corridor", not layout.offenders,
           f"{len(layout.offenders)} M5 shapes or V4/V5 cuts of {len(nets)} nets within "
           f"{layers['M5']['spacing'] / units:g} um ({wide / units:g} um for wide M5) of the corridor"
           + (": " + ", ".join(nets[:SHOW]) + (" ..." if len(nets) > SHOW else "") if nets else ""))

    # 2. Find obstructions left over the corridor
    blocked = [(layer, rect) for _, layer, rect in obstruction if layer in CORRIDOR_LAYERS and overlaps(rect, corridor)]
    report(results, "corridor_open", not blocked, f"{len(blocked)} M5/V4/V5 obstructions over the corridor"
           + "".join(f"; {layer} {um(rect, units)}" for layer, rect in blocked[:SHOW]))

    # 3. Match the straps over the keep-out, cut to its y span, with the supply pins' M5 shapes there
    straps = [(net, rect) for net, rect in layout.straps if overlaps(rect, keepout)]
    wanted = sorted((net, (rect[0], keepout[1], rect[2], keepout[3])) for net, rect in straps)
    landed = sorted((net, rect) for net, rect in layout.pin_shapes if overlaps(rect, keepout))
    problems = {"straps ending over the keep-out": [s for s in straps if s[1][1] > keepout[1] or s[1][3] < keepout[3]],
                "missing": [item for item in wanted if item not in landed],
                "not a strap's": [item for item in landed if item not in wanted]}
    detail = f"{len(landed)} supply pin shapes on M5 over the keep-out for {len(wanted)} straps crossing it"
    for label, group in problems.items():
        if group:
            detail += f"; {len(group)} {label}:" + "".join(f" {net} {um(rect, units)}" for net, rect in group[:2])
    report(results, "landings", bool(wanted) and landed == wanted and not any(problems.values()), detail)

    # 4. Check each landing: in the abstract, clear of M5 obstruction, and reachable by a legal V4 from M4
    via = dict(layout.tech_vias["VIA45"])
    ports = sorted((net, rect) for net, layer, rect in supply if layer == "M5")
    problems = [] if ports else ["no supply M5 port"]
    if ports != landed:
        odd = [f"{net} {um(rect, units)}" for net, rect in ports if (net, rect) not in landed][:2]
        problems.append(f"the abstract's {len(ports)} supply M5 ports are not the layout's {len(landed)} landings"
                        + (f", first {', '.join(odd)}" if odd else ""))
    # Forbid via centres that bring the M4 rectangle within spacing of an M4 obstruction or the cut onto a V4 one
    holes = []
    for _, layer, rect in obstruction:
        if layer == "M4":
            space = spacing(layers["M4"], min(rect[2] - rect[0], rect[3] - rect[1]))
            holes.append(tuple(rect[k] - via["M4"][(k + 2) % 4] + (space if k > 1 else -space) for k in range(4)))
        elif layer == "V4":
            holes.append(tuple(rect[k] - via["V4"][(k + 2) % 4] for k in range(4)))
    sites = []
    for net, land in ports:
        if any(layer == "M5" and overlaps(rect, grow(land, wide)) for _, layer, rect in obstruction):
            problems.append(f"{net} {um(land, units)} has M5 obstruction within {wide / units:g} um")
        # Bound the centre by the cut and M5 inside the landing and M4 inside the keep-out; a free centre, if any,
        # lies at the low bound or at a hole's far edge in each axis
        lo = [max(land[k] - min(via["V4"][k], via["M5"][k]), keepout[k] - via["M4"][k]) for k in (0, 1)]
        hi = [min(land[k + 2] - max(via["V4"][k + 2], via["M5"][k + 2]), keepout[k + 2] - via["M4"][k + 2])
              for k in (0, 1)]
        xs = [lo[0]] + [hole[2] for hole in holes if lo[0] < hole[2] <= hi[0]]
        ys = [lo[1]] + [hole[3] for hole in holes if lo[1] < hole[3] <= hi[1]]
        site = next(((x, y) for x in xs for y in ys if x <= hi[0] and y <= hi[1] and not covers(holes, (x, y))), None)
        if site is None:
            problems.append(f"{net} {um(land, units)} has no legal V4 site")
        sites.append(site)
    report(results, "landing_access", not problems, "; ".join(problems[:SHOW]) if problems else
           f"{len(ports)} landings as in the layout, clear of M5 obstruction by {wide / units:g} um, each with a V4 "
           f"site, the first at ({sites[0][0] / units:g}, {sites[0][1] / units:g})")

    # 5. Compare the abstract with the reference line for line, then its M5 obstruction with the reference's
    ours, theirs = kept_lines(lines), kept_lines(reference)
    if ours == theirs:
        detail = f"{len(ours)} lines as the reference's apart from the M5 obstruction and supply M5 ports"
    else:
        first = next((k for k, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        line = [text[first].strip() if first < len(text) else "(end)" for text in (ours, theirs)]
        detail = f"compared line {first + 1} differs: '{line[0]}' against the reference's '{line[1]}'"
    ours_m5 = [rect for _, layer, rect in obstruction if layer == "M5"]
    theirs_m5 = [rect for _, layer, rect in reference_obstruction if layer == "M5"]
    opening = [corridor] + [grow(rect, wide) for _, rect in ports]
    added, opened = [], []
    for cell, centre in cells(ours_m5 + theirs_m5 + opening):
        if covers(ours_m5, centre) and not covers(theirs_m5, centre):
            added.append(cell)
        elif covers(theirs_m5, centre) and not covers(ours_m5, centre) and not covers(opening, centre):
            opened.append(cell)
    detail += (f"; M5 obstruction: {len(added)} pieces beyond the reference's, {len(opened)} opened outside the "
               f"corridor and landings" + "".join(f" {um(rect, units)}" for rect in (added + opened)[:2]))
    report(results, "same_as_reference", ours == theirs and not added and not opened, detail)

    print(f"check_access: {results.count(False)} of {len(results)} items failed, {time.time() - start:.0f} s")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
