# Bit-parallel simulation of combinational cones

import gzip
import random
import re

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIB_GROUPS = ["SIMPLE_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "AO_{vt}_SS_nldm_211120.lib.gz",
              "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib"]


def read_functions(vts=("LVT", "SLVT", "RVT")):
    """Output functions of the kit's combinational cells, as Python expressions on pin names"""
    functions = {}
    for vt in vts:
        for group in LIB_GROUPS:
            path = f"{LIB_DIR}/asap7sc7p5t_{group.format(vt=vt)}"
            try:
                handle = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
            except FileNotFoundError:
                continue
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    if re.search(r"\bI?Q", expression):
                        continue
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
            handle.close()
    return functions


class Simulator:
    """Evaluates every net of a netlist from values at its cone leaves"""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.compiled = {}

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("UNDRIVEN",)
        if driver[0] == "PORT":
            return ("PORT", driver[1])
        name, pin = driver
        if self.netlist.is_sequential(name):
            return ("CELL", name, pin)
        return None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise ValueError(f"no function for {master}/{pin}")
            self.compiled[key] = compile(expression, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def run(self, leaf_value):
        """Values of every driven net, with leaf_value(key) for each leaf"""
        values = {}
        netlist = self.netlist
        mask = self.mask
        for net in netlist.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.leaf_key(current)
                if key is not None:
                    values[current] = leaf_value(key) & mask if key[0] != "UNDRIVEN" else 0
                    stack.pop()
                    continue
                name, pin = netlist.driver[current]
                master, pins = netlist.cells[name]
                inputs = {p: n for p, n in pins.items() if netlist.driver.get(n) != (name, p)}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {p: values[n] for p, n in inputs.items()}
                result = eval(self.function(master, pin), {}, scope)
                if isinstance(result, bool) or result in (0, 1) and not scope:
                    result = -1 if result else 0
                values[current] = result & mask
                stack.pop()
        return values


PATTERN_WORDS = 4


def leaf_source(seed, width, patterns=()):
    """Random leaf values, the same for a key in every netlist; some words lean to 0 or to 1, and a word of 64
    patterns follows for each given pattern, with its leaves held and the rest random"""
    cache = {}

    def value(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            word = 0
            for chunk in range(0, width, 64):
                lean = (chunk // 64) % 4
                bits = generator.getrandbits(64)
                if lean == 1:
                    bits &= generator.getrandbits(64) & generator.getrandbits(64)
                elif lean == 2:
                    bits |= generator.getrandbits(64) | generator.getrandbits(64)
                word |= bits << chunk
            for index, pattern in enumerate(patterns):
                for copy in range(PATTERN_WORDS):
                    bits = generator.getrandbits(64)
                    if key in pattern:
                        held = (1 << 64) - 1 if pattern[key] else 0
                        if copy:
                            # Hold the leaf in about seven patterns of eight, so that the leaves a difference
                            # does not need are seen to vary
                            keep = generator.getrandbits(64) | generator.getrandbits(64) | generator.getrandbits(64)
                            bits = (held & keep) | (bits & ~keep & ((1 << 64) - 1))
                        else:
                            bits = held
                    word |= bits << (width + 64 * (PATTERN_WORDS * index + copy))
            cache[key] = word
        return cache[key]
    return value
