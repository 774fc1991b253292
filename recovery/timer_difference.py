#!/usr/bin/env python3
# Flow timer against sign-off timer, endpoint by endpoint

import argparse
import csv
import sys


def signoff_slacks(path, check):
    """Worst slack of each endpoint in the sign-off timer's table, in ps"""
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != check:
            continue
        if len(fields) < 7:
            sys.exit(f"timer-difference: {path}:{number}: short slack row")
        value = float(fields[4]) * 1000.0
        slacks[fields[5]] = min(slacks.get(fields[5], value), value)
    if not slacks:
        sys.exit(f"timer-difference: no {check} slack rows in {path}")
    return slacks


def flow_slacks(path):
    """Worst slack of each endpoint in the flow timer's table, in ps"""
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row.get("slack_ps") is None:
                sys.exit(f"timer-difference: {path} has no slack_ps column")
            end = row["endpoint"].replace("\\", "")
            value = float(row["slack_ps"])
            slacks[end] = min(slacks.get(end, value), value)
    if not slacks:
        sys.exit(f"timer-difference: no rows in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off timer table of one mode and corner")
    parser.add_argument("--flow", required=True, help="flow timer endpoint table of the same layout")
    parser.add_argument("--check", choices=["max", "min"], required=True)
    parser.add_argument("--near", type=float, default=150.0, help="sign-off slack below which endpoints count, ps")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff, args.check)
    flow = flow_slacks(args.flow)
    missing = sorted(set(signoff) ^ set(flow))
    if missing:
        sys.exit(f"timer-difference: {len(missing)} endpoints in one table only, first {missing[0]}")

    # Flow minus sign-off: positive where the flow's timer is optimistic
    near = sorted((flow[end] - signoff[end], end) for end in signoff if signoff[end] < args.near)
    if not near:
        sys.exit(f"timer-difference: no endpoint below {args.near} ps")
    worst_signoff = min(signoff.values())
    worst_flow = min(flow.values())
    print(f"{args.label} {args.check}: {len(signoff)} endpoints, worst sign-off {worst_signoff:.2f} ps, "
          f"worst flow {worst_flow:.2f} ps; below {args.near:g} ps: {len(near)} endpoints, flow minus sign-off "
          f"from {near[0][0]:.2f} to {near[-1][0]:.2f} ps (most optimistic at {near[-1][1]})")


if __name__ == "__main__":
    main()
