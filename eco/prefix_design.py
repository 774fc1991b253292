#!/usr/bin/env python3
"""Design description of a patched source copy"""

import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))

# Point the sources, bench and model at the copy, keep the specification
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{prefix}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{prefix}/{design['model']}"

with open(path, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print(f"eco-src: {path} points at {prefix}")
