#!/usr/bin/env python3
"""Timing models against the routed block"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

DESIGN = "gannet_cfr"
SCRIPT = pathlib.Path(__file__).with_name("check_models.tcl")

INPUTS = {
    "clk": ["s_axis_tdata[0]", "s_axis_tdata[15]", "s_axis_tdata[31]", "s_axis_tvalid", "sym_strobe",
            "sym_num[0]", "m_axis_tready"],
    "pclk": ["paddr[0]", "paddr[15]", "pwdata[0]", "pwdata[31]", "psel", "pwrite"],
}
OUTPUTS = {
    "clk": ["m_axis_tdata[0]", "m_axis_tdata[31]", "m_axis_tvalid", "s_axis_tready"],
    "pclk": ["prdata[0]", "prdata[31]", "pready", "pslverr"],
}
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02


def expected_arcs():
    arcs = []
    for clock, ports in INPUTS.items():
        for port in ports:
            arcs += [(port, check, edge) for check in ("setup", "hold") for edge in ("rise", "fall")]
    for clock, ports in OUTPUTS.items():
        for port in ports:
            arcs += [(port, bound, edge) for bound in ("late", "early") for edge in ("rise", "fall")]
    return arcs


def write_ports(path):
    lines = [f"input {clock} {port}" for clock, ports in INPUTS.items() for port in ports]
    lines += [f"output {clock} {port}" for clock, ports in OUTPUTS.items() for port in ports]
    path.write_text("\n".join(lines) + "\n")


def write_constraints(model_sdc, out):
    """Block constraints without port delays, and the model's clocks and loads."""
    joined = model_sdc.read_text().replace("\\\n", "\x00").split("\n")
    commands = [line.replace("\x00", "\\\n") for line in joined]
    if any(line.startswith("source") or line.startswith("set_driving_cell") for line in commands):
        raise RuntimeError(f"{model_sdc} sources a file or sets port drivers")
    block = [line for line in commands if not re.match(r"set_(input|output)_delay\b", line)]
    model = [line for line in commands
             if re.match(r"(create_clock|set_propagated_clock|set_load)\b", line)]
    if not any(line.startswith("create_clock") for line in model):
        raise RuntimeError(f"{model_sdc} creates no clock")
    (out / "block.sdc").write_text("\n".join(block) + "\n")
    (out / "model.sdc").write_text("\n".join(model) + "\n")


