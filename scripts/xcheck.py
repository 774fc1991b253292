#!/usr/bin/env python3
"""Reset X check"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_level  # noqa: E402
from gate_level import log  # noqa: E402

CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "pready", "pslverr"]
RESETS = {"clk": "rst_n", "pclk": "presetn"}
RESET_CYCLES = 20
RUN_CYCLES = 50
WINDOW_CYCLES = 10


def rtl_ports(path, top):
    """Ports of the top module from its ANSI header."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % top, text, re.S).group(0)
    ports = {}
    for kind, high, low, name in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
        ports[name] = (kind, abs(int(high) - int(low)) + 1 if high else 0)
    return ports


def write_bench(path, top, ports, periods):
    declarations = []
    connections = []
    for name, (kind, width) in ports.items():
        if kind == "output":
            declarations.append("  wire %s%s;" % ("[%d:0] " % (width - 1) if width else "", name))
            connections.append("    .%s(%s)" % (name, name))
        elif name in RESETS.values() or name in periods:
            connections.append("    .%s(%s)" % (name, name))
        else:
            connections.append("    .%s('0)" % name)
    outputs = [name for name, (kind, _) in ports.items() if kind == "output"]

    clocks = []
    domains = []
    for clock, period in periods.items():
        clocks.append("  logic %s = 1'b0;\n  logic %s = 1'b0;\n  always #(%.4f) %s = ~%s;" % (
            clock, RESETS[clock], period / 2, clock, clock))
        domains.append("""      begin
        repeat (%(reset)d) @(posedge %(clock)s);
        @(negedge %(clock)s) %(name)s = 1'b1;
        $display("XCHECK released %(name)s at %%0.3f ns", $realtime);
        repeat (%(run)d) @(posedge %(clock)s);
      end""" % {"reset": RESET_CYCLES, "clock": clock, "name": RESETS[clock], "run": RUN_CYCLES})
    slow = max(periods, key=periods.get)

    text = """`timescale 1ns/1ps

module xcheck_tb;
%(clocks)s
%(declarations)s
%(counters)s

  %(top)s dut (
%(connections)s
  );

  // Hold every reset for its cycles, release it and run on
  initial begin
    fork
%(domains)s
    join
    $display("XCHECK sampling %(window)d cycles of %(slow)s");
    repeat (%(window)d) begin
      @(negedge %(slow)s);
%(samples)s
    end
%(reports)s
    $finish;
  end
endmodule
""" % {
        "clocks": "\n".join(clocks),
        "declarations": "\n".join(declarations),
        "counters": "\n".join("  int unknown_%s = 0;" % name for name in outputs),
        "top": top,
        "connections": ",\n".join(connections),
        "domains": "\n".join(domains),
        "window": WINDOW_CYCLES,
        "slow": slow,
        "samples": "\n".join("      if ($isunknown(%s)) unknown_%s++;" % (name, name) for name in outputs),
        "reports": "\n".join('    $display("XCHECK output %s %%b %%0d", %s, unknown_%s);' % (name, name, name)
                             for name in outputs),
    }
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Start a design from X, reset it and look for unknown outputs.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="placed or routed DEF")
    source.add_argument("--netlist", help="Verilog netlist")
    source.add_argument("--rtl", action="store_true", help="the RTL that design.json lists")
    parser.add_argument("--design", default=os.path.join(gate_level.ROOT, "design.json"))
    parser.add_argument("--sim", required=True, help="simulator command, taking sources and --top")
    parser.add_argument("--out", required=True, help="folder for the netlist, testbench and log")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # Collect the sources and the top's ports
    design = json.load(open(args.design))
    root = os.path.dirname(os.path.abspath(args.design))
    top = design["top"]
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    models = sorted(os.path.join(root, "tb", "models", name) for name in os.listdir(os.path.join(root, "tb", "models"))
                    if name.endswith((".v", ".sv")))
    if args.rtl:
        rtl = [os.path.join(root, name) for name in design["files"]]
        top_file = [name for name in rtl if re.search(r"\bmodule\s+%s\b" % top, open(name).read())][0]
        ports = rtl_ports(top_file, top)
        sources = models + rtl
        log("xcheck: RTL of %s, %d files" % (top, len(rtl)))
    else:
        netlist_path = args.netlist or gate_level.write_netlist(args.def_path, os.path.join(args.out, "netlist.v"),
                                                               args.openroad)
        netlist = gate_level.Netlist(netlist_path)
        cells = os.path.join(args.out, "cells.v")
        gate_level.derive_cell_models(netlist.cells(), cells)
        ports = netlist.ports
        sources = [cells, netlist_path] + models
        log("xcheck: netlist %s, %d instances" % (netlist_path, len(netlist.instances)))

    # Simulate from X
    bench = os.path.join(args.out, "xcheck_tb.sv")
    write_bench(bench, top, ports, periods)
    sim_log = os.path.join(args.out, "xcheck.log")
    log("xcheck: resets low for %d cycles, then %d cycles, log in %s" % (RESET_CYCLES, RUN_CYCLES, sim_log))
    sim_start = time.time()
    values = {}
    with open(sim_log, "w") as handle:
        process = subprocess.Popen(shlex.split(args.sim) + [bench] + sources + ["--top", "xcheck_tb"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            match = re.match(r"XCHECK output (\w+) (\S+) (\d+)", line)
            if match:
                values[match.group(1)] = (match.group(2), int(match.group(3)))
            elif line.startswith("XCHECK"):
                log("xcheck: " + line.strip()[len("XCHECK "):])
        status = process.wait()
    log("xcheck: simulation exit %d in %.1f s" % (status, time.time() - sim_start))

    # Judge the control outputs and list any other unknown output
    passed = 0
    for name in CONTROL_OUTPUTS:
        value, unknown = values.get(name, ("missing", None))
        ok = unknown == 0 and not re.search(r"[xXzZ]", value)
        passed += ok
        print("%s  %-14s %s, unknown in %s of %d samples" % (
            "PASS" if ok else "FAIL", name, value, "?" if unknown is None else unknown, WINDOW_CYCLES), flush=True)
    for name, (value, unknown) in values.items():
        if name not in CONTROL_OUTPUTS and (unknown or re.search(r"[xXzZ]", value)):
            print("note  %-14s %s, unknown in %d of %d samples" % (name, value, unknown, WINDOW_CYCLES))
    failed = len(CONTROL_OUTPUTS) - passed
    log("xcheck: %.1f s in all" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
