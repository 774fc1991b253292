#!/usr/bin/env python3
"""Netlist copy with one port turned into a wire"""

import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Take the port out of the module header
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop-port: {source} has no port {port}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

# Declare it as a wire
text, count = re.subn(rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop-port: no output declaration of {port} in {source}")
open(target, "w").write(text)
print(f"drop-port: wrote {target} without port {port}")
