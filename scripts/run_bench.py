#!/usr/bin/env python3
"""Bench runner"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

PERIOD_NS = "0.813802"


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def main():
    parser = argparse.ArgumentParser(description="Run the testbench once for each line of tb/runs.txt.")
    parser.add_argument("--sim", required=True, help="simulator command, taking sources, plusargs and --top")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--define", action="append", default=[], help="macro definition for the build")
    parser.add_argument("--runs", help="file of runs, by default tb/runs.txt beside the design description")
    parser.add_argument("--design", default="design.json",
                        help="design description, with the bench models and probes taken from its folder")
    parser.add_argument("--only", action="append", default=[], help="plusargs of a run to use instead of the file")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--probes", action="store_true", help="bind the hazard counters of tb/probes into the design")
    parser.add_argument("--period-ns", default=PERIOD_NS, help="core clock period of the runs")
    parser.add_argument("--bench", action="append", default=[],
                        help="bench file to build instead of the design description's bench, with --top")
    parser.add_argument("--top", help="top module of the --bench files")
    parser.add_argument("--extra-bench", metavar="CONFIG",
                        help="sign-off configuration whose one [[extra_bench]] gives the bench files, top and runs")
    args = parser.parse_args()
    if bool(args.bench) != bool(args.top):
        parser.error("--bench and --top go together")
    extra_runs = []
    if args.extra_bench:
        if args.bench:
            parser.error("--extra-bench takes the place of --bench and --top")
        entries = tomllib.load(open(args.extra_bench, "rb")).get("extra_bench", [])
        if len(entries) != 1:
            parser.error("%s has %d [[extra_bench]] entries, not one" % (args.extra_bench, len(entries)))
        args.bench, args.top, extra_runs = entries[0]["files"], entries[0]["top"], entries[0]["plusargs"]
        if not extra_runs:
            parser.error("%s gives its extra bench no runs" % args.extra_bench)

    design = json.load(open(args.design))
    models = os.path.join(os.path.dirname(args.design), "tb/models")
    probes = os.path.join(os.path.dirname(args.design), "tb/probes")
    sources = sorted(os.path.join(models, name) for name in os.listdir(models))
    sources += design["files"] + (args.bench or design["bench"]["files"])
    top = args.top or design["bench"]["top"]
    if args.probes:
        sources += sorted(os.path.join(probes, name) for name in os.listdir(probes) if name.endswith(".sv"))
    runs_file = args.runs or os.path.join(os.path.dirname(args.design), "tb/runs.txt")
    runs = args.only or extra_runs or [line.strip() for line in open(runs_file) if line.strip()]
    os.makedirs(args.out, exist_ok=True)

    def run(plusargs):
        log = os.path.join(args.out, run_name(plusargs) + ".log")
        command = shlex.split(args.sim) + ["+define+" + item for item in args.define] + sources
        command += ["--top", top] + plusargs.split() + ["+period_ns=" + args.period_ns]
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        lines = open(log).read().splitlines()
        passed = result.returncode == 0 and lines and "BENCH PASS" in lines[-6:] and \
            not any("BENCH FAIL" in line for line in lines)
        return plusargs, passed, time.time() - start, log

    # Run side by side and report each result
    passed = 0
    failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for plusargs, ok, seconds, log in pool.map(run, runs):
            print("%s  %-60s %6.1f s  %s" % ("PASS" if ok else "FAIL", plusargs, seconds, log), flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
