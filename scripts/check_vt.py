#!/usr/bin/env python3
# Threshold-voltage mix of the unit

import re
import sys

LIMIT_PCT = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Read the arguments as netlist and copy-count pairs
if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
    print("check_vt: usage: check_vt.py NETLIST COPIES [NETLIST COPIES ...]")
    sys.exit(1)
pairs = list(zip(sys.argv[1::2], sys.argv[2::2]))

# Count the cells of each netlist by flavour, with each copy of a level counted
totals = dict.fromkeys(FLAVOURS.values(), 0)
for path, copies in pairs:
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_vt: FAILED, cannot read {path}: {error}")
        sys.exit(1)
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\s", text, re.M):
        if PHYSICAL.match(master):
            continue
        counts[FLAVOURS[master.rsplit("_", 1)[1]]] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"check_vt: FAILED, no kit cells found in {path}")
        sys.exit(1)
    print(f"check_vt: {path}: {cells} cells, " + ", ".join(f"{name} {count}" for name, count in counts.items()) + f", counted {copies} times")
    for name in totals:
        totals[name] += counts[name] * int(copies)

# Hold the unit's SLVT share to the limit
cells = sum(totals.values())
share = 100.0 * totals["SLVT"] / cells
print("check_vt: unit: " + ", ".join(f"{name} {100.0 * count / cells:.1f}%" for name, count in totals.items()) + f" of {cells} cells")
if share > LIMIT_PCT:
    print(f"check_vt: FAILED, SLVT share {share:.1f}% is over {LIMIT_PCT:.0f}%")
    sys.exit(1)
print(f"check_vt: PASS, SLVT share {share:.1f}% is within {LIMIT_PCT:.0f}%")
