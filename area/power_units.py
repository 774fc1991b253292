#!/usr/bin/env python3
"""Power of a routed layout by unit and by kind, from the sign-off's power table of every instance.

Each cell's power is charged as area/unit_area.py charges its area: registers, clock gates and macros to the unit
in their name, other cells to the registers, macros and outputs that they reach, and cells that reach only clock
pins to the clock tree. Every SRAM counts once, with the power that the specification gives it at this clock; the
SRAMs' own views are left out, because the sign-off adds the specification's figure to theirs.

    power_units.py NETLIST.v INSTANCES.tsv --macro-mw MASTER=MW ... [--out FILE]
"""

import argparse
import collections
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_area  # noqa: E402

KINDS = ["internal", "switching", "leakage"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("--macro-mw", nargs="+", required=True, metavar="MASTER=MW")
    parser.add_argument("--out")
    args = parser.parse_args()
    macro_mw = {name: float(value) for name, value in (item.split("=") for item in args.macro_mw)}

    sizes, outputs = unit_area.read_lefs()
    cells, ports, assigns = unit_area.read_netlist(args.netlist)
    cells = {name: cell for name, cell in cells.items() if not cell[0].startswith(("FILLER", "TAPCELL", "DECAP"))}
    sinks = {name: owners for name, (_, _, owners) in
             zip(cells, unit_area.attribute(cells, ports, assigns, sizes, outputs))}

    table = collections.defaultdict(lambda: collections.Counter())
    views_mw = 0.0
    macros = collections.Counter()
    unmatched = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, master = row["instance"], row["cell"]
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            if master.startswith("fakeram"):
                views_mw += 1e3 * float(row["total_w"])
                macros[master] += 1
                continue
            owners = sinks.get(name)
            if owners is None:
                unmatched += 1
                continue
            share = 1.0 / len(owners)
            for unit, _ in owners:
                for kind in KINDS:
                    table[unit][kind] += share * 1e3 * float(row[f"{kind}_w"])
    if unmatched:
        raise SystemExit(f"power-units: {unmatched} instances of the power table are not in the netlist")
    if not table:
        raise SystemExit("power-units: no instance power read")
    missing = [master for master in macros if master not in macro_mw]
    if missing:
        raise SystemExit(f"power-units: no power given for {' '.join(missing)}")

    lines = ["unit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"]
    totals = collections.Counter()
    for unit, counter in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        lines.append(f"{unit}\t" + "\t".join(f"{counter[k]:.3f}" for k in KINDS) + f"\t{sum(counter.values()):.3f}")
        totals.update(counter)
    logic = sum(totals.values())
    lines.append("logic\t" + "\t".join(f"{totals[k]:.3f}" for k in KINDS) + f"\t{logic:.3f}")
    sram = sum(count * macro_mw[master] for master, count in macros.items())
    lines.append(f"SRAMs, {sum(macros.values())} at the specification's power\t\t\t\t{sram:.3f}")
    lines.append(f"block\t\t\t\t{logic + sram:.3f}")
    lines.append(f"SRAMs' own views, left out\t\t\t\t{views_mw:.3f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
