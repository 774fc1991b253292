#!/usr/bin/env python3
"""Timing models against the routed block"""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys
import threading
import time
import tomllib

DESIGN = "gannet_cfr"
SCRIPT = pathlib.Path(__file__).with_name("check_models.tcl")

# Checked ports of each mode, by the clock they are timed against
MODES = {
    "func": {
        "folder": "",
        "inputs": [("clk", port) for port in ["s_axis_tdata[0]", "s_axis_tdata[15]", "s_axis_tdata[31]",
                                              "s_axis_tvalid", "sym_strobe", "sym_num[0]", "m_axis_tready"]]
        + [("pclk", port) for port in ["paddr[0]", "paddr[15]", "pwdata[0]", "pwdata[31]", "psel", "pwrite"]],
        "outputs": [("clk", port) for port in ["m_axis_tdata[0]", "m_axis_tdata[31]", "m_axis_tvalid",
                                               "s_axis_tready"]]
        + [("pclk", port) for port in ["prdata[0]", "prdata[31]", "pready", "pslverr"]],
    },
    "shift": {
        "folder": "shift",
        "inputs": [("clk", f"scan_in[{chain}]") for chain in range(7)] + [("pclk", "scan_in[7]")]
        + [(clock, port) for port in ("scan_en", "test_mode") for clock in ("clk", "pclk")],
        "outputs": [("clk", f"scan_out[{chain}]") for chain in range(7)] + [("pclk", "scan_out[7]")],
    },
}
CLOCKS = ["clk", "pclk"]
POINTS = range(3)
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02
PRINTING = threading.Lock()


def expected_arcs(mode):
    arcs = []
    for clock, port in MODES[mode]["inputs"]:
        arcs += [(clock, port, check, edge, f"{clock_point},{data_point}") for check in ("setup", "hold")
                 for edge in ("rise", "fall") for clock_point in POINTS for data_point in POINTS]
    for clock, port in MODES[mode]["outputs"]:
        arcs += [(clock, port, bound, edge, f"{clock_point},{load_point}") for bound in ("late", "early")
                 for edge in ("rise", "fall") for clock_point in POINTS for load_point in POINTS]
    return arcs


def port_driver(limits_path):
    """Driver and load that the limits give every port."""
    limits = tomllib.loads(limits_path.read_text())
    for port in limits["timing"]["port"]:
        if port.get("name") == "*" and "driver" in port:
            return port["driver"], float(port["load_ff"])
    raise RuntimeError(f"{limits_path} gives no driver for every port")


def read_pins(model):
    """Pin limits of a model, and for each output the load at which its slew reaches its transition limit."""
    text = model.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", match.group(2))
        indexes = [[float(value) for value in index.split(",")]
                   for index in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
        templates[match.group(1)] = (variables, indexes)
    pins = {}
    for block in re.split(r'\n    pin\("', text)[1:]:
        name = block.split('"')[0]
        fields = {}
        for key in ("direction", "max_transition", "max_capacitance"):
            found = re.search(rf"\n      {key} : ([^;]+);", block)
            if found:
                fields[key] = found.group(1).strip()
        if fields.get("direction") == "output":
            limit = float(fields["max_transition"])
            loads = [float(fields["max_capacitance"])]
            for template, values in re.findall(r"(?:rise|fall)_transition\((\w+)\) \{\s*values\(([^;]*)\);", block):
                variables, indexes = templates[template]
                numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values)]
                axis = variables.index("total_output_net_capacitance")
                if len(indexes) == 1:
                    rows = [numbers]
                elif axis == 1:
                    width = len(indexes[1])
                    rows = [numbers[start:start + width] for start in range(0, len(numbers), width)]
                else:
                    width = len(indexes[1])
                    rows = [numbers[column::width] for column in range(width)]
                for row in rows:
                    loads.append(load_at(indexes[axis], row, limit))
            fields["limit_load"] = min(loads)
        pins[name] = fields
    return pins


def load_at(loads, slews, limit):
    for index in range(1, len(loads)):
        if slews[index] >= limit:
            share = (limit - slews[index - 1]) / (slews[index] - slews[index - 1])
            return loads[index - 1] + share * (loads[index] - loads[index - 1])
    return loads[-1]


