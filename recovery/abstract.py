#!/usr/bin/env python3
# Release 1.2 abstract

# The abstract writer obstructs every layer that the block's cells occupy, so the RVT implant layers join the
# abstract once RVT cells are placed. Take them out again: the chip cannot place cells under the block outside the
# monitor keep-out, where M1 to M4 are obstructed anyway, and the keep-out holds no RVT cell. The abstract then
# stays release 1.1's, which the chip has integrated.

import re
import sys

LAYERS = ("RVTN", "RVTP")


def main():
    path = sys.argv[1]
    text = open(path).read()
    width_height = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not width_height:
        sys.exit(f"abstract: no SIZE in {path}")
    width, height = width_height.groups()
    # Without RVT cells the writer gives no such obstruction, and there is nothing to take out
    for layer in LAYERS:
        block = f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n"
        count = text.count(block)
        if count > 1:
            sys.exit(f"abstract: expected at most one whole-outline obstruction on {layer} in {path}, found {count}")
        text = text.replace(block, "")
    if re.search(r"\bRVT[NP]\b", text):
        sys.exit(f"abstract: {path} still names an RVT implant layer")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"abstract: no obstruction on {', '.join(LAYERS)} left in {path}")


if __name__ == "__main__":
    main()
