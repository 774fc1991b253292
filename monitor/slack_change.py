#!/usr/bin/env python3
# Slack of the rerouted nets before and after

import argparse
import csv
import os
import sys

CHECKS = ("func_SS_max", "shift_SS_max", "func_FF_min", "shift_FF_min")


def read(folder, check):
    path = os.path.join(folder, f"{check}.tsv")
    if not os.path.exists(path):
        sys.exit(f"slack_change: no table {path}")
    return {row["net"]: None if row["slack_ps"] == "untimed" else float(row["slack_ps"])
            for row in csv.DictReader(open(path), delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    names = [line.strip() for line in open(args.nets) if line.strip()]

    # Compare each check over the rerouted nets
    for check in CHECKS:
        before, after = read(args.before, check), read(args.after, check)
        missing = [name for name in names if name not in before or name not in after]
        if missing:
            sys.exit(f"slack_change: {len(missing)} nets have no {check} slack, such as {missing[0]}")
        changes = sorted((after[name] - before[name], name, before[name], after[name]) for name in names
                         if before[name] is not None and after[name] is not None)
        lowest_before = min(change[2] for change in changes)
        lowest_after = min(change[3] for change in changes)
        print(f"{check}: {len(changes)} timed nets, worst {lowest_before:.2f} -> {lowest_after:.2f} ps, "
              f"largest loss {changes[0][0]:+.2f} ps, largest gain {changes[-1][0]:+.2f} ps")
        for change, name, old, new in changes[:args.show]:
            print(f"    {name:32s} {old:8.2f} -> {new:8.2f} ps ({change:+.2f})")


if __name__ == "__main__":
    main()