def write_points(mode, pins, drivers, receiver, limits_load, path):
    """Each checked port with its clock and its three slews or loads."""
    lines = []
    for clock in CLOCKS:
        slews = (0.0, max(drivers[clock]), float(pins[clock]["max_transition"]))
        lines.append(f"clock {clock} {clock} " + " ".join(f"{slew:.3f}" for slew in slews))
    for clock, port in MODES[mode]["inputs"]:
        slews = (0.0, max(drivers[port]), float(pins[port]["max_transition"]))
        lines.append(f"input {clock} {port} " + " ".join(f"{slew:.3f}" for slew in slews))
    for clock, port in MODES[mode]["outputs"]:
        loads = (receiver, limits_load, pins[port]["limit_load"])
        lines.append(f"output {clock} {port} " + " ".join(f"{load:.4f}" for load in loads))
    path.write_text("\n".join(lines) + "\n")
    return {tuple(line.split()[1:3]): [float(value) for value in line.split()[3:]] for line in lines}


def write_output_parasitics(spef, ports, path):
    """The parasitics of the nets that end at the checked outputs, with the names they use."""
    text = spef.read_text()
    head, rest = text.split("*NAME_MAP\n", 1)
    names, rest = rest.split("*PORTS\n", 1)
    port_lines, nets = rest.split("\n*D_NET", 1)
    kept = []
    for net in ("*D_NET" + nets).split("\n*D_NET"):
        net = net if net.startswith("*D_NET") else "*D_NET" + net
        if set(re.findall(r"^\*P (\S+) O", net, re.M)) & ports:
            kept.append(net.rstrip("\n"))
    found = {port for net in kept for port in re.findall(r"^\*P (\S+) O", net, re.M)}
    if found != ports:
        raise RuntimeError(f"{spef} has no net for {', '.join(sorted(ports - found))}")
    used = set(re.findall(r"\*(\d+)", "\n".join(kept)))
    name_lines = [line for line in names.splitlines() if line.split()[:1] and line.split()[0][1:] in used]
    port_lines = [line for line in port_lines.splitlines() if line.split()[:1] and line.split()[0] in ports]
    path.write_text(head + "*NAME_MAP\n" + "\n".join(name_lines) + "\n\n*PORTS\n" + "\n".join(port_lines) + "\n\n"
                    + "\n".join(kept) + "\n")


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


