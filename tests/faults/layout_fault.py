# Layout fault helpers

import os
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}


def log(message):
    print("fault: " + message, flush=True)


def built_file(path):
    """A built file that a fault may damage in place."""
    # Refuse a build folder that leads out of this checkout, because through the link the fault would damage the
    # team's own layout. The sign-off command plants faults in a copy whose build folder is real.
    real = Path(path).resolve()
    if not real.is_relative_to(Path.cwd().resolve()):
        sys.exit("fault: %s leads to %s, outside this checkout; plant faults only in a copy of the project" % (path, real))
    if not real.is_file():
        sys.exit("fault: %s is missing" % path)
    return real


def read(path):
    text = path.read_text()
    log("read %s, %.1f MB" % (path.name, len(text) / 1e6))
    return text


def write(path, text):
    partial = path.with_name(path.name + ".part")
    partial.write_text(text)
    os.replace(partial, path)
    log("wrote %s" % path)


def section(text, name):
    match = re.search(r"^%s\b.*?^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("fault: no %s section" % name)
    return match.start(), match.end()


class Connectivity:
    """Masters, nets and pin connections of a DEF, with the place of each net's entry in the text."""

    def __init__(self, text):
        self.text = text
        start, end = section(text, "COMPONENTS")
        self.masters = {match.group(1): match.group(2)
                        for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M)}
        start, end = section(text, "NETS")
        self.spans = {}
        self.pins = {}
        self.net_of = {}
        self.pins_of = {}
        for match in re.finditer(r"^\s*- (\S+)(.*?);", text[start:end], re.S | re.M):
            name = match.group(1)
            connections = match.group(2).partition("+")[0]
            self.spans[name] = (start + match.start(), start + match.end())
            self.pins[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
            for instance, pin in self.pins[name]:
                self.net_of[(instance, pin)] = name
                self.pins_of.setdefault(instance, {})[pin] = name
        log("%d components, %d nets" % (len(self.masters), len(self.pins)))

    def driver(self, net):
        found = [(instance, pin) for instance, pin in self.pins.get(net, [])
                 if instance != "PIN" and pin in OUTPUT_PINS]
        return found[0] if len(found) == 1 else None

    def loads(self, net):
        driver = self.driver(net)
        return [connection for connection in self.pins.get(net, []) if connection != driver]

    def inputs(self, instance):
        return {pin: net for pin, net in self.pins_of.get(instance, {}).items() if pin not in OUTPUT_PINS}

    def rewire(self, connections, net=None):
        """Edits that take pins off their nets and put them on another net, or on none."""
        taken = {}
        for instance, pin in connections:
            taken.setdefault(self.net_of[(instance, pin)], []).append("( %s %s )" % (instance, pin))
        edits = []
        for old, texts in taken.items():
            start, end = self.spans[old]
            entry = self.text[start:end]
            for text in texts:
                if entry.count(text) != 1:
                    sys.exit("fault: %s is not on %s once" % (text, old))
                entry = entry.replace(" " + text, "", 1)
            edits.append((start, end, entry))
        if net is not None:
            if net in taken:
                sys.exit("fault: %s is already on %s" % (", ".join(taken[net]), net))
            start, end = self.spans[net]
            entry = self.text[start:end]
            head = re.match(r"\s*- \S+", entry).end()
            added = "".join(" ( %s %s )" % connection for connection in connections)
            edits.append((start, end, entry[:head] + added + entry[head:]))
        return edits


def apply(text, edits):
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def chain_flops(layout, chain):
    """Scan flops of a chain in shift order, followed from scan_in through buffers and inverters."""
    end = ("PIN", "scan_out[%d]" % chain)
    net = layout.net_of.get(("PIN", "scan_in[%d]" % chain))
    flops = []
    while True:
        found = []
        waiting = [net]
        seen = set()
        while waiting:
            net = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.loads(net):
                if (instance, pin) == end or pin == "SI":
                    found.append(instance)
                elif pin == "A" and PASS_THROUGH.match(layout.masters.get(instance, "")):
                    waiting.append(layout.net_of.get((instance, "Y")))
        if len(found) != 1 or found[0] in flops:
            sys.exit("fault: chain %d does not trace after %d flops" % (chain, len(flops)))
        if found[0] == "PIN":
            return flops
        flops.append(found[0])
        net = layout.net_of.get((found[0], "QN"))
