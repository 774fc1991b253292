#!/usr/bin/env python3
# Obstructed landing fault
# Plants a deliberate test bug: the written abstract obstructs M5 over the first supply landing again, so the chip's
# router would read a V4 onto it as a short.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "faults"))
import layout_fault  # noqa: E402

LEF = "build/monitor_access/handoff/gannet_cfr.lef"


def main():
    path = layout_fault.built_file(sys.argv[1] if len(sys.argv) > 1 else LEF)
    text = layout_fault.read(path)

    # Find the first M5 shape of the VDD pin
    pin = re.search(r"^  PIN VDD\n(.*?)^  END VDD\n", text, re.M | re.S)
    landing = re.search(r"LAYER M5 ;\n\s+RECT\s+([0-9. ]+) ;", pin.group(1)) if pin else None
    if not landing:
        sys.exit("fault: no M5 landing on VDD in %s" % path)

    # Cover it with an obstruction rectangle
    obstruction = re.search(r"^  OBS\n(.*?)^    LAYER M5 ;\n", text, re.M | re.S)
    if not obstruction:
        sys.exit("fault: no M5 obstruction in %s" % path)
    rect = "     RECT  %s ;\n" % landing.group(1).strip()
    text = text[:obstruction.end()] + rect + text[obstruction.end():]
    layout_fault.log("obstructed the landing %s on M5" % landing.group(1).strip())
    layout_fault.write(path, text)


if __name__ == "__main__":
    main()
