# Gate-level netlist reading

import glob
import re

KIT_LEF = "/opt/orfs/flow/platforms/asap7/lef"

# Cells that hold state or are macros: their outputs start a cone and their inputs end one
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
MASTER = re.compile(r"^(?P<base>.*?)x(?P<drive>p?\d+f?)_ASAP7_75t_(?P<vt>L|R|SL|SRAM)$")


def read_pin_directions(lef_paths=None):
    """Pin directions of every cell in the kit's LEFs, as {master: {pin: direction}}"""
    if lef_paths is None:
        lef_paths = sorted(glob.glob(f"{KIT_LEF}/asap7sc7p5t_28_*_1x_220121a.lef"))
        lef_paths += [f"{KIT_LEF}/fakeram_256x128.lef", f"{KIT_LEF}/fakeram_32x46.lef"]
    directions = {}
    for path in lef_paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == master:
                master = None
    return directions


def function_of(master):
    """Logic family of a master, so that sizes and threshold flavours compare equal"""
    match = MASTER.match(master)
    return match.group("base") if match else master


def net_name(text):
    """Net name without the escape of an escaped identifier"""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """Flat structural Verilog with one module"""

    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.port_of = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self._read_ports(text)
        self._read_cells(text, directions)

    def _read_ports(self, text):
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            direction = match.group(1)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for port, direction in self.ports.items():
            self.port_of[port] = port
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))
        # Assignments join a port to a net
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            raise ValueError(f"{self.path}: assign statements are not read: {match.group(0).strip()}")

    def _read_cells(self, text, directions):
        cell = re.compile(r"^\s*(?P<master>[A-Za-z]\w*)\s+(?P<name>\\\S+|\w+)\s*\((?P<body>.*?)\)\s*;", re.M | re.S)
        for match in cell.finditer(text):
            master = match.group("master")
            if master in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            name = match.group("name")
            name = name[1:] if name.startswith("\\") else name
            if master not in directions:
                raise ValueError(f"{self.path}: cell {name} has unknown master {master}")
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s(){}]+)?\s*\)", match.group("body")):
                value = pin_match.group(2)
                if value is None:
                    continue
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin_match.group(1)}[{index}]"] = net_name(bit)
                else:
                    pins[pin_match.group(1)] = net_name(value)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{self.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))
