#!/usr/bin/env python3
# Spacing of rerouted nets to clock wires

import argparse
import re
import sys
from collections import defaultdict

import corridor  # noqa: E402

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
GRID = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--nets", required=True, help="the rerouted nets")
    args = parser.parse_args()
    text = open(args.def_path).read()
    names = {line.strip() for line in open(args.nets) if line.strip()}

    # Read each non-default rule's spacing per layer, and the nets that carry one
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for rule in re.split(r"\n\s*- ", section.group(1) if section else "")[1:]:
        name = rule.split()[0]
        rules[name] = {layer: int(space) / 1000
                       for layer, space in re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", rule)}
    ruled = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in re.split(r"(?m)^    - ", nets.group(1))[1:]:
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        if rule:
            if rule.group(1) not in rules:
                sys.exit(f"ndr_spacing: net {entry.split()[0]} names an unknown rule {rule.group(1)}")
            ruled[entry.split()[0]] = rule.group(1)
    print(f"ndr_spacing: {len(ruled)} nets with a non-default rule, {len(names)} rerouted nets")

    # Bin the ruled nets' shapes, then measure each rerouted shape against them
    layout = corridor.read_layout(args.def_path, args.lef, LAYERS)
    bins = defaultdict(list)
    for net, rule in ruled.items():
        for shape in layout["nets"].get(net, []):
            layer, x0, y0, x1, y1 = shape
            for i in range(int(x0 // GRID), int(x1 // GRID) + 1):
                for j in range(int(y0 // GRID), int(y1 // GRID) + 1):
                    bins[(layer, i, j)].append((net, rules[rule].get(layer, 0.0), x0, y0, x1, y1))
    close = {}
    for net in sorted(names):
        for layer, x0, y0, x1, y1 in layout["nets"].get(net, []):
            for i in range(int(x0 // GRID) - 1, int(x1 // GRID) + 2):
                for j in range(int(y0 // GRID) - 1, int(y1 // GRID) + 2):
                    for other, space, ox0, oy0, ox1, oy1 in bins.get((layer, i, j), []):
                        if other == net:
                            continue
                        dx = max(ox0 - x1, x0 - ox1, 0.0)
                        dy = max(oy0 - y1, y0 - oy1, 0.0)
                        gap = (dx * dx + dy * dy) ** 0.5
                        if gap < space - 1e-6:
                            key = (net, other, layer)
                            close[key] = min(close.get(key, 1e9), gap)
    for (net, other, layer), gap in sorted(close.items()):
        print(f"  {net} passes {other} on {layer} at {gap:.3f} um, under the rule's {rules[ruled[other]][layer]:.3f} um")
    print(f"ndr_spacing: {len(close)} pairs of a rerouted net and a ruled net under the rule's spacing")
    if close:
        sys.exit(1)


if __name__ == "__main__":
    main()
