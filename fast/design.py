#!/usr/bin/env python3
"""Design description of the speed grade's sources"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--move", nargs=2, metavar=("FROM", "TO"), required=True,
                    help="folder of the sources that the description points at, and the grade's copy")
args = parser.parse_args()

# Point the description at the grade's copy, then set its core clock and constraints
old, new = (folder.rstrip("/") + "/" for folder in args.move)
text = open(args.design).read()
if old not in text:
    raise SystemExit(f"grade-src: {args.design} does not point at {old}")
design = json.loads(text.replace(old, new))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"grade-src: expected one clk entry in {args.design}, found {len(clocks)}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["flow"]["sdc"] = [args.sdc]

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print(f"grade-src: {args.design} at clk {args.period_ns} ns")
