#!/usr/bin/env python3
# Splice rerouted nets into a layout

import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice: {message}")


# Split a DEF's NETS section into entries by net name
def net_entries(text, path):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", section.group(2)):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if len(order) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} nets and holds {len(order)}")
    return section, entries, order


def via_names(text):
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    return set(re.findall(r"^\s*- (\S+)", section.group(1), re.M)) if section else set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the release's final DEF")
    parser.add_argument("--routed", required=True, help="DEF from the rerouting session")
    parser.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for the default vias")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both layouts and the nets to take over
    layout = open(args.layout).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        fail(f"{args.nets} lists no net")
    section, entries, order = net_entries(layout, args.layout)
    _, routed_entries, _ = net_entries(routed, args.routed)
    print(f"splice: {len(order)} nets in {args.layout}, {len(routed_entries)} routed in {args.routed}")

    # Check each rerouted net: same connections, routed, and with vias that the layout knows
    known = via_names(layout) | set(re.findall(r"^VIA (\S+)", open(args.lef).read(), re.M))
    for name in names:
        if name not in entries or name not in routed_entries:
            fail(f"net {name} is missing from one of the layouts")
        old_head = entries[name].split("+ ROUTED")[0].split("+ USE")[0].split()
        new_head = routed_entries[name].split("+ ROUTED")[0].split("+ USE")[0].split()
        if sorted(old_head) != sorted(new_head):
            fail(f"net {name} connects differently in {args.routed}")
        if "+ ROUTED" not in routed_entries[name]:
            fail(f"net {name} has no wiring in {args.routed}")
        for word in re.findall(r"\)\s+(\w+)\s*$", routed_entries[name], re.M):
            if word not in known:
                fail(f"net {name} uses via {word}, which {args.layout} does not define")
        entries[name] = routed_entries[name]

    # Check that the nets left ordinary for their non-default rule kept their wiring
    for name, entry in entries.items():
        if name in names or "+ NONDEFAULTRULE" not in entry:
            continue
        if sorted(entry.split()) != sorted(routed_entries[name].split()):
            fail(f"net {name}, which the rerouting session left ordinary, was rerouted there")

    # Write the layout with the rerouted nets in place
    body = "".join(entries[name] for name in order)
    text = layout[:section.start(2)] + body + layout[section.end(2):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"splice: {len(names)} nets rerouted, written to {args.out}")


if __name__ == "__main__":
    main()
