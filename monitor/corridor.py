#!/usr/bin/env python3
# Monitor corridor geometry

import argparse
import json
import re
import sys

SPACING = 0.024
WIDE_SPACING = 0.072
PITCH = 0.048
TRACK_OFFSET = 0.012
WIDTH_TRACKS = 42
CORRIDOR_LAYERS = ("M5", "V4", "V5")


def fail(message):
    sys.exit(f"corridor: {message}")


# Read the cut and metal shapes of each via the layout can use
def read_vias(tech_lef, def_text):
    vias = {}
    name = None
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name, layer = words[1], None
            vias[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            vias[name].append((layer, x0, y0, x1, y1))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rects:
                vias[words[1]] = [(layer, int(a) / 1000, int(b) / 1000, int(c) / 1000, int(d) / 1000)
                                  for layer, a, b, c, d in rects]
            elif "VIARULE" in entry:
                vias[words[1]] = generated_via(entry)
    return vias


# Expand a via that the DEF gives by its rule into cut and metal rectangles
def generated_via(entry):
    fields = dict(re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL) ([^+]*)", entry))
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
    bottom, cut, top = fields["LAYERS"].split()
    space_x, space_y = (int(value) for value in fields["CUTSPACING"].split())
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"].split())
    rows, columns = (int(value) for value in fields["ROWCOL"].split())
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [(bottom, -width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y),
              (top, -width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)]
    for row in range(rows):
        for column in range(columns):
            x = -width / 2 + column * (cut_x + space_x)
            y = -height / 2 + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    return [(layer, x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000) for layer, x0, y0, x1, y1 in shapes]


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


# Turn one routing statement into rectangles on the layers of interest
def statement_shapes(words, vias, widths, layers, special_width=None):
    shapes = []
    layer = words[0]
    position = 1
    width = widths.get(layer, 0.0)
    if special_width is not None:
        width = special_width
    point = None
    previous = None
    while position < len(words):
        word = words[position]
        if word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0]) / 1000
            y = previous[1] if values[1] == "*" else int(values[1]) / 1000
            extension = int(values[2]) / 1000 if len(values) > 2 else width / 2
            point = (x, y, extension)
            if previous is not None and layer in layers:
                x0, x1 = sorted((previous[0], x))
                y0, y1 = sorted((previous[1], y))
                if x0 == x1:
                    shapes.append((layer, x0 - width / 2, y0 - previous[2] if previous[1] <= y else y0 - extension,
                                   x1 + width / 2, y1 + extension if previous[1] <= y else y1 + previous[2]))
                else:
                    shapes.append((layer, x0 - (previous[2] if previous[0] <= x else extension), y0 - width / 2,
                                   x1 + (extension if previous[0] <= x else previous[2]), y1 + width / 2))
            previous = point
            position = end + 1
        elif word == "RECT":
            values = [int(value) / 1000 for value in words[position + 2:position + 6]]
            if layer in layers:
                shapes.append((layer, point[0] + values[0], point[1] + values[1],
                               point[0] + values[2], point[1] + values[3]))
            position += 7
        elif word in ("TAPER", "+", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE", "RING", "PADRING",
                      "IOWIRE", "FILLWIRE", "BLOCKAGEWIRE", "DRCFILL"):
            position += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif word == "VIRTUAL":
            end = words.index(")", position)
            values = words[position + 2:end]
            x = previous[0] if values[0] == "*" else int(values[0]) / 1000
            y = previous[1] if values[1] == "*" else int(values[1]) / 1000
            previous = (x, y, width / 2)
            position = end + 1
        elif word in vias:
            for via_layer, x0, y0, x1, y1 in vias[word]:
                if via_layer in layers:
                    shapes.append((via_layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
            position += 1
            if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                position += 1
        elif re.fullmatch(r"\d+", word) and special_width is None:
            position += 1
        else:
            raise ValueError(f"unparsed word {word!r} in: {' '.join(words)}")
    return shapes


# Read the nets' shapes on the layers of interest, with the keep-out, the straps and the pins
def read_layout(def_path, tech_lef, layers=CORRIDOR_LAYERS):
    text = open(def_path).read()
    vias = read_vias(tech_lef, text)
    widths = layer_widths(tech_lef)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if units != 1000:
        fail(f"{def_path} has {units} units a micron, expected 1000")
    die = [int(value) / 1000 for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    keepout = None
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for layer, *values in re.findall(r"- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                                     blockages.group(1) if blockages else ""):
        if layer == "M1":
            if keepout:
                fail(f"{def_path} has more than one M1 blockage")
            keepout = [int(value) / 1000 for value in values]
    if not keepout:
        fail(f"{def_path} has no M1 blockage for the keep-out")
    layout = {"die": die, "keepout": keepout, "nets": {}, "special": {}, "straps": [], "blockages": [],
              "pins": {}}
    for layer, *values in re.findall(r"- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                                     blockages.group(1) if blockages else ""):
        layout["blockages"].append((layer, *[int(value) / 1000 for value in values]))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (special and nets and pins):
        fail(f"{def_path} lacks a PINS, SPECIALNETS or NETS section")
    for section, key in ((special.group(1), "special"), (nets.group(1), "nets")):
        for entry in section.split("\n    - ")[1:] if section.startswith("\n    - ") else \
                re.split(r"\n\s*- ", section)[1:]:
            name = entry.split(None, 1)[0]
            shapes = []
            for statement in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", entry)[1:]:
                statement = re.split(r"\s\+ (USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b|;", statement)[0]
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                special_width = None
                if key == "special":
                    special_width = int(words[1]) / 1000
                    words = [words[0]] + words[2:]
                try:
                    found = statement_shapes(words, vias, widths, layers + ("M5",), special_width)
                except (ValueError, IndexError) as error:
                    fail(f"{def_path}: net {name}: {error}")
                if key == "special":
                    for layer, x0, y0, x1, y1 in found:
                        if layer == "M5" and x1 - x0 > 0.1 and y1 - y0 > 10:
                            layout["straps"].append((name, x0, y0, x1, y1))
                shapes += [shape for shape in found if shape[0] in layers]
            layout[key][name] = shapes
    for entry in re.split(r"\n\s*- ", pins.group(1))[1:]:
        name = entry.split(None, 1)[0]
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        for port in entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]:
            for layer, *values in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    fail(f"{def_path}: pin {name} has a shape without a place")
                if place.group(3) != "N":
                    fail(f"{def_path}: pin {name} is turned ({place.group(3)}), which this script does not read")
                px, py = int(place.group(1)), int(place.group(2))
                x0, y0, x1, y1 = (int(value) for value in values)
                layout["pins"].setdefault(name, []).append(
                    (layer, (px + x0) / 1000, (py + y0) / 1000, (px + x1) / 1000, (py + y1) / 1000, net))
    if not layout["straps"]:
        fail(f"{def_path} has no M5 strap")
    return layout


def overlaps(shape, region):
    _, x0, y0, x1, y1 = shape[:5]
    return x1 > region[0] + 1e-6 and x0 < region[2] - 1e-6 and y1 > region[1] + 1e-6 and y0 < region[3] - 1e-6


# Give the corridor with the layer's spacing around it
def keep_clear(corridor):
    x0, x1, top = corridor
    return (x0 - SPACING, -SPACING, x1 + SPACING, top + SPACING)


# List the gaps between strap pairs across the keep-out, and every corridor position on the track grid in each
def candidates(layout):
    k_x0, k_y0, k_x1, k_y1 = layout["keepout"]
    edges = sorted({(round(x0, 4), round(x1, 4)) for _, x0, _, x1, _ in layout["straps"]})
    positions = []
    for (left_x0, left_x1), (right_x0, right_x1) in zip(edges, edges[1:]):
        if right_x0 - left_x1 < 2.0:
            continue
        lowest = max(left_x1 + 2 * SPACING, k_x0)
        highest = min(right_x0 - 2 * SPACING, k_x1)
        track = int((lowest - TRACK_OFFSET) / PITCH - 1e-9) + 1
        while True:
            x0 = round(TRACK_OFFSET + track * PITCH, 4)
            x1 = round(x0 + WIDTH_TRACKS * PITCH, 4)
            if x1 > highest + 1e-9:
                break
            positions.append({"gap": f"{left_x1:.3f}-{right_x0:.3f}", "x0": x0, "x1": x1, "top": k_y1})
            track += 1
    return positions


# Find the nets with a shape in the corridor or its spacing
def nets_in(layout, corridor, group="nets"):
    region = keep_clear(corridor)
    found = {}
    for name, shapes in layout[group].items():
        inside = [shape for shape in shapes if overlaps(shape, region)]
        if inside:
            found[name] = inside
    return found


# Find the nets whose M4 or M6 wire shares a track with a via of a corridor net within reach of the corridor: a via
# stack that leaves the corridor lengthens or shortens its M4 and M6 segments there, and can meet those wires
def displaceable(layout, corridor, found):
    x0, x1, _ = corridor
    reach = (x0 - (x1 - x0) / 2 - WIDE_SPACING, x1 + (x1 - x0) / 2 + WIDE_SPACING)
    tracks = set()
    for shapes in found.values():
        for layer, sx0, sy0, sx1, sy1 in shapes:
            if layer in ("V4", "V5"):
                tracks.add(("M4" if layer == "V4" else "M6", round((sy0 + sy1) / 2, 3)))
    nets = set()
    for name, shapes in layout["nets"].items():
        if name in found:
            continue
        for layer, sx0, sy0, sx1, sy1 in shapes:
            if layer in ("M4", "M6") and sx1 > reach[0] and sx0 < reach[1] and \
                    (layer, round((sy0 + sy1) / 2, 3)) in tracks:
                nets.add(name)
    return sorted(nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["positions", "nets"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--corridor", nargs=2, type=float, help="x0 x1 in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--displaceable", help="write the nets that a moved via stack can meet")
    args = parser.parse_args()
    print(f"corridor: reading {args.def_path}")
    layout = read_layout(args.def_path, args.lef)
    print(f"corridor: {len(layout['nets'])} nets, {len(layout['straps'])} M5 straps, keep-out {layout['keepout']}")
    if args.command == "positions":
        rows = []
        for position in candidates(layout):
            corridor = (position["x0"], position["x1"], position["top"])
            found = nets_in(layout, corridor)
            special = nets_in(layout, corridor, "special")
            cuts = sorted(name for name, shapes in found.items() if any(shape[0] != "M5" for shape in shapes))
            rows.append({**position, "nets": sorted(found), "cut_nets": cuts, "special": sorted(special)})
        if not rows:
            fail("no corridor position fits between the strap pairs over the keep-out")
        json.dump(rows, open(args.out, "w"), indent=1)
        print(f"corridor: {len(rows)} positions written to {args.out}")
    else:
        if not args.corridor:
            fail("nets needs --corridor")
        corridor = (args.corridor[0], args.corridor[1], layout["keepout"][3])
        found = nets_in(layout, corridor)
        if args.displaceable:
            wide = read_layout(args.def_path, args.lef, CORRIDOR_LAYERS + ("M4", "M6"))
            others = displaceable(wide, corridor, found)
            with open(args.displaceable, "w") as handle:
                handle.writelines(name + "\n" for name in others)
            print(f"corridor: {len(others)} other nets share an M4 or M6 track with a corridor net's via within reach")
        with open(args.out, "w") as handle:
            for name in sorted(found):
                handle.write(name + "\n")
        print(f"corridor: {len(found)} nets with a shape in {corridor} written to {args.out}")


if __name__ == "__main__":
    main()
