#!/usr/bin/env python3
"""Mutants of an RTL patch"""

import argparse
import csv
import difflib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ACCEPTED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mutate_patch_accepted.toml")
KINDS = ["register bit", "lost reset", "reset value", "update value", "update guard", "read value", "decode"]

DECLARATION = re.compile(r"^\s*(?:input|output)?\s*logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[,;]?\s*(?://.*)?$")
CONNECTION = re.compile(r"^\s*\.\w+\s*\(.*\)\s*,?\s*$")
COMMENT = re.compile(r"^\s*(//.*)?$")
PARAMETER = re.compile(r"^(\s*localparam\s+logic\s*\[(\d+):0\]\s*(\w+)\s*=\s*)(\d+)'h([0-9A-Fa-f_]+)(\s*;.*)$")
CASE_ITEM = re.compile(r"^\s*(\w+)\s*:\s*begin\s*$")
CONCATENATION = re.compile(r"^(\s*\w+\s*=\s*)\{(.*)\}(\s*;\s*)$")
REGISTER_ASSIGN = re.compile(r"^(\s*)(\w+)(\s*<=\s*)(.*?)(\s*;\s*)$")
CONDITION = re.compile(r"^(\s*(?:end\s+else\s+)?if\s*\()(.*)(\)\s*begin\s*)$")
BLOCK_END = re.compile(r"^\s*end\s*$")
LITERAL = re.compile(r"^(\d+)'([bdh])([0-9A-Fa-f_]+)$")


class Mutant:
    def __init__(self, kind, name, path, line, change, files):
        self.kind = kind
        self.name = name
        self.path = path
        self.line = line
        self.change = change
        self.files = files
        self.number = 0
        self.verdict = ""
        self.run = ""
        self.reason = ""
        self.seconds = 0.0


# Read the added lines of each file, with their numbers in the patched file
def added_lines(patch_text):
    added = {}
    current = None
    old_left = new_left = 0
    number = 0
    for line in patch_text.splitlines():
        if old_left == 0 and new_left == 0:
            if line.startswith("+++ "):
                current = added.setdefault(line[4:].split("\t")[0].split("/", 1)[1], [])
            hunk = re.match(r"^@@ -\d+(?:,(\d+))? \+(\d+)(?:,(\d+))? @@", line)
            if hunk:
                old_left = int(hunk.group(1) or 1)
                number = int(hunk.group(2))
                new_left = int(hunk.group(3) or 1)
            continue
        if line.startswith("\\"):
            continue
        if line.startswith("+"):
            current.append((number, line[1:]))
            number += 1
            new_left -= 1
        elif line.startswith("-"):
            old_left -= 1
        else:
            number += 1
            old_left -= 1
            new_left -= 1
    return added


def literal_width(text):
    match = LITERAL.match(text.strip())
    return int(match.group(1)) if match else None


