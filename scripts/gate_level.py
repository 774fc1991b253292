"""Gate-level netlist helpers"""

import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = os.path.join(ROOT, "tb", "models")
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
FLOP_CELL = re.compile(r"^(SDF|DFF)")
CLOCK_TO_Q_NS = 0.02
KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg", "signed"}


def log(message):
    print(message, flush=True)


def bench_models():
    return sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS) if name.endswith((".v", ".sv")))


def write_netlist(def_path, verilog_path, openroad="openroad"):
    """Write a DEF's netlist with OpenROAD."""
    environment = dict(os.environ, NETLIST_DEF=os.path.abspath(def_path), NETLIST_VERILOG=os.path.abspath(verilog_path))
    script = os.path.join(ROOT, "scripts", "def_to_verilog.tcl")
    log_path = verilog_path + ".log"
    start = time.time()
    with open(log_path, "w") as handle:
        result = subprocess.run([openroad, "-exit", "-no_splash", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0 or not os.path.exists(verilog_path):
        sys.exit("netlist: writing %s from %s failed, see %s" % (verilog_path, def_path, log_path))
    log("netlist: %s from %s in %.1f s" % (verilog_path, def_path, time.time() - start))
    return verilog_path


def output_ports(module_text):
    """Names of a module's outputs, from ANSI or plain port declarations."""
    names = set()
    for match in re.finditer(r"\boutput\b\s+(?:(?:logic|wire|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)",
                             module_text):
        for name in re.split(r"\s*,\s*", match.group(1)):
            if name in KEYWORDS:
                break
            names.add(name)
    return names


def clean_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """A flat structural netlist as OpenROAD writes it."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self._parse(open(path).read())

    def _parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
        self.top = clean_name(header.group(1))
        body = text[header.end():text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
                self.ports[clean_name(match.group(4))] = (head, width)
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.alias[clean_name(left)] = clean_name(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise ValueError("netlist: cannot read statement: %s" % statement[:200])
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3), re.S):
                    if value.startswith("{"):
                        bits = [clean_name(item) for item in value[1:-1].split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, index)] = bit
                    elif value:
                        pins[pin] = clean_name(value)
                self.instances[clean_name(match.group(2))] = (match.group(1), pins)

    def cells(self):
        return sorted({cell for cell, _ in self.instances.values()})

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind == direction:
                bits += ["%s[%d]" % (name, index) for index in range(width)] if width else [name]
        return bits

    def connect(self, outputs):
        """Index every net's driver and loads; outputs maps a cell to its output pin names."""
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for left, right in self.alias.items():
            parent[find(left)] = find(right)
        self.net = find
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            cell_outputs = outputs.get(cell, set())
            for pin, net in pins.items():
                net = find(net)
                if pin.split("[")[0] in cell_outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for direction in ("input", "output"):
            for bit in self.port_bits(direction):
                self.port_of.setdefault(find(bit), []).append(bit)


def derive_cell_models(cells, path):
    """Write run-time models of the netlist's kit cells and return each cell's output pins."""
    # Read the kit's RVT views, whose cells the L and SL views match pin for pin
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = open(os.path.join(KIT_VERILOG, name)).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    # Take the project's own models as they are
    own = {}
    for model in bench_models():
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", open(model).read(), re.S | re.M):
            own[match.group(1)] = output_ports(match.group(0))

    outputs = dict(own)
    texts = []
    missing = []
    for cell in cells:
        if cell in own:
            continue
        match = KIT_CELL.match(cell)
        source = modules.get(match.group(1) + "_ASAP7_75t_R") if match else None
        if source is None:
            missing.append(cell)
            continue
        text = re.sub(r"^module\s+\w+", "module " + cell, source)

        # Drop the specify block and drive the delayed_ wires from the pins, so that no simulator option is needed
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        inputs = re.findall(r"\binput\s+([\w\s,]+);", text)
        pins = [pin for group in inputs for pin in re.split(r"\s*,\s*", group.strip())]
        delayed = [pin for pin in pins if re.search(r"\bdelayed_%s\b" % pin, text)]
        if delayed:
            assigns = "".join("\tassign delayed_%s = %s;\n" % (pin, pin) for pin in delayed)
            text = text.replace("endmodule", assigns + "endmodule")

        # Delay each flop's output, because a zero-delay netlist can race where a clock passes through buffers
        if FLOP_CELL.match(cell):
            text = re.sub(r"\bbuf\s*\((QN?)\s*,", r"buf #(%g) (\1," % CLOCK_TO_Q_NS, text)
        outputs[cell] = output_ports(text)
        texts.append(text)
    if missing:
        sys.exit("cells: no model for %s" % ", ".join(missing))

    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for text in list(primitives.values()) + texts:
            handle.write(text + "\n\n")
    return outputs
