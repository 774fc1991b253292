#!/usr/bin/env python3
"""Slack of each register group from area/register_slack.tcl's table.

For each group (a register's name without bit indices): registers, worst data-input slack, worst output slack,
the largest sum of a register's two slacks, and whether any register passes the merge rule: its two slacks added
exceed the period less the flop's clock-to-output and setup by more than 5% of the period.

    group_slack.py TABLE.tsv --period-ps P [--flop-ps T] [--out FILE]
"""

import argparse
import collections
import csv
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--flop-ps", type=float, default=70.0,
                        help="clock-to-output and setup of the flop at the corner (DFFHQNx1 at SS, about 70 ps)")
    parser.add_argument("--out")
    args = parser.parse_args()
    bar = args.period_ps - args.flop_ps + 0.05 * args.period_ps
    groups = collections.defaultdict(list)
    with open(args.table) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise SystemExit("group_slack: no registers in the table")
    for row in rows:
        name = re.sub(r"\$.*$", "", row["instance"].replace("\\", ""))
        name = re.sub(r"\[\d+\]", "[]", name)
        value = lambda key: None if row[key] == "untimed" else float(row[key])
        groups[name].append((value("data_slack_ps"), value("output_slack_ps")))
    lines = ["group\tregisters\tworst_data_ps\tworst_output_ps\tbest_sum_ps\tmergeable"]
    for name, slacks in sorted(groups.items(), key=lambda item: -len(item[1])):
        data = [d for d, _ in slacks if d is not None]
        output = [o for _, o in slacks if o is not None]
        sums = [d + o for d, o in slacks if d is not None and o is not None]
        text = lambda values: f"{min(values):.1f}" if values else "untimed"
        best = f"{max(sums):.1f}" if sums else "untimed"
        mergeable = sum(1 for s in sums if s > bar)
        lines.append(f"{name}\t{len(slacks)}\t{text(data)}\t{text(output)}\t{best}\t{mergeable}")
    text = "\n".join(lines) + "\n"
    text += f"# merge bar {bar:.1f} ps: period {args.period_ps:.1f} less {args.flop_ps:.1f} ps plus 5% of the period\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
