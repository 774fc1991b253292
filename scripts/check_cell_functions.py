#!/usr/bin/env python3
"""Check the cell functions that scripts/merge_gate_copies.tcl relies on, from the kit's Liberty.

The merge treats every cell that its buffer pattern names as a buffer and every cell that its inverter pattern
names as an inverter, and joins cells of different names where it reads them as one function. This check reads
the standard cells' slow-corner Liberty of all three threshold flavours and fails where a cell that a pattern
names has another function, where a pattern names no cell, where a joined pair's output functions differ on any
input, or where a joined cell is not in the Liberty. Exit 0 only when every item holds.
"""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

LIB_NAMES = ("SIMPLE", "INVBUF", "AO", "OA")
FLAVOURS = ("LVT", "SLVT", "RVT")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_cells(lib_dir):
    """Cell name -> (input pins, {output pin: function}) for the combinational standard cells."""
    cells = {}
    paths = []
    for name in LIB_NAMES:
        for flavour in FLAVOURS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{name}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise SystemExit(f"check_cell_functions: expected one {name} {flavour} SS Liberty, found {len(found)}")
            paths.append(found[0])
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*(\w+)")
    func_re = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = pin = None
        with open_text(path) as text:
            for line in text:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1)
                    cells[cell] = (set(), {})
                    pin = None
                    continue
                match = pin_re.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = dir_re.match(line)
                if match and cell and pin:
                    if match.group(1) == "input":
                        cells[cell][0].add(pin)
                    continue
                match = func_re.match(line)
                if match and cell and pin:
                    cells[cell][1][pin] = match.group(1)
    if not cells:
        raise SystemExit("check_cell_functions: no cell read from the Liberty")
    return cells


class Expression:
    """A Liberty function: ! and postfix ' negate, * & and juxtaposition conjoin, + | disjoin, ^ is exclusive or."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
        rest = re.sub(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01\s]", "", text)
        if rest:
            raise ValueError(f"unparsed characters {rest!r} in {text!r}")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed tail in {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token!r}")
        return ("pin", token)

    def value(self, inputs, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return inputs[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.value(inputs, node[1])
        left, right = self.value(inputs, node[1]), self.value(inputs, node[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def truth_table(cell, cells):
    pins, functions = cells[cell]
    if len(functions) != 1:
        raise ValueError(f"{cell} has {len(functions)} output functions")
    (output, text), = functions.items()
    expression = Expression(text)
    order = sorted(pins)
    table = tuple(expression.value(dict(zip(order, bits)))
                  for bits in itertools.product((False, True), repeat=len(order)))
    return tuple(order), output, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--buffers", required=True, help="the merge's buffer pattern")
    parser.add_argument("--inverters", required=True, help="the merge's inverter pattern")
    parser.add_argument("logs", nargs="*", type=Path, help="logs of the merge, with its 'Joined cells' lines")
    args = parser.parse_args()

    cells = read_cells(args.lib_dir)
    failures = []

    for label, article, pattern, wanted in (("buffer", "a", args.buffers, (False, True)),
                                            ("inverter", "an", args.inverters, (True, False))):
        named = sorted(cell for cell in cells if re.search(pattern, cell))
        if not named:
            failures.append(f"the {label} pattern {pattern} names no cell")
        for cell in named:
            try:
                pins, _, table = truth_table(cell, cells)
            except ValueError as error:
                failures.append(f"{label} {cell}: {error}")
                continue
            if len(pins) != 1 or table != wanted:
                failures.append(f"{cell}, named by the {label} pattern, is not {article} {label}")
        print(f"check_cell_functions: {len(named)} cells named by the {label} pattern")

    pairs = 0
    for log in args.logs:
        text = log.read_text()
        for line in text.splitlines():
            match = re.match(r"^Joined cells (\S+) and (\S+)$", line)
            if not match:
                continue
            pairs += 1
            first, second = match.groups()
            missing = [cell for cell in (first, second) if cell not in cells]
            if missing:
                failures.append(f"joined cell {' and '.join(missing)} not in the Liberty")
                continue
            try:
                if truth_table(first, cells) != truth_table(second, cells):
                    failures.append(f"joined cells {first} and {second} differ in function")
            except ValueError as error:
                failures.append(f"joined cells {first} and {second}: {error}")
    print(f"check_cell_functions: {pairs} joined pairs in {len(args.logs)} logs")

    for failure in failures:
        print(f"check_cell_functions: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_cell_functions: PASS")


if __name__ == "__main__":
    main()