def hex_literal(width, value):
    return "%d'h%0*X" % (width, (width + 3) // 4, value)


# Split an expression at commas or operators outside parentheses and braces
def split_top(text, separators):
    parts = []
    operators = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character in "({[":
            depth += 1
        elif character in ")}]":
            depth -= 1
        elif depth == 0:
            for separator in separators:
                if text.startswith(separator, index):
                    parts.append(text[start:index].strip())
                    operators.append(separator)
                    index += len(separator)
                    start = index
                    break
            else:
                index += 1
                continue
            continue
        index += 1
    parts.append(text[start:].strip())
    return parts, operators


# Find the begin-end block that starts at a line
def block_end(lines, first):
    depth = 0
    for index in range(first, len(lines)):
        code = lines[index].split("//")[0]
        depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
        if depth == 0 and index > first:
            return index
    raise SystemExit("mutate: no end for the block at line %d" % (first + 1))


class Generator:
    def __init__(self, patch, rtl):
        self.sources = {}
        self.added = {}
        self.widths = {}
        self.line_notes = []
        self.mutants = []
        self.control = {}
        for path, lines in added_lines(open(patch).read()).items():
            if not path.startswith("rtl/"):
                continue
            text = open(os.path.join(rtl, os.path.basename(path))).read().splitlines()
            for number, line in lines:
                if number > len(text) or text[number - 1].rstrip() != line.rstrip():
                    raise SystemExit("mutate: %s line %d is not the patch's added line; rebuild the patched copy"
                                     % (path, number))
            self.sources[path] = text
            self.added[path] = lines

        # Take the widths of the new signals from their declarations
        for path, lines in self.added.items():
            for number, line in lines:
                match = DECLARATION.match(line)
                if match:
                    high = int(match.group(1)) if match.group(1) else 0
                    self.widths[match.group(3)] = high + 1

    def add(self, kind, name, path, line, change, files):
        self.mutants.append(Mutant(kind, name, path, line, change, files))

    def note(self, path, number, text, outcome):
        self.line_notes.append((path, number, text.strip(), outcome))

    def generate(self):
        registers = {}
        for path, lines in self.added.items():
            for number, line in lines:
                if COMMENT.match(line):
                    self.note(path, number, line, "comment")
                    continue
                if CONNECTION.match(line):
                    self.note(path, number, line, "port connection, mutated where its signal is loaded or read")
                    continue
                if DECLARATION.match(line):
                    self.note(path, number, line, "declaration")
                    continue
                if BLOCK_END.match(line):
                    self.note(path, number, line, "end of a block")
                    continue
                parameter = PARAMETER.match(line)
                if parameter:
                    self.decode_constant(path, number, parameter)
                elif CASE_ITEM.match(line):
                    self.case_item(path, number, CASE_ITEM.match(line).group(1))
                elif CONCATENATION.match(line):
                    self.read_value(path, number, CONCATENATION.match(line))
                elif REGISTER_ASSIGN.match(line):
                    target = REGISTER_ASSIGN.match(line).group(2)
                    registers.setdefault((path, target), []).append(number)
                    self.assignment(path, number, REGISTER_ASSIGN.match(line))
                else:
                    raise SystemExit("mutate: %s line %d has no mutant rule: %s" % (path, number, line.strip()))
                self.note(path, number, line, None)

        for (path, target), numbers in registers.items():
            self.register_bits(path, target, numbers)
        self.update_guards(registers)
        for number, mutant in enumerate(self.mutants, 1):
            mutant.number = number

        # Count the mutants placed on each added line; the guard mutants sit on the conditions above them
        for index, (path, number, text, outcome) in enumerate(self.line_notes):
            if outcome is None:
                kinds = {}
                for mutant in self.mutants:
                    if (mutant.path, mutant.line) == (path, number):
                        kinds[mutant.kind] = kinds.get(mutant.kind, 0) + 1
                outcome = ", ".join("%d %s" % (count, kind) for kind, count in kinds.items())
                if REGISTER_ASSIGN.match(text) and not self.in_reset(path, number):
                    outcome += ", and the update guard mutants"
                self.line_notes[index] = (path, number, text, outcome)
        return self.mutants

    def replaced(self, path, number, text):
        lines = list(self.sources[path])
        lines[number - 1] = text
        return {path: lines}

    # Decode constant: one word up and down, and each bit inverted
    def decode_constant(self, path, number, match):
        head, width, name, size, digits, tail = match.groups()
        width = int(width) + 1
        value = int(digits.replace("_", ""), 16)
        changes = [(value + 4, "%s one word up" % name), (value - 4, "%s one word down" % name)]
        for bit in range(width):
            changes.append((value ^ (1 << bit), "%s bit %d inverted" % (name, bit)))
        seen = set()
        for new, label in changes:
            new &= (1 << width) - 1
            if new in seen or new == value:
                continue
            seen.add(new)
            text = "%s%s%s" % (head, hex_literal(width, new), tail)
            self.add("decode", label, path, number, "%s = %s" % (name, hex_literal(width, new)),
                     self.replaced(path, number, text))

    # Decode of the case item: the item removed
    def case_item(self, path, number, label):
        lines = list(self.sources[path])
        last = block_end(lines, number - 1)
        del lines[number - 1:last + 1]
        self.add("decode", "%s case item removed" % label, path, number, "read case item %s removed" % label,
                 {path: lines})

    # Read value: reserved bits, operands stuck, neighbours swapped, bit order reversed
    def read_value(self, path, number, match):
        head, body, tail = match.groups()
        operands, _ = split_top(body, [","])
        widths = []
        for operand in operands:
            width = literal_width(operand) or self.widths.get(operand)
            if width is None:
                raise SystemExit("mutate: %s line %d: width of %s unknown" % (path, number, operand))
            widths.append(width)
        lows = []
        low = sum(widths)
        for width in widths:
            low -= width
            lows.append(low)

        def emit(label, change, new_operands):
            text = "%s{%s}%s" % (head, ", ".join(new_operands), tail)
            self.add("read value", label, path, number, change, self.replaced(path, number, text))

        for index, operand in enumerate(operands):
            width = widths[index]
            if literal_width(operand):
                for bit in range(width):
                    new = list(operands)
                    new[index] = hex_literal(width, 1 << bit)
                    emit("read bit %d set (%s bit %d)" % (lows[index] + bit, operand, bit),
                         "%s as %s" % (operand, new[index]), new)
                continue
            for stuck, value in (("0", 0), ("1", (1 << width) - 1)):
                new = list(operands)
                new[index] = hex_literal(width, value)
                emit("read %s stuck at %s" % (operand, stuck), "%s as %s" % (operand, new[index]), new)
            if width > 1:
                new = list(operands)
                new[index] = "{%s}" % ", ".join("%s[%d]" % (operand, bit) for bit in range(width))
                emit("read %s bits reversed" % operand, "%s as %s" % (operand, new[index]), new)
        for index in range(len(operands) - 1):
            if operands[index] == operands[index + 1]:
                continue
            new = list(operands)
            new[index], new[index + 1] = new[index + 1], new[index]
            emit("read %s and %s swapped" % (operands[index], operands[index + 1]),
                 "{%s}" % ", ".join(new), new)

    # Register assignment: a reset line loses it or gets a bit inverted, a constant update gets a bit inverted
    def assignment(self, path, number, match):
        indent, target, arrow, value, tail = match.groups()
        width = self.widths.get(target)
        if width is None:
            raise SystemExit("mutate: %s line %d: width of %s unknown" % (path, number, target))
        reset = self.in_reset(path, number)
        constant = value == "'0" or literal_width(value) is not None
        if reset:
            lines = list(self.sources[path])
            del lines[number - 1]
            self.add("lost reset", "%s lost reset" % target, path, number, "reset of %s removed" % target,
                     {path: lines})
        if not constant:
            return
        base = 0 if value == "'0" else int(LITERAL.match(value).group(3).replace("_", ""),
                                               {"b": 2, "d": 10, "h": 16}[LITERAL.match(value).group(2)])
        for bit in range(width):
            new = hex_literal(width, base ^ (1 << bit))
            label = "reset value" if reset else "update value"
            name = "%s %s%s inverted" % (target, label, " bit %d" % bit if width > 1 else "")
            self.add(label, name, path, number, "%s <= %s" % (target, new),
                     self.replaced(path, number, "%s%s%s%s%s" % (indent, target, arrow, new, tail)))

    # Register bits stuck or inverted in every assignment, the reset value included
    def register_bits(self, path, target, numbers):
        width = self.widths[target]
        full = (1 << width) - 1
        for bit in range(width):
            mask = 1 << bit
            for label, operator, constant in (("stuck at 0", "&", full ^ mask), ("stuck at 1", "|", mask),
                                              ("inverted", "^", mask)):
                lines = list(self.sources[path])
                for number in numbers:
                    indent, name, arrow, value, tail = REGISTER_ASSIGN.match(lines[number - 1]).groups()
                    lines[number - 1] = "%s%s%s(%d'(%s) %s %s)%s" % (indent, name, arrow, width, value, operator,
                                                                     hex_literal(width, constant), tail)
                bit_name = "%s[%d]" % (target, bit) if width > 1 else target
                self.add("register bit", "%s %s" % (bit_name, label), path, numbers[-1],
                         "every assignment of %s %s %s" % (target, operator, hex_literal(width, constant)),
                         {path: lines})

    def enclosing_block(self, path, number):
        lines = self.sources[path]
        for index in range(number - 1, -1, -1):
            if re.match(r"^\s*always_ff\b.*\bbegin\s*$", lines[index]):
                last = block_end(lines, index)
                if last >= number - 1:
                    return index, last
        raise SystemExit("mutate: %s line %d is in no always_ff block" % (path, number))

    # Conditions in force at a line, as (condition line, positive) pairs
    def guards(self, path, number):
        lines = self.sources[path]
        first, _ = self.enclosing_block(path, number)
        frames = []
        for index in range(first + 1, number - 1):
            line = lines[index]
            condition = CONDITION.match(line)
            if condition and line.strip().startswith("end"):
                chain = frames.pop()["chain"]
                frames.append({"terms": [(c, False) for c in chain] + [(index, True)], "chain": chain + [index]})
            elif condition:
                frames.append({"terms": [(index, True)], "chain": [index]})
            elif re.match(r"^\s*end\s+else\s+begin\s*$", line):
                chain = frames.pop()["chain"]
                frames.append({"terms": [(c, False) for c in chain], "chain": chain})
            elif BLOCK_END.match(line):
                frames.pop()
            elif re.search(r"\bbegin\s*$", line):
                frames.append({"terms": [], "chain": []})
        return [term for frame in frames for term in frame["terms"]]

    def in_reset(self, path, number):
        lines = self.sources[path]
        for index, positive in self.guards(path, number):
            if positive and CONDITION.match(lines[index]).group(2).strip() in ("rst", "!rst_n", "~rst_n"):
                return True
        return False

    # The new registers' own copy of their always_ff block, with the old registers left in the original
    def split_block(self, path, numbers):
        lines = list(self.sources[path])
        first, last = self.enclosing_block(path, numbers[0])
        copy = []
        positions = {}
        for index in range(first, last + 1):
            line = lines[index]
            control = (index == first or CONDITION.match(line) or BLOCK_END.match(line)
                       or re.match(r"^\s*end\s+else\s+begin\s*$", line))
            if control or index + 1 in numbers:
                positions[index] = len(copy)
                copy.append(line)
        kept = [line for index, line in enumerate(lines[first:last + 1], first) if index + 1 not in numbers]
        return lines[:first] + kept + [""], copy, lines[last + 1:], positions

    # Update guards of the new registers: each condition and each of its terms inverted or stuck
    def update_guards(self, registers):
        by_block = {}
        for (path, target), numbers in registers.items():
            block = self.enclosing_block(path, numbers[0])
            by_block.setdefault((path, block), []).extend(numbers)
        for (path, _), numbers in by_block.items():
            numbers = sorted(numbers)
            head, copy, rest, positions = self.split_block(path, numbers)
            self.control = {path: head + copy + rest}
            conditions = sorted({index for number in numbers for index, _ in self.guards(path, number)})
            for index in conditions:
                match = CONDITION.match(self.sources[path][index])
                before, condition, after = match.groups()
                terms, operators = split_top(condition, ["&&", "||"])
                changes = [("'%s' inverted" % condition, "!(%s)" % condition),
                           ("'%s' stuck at 1" % condition, "1'b1"),
                           ("'%s' stuck at 0" % condition, "1'b0")]
                if len(terms) > 1:
                    for term_index, term in enumerate(terms):
                        for label, replacement in (("inverted", "!(%s)" % term), ("dropped", None)):
                            new_terms = list(terms)
                            new_operators = list(operators)
                            if replacement is None:
                                del new_terms[term_index]
                                del new_operators[max(term_index - 1, 0)]
                            else:
                                new_terms[term_index] = replacement
                            text = new_terms[0]
                            for operator, term_text in zip(new_operators, new_terms[1:]):
                                text += " %s %s" % (operator, term_text)
                            changes.append(("'%s' term '%s' %s" % (condition, term, label), text))
                    for operator_index, operator in enumerate(operators):
                        new_operators = list(operators)
                        new_operators[operator_index] = "||" if operator == "&&" else "&&"
                        text = terms[0]
                        for new_operator, term in zip(new_operators, terms[1:]):
                            text += " %s %s" % (new_operator, term)
                        changes.append(("'%s' %s to %s" % (condition, operator, new_operators[operator_index]),
                                        text))
                names = ", ".join(sorted({REGISTER_ASSIGN.match(self.sources[path][n - 1]).group(2)
                                          for n in numbers}))
                for label, text in changes:
                    new_copy = list(copy)
                    new_copy[positions[index]] = before + text + after
                    self.add("update guard", "guard %s" % label, path, index + 1,
                             "%s loaded under if (%s)" % (names, text), {path: head + new_copy + rest})


# Copy the patched sources and point the copy's design description at it
def prepare_copy(source, target, files):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target, ignore=shutil.ignore_patterns("*.pyc", "__pycache__"))
    for path, lines in files.items():
        with open(os.path.join(target, path), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    design_path = os.path.join(target, "design.json")
    design = json.load(open(design_path))

    def strip(name):
        inside = os.path.relpath(os.path.join(ROOT, name), source)
        if inside.startswith(".."):
            raise SystemExit("mutate: %s in %s is not in the patched copy" % (name, design_path))
        return inside

    design["files"] = [strip(name) for name in design["files"]]
    design["bench"]["files"] = [strip(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [strip(name) for name in design["bench"]["data"]]
    design["model"] = strip(design["model"])
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    subprocess.run([sys.executable, os.path.join(ROOT, "eco/prefix_design.py"), design_path, target], check=True,
                   stdout=subprocess.DEVNULL, cwd=ROOT)
    return design_path


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


class Campaign:
    def __init__(self, args):
        self.args = args
        self.lock = threading.Lock()
        self.children = set()

    def bench(self, design, plusargs, logs, cache):
        command = [sys.executable, os.path.join(ROOT, "scripts/run_bench.py"),
                   "--sim", self.args.sim.replace("{cache}", cache), "--out", logs, "--design", design,
                   "--jobs", str(self.args.jobs)]
        for item in plusargs:
            command += ["--only", item]
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        with self.lock:
            self.children.add(process.pid)
        try:
            output, _ = process.communicate(timeout=self.args.timeout * len(plusargs))
            hung = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            hung = True
        finally:
            with self.lock:
                self.children.discard(process.pid)

        # Judge each run from its log: a run that never printed the bench's banner was not built
        results = {}
        for item in plusargs:
            log = os.path.join(logs, run_name(item) + ".log")
            text = open(log).read() if os.path.exists(log) else ""
            status = re.search(r"^(PASS|FAIL)\s+%s\s" % re.escape(item), output, re.M)
            if not re.search(r"^bench: case ", text, re.M):
                results[item] = "hung" if hung else "not built"
            elif hung and not status:
                results[item] = "hung"
            else:
                results[item] = "passed" if status and status.group(1) == "PASS" else "failed"
        return results

    def stop_children(self):
        with self.lock:
            for pid in list(self.children):
                try:
                    os.killpg(pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass


def read_accepted(path):
    if not os.path.exists(path):
        raise SystemExit("mutate: no table of accepted survivors at %s" % path)
    entries = tomllib.load(open(path, "rb")).get("accepted", [])
    accepted = {}
    for entry in entries:
        if not entry.get("mutant") or not entry.get("reason", "").strip():
            raise SystemExit("mutate: an entry of %s lacks a mutant or a reason" % path)
        accepted[entry["mutant"]] = " ".join(entry["reason"].split())
    return accepted


def main():
    parser = argparse.ArgumentParser(
        description="Mutate the lines that an RTL patch adds and run the bench on each mutant.")
    parser.add_argument("--patch", required=True, help="RTL patch whose added lines are mutated")
    parser.add_argument("--src", required=True, help="patched source copy with its design.json")
    parser.add_argument("--sim", required=True,
                        help="simulator command of the bench runner; {cache} becomes a cache of the copy's own")
    parser.add_argument("--out", required=True, help="folder for the table, summary and logs")
    parser.add_argument("--work", help="folder for the mutant copies, by default OUT/work")
    parser.add_argument("--accepted", default=ACCEPTED, help="table of accepted survivors")
    parser.add_argument("--parallel", type=int, default=4, help="mutants run side by side")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side in the unmutated bench")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds after which a run counts as hung")
    parser.add_argument("--mutant", type=int, action="append", default=[], help="run only this mutant number")
    parser.add_argument("--list", action="store_true", help="list the mutants and stop")
    parser.add_argument("--keep", action="store_true", help="keep each mutant's copy")
    args = parser.parse_args()

    started = time.time()
    source = os.path.abspath(args.src)
    out = os.path.abspath(args.out)
    work = os.path.abspath(args.work or os.path.join(out, "work"))
    generator = Generator(os.path.abspath(args.patch), os.path.join(source, "rtl"))
    mutants = generator.generate()
    accepted = read_accepted(args.accepted)

    # List the added lines and what each one gave
    print("mutate: %d mutants from %d added RTL lines of %s" % (
        len(mutants), len(generator.line_notes), os.path.relpath(args.patch, ROOT)))
    for kind in KINDS:
        print("  %-13s %d" % (kind, sum(1 for mutant in mutants if mutant.kind == kind)))
    if args.list:
        for path, number, text, outcome in generator.line_notes:
            print("  %s:%d  %-70s %s" % (path, number, text[:70], outcome))
        for mutant in mutants:
            print("%4d  %-13s %s:%d  %s  [%s]" % (mutant.number, mutant.kind, mutant.path, mutant.line, mutant.name,
                                                   mutant.change))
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
    runs = [line.strip() for line in open(os.path.join(source, "tb/runs.txt")) if line.strip()]
    campaign = Campaign(args)

    # Run the unmutated copy, and the copy with the new registers in their own block, through every run
    controls = [("unmutated", {}), ("new registers in their own always_ff block", generator.control)]
    for index, (label, files) in enumerate(controls):
        folder = os.path.join(work, "control%d" % index)
        design = prepare_copy(source, os.path.join(folder, "src"), files)
        results = campaign.bench(design, runs, os.path.join(out, "runs", "control%d" % index),
                                 os.path.join(folder, "cache"))
        bad = {run: result for run, result in results.items() if result != "passed"}
        print("control %d (%s): %d of %d runs pass" % (index, label, len(runs) - len(bad), len(runs)), flush=True)
        for run, result in bad.items():
            print("  %s: %s" % (run, result))
        if bad:
            print("mutate: FAIL, the bench must pass on the %s copy" % label)
            return 1
        if not args.keep:
            shutil.rmtree(folder)

    # Run each mutant until its first failing run
    def judge(mutant):
        folder = os.path.join(work, "%03d" % mutant.number)
        begun = time.time()
        design = prepare_copy(source, os.path.join(folder, "src"), mutant.files)
        for path, lines in mutant.files.items():
            diff = difflib.unified_diff(generator.sources[path], lines, "a/" + path, "b/" + path, lineterm="")
            with open(os.path.join(out, "diffs", "%03d.diff" % mutant.number), "a") as handle:
                handle.write("\n".join(diff) + "\n")
        mutant.verdict = "survived"
        for run in runs:
            result = campaign.bench(design, [run], os.path.join(out, "runs", "%03d" % mutant.number),
                                    os.path.join(folder, "cache"))[run]
            if result == "not built":
                mutant.verdict = "not built"
                mutant.run = run
                break
            if result in ("failed", "hung"):
                mutant.verdict = "caught"
                mutant.run = run if result == "failed" else run + " (hung)"
                break
        if mutant.verdict == "survived" and mutant.name in accepted:
            mutant.reason = accepted[mutant.name]
        mutant.seconds = time.time() - begun
        if not args.keep:
            shutil.rmtree(folder)
        return mutant

    done = 0
    try:
        with ThreadPoolExecutor(max_workers=args.parallel) as pool:
            for future in as_completed([pool.submit(judge, mutant) for mutant in mutants]):
                mutant = future.result()
                done += 1
                outcome = mutant.verdict
                if mutant.verdict == "caught":
                    outcome = "caught by %s" % mutant.run
                elif mutant.reason:
                    outcome = "survived, accepted"
                print("[%3d/%d] %3d  %-40s %s (%.1f s)" % (done, len(mutants), mutant.number, mutant.name[:40],
                                                             outcome, mutant.seconds), flush=True)
    except KeyboardInterrupt:
        campaign.stop_children()
        raise

    # Write the table
    mutants.sort(key=lambda mutant: mutant.number)
    with open(os.path.join(out, "mutants.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["number", "kind", "mutant", "line", "change", "verdict", "run", "reason"])
        for mutant in mutants:
            writer.writerow([mutant.number, mutant.kind, mutant.name, "%s:%d" % (mutant.path, mutant.line),
                             mutant.change, mutant.verdict, mutant.run, mutant.reason])

    # Summarize by kind, then list the survivors and failures
    summary = ["Mutants of %s on %s" % (os.path.relpath(os.path.abspath(args.patch), ROOT),
                                        os.path.relpath(source, ROOT)), ""]
    table = ["%-13s %8s %7s %9s %9s %10s" % ("kind", "mutants", "caught", "accepted", "survived", "not built")]
    for kind in KINDS + ["total"]:
        group = [mutant for mutant in mutants if kind in (mutant.kind, "total")]
        if not group:
            continue
        table.append("%-13s %8d %7d %9d %9d %10d" % (
            kind, len(group), sum(m.verdict == "caught" for m in group),
            sum(m.verdict == "survived" and bool(m.reason) for m in group),
            sum(m.verdict == "survived" and not m.reason for m in group),
            sum(m.verdict == "not built" for m in group)))
    summary += table
    catchers = {}
    for mutant in mutants:
        if mutant.verdict == "caught":
            catchers[mutant.run] = catchers.get(mutant.run, 0) + 1
    summary += ["", "First failing run of the caught mutants:"]
    summary += ["  %4d  %s" % (count, run) for run, count in sorted(catchers.items(), key=lambda item: -item[1])]
    survivors = [mutant for mutant in mutants if mutant.verdict == "survived"]
    summary += ["", "Survivors:" if survivors else "Survivors: none"]
    for mutant in survivors:
        summary.append("  %3d  %s (%s:%d): %s" % (mutant.number, mutant.name, mutant.path, mutant.line,
                                                  mutant.reason or "NOT ACCEPTED"))
    failed = [mutant for mutant in mutants if mutant.verdict == "not built"]
    for mutant in failed:
        summary.append("  %3d  %s: not built, see runs/%03d" % (mutant.number, mutant.name, mutant.number))
    stale = sorted(name for name in accepted if name in {m.name for m in mutants if m.verdict == "caught"})
    for name in stale:
        summary.append("  accepted survivor now caught: %s" % name)
    summary += ["", "Added lines:"]
    for path, number, text, outcome in generator.line_notes:
        summary.append("  %s:%d  %s  (%s)" % (path, number, outcome, text))
    summary += ["", "%d mutants in %.0f s" % (len(mutants), time.time() - started)]
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(table))

    if not args.keep and os.path.isdir(work) and not os.listdir(work):
        os.rmdir(work)

    unaccepted = [mutant for mutant in survivors if not mutant.reason]
    if unaccepted or failed:
        print("mutate: FAIL, %d survivors not accepted, %d mutants not built (%s)" % (
            len(unaccepted), len(failed), os.path.join(out, "summary.txt")))
        return 1
    print("mutate: PASS, %d of %d caught, %d accepted survivors (%s)" % (
        len(mutants) - len(survivors), len(mutants), len(survivors), os.path.join(out, "mutants.csv")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