def write_wrapper(netlist, path):
    """A top that holds the model as one cell, with the block's own ports."""
    declarations = []
    for line in netlist.read_text().splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            declarations.append((match.group(1), match.group(2) or "", match.group(3)))
        elif declarations and re.match(r"\s*\w+\s+\S+\s*\(", line):
            break
    if not declarations:
        raise RuntimeError(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    body = [f"module {DESIGN}_model ({', '.join(names)});"]
    body += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    body.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    body.append("endmodule")
    path.write_text("\n".join(body) + "\n")


def run_side(side, corner, environment, out, command, timeout):
    log = out / f"{side}_{corner}.log"
    started = time.time()
    try:
        with log.open("w") as stream:
            result = subprocess.run(command + [str(SCRIPT)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{side} at {corner} timed out after {timeout} s, see {log}")
    text = log.read_text()
    if result.returncode != 0 or "CHECK DONE" not in text:
        tail = "\n".join(text.splitlines()[-8:])
        raise RuntimeError(f"{side} at {corner} stopped (exit {result.returncode}), see {log}\n{tail}")
    arcs, latencies = {}, {}
    for line in text.splitlines():
        fields = line.split()
        try:
            if fields[:1] == ["ARC"] and len(fields) == 6:
                arcs[tuple(fields[1:4])] = (float(fields[4]), fields[5] == "sram")
            elif fields[:1] == ["LATENCY"] and len(fields) == 5:
                latencies[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[:1] in (["ARC"], ["LATENCY"]):
                raise ValueError
        except ValueError:
            raise RuntimeError(f"unparsed line in {log}: {line}")
    print(f"  {side} at {corner}: {len(arcs)} arcs in {time.time() - started:.0f} s")
    return arcs, latencies


def compare(corner, block, model):
    rows, failures = [], []
    for key in expected_arcs():
        port, kind, edge = key
        for side, arcs in (("block", block), ("model", model)):
            if key not in arcs:
                failures.append(f"{corner} {port} {kind} {edge}: arc missing from the {side}")
        if key not in block or key not in model:
            continue
        block_ps, sram = block[key]
        model_ps = model[key][0]
        difference = model_ps - block_ps
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block_ps))
        verdict = "ok" if abs(difference) <= limit else "FAIL"
        rows.append((corner, port, kind, edge, model_ps, block_ps, difference, limit, verdict, sram))
        if verdict == "FAIL":
            failures.append(f"{corner} {port} {kind} {edge}: model {model_ps:.2f} ps, block {block_ps:.2f} ps")
    return rows, failures


def compare_latency(corner, block, model):
    rows, failures = [], []
    for clock in ("clk", "pclk"):
        if (clock, "registers") not in block or (clock, "registers") not in model:
            failures.append(f"{corner} {clock}: insertion delay missing")
            continue
        for index, bound in enumerate(("min", "max")):
            block_ps = block[(clock, "registers")][index]
            model_ps = model[(clock, "registers")][index]
            difference = model_ps - block_ps
            limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block_ps))
            verdict = "ok" if abs(difference) <= limit else "FAIL"
            rows.append((corner, clock, "insertion", bound, model_ps, block_ps, difference, limit, verdict, False))
            if verdict == "FAIL":
                failures.append(f"{corner} {clock} insertion {bound}: model {model_ps:.2f} ps, block {block_ps:.2f} ps")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default=f"build/{DESIGN}/handoff", help="netlist, SPEF and model SDC")
    parser.add_argument("--models", help="folder of the timing models, by default the hand-off folder")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", default="build/check_models")
    parser.add_argument("--sta", default="sta -no_splash -exit -threads 4")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    args = parser.parse_args()

    handoff = pathlib.Path(args.handoff).resolve()
    models = pathlib.Path(args.models or args.handoff).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    command = args.sta.split()

    # Prepare the constraints, the wrapper and the port list
    try:
        write_constraints(handoff / f"{DESIGN}_model.sdc", out)
        write_wrapper(handoff / f"{DESIGN}.v", out / "wrapper.v")
        write_ports(out / "ports.txt")
    except (RuntimeError, OSError) as error:
        print(f"FAIL {error}")
        print("check_models: 0 passed, 1 failed")
        return 1

    rows, failures, latencies = [], [], {}
    for corner in args.corners:
        print(f"Corner {corner}")
        common = {"CHECK_CORNER": corner, "CHECK_PORTS": str(out / "ports.txt")}
        block_environment = dict(common, CHECK_SIDE="block", CHECK_SDC=str(out / "block.sdc"),
                                 CHECK_NETLIST=str(handoff / f"{DESIGN}.v"),
                                 CHECK_SPEF=str(handoff / f"{DESIGN}_{corner}.spef"))
        model_environment = dict(common, CHECK_SIDE="model", CHECK_SDC=str(out / "model.sdc"),
                                 CHECK_LIB=str(models / f"{DESIGN}_{corner}.lib"),
                                 CHECK_WRAPPER=str(out / "wrapper.v"))
        try:
            block, block_latency = run_side("block", corner, {**os.environ, **block_environment}, out,
                                            command, args.timeout)
            model, model_latency = run_side("model", corner, {**os.environ, **model_environment}, out,
                                            command, args.timeout)
        except (RuntimeError, OSError) as error:
            failures.append(str(error))
            continue
        corner_rows, corner_failures = compare(corner, block, model)
        latency_rows, latency_failures = compare_latency(corner, block_latency, model_latency)
        rows += corner_rows + latency_rows
        failures += corner_failures + latency_failures
        latencies[corner] = block_latency

    # Print and keep the comparison
    table = ["corner,port,arc,edge,model_ps,block_ps,difference_ps,limit_ps,verdict,through_sram"]
    for row in rows:
        corner, port, kind, edge, model_ps, block_ps, difference, limit, verdict, sram = row
        table.append(f"{corner},{port},{kind},{edge},{model_ps:.2f},{block_ps:.2f},{difference:.2f},{limit:.2f},"
                     f"{verdict},{'yes' if sram else 'no'}")
        print(f"{verdict:4} {corner} {port:18} {kind:9} {edge:4} model {model_ps:8.2f}  block {block_ps:8.2f}  "
              f"difference {difference:6.2f}{'  (SRAM, estimate)' if sram else ''}")
    for corner, found in latencies.items():
        for (clock, group), (early, late) in sorted(found.items()):
            table.append(f"{corner},{clock},latency_{group},min,,{early:.2f},,,,{'yes' if group == 'sram' else 'no'}")
            table.append(f"{corner},{clock},latency_{group},max,,{late:.2f},,,,{'yes' if group == 'sram' else 'no'}")
            print(f"     {corner} {clock:4} insertion to {group:9} {early:7.2f} to {late:7.2f} ps"
                  f"{'  (SRAM, estimate)' if group == 'sram' else ''}")
    (out / "comparison.csv").write_text("\n".join(table) + "\n")

    checked = len(rows)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_models: {checked - sum(row[8] == 'FAIL' for row in rows)} passed, {len(failures)} failed")
    return 1 if failures or not checked else 0


if __name__ == "__main__":
    sys.exit(main())
