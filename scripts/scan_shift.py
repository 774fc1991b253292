#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_level  # noqa: E402
from gate_level import log  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
EXTRA_BITS = 64
PERIOD_NS = 10


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.buffers = 0
        self.clocks = set()
        self.error = None


def reach(netlist, net, scan_outputs):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, with their parity."""
    targets = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        net, parity, buffers = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            if port in scan_outputs:
                targets.append(("port", port, parity, buffers))
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[instance]
            if pin == "SI" and SCAN_FLOP.match(cell):
                targets.append(("flop", instance, parity, buffers))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                stack.append((netlist.net(pins["Y"]), parity ^ bool(INVERTER.match(cell)), buffers + 1))
    return targets


def clock_root(netlist, net):
    """Port that a clock net comes from, through buffers, inverters and clock gates."""
    for _ in range(64):
        ports = netlist.port_of.get(net)
        if ports:
            return ports[0]
        if net not in netlist.drivers:
            return "undriven"
        instance, _pin = netlist.drivers[net]
        cell, pins = netlist.instances[instance]
        if (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
            net = netlist.net(pins["A"])
        elif CLOCK_GATE.match(cell):
            net = netlist.net(pins["CLK"])
        else:
            return cell
    return "unknown"


def trace(netlist, index, scan_outputs):
    chain = Chain(index)
    end = "scan_out[%d]" % index
    net = netlist.net("scan_in[%d]" % index)
    on_chain = set()
    where = "scan_in[%d]" % index
    while True:
        targets = reach(netlist, net, scan_outputs)
        flops = [target for target in targets if target[0] == "flop"]
        ports = [target for target in targets if target[0] == "port"]
        if len(flops) + len(ports) != 1:
            names = ", ".join(target[1] for target in targets) or "nothing"
            chain.error = "%s reaches %s after %d flops" % (where, names, len(chain.flops))
            return chain
        kind, name, parity, buffers = targets[0]
        chain.inversions += parity
        chain.buffers += buffers
        if kind == "port":
            if name != end:
                chain.error = "%s reaches %s, not %s" % (where, name, end)
            return chain
        if name in on_chain:
            chain.error = "%s loops back to %s" % (where, name)
            return chain
        on_chain.add(name)
        chain.flops.append(name)
        pins = netlist.instances[name][1]
        chain.clocks.add(clock_root(netlist, netlist.net(pins.get("CLK", ""))))
        if "QN" not in pins:
            chain.error = "%s has no QN connection" % name
            return chain
        chain.inversions += 1
        net = netlist.net(pins["QN"])
        where = name


def write_bench(path, netlist, chains, patterns, cycles):
    inputs = [name for name, (kind, _) in netlist.ports.items() if kind == "input"]
    count = len(chains)
    width = max(len(pattern) for pattern in patterns)
    ties = {"clk": "clk", "pclk": "clk", "test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1",
            "presetn": "1'b1", "scan_in": "scan_in"}
    connections = ["    .%s(%s)" % (name, ties.get(name, "'0")) for name in inputs]
    connections += ["    .%s(%s)" % (name, name) for name, (kind, _) in netlist.ports.items() if kind == "output"]
    outputs = ["  wire %s%s;" % ("[%d:0] " % (size - 1) if size else "", name)
               for name, (kind, size) in netlist.ports.items() if kind == "output"]

    def table(kind, values):
        return "'{%s}" % ", ".join(kind(value) for value in values)

    def hex_bits(bits):
        value = sum(bit << position for position, bit in enumerate(bits))
        return "%d'h%x" % (width, value)

    text = """`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = %(count)d;
  localparam int CYCLES = %(cycles)d;
  localparam int FLOPS [CHAINS] = %(flops)s;
  localparam int BITS [CHAINS] = %(bits)s;
  localparam bit INVERT [CHAINS] = %(invert)s;
  localparam bit TRACED [CHAINS] = %(traced)s;
  localparam bit [%(top)d:0] PATTERN [CHAINS] = %(patterns)s;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
%(outputs)s
  int mismatches [CHAINS];
  int checked [CHAINS];

  gannet_cfr dut (
%(connections)s
  );

  // Drive clk and pclk from one clock
  always #%(half)g clk = ~clk;

  // Set scan_in after each rising edge and compare scan_out before the next
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - FLOPS[chain];
        if (TRACED[chain] && position >= 0 && position < BITS[chain]) begin
          automatic logic expected = PATTERN[chain][position] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("SHIFT MISMATCH chain %%0d bit %%0d: scan_out %%b, expected %%b", chain, position,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] = cycle < BITS[chain] ? PATTERN[chain][cycle] : 1'b0;
      end
      if (cycle %% 500 == 0)
        $display("SHIFT cycle %%0d of %%0d", cycle, CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SHIFT RESULT chain %%0d checked %%0d mismatches %%0d", chain, checked[chain], mismatches[chain]);
    $finish;
  end
endmodule
""" % {
        "count": count,
        "cycles": cycles,
        "flops": table(str, [len(chain.flops) for chain in chains]),
        "bits": table(str, [len(pattern) for pattern in patterns]),
        "invert": table(lambda value: "1'b%d" % value, [chain.inversions % 2 for chain in chains]),
        "traced": table(lambda value: "1'b%d" % value, [chain.error is None for chain in chains]),
        "top": width - 1,
        "patterns": table(hex_bits, patterns),
        "outputs": "\n".join(outputs),
        "connections": ",\n".join(connections),
        "half": PERIOD_NS / 2,
    }
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="placed or routed DEF")
    source.add_argument("--netlist", help="Verilog netlist")
    parser.add_argument("--sim", required=True, help="simulator command, taking sources and --top")
    parser.add_argument("--out", required=True, help="folder for the netlist, testbench and log")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # Read the netlist
    netlist_path = args.netlist or gate_level.write_netlist(args.def_path, os.path.join(args.out, "netlist.v"),
                                                           args.openroad)
    netlist = gate_level.Netlist(netlist_path)
    models = os.path.join(args.out, "cells.v")
    netlist.connect(gate_level.derive_cell_models(netlist.cells(), models))
    log("scan: read %s, %d instances" % (netlist_path, len(netlist.instances)))

    # Trace each chain
    count = netlist.ports["scan_in"][1]
    scan_outputs = {"scan_out[%d]" % index for index in range(count)}
    chains = [trace(netlist, index, scan_outputs) for index in range(count)]
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    stitched = sum(len(chain.flops) for chain in chains)
    log("scan: %d scan flops, %d on traced chains" % (len(scan_flops), stitched))
    for chain in chains:
        if chain.error:
            log("scan: chain %d not traced: %s" % (chain.index, chain.error))

    # Shift a random pattern through every chain at once
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(len(chain.flops) + EXTRA_BITS)] for chain in chains]
    cycles = max(len(chain.flops) + len(pattern) for chain, pattern in zip(chains, patterns)) + 1
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, netlist, chains, patterns, cycles)
    sources = [bench, models, netlist_path] + gate_level.bench_models()
    sim_log = os.path.join(args.out, "scan_shift.log")
    log("scan: shifting %d cycles at %d ns, log in %s" % (cycles, PERIOD_NS, sim_log))
    sim_start = time.time()
    with open(sim_log, "w") as handle:
        process = subprocess.Popen(shlex.split(args.sim) + sources + ["--top", "scan_shift_tb"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        results = {}
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("SHIFT cycle", "SHIFT MISMATCH")):
                log("scan: " + line.strip()[len("SHIFT "):])
            match = re.match(r"SHIFT RESULT chain (\d+) checked (\d+) mismatches (\d+)", line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        status = process.wait()
    log("scan: simulation exit %d in %.1f s" % (status, time.time() - sim_start))

    # Report each chain
    passed = 0
    for chain, pattern in zip(chains, patterns):
        checked, mismatches = results.get(chain.index, (0, None))
        ok = chain.error is None and mismatches == 0 and checked == len(pattern)
        if chain.error:
            detail = "not traced: " + chain.error
        elif mismatches is None:
            detail = "no result from the simulation"
        else:
            detail = "%d bits checked, %d mismatches" % (checked, mismatches)
        print("%s  chain %d  %-8s %5d flops  %5d inversions  %3d buffers  %s" % (
            "PASS" if ok else "FAIL", chain.index, "/".join(sorted(chain.clocks)) or "-", len(chain.flops),
            chain.inversions, chain.buffers, detail), flush=True)
        passed += ok
    failed = len(chains) - passed

    # Every scan flop must sit on a chain, or the tester can neither load nor unload it
    traced = {name for chain in chains for name in chain.flops}
    missing = sorted(scan_flops - traced)
    print("%s  chains hold %d of %d scan flops%s" % ("PASS" if not missing else "FAIL", len(traced & scan_flops),
          len(scan_flops), ", off every chain: " + ", ".join(missing[:5]) if missing else ""), flush=True)
    failed += bool(missing)
    log("scan: %.1f s in all" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
