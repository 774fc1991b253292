#!/usr/bin/env python3
"""Register-paired comparison of two netlists, for the functional ECO"""

import argparse
import json
import os
import shutil
import subprocess
import sys

POINT_PINS = {"data": "D", "enable": "ENA"}


def main():
    parser = argparse.ArgumentParser(description="Compare a patched netlist with the golden one, register by register.")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    args = parser.parse_args()

    # Run in the real folder with the inputs one level below, since the checker refuses links
    out = os.path.realpath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "in"))
    shutil.copy(args.golden, os.path.join(out, "in", "golden.v"))
    shutil.copy(args.candidate, os.path.join(out, "in", "candidate.v"))
    libraries = ", ".join(f"'{lib}'" for lib in args.lib)
    job = f"""# Register-paired comparison, written by tools/eco_compare.py
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'gannet_cfr'
verilog_design2_top: 'gannet_cfr'
liberty_files: [{libraries}]
report_json: 'report.json'
log_file: 'eqcheck.log'
registers: paired
mode: strict
clock: ['clk', 'pclk']
constants: {{test_mode: 0, scan_en: 0}}
control_rule: off
threads: {args.threads}
budget_wall_s: {args.wall}
"""
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write(job)
    command = ["eqcheck", "--config", "job.yaml"]
    print(f"eco-compare: {os.path.basename(args.candidate)} against {os.path.basename(args.golden)} in {out}",
          flush=True)
    with open(os.path.join(out, "eqcheck.out"), "w") as handle:
        status = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT).returncode
    verdict = {0: "EQUIVALENT", 1: "DIFFERENT", 2: "UNDECIDED"}.get(status, "ERROR")

    # Turn the report into failing endpoints and leaf values that show them
    failing = []
    patterns = []
    report_path = os.path.join(out, "report.json")
    if verdict in ("DIFFERENT", "UNDECIDED"):
        if not os.path.exists(report_path):
            verdict = "ERROR"
        else:
            report = json.load(open(report_path))
            if "diagnosis" not in report:
                verdict = "ERROR"
                report = {"comparison": {"differences": []}, "diagnosis": {"failing": []}}
            witnesses = {entry["golden"]: entry.get("witness", {}) for entry in report["comparison"]["differences"]}
            entries = report["diagnosis"]["failing"] or [{"golden": name, "leaves": leaves}
                                                         for name, leaves in witnesses.items()]
            for entry in entries:
                point = entry["golden"]
                if ":" in point:
                    cell, pin = point.rsplit(":", 1)
                    failing.append(f"{cell} {POINT_PINS.get(pin, pin)}")
                else:
                    failing.append(f"PORT {point}")
                pattern = {}
                for leaf, value in (entry.get("leaves") or witnesses.get(point, {})).items():
                    if leaf.startswith("$box"):
                        continue
                    if leaf.endswith(":q"):
                        pattern[f"CELL {leaf[:-2]} QN"] = value
                    elif ":" not in leaf:
                        pattern[f"PORT {leaf}"] = value
                patterns.append(pattern)
    with open(os.path.join(out, "verdict"), "w") as handle:
        handle.write(verdict + "\n")
    with open(os.path.join(out, "failing.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in failing))
    json.dump(patterns, open(os.path.join(out, "patterns.json"), "w"), indent=1)
    print(f"eco-compare: {verdict}, {len(failing)} points differ (exit {status})", flush=True)
    subprocess.run(["tail", "-12", os.path.join(out, "eqcheck.out")])
    return 0 if verdict in ("EQUIVALENT", "DIFFERENT", "UNDECIDED") else 1


if __name__ == "__main__":
    sys.exit(main())