def run_side(side, label, environment, log, command, timeout):
    started = time.time()
    try:
        with log.open("w") as stream:
            result = subprocess.run(command + [str(SCRIPT)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{side} at {label} timed out after {timeout} s, see {log}")
    text = log.read_text()
    if result.returncode != 0 or "CHECK DONE" not in text:
        tail = "\n".join(text.splitlines()[-8:])
        raise RuntimeError(f"{side} at {label} stopped (exit {result.returncode}), see {log}\n{tail}")
    found = {"arcs": {}, "latencies": {}, "drivers": {}, "receiver": None}
    for line in text.splitlines():
        fields = line.split()
        try:
            if fields[:1] == ["ARC"] and len(fields) == 8:
                found["arcs"][tuple(fields[1:6])] = (float(fields[6]), fields[7] == "sram")
            elif fields[:1] == ["LATENCY"] and len(fields) == 6:
                found["latencies"][tuple(fields[1:4])] = (float(fields[4]), float(fields[5]))
            elif fields[:1] == ["DRIVER"] and len(fields) == 4:
                found["drivers"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[:1] == ["RECEIVER"] and len(fields) == 2:
                found["receiver"] = float(fields[1])
            elif fields[:1] in (["ARC"], ["LATENCY"], ["DRIVER"], ["RECEIVER"]):
                raise ValueError
        except ValueError:
            raise RuntimeError(f"unparsed line in {log}: {line}")
    count = f"{len(found['drivers'])} port drivers" if side == "probe" else f"{len(found['arcs'])} arcs"
    with PRINTING:
        print(f"  {side} at {label}: {count} in {time.time() - started:.0f} s", flush=True)
    return found


def verdict(model_ps, block_ps):
    limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block_ps))
    return limit, "ok" if abs(model_ps - block_ps) <= limit else "FAIL"


def compare(label, mode, block, model, points):
    rows, failures = [], []
    for key in expected_arcs(mode):
        clock, port, kind, edge, point = key
        for side, arcs in (("block", block), ("model", model)):
            if key not in arcs:
                failures.append(f"{label} {port} {kind} {edge} against {clock} at point {point}: "
                                f"arc missing from the {side}")
        if key not in block or key not in model:
            continue
        block_ps, sram = block[key]
        model_ps = model[key][0]
        limit, result = verdict(model_ps, block_ps)
        clock_point, other_point = (int(index) for index in point.split(","))
        condition = (points[(clock, clock)][clock_point], points[(clock, port)][other_point])
        rows.append((label, clock, port, kind, edge, point, condition, model_ps, block_ps, limit, result, sram))
        if result == "FAIL":
            failures.append(f"{label} {port} {kind} {edge} against {clock} at point {point}: "
                            f"model {model_ps:.2f} ps, block {block_ps:.2f} ps")
    return rows, failures


def compare_latency(label, block, model, points):
    rows, failures = [], []
    for clock in CLOCKS:
        for point in POINTS:
            key = (clock, "registers", str(point))
            if key not in block or key not in model:
                failures.append(f"{label} {clock} insertion delay at point {point} missing")
                continue
            for index, bound in enumerate(("min", "max")):
                block_ps, model_ps = block[key][index], model[key][index]
                limit, result = verdict(model_ps, block_ps)
                condition = (points[(clock, clock)][point], None)
                rows.append((label, clock, clock, "insertion", bound, str(point), condition, model_ps, block_ps,
                             limit, result, False))
                if result == "FAIL":
                    failures.append(f"{label} {clock} insertion {bound} at point {point}: "
                                    f"model {model_ps:.2f} ps, block {block_ps:.2f} ps")
    return rows, failures


def check_corner(mode, corner, args, command, out):
    """Probe the port driver on the model, then time the block and the model at every point."""
    label = f"{mode} {corner}"
    folder = out / mode
    model_lib = args.handoff / MODES[mode]["folder"] / f"{DESIGN}_{corner}.lib"
    driver, limits_load = port_driver(args.limits)
    pins = read_pins(model_lib)
    missing = [port for _, port in MODES[mode]["inputs"] + MODES[mode]["outputs"] if port not in pins]
    missing += [clock for clock in CLOCKS if clock not in pins]
    if missing:
        raise RuntimeError(f"{model_lib} has no pin {', '.join(sorted(set(missing)))}")

    common = {**os.environ, "CHECK_CORNER": corner}
    model_environment = dict(common, CHECK_SDC=str(folder / "model.sdc"), CHECK_LIB=str(model_lib),
                             CHECK_WRAPPER=str(out / "wrapper.v"))
    probe = run_side("probe", label, dict(model_environment, CHECK_SIDE="probe", CHECK_DRIVER=driver),
                     folder / f"probe_{corner}.log", command, args.timeout)
    if probe["receiver"] is None:
        raise RuntimeError(f"no input capacitance of {driver} in {folder / f'probe_{corner}.log'}")
    points = write_points(mode, pins, probe["drivers"], probe["receiver"], limits_load,
                          folder / f"points_{corner}.txt")

    spef = args.layout / "final" / f"{DESIGN}_{corner}.spef"
    output_spef = folder / f"outputs_{corner}.spef"
    write_output_parasitics(spef, {port for _, port in MODES[mode]["outputs"]}, output_spef)
    ports = {"CHECK_PORTS": str(folder / f"points_{corner}.txt")}
    block_environment = dict(common, **ports, CHECK_SIDE="block", CHECK_SDC=str(folder / "block.sdc"),
                             CHECK_NETLIST=str(args.layout / "final" / f"{DESIGN}.v"), CHECK_SPEF=str(spef),
                             CHECK_OUTPUT_SPEF=str(output_spef))
    block = run_side("block", label, block_environment, folder / f"block_{corner}.log", command, args.timeout)
    model = run_side("model", label, dict(model_environment, **ports, CHECK_SIDE="model"),
                     folder / f"model_{corner}.log", command, args.timeout)
    rows, failures = compare(label, mode, block["arcs"], model["arcs"], points)
    latency_rows, latency_failures = compare_latency(label, block["latencies"], model["latencies"], points)
    return rows + latency_rows, failures + latency_failures, block["latencies"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=pathlib.Path, default=pathlib.Path(f"build/{DESIGN}/handoff"),
                        help="hand-off folder with the models and their constraints, shift ones in shift/")
    parser.add_argument("--layout", type=pathlib.Path, default=pathlib.Path(f"build/{DESIGN}"),
                        help="layout folder whose final/ holds the routed netlist and parasitics")
    parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path(f"signoff/{DESIGN}.limits.toml"))
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/check_models"))
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=6, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=8, help="threads of all sessions together")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    args = parser.parse_args()

    args.handoff = args.handoff.resolve()
    args.layout = args.layout.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, args.threads, len(args.modes) * len(args.corners)))
    threads = max(1, args.threads // jobs)
    command = args.sta.split() + ["-threads", str(threads)]
    started = time.time()

    # Prepare the wrapper and each mode's constraints
    failures = []
    try:
        write_wrapper(args.layout / "final" / f"{DESIGN}.v", out / "wrapper.v")
        for mode in args.modes:
            (out / mode).mkdir(exist_ok=True)
            write_constraints(args.handoff / MODES[mode]["folder"] / f"{DESIGN}_model.sdc", out / mode)
    except (RuntimeError, OSError) as error:
        print(f"FAIL {error}")
        print("check_models: 0 passed, 1 failed")
        return 1

    # Time each mode and corner, several at a time
    print(f"Checking {' '.join(args.modes)} at {' '.join(args.corners)}, {jobs} "
          f"{'session' if jobs == 1 else 'sessions'} at a time, "
          f"{threads} {'thread' if threads == 1 else 'threads'} each")
    rows, latencies = [], {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        tasks = {pool.submit(check_corner, mode, corner, args, command, out): (mode, corner)
                 for mode in args.modes for corner in args.corners}
        for task in concurrent.futures.as_completed(tasks):
            mode, corner = tasks[task]
            try:
                found_rows, found_failures, found_latencies = task.result()
            except (RuntimeError, OSError, KeyError, ValueError) as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            rows += found_rows
            failures += found_failures
            latencies[(mode, corner)] = found_latencies

    # Print and keep the comparison
    order = {label: index for index, label in enumerate(f"{mode} {corner}" for mode in args.modes
                                                        for corner in args.corners)}
    rows.sort(key=lambda row: order[row[0]])
    with (out / "comparison.csv").open("w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["mode", "corner", "clock", "port", "arc", "edge", "clock_point", "data_or_load_point",
                        "clock_slew_ps", "data_slew_ps", "load_ff", "model_ps", "block_ps", "difference_ps", "limit_ps",
                        "verdict", "through_sram"])
        for label, clock, port, kind, edge, point, condition, model_ps, block_ps, limit, result, sram in rows:
            clock_point, _, other_point = point.partition(",")
            other = "" if condition[1] is None else f"{condition[1]:.3f}"
            slew, load = (other, "") if kind in ("setup", "hold") else ("", other)
            table.writerow([*label.split(), clock, port, kind, edge, clock_point, other_point, f"{condition[0]:.3f}",
                            slew, load, f"{model_ps:.2f}", f"{block_ps:.2f}", f"{model_ps - block_ps:.2f}",
                            f"{limit:.2f}", result, "yes" if sram else "no"])

    # Summarise each mode and corner
    for label in order:
        found = [row for row in rows if row[0] == label]
        if not found:
            continue
        worst = max(found, key=lambda row: abs(row[7] - row[8]))
        closest = max(found, key=lambda row: abs(row[7] - row[8]) / row[9])
        print(f"{label}: {len(found)} arcs, {sum(row[10] == 'FAIL' for row in found)} beyond the bound, "
              f"largest difference {worst[7] - worst[8]:.2f} ps ({worst[2]} {worst[3]} {worst[4]} "
              f"against {worst[1]} at point {worst[5]}), closest to the bound "
              f"{abs(closest[7] - closest[8]) / closest[9]:.0%} ({closest[2]} {closest[3]} {closest[4]} at point "
              f"{closest[5]})")
    for (mode, corner), found in sorted(latencies.items()):
        for (clock, group, point), (early, late) in sorted(found.items()):
            if group == "sram" and point == "0":
                print(f"{mode} {corner}: {clock} insertion to the SRAM clock pins at a 0 ps slew, "
                      f"{early:.1f} to {late:.1f} ps (estimate)")

    checked = len(rows)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_models: {checked - sum(row[10] == 'FAIL' for row in rows)} passed, {len(failures)} failed "
          f"in {time.time() - started:.0f} s")
    return 1 if failures or not checked else 0


if __name__ == "__main__":
    sys.exit(main())
