#!/usr/bin/env python3
# Rip the corridor out of the crossing nets

import argparse
import re
import sys

import corridor  # noqa: E402


def fail(message):
    sys.exit(f"rip: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--corridor", nargs=3, type=float, required=True, help="x0 x1 top in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.def_path).read()
    names = {line.strip() for line in open(args.nets) if line.strip()}
    region = corridor.keep_clear(tuple(args.corridor))
    vias = corridor.read_vias(args.lef, text)
    widths = corridor.layer_widths(args.lef)

    # Drop each routing statement of a listed net that puts a shape in the corridor or its spacing
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    entries = re.split(r"(?m)^(?=    - )", section.group(1))
    dropped = kept = 0
    found = set()
    for index, entry in enumerate(entries):
        words = entry.split()
        if len(words) < 2 or words[1] not in names:
            continue
        found.add(words[1])
        head, _, wiring = entry.partition("+ ROUTED ")
        if not wiring:
            fail(f"net {words[1]} has no wiring")
        tail = ""
        match = re.search(r"\s*(\+ (USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b.*|;)\s*$", wiring, re.S)
        if match:
            tail = wiring[match.start():]
            wiring = wiring[:match.start()]
        statements = [statement.strip() for statement in re.split(r"\n\s*NEW ", wiring)]
        keep = []
        for statement in statements:
            words_in = statement.replace("(", " ( ").replace(")", " ) ").split()
            try:
                shapes = corridor.statement_shapes(words_in, vias, widths, ("M4", "M5", "M6", "V4", "V5"))
            except (ValueError, IndexError) as error:
                fail(f"net {words[1]}: {error}")
            inside = any(shape[0] in corridor.CORRIDOR_LAYERS and corridor.overlaps(shape, region)
                         for shape in shapes)
            if inside:
                dropped += 1
            else:
                keep.append(statement)
                kept += 1
        if keep:
            wiring = "+ ROUTED " + "\n      NEW ".join(keep)
            entries[index] = head + wiring + tail
        else:
            entries[index] = head.rstrip() + tail
    if found != names:
        fail(f"{len(names - found)} listed nets are missing from {args.def_path}")
    text = text[:section.start(1)] + "".join(entries) + text[section.end(1):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"rip: {dropped} routing statements of {len(names)} nets taken out of the corridor, {kept} kept, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
