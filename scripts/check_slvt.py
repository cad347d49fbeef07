#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or a DEF, against the specification's 35%."""
import re
import sys
from collections import Counter

LIMIT = 0.35

if len(sys.argv) != 2:
    sys.exit("usage: check_slvt.py NETLIST.v|LAYOUT.def")
path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"FAIL slvt: cannot read {path}: {error}")

# Fill, tap and tie cells carry no logic and are left out of the count.
if path.endswith(".def"):
    masters = re.findall(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b", text, re.M)
else:
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\S+\s*\(", text, re.M)
masters = [name for name in masters if not re.match(r"(FILLER|TAPCELL|DECAP|TIE)", name)]
if not masters:
    sys.exit(f"FAIL slvt: no standard cells found in {path}")

flavours = Counter(name.rsplit("_", 1)[1] for name in masters)
share = flavours["SL"] / len(masters)
summary = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"{verdict} slvt: {share:.1%} of {len(masters)} cells (at most {LIMIT:.0%}); {summary}")
sys.exit(0 if verdict == "PASS" else 1)
