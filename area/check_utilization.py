#!/usr/bin/env python3
"""Starting and routed utilization of release 2.1 against its goals.

The starting figure is the floorplan stage's, on the synthesized netlist, as for releases 1.0 and 2.0; the routed
one is the floorplan check's on the final layout. Starting utilization must be at most the goal, and the routed
figure must fall below release 2.0's by at least as many points as the starting figure falls.

    check_utilization.py --floorplan-log LOG --routed-def DEF --goal PCT --before START ROUTED
"""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--goal", type=float, required=True, help="largest starting utilization in percent")
    parser.add_argument("--before", nargs=2, type=float, required=True, metavar=("START", "ROUTED"),
                        help="release 2.0's starting and routed utilization in percent")
    args = parser.parse_args()

    found = re.findall(r"^Cells .* utilisation ([\d.]+)%$", open(args.floorplan_log).read(), re.M)
    if len(found) != 1:
        sys.exit(f"check-utilization: no single utilisation line in {args.floorplan_log}")
    start = float(found[0])
    check = subprocess.run([sys.executable, "flow/check_floorplan.py", args.routed_def], text=True,
                           capture_output=True)
    routed = re.findall(r"utilisation ([\d.]+)% within", check.stdout)
    if len(routed) != 1:
        sys.exit(f"check-utilization: the floorplan check gave no routed utilisation for {args.routed_def}")
    routed = float(routed[0])

    failed = 0
    fall = args.before[0] - start
    verdict = "PASS" if start <= args.goal else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  starting utilization {start:.1f}%, goal at most {args.goal:.1f}% "
          f"(release 2.0 {args.before[0]:.1f}%)")
    target = args.before[1] - fall
    verdict = "PASS" if routed <= target + 1e-9 else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  routed utilization {routed:.1f}%, goal at most {target:.1f}% "
          f"(release 2.0 {args.before[1]:.1f}% less the {fall:.1f} points that the starting figure fell)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
