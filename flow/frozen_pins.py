#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: frozen_pins.py ROUTED.def PINS.def")
text = open(sys.argv[1]).read()
units = re.search(r"^UNITS DISTANCE MICRONS \d+ ;$", text, re.M)
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.M | re.S)
if not units or not section:
    sys.exit(f"{sys.argv[1]}: no UNITS or PINS section")
entries = [entry for entry in re.findall(r"^    - .*?;$", section.group(1), re.M | re.S) if "+ SPECIAL" not in entry]
if not entries:
    sys.exit(f"{sys.argv[1]}: no signal pins")
with open(sys.argv[2], "w") as out:
    out.write(f"# signal pins of {sys.argv[1]}, written by flow/frozen_pins.py (make frozen-pins)\n")
    out.write(units.group(0) + "\n")
    out.write(f"PINS {len(entries)} ;\n")
    for entry in entries:
        out.write(entry + "\n")
    out.write("END PINS\n")
print(f"{len(entries)} signal pins written to {sys.argv[2]}")
