#!/usr/bin/env python3
"""Worst endpoints grouped by unit"""

import argparse
import re
import sys


def unit_of(pin):
    # Drop the register and pin, number indices, and keep up to three levels of hierarchy
    name = pin.rsplit("/", 1)[0]
    if "." not in name:
        return "(ports)" if "/" not in pin else "(top)"
    levels = re.sub(r"\[\d+\]", "[*]", name).split(".")[:-1]
    return ".".join(levels[:3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="endpoint, slack and startpoint, tab-separated, with a header")
    parser.add_argument("--title", default="Worst endpoints by unit")
    args = parser.parse_args()

    rows = []
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["endpoint", "slack_ps"]:
            sys.exit(f"endpoints: {args.table} has no endpoint table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"endpoints: {args.table} line {number} has {len(fields)} fields")
            rows.append((fields[0], float(fields[1]), fields[2]))
    if not rows:
        sys.exit(f"endpoints: {args.table} holds no endpoint")

    # Count endpoints, failing ones and the worst slack of each unit
    units = {}
    for endpoint, slack, startpoint in rows:
        entry = units.setdefault(unit_of(endpoint), [0, 0, slack, startpoint])
        entry[0] += 1
        entry[1] += slack < 0
        if slack < entry[2]:
            entry[2], entry[3] = slack, startpoint
    print(args.title)
    print(f"{'unit':44} {'endpoints':>9} {'failing':>7} {'worst ps':>9}  worst path starts at")
    for unit, (count, failing, worst, start) in sorted(units.items(), key=lambda item: item[1][2]):
        print(f"{unit:44} {count:9d} {failing:7d} {worst:9.1f}  {start}")
    print(f"{len(rows)} endpoints, {sum(slack < 0 for _, slack, _ in rows)} failing, worst {min(s for _, s, _ in rows):.1f} ps")


if __name__ == "__main__":
    main()
