#!/usr/bin/env python3
# Monitor corridor survey

import argparse
import csv
import json
import os
import sys

CHECKS = ("func_SS_max", "shift_SS_max", "func_FF_min", "shift_FF_min")
SETUP_CLOSE_PS = 25.0
HOLD_CLOSE_PS = 20.0


def fail(message):
    sys.exit(f"survey: {message}")


# Read each net's kind and worst slack per mode and check
def read_slack(folder):
    nets = {}
    for check in CHECKS:
        path = os.path.join(folder, f"{check}.tsv")
        if not os.path.exists(path):
            fail(f"no slack table {path}")
        for row in csv.DictReader(open(path), delimiter="\t"):
            entry = nets.setdefault(row["net"], {"kind": row["kind"]})
            entry[check] = None if row["slack_ps"] == "untimed" else float(row["slack_ps"])
    return nets


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--positions", required=True)
    parser.add_argument("--slack-dir", required=True)
    parser.add_argument("--expect", type=float, help="x0 of the corridor the stage uses")
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    positions = json.load(open(args.positions))
    slack = read_slack(args.slack_dir)
    print(f"survey: {len(positions)} positions, {len(slack)} nets with slack")

    # Rate each position by its clock nets, its nets and the nets close to a limit
    rows = []
    for position in positions:
        names = position["nets"]
        missing = [name for name in names if name not in slack]
        if missing:
            fail(f"no slack for {len(missing)} nets, such as {missing[0]}")
        clocks = [name for name in names if slack[name]["kind"] == "clock"]
        setup = worst(worst((slack[name]["func_SS_max"], slack[name]["shift_SS_max"])) for name in names)
        hold = worst(worst((slack[name]["func_FF_min"], slack[name]["shift_FF_min"])) for name in names)
        close = sum(1 for name in names
                    if (worst((slack[name]["func_SS_max"], slack[name]["shift_SS_max"])) or 1e9) < SETUP_CLOSE_PS
                    or (worst((slack[name]["func_FF_min"], slack[name]["shift_FF_min"])) or 1e9) < HOLD_CLOSE_PS)
        cuts = sum(1 for name in names if name in position.get("cut_nets", []))
        rows.append({"gap": position["gap"], "x0": position["x0"], "x1": position["x1"], "nets": len(names),
                     "clock_nets": len(clocks), "close_nets": close, "setup_ps": setup, "hold_ps": hold,
                     "clocks": clocks, "cut_nets": cuts, "special": len(position["special"])})
    if any(row["special"] for row in rows):
        fail("a corridor position holds a supply shape")

    # Take the fewest clock nets, then the fewest nets, then the fewest close to a limit
    best = min(rows, key=lambda row: (row["clock_nets"], row["nets"], row["close_nets"], -row["setup_ps"], row["x0"]))
    with open(args.table, "w") as handle:
        fields = ["gap", "x0", "x1", "nets", "cut_nets", "clock_nets", "close_nets", "setup_ps", "hold_ps"]
        handle.write("\t".join(fields) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[field]) if not isinstance(row[field], float) else f"{row[field]:.3f}"
                                   for field in fields) + "\n")

    # Summarize each gap and the choice
    lines = ["Corridor survey", "===============", "",
             f"{len(rows)} positions of 42 M5 pitches (2.016 um) on the track grid, in "
             f"{len({row['gap'] for row in rows})} gaps between strap pairs.", "",
             ".. code-block:: text", "",
             "   gap (um)          positions  nets (min-max)  clock nets (min-max)  setup SS (ps)  hold FF (ps)"]
    for gap in sorted({row["gap"] for row in rows}):
        group = [row for row in rows if row["gap"] == gap]
        lines.append(f"   {gap:<17} {len(group):>9}  {min(r['nets'] for r in group):>5}-{max(r['nets'] for r in group):<8}"
                     f"  {min(r['clock_nets'] for r in group):>9}-{max(r['clock_nets'] for r in group):<10}"
                     f"  {min(r['setup_ps'] for r in group):>13.1f}  {min(r['hold_ps'] for r in group):>12.1f}")
    lines += ["", f"Chosen: x {best['x0']:.3f} to {best['x1']:.3f} um, {best['nets']} nets "
              f"({best['cut_nets']} with a V4 or V5 cut in it), {best['clock_nets']} clock nets "
              f"({', '.join(best['clocks']) or 'none'}), {best['close_nets']} nets under {SETUP_CLOSE_PS:.0f} ps "
              f"of setup or {HOLD_CLOSE_PS:.0f} ps of hold, worst setup {best['setup_ps']:.1f} ps, "
              f"worst hold {best['hold_ps']:.1f} ps.", ""]
    open(args.out, "w").write("\n".join(lines))
    print("\n".join(lines))
    if args.expect is not None and abs(args.expect - best["x0"]) > 1e-6:
        fail(f"the survey chooses x0 {best['x0']:.3f}, the stage uses {args.expect:.3f}")


if __name__ == "__main__":
    main()
