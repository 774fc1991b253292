#!/usr/bin/env python3
"""Patch, compare and refine until the patched layout netlist equals the new one"""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command):
    print("converge: " + " ".join(command), flush=True)
    return subprocess.run(command).returncode


def main():
    parser = argparse.ArgumentParser(description="Build the functional patch, refining it on counterexamples.")
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--compare", required=True, help="command that compares GOLDEN CANDIDATE --out DIR")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=12)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Take the scan outputs off both sides, since the layout drives them from its chains
    golden = os.path.join(args.out, "golden.v")
    if run([sys.executable, f"{HERE}/drop_port.py", args.new, golden, "scan_out"]):
        return 1

    patterns_path = os.path.join(args.out, "patterns.json")
    full_path = os.path.join(args.out, "full.txt")
    json.dump([], open(patterns_path, "w"))
    open(full_path, "w").close()
    seen = {}
    for round_index in range(1, args.rounds + 1):
        folder = os.path.join(args.out, f"round{round_index}")
        if run([sys.executable, f"{HERE}/eco_patch.py", "--old", args.old, "--new", args.new,
                "--patterns", patterns_path, "--full", full_path, "--out", folder]):
            return 1
        candidate = os.path.join(folder, "patched_compare.v")
        if run([sys.executable, f"{HERE}/drop_port.py", os.path.join(folder, "patched.v"), candidate, "scan_out"]):
            return 1
        compare = os.path.join(folder, "compare")
        if run(shlex.split(args.compare) + [golden, candidate, "--out", compare]):
            return 1
        verdict = open(os.path.join(compare, "verdict")).read().strip()
        print(f"converge: round {round_index}: {verdict}", flush=True)
        if verdict == "EQUIVALENT":
            for name in ("patch.json", "patch.tcl", "patched.v"):
                shutil.copy(os.path.join(folder, name), os.path.join(args.out, name))
            open(os.path.join(args.out, "verdict"), "w").write(f"EQUIVALENT in round {round_index}\n")
            return 0
        if verdict != "DIFFERENT":
            print(f"converge: the comparison ended {verdict}", flush=True)
            return 1

        # Add the counterexamples, and copy a point's whole cone once a counterexample has not cured it
        patterns = json.load(open(patterns_path)) + json.load(open(os.path.join(compare, "patterns.json")))
        json.dump(patterns, open(patterns_path, "w"), indent=1)
        full = set(line.strip() for line in open(full_path) if line.strip())
        for point in open(os.path.join(compare, "failing.txt")).read().split("\n"):
            if not point:
                continue
            seen[point] = seen.get(point, 0) + 1
            if seen[point] >= 6:
                full.add(point)
        open(full_path, "w").write("".join(point + "\n" for point in sorted(full)))
    print(f"converge: not equivalent after {args.rounds} rounds", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
