#!/usr/bin/env python3
"""Run the lane and scan comparisons on each mutant that the bench left alive.

Each survivor of a mutant campaign's table is applied to a fresh copy of the release's sources, and the
comparison bench of the file that it changes (area/tb/lane_compare.sv or area/tb/scan_compare.sv) runs it against
the grade's unit. A mutant is caught when the comparison fails or hangs.

    compare_survivors.py --mutants DIR --src SRC --grade GRADE_SRC --sim "SIM" --out DIR [--parallel N]
"""

import argparse
import concurrent.futures
import csv
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

BENCHES = {
    "cfr_apply_lane.sv": ("area/tb/lane_compare.sv", "lane_compare", "cfr_apply_lane", "grade_apply_lane"),
    "cfr_scan.sv": ("area/tb/scan_compare.sv", "scan_compare", "cfr_scan", "grade_scan"),
}
TIMEOUT_S = 300


def run_one(row, args):
    number = int(row["number"])
    source = Path(row["line"].split(":")[0]).name
    if source not in BENCHES:
        return number, row["mutant"], "no comparison", ""
    bench, top, module, grade_module = BENCHES[source]
    work = args.out / f"{number:04d}"
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(args.src / "rtl", work / "rtl")
    diff = (args.mutants / "diffs" / f"{number:04d}.diff").read_text()
    applied = subprocess.run(["patch", "-s", "-p1", "-d", str(work)], input=diff, text=True, capture_output=True)
    if applied.returncode:
        return number, row["mutant"], "not applied", applied.stdout + applied.stderr
    grade = work / f"{grade_module}.sv"
    text = (args.grade / "rtl" / source).read_text()
    grade.write_text(text.replace(f"module {module}", f"module {grade_module}", 1))
    command = args.sim.replace("{cache}", str(work / "cache")).split() + [
        bench, str(grade), str(work / "rtl" / source), "--top", top, "--seed", "1"]
    try:
        result = subprocess.run(command, text=True, capture_output=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return number, row["mutant"], "caught (hung)", ""
    log = result.stdout + result.stderr
    (work / "compare.log").write_text(log)
    shutil.rmtree(work / "cache", ignore_errors=True)
    last = [line for line in log.splitlines() if "compare:" in line]
    verdict = "caught" if result.returncode else "survived"
    return number, row["mutant"], verdict, last[-1] if last else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutants", type=Path, required=True, help="folder of the campaign, with mutants.csv")
    parser.add_argument("--src", type=Path, required=True, help="the release's patched sources")
    parser.add_argument("--grade", type=Path, required=True, help="the grade's patched sources")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--accepted", type=Path, help="table whose entry naming make area-compare lists the "
                        "survivors that the comparisons must catch")
    args = parser.parse_args()
    with open(args.mutants / "mutants.csv") as handle:
        rows = [row for row in csv.DictReader(handle) if row["verdict"] == "survived"]
    if not rows:
        sys.exit(f"compare-survivors: no survivors in {args.mutants / 'mutants.csv'}")
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"compare-survivors: {len(rows)} survivors of {args.mutants}")
    results = []
    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        for number, mutant, verdict, note in pool.map(lambda row: run_one(row, args), rows):
            print(f"{number:5d}  {mutant:60s} {verdict}  {note}")
            results.append((number, mutant, verdict, note))
    with open(args.out / "survivors.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["number", "mutant", "verdict", "note"])
        writer.writerows(sorted(results))
    left = [r for r in results if not r[2].startswith("caught")]
    print(f"compare-survivors: {len(results) - len(left)} of {len(results)} caught by the comparisons, "
          f"{len(left)} left")
    if args.accepted:
        expected = set()
        for entry in tomllib.load(open(args.accepted, "rb")).get("accepted", []):
            if "make area-compare" in entry.get("reason", ""):
                expected.update(entry.get("mutants", []))
        if not expected:
            sys.exit(f"compare-survivors: {args.accepted} names no survivor that the comparisons catch")
        missed = sorted(expected - {mutant for _, mutant, verdict, _ in results if verdict.startswith("caught")})
        for mutant in missed:
            print(f"compare-survivors: FAIL  {mutant} is no longer caught by the comparisons")
        if missed:
            sys.exit(1)
        print(f"compare-survivors: all {len(expected)} survivors that {args.accepted} gives to the comparisons caught")


if __name__ == "__main__":
    main()
