#!/usr/bin/env python3
"""Mutants of the speed grade's RTL patch"""

import argparse
import csv
import difflib
import math
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "eco"))
from mutate_patch import added_lines, prepare_copy  # noqa: E402

KINDS = ["register bit", "lost reset", "reset value", "signal bit", "guard", "logic term", "ternary", "operator",
         "negation", "constant", "index"]

# Binary operators and their replacement
SWAPS = {"+": "-", "-": "+", "&": "|", "|": "&", "^": "|", "&&": "||", "||": "&&", "==": "!=", "!=": "==",
         "<": "<=", "<=": "<", ">": ">=", ">=": ">", "<<": ">>", ">>": "<<", "<<<": ">>>", ">>>": "<<<"}
OPERATORS = ["<<<", ">>>", "+:", "-:", "'{", "'(", "++", "<<", ">>", "<=", ">=", "==", "!=", "&&", "||"]
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<literal>(?:\d+\s*)?'[sS]?[bBdDhHoO]\s*[0-9a-fA-F_xXzZ]+|'[01])
  | (?P<number>\d+)
  | (?P<name>`?[A-Za-z_$][\w$]*)
  | (?P<operator>""" + "|".join(re.escape(o) for o in OPERATORS) + r"""|[-+*/%&|^~!<>?:,;()\[\]{}=@#.'])
""", re.X)
LITERAL = re.compile(r"^(?:(\d+)\s*)?'([sS]?)([bBdDhHoO])\s*([0-9a-fA-F_]+)$")
DECLARATION = re.compile(r"^\s*(?:\(\*[^)]*\*\)\s*)?(?:input|output|inout)?\s*logic\s*(signed\s*)?"
                         r"((?:\[[^\]]+\]\s*)*)(\w+)\s*((?:\[[^\]]+\]\s*)*)[,;]?\s*(?://.*)?$")
PARAMETER = re.compile(r"^\s*(?:localparam|parameter)\s+(?:int\s+|logic\s*(?:signed\s*)?(?:\[[^\]]+\]\s*)?)?"
                       r"(\w+)\s*(?:\[[^\]]+\]\s*)?=\s*(.*?)\s*[,;]?\s*(?://.*)?$")
CONDITION = re.compile(r"^\s*(?:end\s+else\s+)?if\s*\((.*)\)\s*begin\b.*$")
FOR_LOOP = re.compile(r"^\s*for\s*\(\s*(?:int\s+)?(\w+)\s*=.*;\s*\w+\s*(<|<=)\s*(.+?)\s*;.*\)\s*begin\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
RESETS = ("rst", "!rst_n", "~rst_n")


class Mutant:
    def __init__(self, kind, name, path, line, change, edits):
        self.kind = kind
        self.name = name
        self.path = path
        self.line = line
        self.change = change
        self.edits = edits
        self.number = 0
        self.verdict = ""
        self.run = ""
        self.reason = ""
        self.seconds = 0.0


class Token:
    def __init__(self, kind, text, line, start):
        self.kind = kind
        self.text = text
        self.line = line
        self.start = start
        self.end = start + len(text)
        self.role = ""


def tokenize(pieces):
    tokens = []
    for line, text, offset in pieces:
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise SystemExit("mutate: can't read '%s' at line %d" % (text[position:], line))
            if match.lastgroup != "space":
                tokens.append(Token(match.lastgroup, match.group(), line, offset + position))
            position = match.end()
    return tokens


def literal_value(text):
    if text in ("'0", "'1"):
        return None, "", "", int(text[1])
    match = LITERAL.match(text.replace(" ", ""))
    if not match:
        return None
    width, signed, base, digits = match.groups()
    return (int(width) if width else None, signed, base.lower(),
            int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]))


def literal_text(width, signed, base, value):
    if width is None:
        return "'%d" % value
    value %= 1 << width
    if base == "h":
        return "%d'%sh%X" % (width, signed, value)
    if base == "b":
        return "%d'%sb%s" % (width, signed, format(value, "0%db" % width))
    return "%d'%sd%d" % (width, signed, value)


def sv_to_python(text):
    text = re.sub(r"(\d+)?'s?([bdh])([0-9a-fA-F_]+)",
                  lambda m: str(int(m.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[m.group(2)])), text)
    text = text.replace("$clog2", "clog2")
    for _ in range(4):
        text = re.sub(r"\(\(([^()?]*)\)\s*\?\s*([^:()]+?)\s*:\s*([^()]+?)\)", r"((\2) if (\1) else (\3))", text)
    text = text.replace("||", " or ").replace("&&", " and ")
    return text


def evaluate(text, values):
    try:
        return int(eval(sv_to_python(text), {"clog2": lambda v: max(0, math.ceil(math.log2(v))) if v > 0 else 0},
                        dict(values)))
    except Exception:
        return None


class Source:
    """One patched file: its lines, added lines, parameters, declarations and blocks"""

    def __init__(self, path, lines, added):
        self.path = path
        self.name = os.path.basename(path)
        self.lines = lines
        self.added = added
        self.values = {}
        self.declared = {}
        self.check_lines = set()
        self.block_of = {}
        self.read_parameters()
        self.read_declarations()
        self.read_blocks()

    def code(self, number):
        return self.lines[number - 1].split("//")[0].rstrip()

    def read_parameters(self):
        overrides = {"LANES": 4}
        for _ in range(3):
            for line in self.lines:
                match = PARAMETER.match(line.split("//")[0])
                if match and not match.group(2).startswith("'{"):
                    name = match.group(1)
                    value = overrides.get(name, evaluate(match.group(2), self.values))
                    if value is not None:
                        self.values[name] = value

    def dimension(self, text):
        inside = text.strip()[1:-1]
        if ":" in inside:
            high, low = (evaluate(part, self.values) for part in inside.split(":", 1))
            if high is None or low is None:
                return None
            return (min(high, low), max(high, low))
        size = evaluate(inside, self.values)
        return None if size is None else (0, size - 1)

    def read_declarations(self):
        for line in self.lines:
            match = DECLARATION.match(line)
            if not match:
                continue
            packed = [self.dimension(d) for d in re.findall(r"\[[^\]]+\]", match.group(2))]
            unpacked = [self.dimension(d) for d in re.findall(r"\[[^\]]+\]", match.group(4))]
            self.declared.setdefault(match.group(3), (unpacked, packed or [(0, 0)], bool(match.group(1))))

    # Width of a target after its selects, or None when a select is not understood
    def width(self, target):
        match = re.match(r"^(\w+)((?:\[[^\]]+\])*)$", target.replace(" ", ""))
        if not match or match.group(1) not in self.declared:
            return None
        unpacked, packed, _ = self.declared[match.group(1)]
        dimensions = unpacked + packed
        selects = re.findall(r"\[([^\]]+)\]", match.group(2))
        if len(selects) > len(dimensions) or any(d is None for d in dimensions):
            return None
        rest = dimensions[len(selects):]
        if len(selects) > len(unpacked) and ":" in selects[-1]:
            high, low = (evaluate(part, self.values) for part in selects[-1].split(":", 1))
            if high is None or low is None:
                return None
            rest = [(low, high)] + rest
        width = 1
        for low, high in rest:
            width *= high - low + 1
        return width

    # Simulation checks and elaboration checks carry no mutants
    def read_blocks(self):
        inside = False
        for number, line in enumerate(self.lines, 1):
            stripped = line.strip()
            if stripped.startswith("`ifndef SYNTHESIS"):
                inside = True
            if inside:
                self.check_lines.add(number)
            if stripped.startswith("`endif"):
                inside = False
        for number, line in enumerate(self.lines, 1):
            if re.match(r"^\s*if\s*\(.*\)\s*begin\s*:\s*\w+", line) and "$error" in self.lines[number]:
                self.check_lines.update(range(number, self.block_end(number) + 1))
        for number, line in enumerate(self.lines, 1):
            match = re.match(r"^\s*(always_ff|always_comb|always)\b.*\bbegin\s*$", line)
            if match:
                last = self.block_end(number)
                for inner in range(number, last + 1):
                    self.block_of[inner] = (match.group(1), number)

                # A block of assertions alone is a check
                body = "\n".join(self.code(inner) for inner in range(number, last + 1))
                if re.search(r"\bassert\b", body) and not re.search(r"<=(?!\s*\w+\s*[;)])|<=\s*\w+\s*;", body):
                    self.check_lines.update(range(number, last + 1))

    def block_end(self, first):
        depth = 0
        for number in range(first, len(self.lines) + 1):
            code = self.code(number)
            depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
            if depth == 0 and number > first:
                return number
        raise SystemExit("mutate: %s: no end for the block at line %d" % (self.path, first))

    # Conditions in force at a line, as (condition line, positive) pairs
    def guards(self, number):
        block = self.block_of.get(number)
        if not block:
            return []
        frames = []
        for index in range(block[1] + 1, number):
            code = self.code(index)
            condition = CONDITION.match(code)
            if condition and code.strip().startswith("end"):
                chain = frames.pop()["chain"]
                frames.append({"terms": [(c, False) for c in chain] + [(index, True)], "chain": chain + [index]})
            elif condition:
                frames.append({"terms": [(index, True)], "chain": [index]})
            elif re.match(r"^\s*end\s+else\s+begin\s*$", code):
                chain = frames.pop()["chain"]
                frames.append({"terms": [(c, False) for c in chain], "chain": chain})
            elif re.match(r"^\s*end\s*$", code):
                frames.pop()
            elif re.search(r"\bbegin\s*$", code):
                frames.append({"terms": [], "chain": []})
        return [term for frame in frames for term in frame["terms"]]

    def in_reset(self, number):
        return any(positive and CONDITION.match(self.code(index)).group(1).strip() in RESETS
                   for index, positive in self.guards(number))


class Statement:
    def __init__(self, source, kind, first, last, region, target=None):
        self.source = source
        self.kind = kind
        self.first = first
        self.last = last
        self.target = target
        self.tokens = region


class Generator:
    def __init__(self, patch, source_root):
        self.sources = {}
        self.mutants = []
        self.line_notes = []
        self.names = set()
        self.register_lines = {}
        for path, lines in added_lines(open(patch).read()).items():
            if not path.startswith("rtl/"):
                continue
            text = open(os.path.join(source_root, path)).read().splitlines()
            for number, line in lines:
                if number > len(text) or text[number - 1].rstrip() != line.rstrip():
                    raise SystemExit("mutate: %s line %d is not the patch's added line; rebuild the patched copy"
                                     % (path, number))
            self.sources[path] = Source(path, text, {number for number, _ in lines})

    def add(self, kind, source, line, change, edits):
        name = "%s:%d %s" % (source.name, line, change)
        if name in self.names:
            return
        self.names.add(name)
        self.mutants.append(Mutant(kind, name, source.path, line, change, edits))

    # Split a file's lines into statements, each with its mutable region of tokens
    def statements(self, source):
        found = []
        number = 1
        while number <= len(source.lines):
            code = source.code(number)
            stripped = code.strip()
            first = number
            kind = None
            if number in source.check_lines or not stripped:
                number += 1
                continue
            if re.match(r"^(assign\s+|localparam\b|parameter\b)", stripped) or (
                    number in source.block_of and re.match(r"^[\w\[\]\s\.:+*\-]+?(<=|=)(?!=)", stripped)
                    and not stripped.startswith(("for", "if", "end", "always", "logic", "int "))):
                last = number
                while not source.code(last).rstrip().endswith(";") and not (
                        stripped.startswith("parameter") and (source.code(last).rstrip().endswith(",")
                                                              or last + 1 > len(source.lines)
                                                              or source.code(last + 1).strip().startswith(")"))):
                    last += 1
                pieces = [(n, source.lines[n - 1].split("//")[0], 0) for n in range(first, last + 1)]
                tokens = tokenize(pieces)
                if stripped.startswith("assign"):
                    kind = "assign"
                    split = next(i for i, t in enumerate(tokens) if t.text == "=")
                elif stripped.startswith(("localparam", "parameter")):
                    kind = "parameter"
                    split = next(i for i, t in enumerate(tokens) if t.text == "=")
                else:
                    split = next(i for i, t in enumerate(tokens) if t.text in ("<=", "="))
                    kind = "register" if tokens[split].text == "<=" else "blocking"
                target = "".join(t.text for t in tokens[:split] if t.text != "assign")
                region = [t for t in tokens[split + 1:] if t.text not in (";",)]
                if kind == "parameter" and region and region[-1].text == ",":
                    region = region[:-1]
                found.append(Statement(source, kind, first, last, region, target))
                number = last + 1
                continue
            condition = CONDITION.match(code)
            if condition and number in source.block_of:
                start = code.index("(") + 1
                end = code.rindex(")")
                tokens = tokenize([(number, code[start:end], start)])
                found.append(Statement(source, "guard", number, number, tokens))
            loop = FOR_LOOP.match(code)
            if loop:
                start = code.index(loop.group(3), code.index(loop.group(2)))
                tokens = tokenize([(number, loop.group(3), start)])
                found.append(Statement(source, "loop", number, number, tokens))
            connection = CONNECTION.match(code)
            if connection and re.match(r"^\d+$", connection.group(2).strip()):
                start = code.index("(") + 1
                end = code.rindex(")")
                found.append(Statement(source, "override", number, number,
                                       tokenize([(number, code[start:end], start)])))
            number += 1
        return found

    def edit(self, source, changes):
        """Apply (line, start, end, text) changes to a copy of the source"""
        lines = list(source.lines)
        for line, start, end, text in sorted(changes, key=lambda c: (c[0], -c[1])):
            lines[line - 1] = lines[line - 1][:start] + text + lines[line - 1][end:]
        return {source.path: lines}

    def on_added(self, source, tokens):
        return any(t.line in source.added for t in tokens)

    def generate(self):
        registers = {}
        for path, source in self.sources.items():
            statements = self.statements(source)
            covered = set()
            for statement in statements:
                covered.update(range(statement.first, statement.last + 1))
                if not any(n in source.added for n in range(statement.first, statement.last + 1)):
                    continue
                self.mutate(statement)
                if statement.kind == "register" and statement.first in source.added:
                    registers.setdefault((path, statement.target), []).append(statement)

            # Note what each added line gave, or why it gave none
            for number in sorted(source.added):
                text = source.lines[number - 1].strip()
                if number in source.check_lines:
                    outcome = "simulation or elaboration check"
                elif not text or text.startswith("//"):
                    outcome = "comment"
                elif DECLARATION.match(source.lines[number - 1]) or re.match(r"^(logic|int)\b", text):
                    outcome = "declaration"
                elif CONNECTION.match(text) and number not in covered:
                    outcome = "port connection, mutated where its signal is loaded or read"
                elif number not in covered:
                    outcome = "structure"
                else:
                    outcome = None
                self.line_notes.append((source, number, text, outcome))

        for (path, target), statements in registers.items():
            self.register_mutants(self.sources[path], target, statements)

        for number, mutant in enumerate(self.mutants, 1):
            mutant.number = number
        for index, (source, number, text, outcome) in enumerate(self.line_notes):
            if outcome is None:
                kinds = {}
                for mutant in self.mutants:
                    if (mutant.path, mutant.line) == (source.path, number):
                        kinds[mutant.kind] = kinds.get(mutant.kind, 0) + 1
                outcome = ", ".join("%d %s" % (count, kind) for kind, count in kinds.items())
                if (source.path, number) in self.register_lines:
                    target, last = self.register_lines[(source.path, number)]
                    if last != number:
                        outcome += "%sregister bits of %s at line %d" % (", and the " if outcome else "", target, last)
                outcome = outcome or "part of a statement over several lines"
            self.line_notes[index] = (source.path, number, text, outcome)
        return self.mutants

    # Split a token list at top-level separators
    def split_top(self, tokens, separators):
        parts = [[]]
        operators = []
        depth = 0
        for token in tokens:
            if token.text in ("(", "[", "{", "'{", "'("):
                depth += 1
            elif token.text in (")", "]", "}"):
                depth -= 1
            if depth == 0 and token.text in separators and token.role != "unary":
                operators.append(token)
                parts.append([])
            else:
                parts[-1].append(token)
        return parts, operators

    def span(self, tokens):
        """The text of a run of tokens as (line, start, end) pieces"""
        pieces = {}
        for token in tokens:
            start, end = pieces.get(token.line, (token.start, token.end))
            pieces[token.line] = (min(start, token.start), max(end, token.end))
        return pieces

    def text(self, source, tokens):
        pieces = self.span(tokens)
        return " ".join(source.lines[line - 1][start:end] for line, (start, end) in sorted(pieces.items()))

    def replace(self, source, tokens, text):
        pieces = sorted(self.span(tokens).items())
        changes = [(pieces[0][0], pieces[0][1][0], pieces[0][1][1], text)]
        for line, (start, end) in pieces[1:]:
            changes.append((line, start, end, ""))
        return changes

    def mutate(self, statement):
        source = statement.source
        tokens = statement.tokens
        if not tokens:
            return
        line = statement.first
        in_reset = statement.kind == "register" and source.in_reset(line)

        # Roles: cast widths, replication counts, index brackets and unary operators
        depth_index = 0
        previous = None
        for index, token in enumerate(tokens):
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if token.kind in ("number", "name") and following is not None and following.text == "'(":
                token.role = "cast"
            if token.text == "'(" and index and tokens[index - 1].text == ")":
                depth = 0
                for back in range(index - 1, -1, -1):
                    depth += {")": 1, "(": -1}.get(tokens[back].text, 0)
                    tokens[back].role = "cast"
                    if depth == 0:
                        break
            if token.text == "{" and following is not None and index + 2 < len(tokens) and tokens[index + 2].text == "{":
                following.role = "replication"
            if depth_index:
                token.role = token.role or "index"
            if token.text == "[":
                depth_index += 1
            elif token.text == "]":
                depth_index -= 1
            if token.text in ("-", "+", "&", "|", "^") and (previous is None or previous.kind == "operator"
                                             and previous.text not in (")", "]", "}")):
                token.role = "unary"
            previous = token

        if statement.kind == "guard":
            self.condition_mutants(source, line, tokens, "guard")
        elif statement.kind in ("assign", "blocking") and source.width(statement.target) == 1:
            parts, _ = self.split_top(tokens, ("&&", "||", "&", "|"))
            if len(parts) > 1:
                self.condition_mutants(source, line, tokens, "logic term", whole=False)
        elif statement.kind == "loop":
            label = self.text(source, tokens)
            self.add("constant", source, line, "loop bound %s less one" % label,
                     self.edit(source, self.replace(source, tokens, "(%s) - 1" % label)))
            return
        elif statement.kind == "override":
            self.constant_mutants(source, tokens)
            return

        self.operator_mutants(source, tokens)
        self.ternary_mutants(source, tokens)
        self.constant_mutants(source, tokens, "reset value" if in_reset else "constant")
        self.index_mutants(source, tokens)

        # Plain copies in combinational logic get bit mutants
        if statement.kind in ("assign", "blocking") and not any(
                m.path == source.path and statement.first <= m.line <= statement.last for m in self.mutants):
            self.bit_mutants(source, statement.target, [statement], "signal bit")

    def condition_mutants(self, source, line, tokens, kind, whole=True):
        condition = self.text(source, tokens)
        if whole:
            for label, text in (("inverted", "!(%s)" % condition), ("stuck at 1", "1'b1"), ("stuck at 0", "1'b0")):
                self.add(kind, source, line, "'%s' %s" % (condition, label),
                         self.edit(source, self.replace(source, tokens, text)))
        parts, operators = self.split_top(tokens, ("&&", "||", "&", "|"))
        if len(parts) < 2 or not all(parts):
            return
        for index, part in enumerate(parts):
            term = self.text(source, part)
            self.add(kind, source, part[0].line, "term '%s' inverted" % term,
                     self.edit(source, self.replace(source, part, "!(%s)" % term)))
            around = operators[index - 1] if index else operators[0]
            dropped = part + [around]
            self.add(kind, source, part[0].line, "term '%s' dropped" % term,
                     self.edit(source, self.replace(source, sorted(dropped, key=lambda t: (t.line, t.start)), "")))

    def operator_mutants(self, source, tokens):
        counts = {}
        for token in tokens:
            if token.kind != "operator" or token.role in ("unary", "index") or token.text not in SWAPS:
                if token.role == "unary" and token.text == "-" or token.text in ("!", "~"):
                    if token.role != "index":
                        self.add("negation", source, token.line, "'%s' removed before '%s'" % (
                            token.text, self.following(source, tokens, token)),
                            self.edit(source, [(token.line, token.start, token.end, "")]))
                continue
            counts[token.text] = counts.get(token.text, 0) + 1
            self.add("operator", source, token.line, "'%s' to '%s'%s" % (
                token.text, SWAPS[token.text], self.context(source, tokens, token)),
                self.edit(source, [(token.line, token.start, token.end, SWAPS[token.text])]))

    def following(self, source, tokens, token):
        index = tokens.index(token)
        depth = 0
        for end in range(index + 1, len(tokens)):
            if tokens[end].text in ("(", "[", "{", "'{", "'("):
                depth += 1
            elif tokens[end].text in (")", "]", "}"):
                depth -= 1
            if depth <= 0 and (end + 1 == len(tokens) or tokens[end + 1].text not in ("[", "'(", "(")):
                return self.text(source, tokens[index + 1:end + 1])
        return self.text(source, tokens[index + 1:])

    # Which of the equal tokens of its line a token is, when there are several
    def context(self, source, tokens, token):
        same = [t for t in tokenize([(token.line, source.lines[token.line - 1].split("//")[0], 0)])
                if t.text == token.text]
        if len(same) < 2:
            return ""
        order = [t.start for t in same].index(token.start) + 1
        return " (%s of %d)" % ({1: "1st", 2: "2nd", 3: "3rd"}.get(order, "%dth" % order), len(same))

    def ternary_mutants(self, source, tokens):
        for index, token in enumerate(tokens):
            if token.text != "?" or token.role == "index":
                continue

            # The condition runs back to the enclosing bracket or the start
            depth = 0
            begin = index
            while begin > 0:
                previous = tokens[begin - 1]
                if previous.text in (")", "]", "}"):
                    depth += 1
                elif previous.text in ("(", "[", "{", "'{", "'("):
                    if depth == 0:
                        break
                    depth -= 1
                elif depth == 0 and previous.text in (",", "?", ":"):
                    break
                begin -= 1
            condition = tokens[begin:index]
            text = self.text(source, condition)
            for label, replacement in (("inverted", "!(%s)" % text), ("stuck at 1", "1'b1"),
                                       ("stuck at 0", "1'b0")):
                self.add("ternary", source, token.line, "choice '%s' %s" % (text, label),
                         self.edit(source, self.replace(source, condition, replacement)))

    def constant_mutants(self, source, tokens, kind="constant"):
        for token in tokens:
            if token.role in ("cast", "replication", "index"):
                continue
            if token.kind == "literal":
                width, signed, base, value = literal_value(token.text)
                if width is None:
                    changes = [literal_text(None, "", "", 1 - value)]
                elif width == 1:
                    changes = [literal_text(1, signed, base, value ^ 1)]
                else:
                    changes = [literal_text(width, signed, base, value + 1), literal_text(width, signed, base, value - 1)]
            elif token.kind == "number":
                value = int(token.text)
                changes = [str(value + 1)] + ([str(value - 1)] if value > 0 else ["(-1)"])
            else:
                continue
            for change in changes:
                self.add(kind, source, token.line, "%s to %s%s" % (token.text, change, self.context(source, tokens, token)),
                         self.edit(source, [(token.line, token.start, token.end, change)]))

    def index_mutants(self, source, tokens):
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.text != "[" or token.role == "index":
                index += 1
                continue

            # The name selected and how many selects precede this one
            close = index
            depth = 0
            for close in range(index, len(tokens)):
                if tokens[close].text == "[":
                    depth += 1
                elif tokens[close].text == "]":
                    depth -= 1
                    if depth == 0:
                        break
            inside = tokens[index + 1:close]
            before = index - 1
            selects = 0
            while before >= 0 and tokens[before].text == "]":
                depth = 0
                while before >= 0:
                    if tokens[before].text == "]":
                        depth += 1
                    elif tokens[before].text == "[":
                        depth -= 1
                        if depth == 0:
                            break
                    before -= 1
                before -= 1
                selects += 1
            name = tokens[before].text if before >= 0 and tokens[before].kind == "name" else None
            label = self.text(source, tokens[before:index]) if name else None
            self.select_mutants(source, name, label, selects, inside)
            index = close + 1

    def select_mutants(self, source, name, label, selects, inside):
        if not inside or name not in source.declared:
            return
        unpacked, packed, _ = source.declared[name]
        dimensions = unpacked + packed
        if selects >= len(dimensions) or dimensions[selects] is None:
            return
        low, high = dimensions[selects]
        text = self.text(source, inside)
        parts, colons = self.split_top(inside, (":", "+:", "-:"))
        loop_names = {"copy", "part", "lane", "half", "index", "other", "entry", "macro"}
        if any(t.kind == "name" and t.text in loop_names for t in inside) and not colons:
            return

        def shifted(part, step):
            value = evaluate(self.text(source, part), source.values)
            if len(part) == 1 and part[0].kind == "number":
                return str(value + step), value + step
            return "%s %s 1" % (self.text(source, part), "+" if step > 0 else "-"), (
                None if value is None else value + step)

        if not colons:
            for step in (-1, 1):
                new, value = shifted(inside, step)
                if value is None or not low <= value <= high:
                    continue
                self.add("index", source, inside[0].line, "%s[%s] to %s[%s]" % (label, text, label, new),
                         self.edit(source, self.replace(source, inside, new)))
        elif colons[0].text == ":":
            for which in (0, 1):
                for step in (-1, 1):
                    new, value = shifted(parts[which], step)
                    other = evaluate(self.text(source, parts[1 - which]), source.values)
                    if value is None or not low <= value <= high or other is None:
                        continue
                    if (which == 0 and value < other) or (which == 1 and value > other):
                        continue
                    bounds = [self.text(source, parts[0]), self.text(source, parts[1])]
                    bounds[which] = new
                    self.add("index", source, inside[0].line, "%s[%s] to %s[%s]" % (
                        label, text, label, ":".join(bounds)),
                        self.edit(source, self.replace(source, parts[which], new)))
        else:
            base = parts[0]
            for step in (-1, 1):
                new = "%s %s 1" % (self.text(source, base), "+" if step > 0 else "-")
                self.add("index", source, inside[0].line, "%s[%s] base %s" % (label, text, "+1" if step > 0 else "-1"),
                         self.edit(source, self.replace(source, base, new)))

    # Bits of a register or signal stuck or inverted in every added assignment
    def bit_mutants(self, source, target, statements, kind):
        width = source.width(target)
        if width is None:
            raise SystemExit("mutate: %s: width of %s unknown" % (source.path, target))
        bits = sorted({0, width - 1})
        full = (1 << width) - 1
        for bit in bits:
            mask = 1 << bit
            for label, operator, constant in (("stuck at 0", "&", full ^ mask), ("stuck at 1", "|", mask),
                                              ("inverted", "^", mask)):
                changes = []
                for statement in statements:
                    value = self.text(source, statement.tokens)
                    changes += self.replace(source, statement.tokens, "(%d'(%s) %s %s)" % (
                        width, value, operator, literal_text(width, "", "h", constant)))
                bit_name = "%s[%d]" % (target, bit) if width > 1 else target
                self.add(kind, source, statements[-1].first, "%s %s" % (bit_name, label), self.edit(source, changes))

    def register_mutants(self, source, target, statements):
        for statement in statements:
            self.register_lines[(source.path, statement.first)] = (target, statements[-1].first)
        self.bit_mutants(source, target, statements, "register bit")
        for statement in statements:
            if source.in_reset(statement.first):
                lines = list(source.lines)
                del lines[statement.first - 1:statement.last]
                self.add("lost reset", source, statement.first, "reset of %s removed" % target, {source.path: lines})


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


class Run:
    """One bench run: plusargs and the runner options it needs"""

    def __init__(self, line):
        words = shlex.split(line)
        self.options = []
        self.cases = None
        plusargs = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "--define":
                self.options += ["--define", words[index + 1]]
                index += 1
            elif word == "--probes":
                self.options.append("--probes")
            elif word in ("--bench", "--top"):
                self.options += [word, words[index + 1]]
                index += 1
            elif word == "--cases":
                self.cases = words[index + 1]
                index += 1
            else:
                plusargs.append(word)
            index += 1
        self.plusargs = " ".join(plusargs)
        self.label = " ".join(words)

    def log_name(self):
        return run_name(self.plusargs)


class Campaign:
    def __init__(self, args):
        self.args = args
        self.lock = threading.Lock()
        self.children = set()
        self.stopped = False

    def bench(self, design, run, logs, cache):
        if run.cases:
            cases = os.path.join(os.path.dirname(design), "tests", "cases")
            for case in os.listdir(os.path.join(ROOT, run.cases)):
                if not os.path.exists(os.path.join(cases, case)):
                    shutil.copytree(os.path.join(ROOT, run.cases, case), os.path.join(cases, case))
        folder = logs
        command = [sys.executable, os.path.join(ROOT, "scripts/run_bench.py"),
                   "--sim", self.args.sim.replace("{cache}", cache), "--out", folder, "--design", design, "--jobs", "1", "--period-ns", self.args.period_ns,
                   "--only", run.plusargs] + run.options
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        with self.lock:
            self.children.add(process.pid)
        try:
            output, _ = process.communicate(timeout=self.args.timeout)
            hung = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            hung = True
        finally:
            with self.lock:
                self.children.discard(process.pid)

        # Judge the run from its log: a run that never printed the bench's banner was not built
        log = os.path.join(folder, run.log_name() + ".log")
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        trim(log, text)
        status = re.search(r"^(PASS|FAIL)\s+%s\s" % re.escape(run.plusargs), output, re.M)
        if not re.search(r"^bench: case ", text, re.M):
            if not hung and self.args.elaboration and re.search(self.args.elaboration, text):
                return "refused"
            return "hung" if hung else "not built"
        if hung and not status:
            return "hung"
        if not status or status.group(1) != "PASS":
            return "failed"
        return "passed" if self.figures_within(run, text) else "over limit"

    # Hold the figures of a run with +figures to the limits that the grade's bench targets check
    def figures_within(self, run, text):
        if not self.args.figure_limits or "+figures" not in run.plusargs.split():
            return True
        symbol_limit, samples, cycles = self.args.figure_limits
        gap = re.search(r"\+gap=(\d+)", run.plusargs)
        latency_limit = samples * (int(gap.group(1)) + 1 if gap else 1) + cycles
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
        if "symbol_cycles" not in figures or "latency_cycles" not in figures:
            return False
        return int(figures["symbol_cycles"]) <= symbol_limit and int(figures["latency_cycles"]) <= latency_limit

    def stop_children(self):
        with self.lock:
            for pid in list(self.children):
                try:
                    os.killpg(pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass


# Keep the head and tail of a long log. A failing assertion reports in every cycle, which can fill a log with
# a hundred megabytes of the same message.
def trim(log, text, keep=80):
    lines = text.splitlines()
    if len(text) > 1000000:
        with open(log, "w") as handle:
            handle.write("\n".join(lines[:keep] + ["[%d lines left out]" % (len(lines) - 2 * keep)] + lines[-keep:])
                         + "\n")


def read_accepted(path):
    if not os.path.exists(path):
        raise SystemExit("mutate: no table of accepted survivors at %s" % path)
    accepted = {}
    for entry in tomllib.load(open(path, "rb")).get("accepted", []):
        names = entry.get("mutants") or ([entry["mutant"]] if entry.get("mutant") else [])
        reason = " ".join(entry.get("reason", "").split())
        if not names or not reason:
            raise SystemExit("mutate: an entry of %s lacks a mutant or a reason" % path)
        for name in names:
            if name in accepted:
                raise SystemExit("mutate: %s is listed twice in %s" % (name, path))
            accepted[name] = reason
            KIND_OF[name] = entry.get("kind", "")
    return accepted


KIND_OF = {}


def read_runs(path):
    return [Run(line.split("#")[0].strip()) for line in open(path) if line.split("#")[0].strip()]


def main():
    parser = argparse.ArgumentParser(
        description="Mutate the lines that an RTL patch adds and run the grade's bench on each mutant.")
    parser.add_argument("--patch", required=True, help="RTL patch whose added lines are mutated")
    parser.add_argument("--src", required=True, help="patched source copy with its design.json")
    parser.add_argument("--sim", required=True,
                        help="simulator command of the bench runner; {cache} becomes a cache of the copy's own")
    parser.add_argument("--period-ns", required=True, help="core clock period of every run")
    parser.add_argument("--out", required=True, help="folder for the table, summary and logs")
    parser.add_argument("--work", help="folder for the mutant copies, by default OUT/work")
    parser.add_argument("--accepted", required=True, help="table of accepted survivors")
    parser.add_argument("--base-runs", help="runs to start with, by default tb/runs.txt of the patched copy")
    parser.add_argument("--runs", action="append", default=[],
                        help="more runs after those of tb/runs.txt, one a line, with --define, --probes, --cases, "
                             "or --bench and --top")
    parser.add_argument("--elaboration", help="pattern of the design's own elaboration check in a refused build")
    parser.add_argument("--figure-limits", type=lambda text: [int(v) for v in text.split(",")],
                        help="SYMBOL,SAMPLES,CYCLES: a run with +figures fails above SYMBOL engine cycles a symbol or "
                             "SAMPLES samples plus CYCLES cycles of latency")
    parser.add_argument("--parallel", type=int, default=3, help="mutants run side by side")
    parser.add_argument("--timeout", type=float, default=60.0, help="seconds after which a run counts as hung")
    parser.add_argument("--mutant", type=int, action="append", default=[], help="run only this mutant number")
    parser.add_argument("--list", action="store_true", help="list the mutants and stop")
    parser.add_argument("--keep", action="store_true", help="keep each mutant's copy")
    args = parser.parse_args()

    started = time.time()
    source = os.path.abspath(args.src)
    out = os.path.abspath(args.out)
    work = os.path.abspath(args.work or os.path.join(out, "work"))
    generator = Generator(os.path.abspath(args.patch), source)
    mutants = generator.generate()
    accepted = read_accepted(args.accepted)

    # List the added lines and what each one gave
    print("mutate: %d mutants from %d added RTL lines of %s" % (
        len(mutants), len(generator.line_notes), os.path.relpath(args.patch, ROOT)))
    for kind in KINDS:
        print("  %-13s %d" % (kind, sum(1 for mutant in mutants if mutant.kind == kind)))
    if args.list:
        for path, number, text, outcome in generator.line_notes:
            print("  %s:%d  %-70s %s" % (os.path.basename(path), number, text[:70], outcome))
        for mutant in mutants:
            print("%4d  %-13s %s" % (mutant.number, mutant.kind, mutant.name))
        return 0

    unknown = sorted(set(accepted) - {mutant.name for mutant in mutants})
    if unknown:
        print("mutate: accepted survivors that are no mutant: %s" % ", ".join(unknown))
        return 1
    if args.mutant:
        mutants = [mutant for mutant in mutants if mutant.number in args.mutant]

    # Clear the results of a previous campaign
    for name in ("runs", "diffs", "work"):
        shutil.rmtree(os.path.join(out, name), ignore_errors=True)
    for name in ("mutants.csv", "summary.txt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    os.makedirs(os.path.join(out, "diffs"))
    os.makedirs(work, exist_ok=True)
    runs = read_runs(args.base_runs or os.path.join(source, "tb/runs.txt"))
    base_runs = len(runs)
    for path in args.runs:
        runs += read_runs(path)
    campaign = Campaign(args)

    # Run the unmutated copy through every run
    folder = os.path.join(work, "control")
    design = prepare_copy(source, os.path.join(folder, "src"), {})
    bad = []
    for run in runs:
        result = campaign.bench(design, run, os.path.join(out, "runs", "control"), os.path.join(folder, "cache"))
        if result != "passed":
            bad.append((run.label, result))
    print("control (unmutated): %d of %d runs pass" % (len(runs) - len(bad), len(runs)), flush=True)
    for label, result in bad:
        print("  %s: %s" % (label, result))
    if bad:
        print("mutate: FAIL, the bench must pass on the unmutated copy")
        return 1
    if not args.keep:
        shutil.rmtree(folder)

    # Run each mutant until its first failing run
    def judge(mutant):
        folder = os.path.join(work, "%04d" % mutant.number)
        begun = time.time()
        design = prepare_copy(source, os.path.join(folder, "src"), mutant.edits)
        for path, lines in mutant.edits.items():
            diff = difflib.unified_diff(generator.sources[path].lines, lines, "a/" + path, "b/" + path, lineterm="")
            with open(os.path.join(out, "diffs", "%04d.diff" % mutant.number), "a") as handle:
                handle.write("\n".join(diff) + "\n")
        mutant.verdict = "survived"
        for run in runs:
            if campaign.stopped:
                raise KeyboardInterrupt
            result = campaign.bench(design, run, os.path.join(out, "runs", "%04d" % mutant.number),
                                    os.path.join(folder, "cache"))
            if result == "not built":
                mutant.verdict = "not built"
                mutant.run = run.label
                break
            if result in ("failed", "hung", "refused", "over limit"):
                mutant.verdict = "caught"
                mutant.run = run.label + {"failed": "", "hung": " (hung)", "refused": " (refused at elaboration)",
                                          "over limit": " (figures over the limits)"}[result]
                break
        if mutant.verdict in ("survived", "not built") and mutant.name in accepted:
            mutant.reason = accepted[mutant.name]
        mutant.seconds = time.time() - begun
        if not args.keep:
            shutil.rmtree(folder)
        return mutant

    # Stop at an interrupt or a fault of the campaign without starting the mutants still queued
    done = 0
    pool = ThreadPoolExecutor(max_workers=args.parallel)
    try:
        for future in as_completed([pool.submit(judge, mutant) for mutant in mutants]):
            mutant = future.result()
            done += 1
            outcome = mutant.verdict
            if mutant.verdict == "caught":
                outcome = "caught by %s" % mutant.run
            elif mutant.reason:
                outcome = "survived, accepted"
            print("[%4d/%d] %4d  %-60s %s (%.1f s)" % (done, len(mutants), mutant.number, mutant.name[:60],
                                                       outcome, mutant.seconds), flush=True)
    except BaseException:
        campaign.stopped = True
        pool.shutdown(wait=False, cancel_futures=True)
        campaign.stop_children()
        raise
    pool.shutdown()

    # Write the table
    mutants.sort(key=lambda mutant: mutant.number)
    with open(os.path.join(out, "mutants.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["number", "kind", "mutant", "line", "verdict", "run", "reason"])
        for mutant in mutants:
            writer.writerow([mutant.number, mutant.kind, mutant.name,
                             "%s:%d" % (mutant.path, mutant.line), mutant.verdict, mutant.run, mutant.reason])

    # Summarize by kind, then list the survivors and failures
    extra = {run.label for run in runs[base_runs:]}
    summary = ["Mutants of %s on %s at %s ns" % (os.path.relpath(os.path.abspath(args.patch), ROOT),
                                                 os.path.relpath(source, ROOT), args.period_ns), ""]
    table = ["%-13s %8s %7s %9s %9s %9s %10s" % ("kind", "mutants", "caught", "by added", "accepted", "survived",
                                                  "not built")]
    for kind in KINDS + ["total"]:
        group = [mutant for mutant in mutants if kind in (mutant.kind, "total")]
        if not group:
            continue
        table.append("%-13s %8d %7d %9d %9d %9d %10d" % (
            kind, len(group), sum(m.verdict == "caught" for m in group),
            sum(m.verdict == "caught" and m.run.split(" (")[0] in extra for m in group),
            sum(m.verdict in ("survived", "not built") and bool(m.reason) for m in group),
            sum(m.verdict == "survived" and not m.reason for m in group),
            sum(m.verdict == "not built" and not m.reason for m in group)))
    summary += table
    catchers = {}
    for mutant in mutants:
        if mutant.verdict == "caught":
            catchers[mutant.run] = catchers.get(mutant.run, 0) + 1
    summary += ["", "First failing run of the caught mutants (\"by added\" counts the runs after tb/runs.txt):"]
    summary += ["  %4d  %s" % (count, run) for run, count in sorted(catchers.items(), key=lambda item: -item[1])]
    survivors = [mutant for mutant in mutants if mutant.verdict == "survived"]
    summary += ["", "Survivors:" if survivors else "Survivors: none"]
    for mutant in survivors:
        summary.append("  %4d  %s: %s" % (mutant.number, mutant.name, mutant.reason or "NOT ACCEPTED"))
    failed = [mutant for mutant in mutants if mutant.verdict == "not built" and not mutant.reason]
    for mutant in mutants:
        if mutant.verdict == "not built":
            summary.append("  %4d  %s: not built, %s" % (mutant.number, mutant.name,
                                                        mutant.reason or "see runs/%04d" % mutant.number))
    classes = {}
    for mutant in mutants:
        if mutant.reason:
            classes[KIND_OF.get(mutant.name) or "unclassed"] = classes.get(KIND_OF.get(mutant.name) or "unclassed", 0) + 1
    if classes:
        summary += ["", "Accepted by class of reason:"]
        summary += ["  %4d  %s" % (count, name) for name, count in sorted(classes.items(), key=lambda item: -item[1])]
    stale = sorted(name for name in accepted if name in {m.name for m in mutants if m.verdict == "caught"})
    for name in stale:
        summary.append("  accepted survivor now caught: %s" % name)
    summary += ["", "Added lines:"]
    for path, number, text, outcome in generator.line_notes:
        summary.append("  %s:%d  %s  (%s)" % (os.path.basename(path), number, outcome, text))
    summary += ["", "%d mutants in %.0f s, %d side by side" % (len(mutants), time.time() - started, args.parallel)]
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(table))

    if not args.keep and os.path.isdir(work) and not os.listdir(work):
        os.rmdir(work)

    unaccepted = [mutant for mutant in survivors if not mutant.reason]
    if unaccepted or failed:
        print("mutate: FAIL, %d survivors not accepted, %d mutants not built (%s)" % (
            len(unaccepted), len(failed), os.path.join(out, "summary.txt")))
        for mutant in unaccepted:
            print("  not accepted: %s" % mutant.name)
        return 1
    print("mutate: PASS, %d of %d caught, %d accepted (%s)" % (
        sum(m.verdict == "caught" for m in mutants), len(mutants), sum(bool(m.reason) for m in mutants),
        os.path.join(out, "mutants.csv")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
