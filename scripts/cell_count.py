#!/usr/bin/env python3
# ============================================================================
# cell_count.py
# Cells and flops per unit from the synthesis report
# ============================================================================

import re
import sys

path = sys.argv[1]
modules = {}
current = None
with open(path) as stream:
    for line in stream:
        header = re.match(r"^=== (.+) ===", line)
        if header:
            current = None if header.group(1) == "design hierarchy" else header.group(1)
            if current:
                modules[current] = {"cells": 0, "flops": 0, "gates": 0, "macros": 0, "slvt": 0}
            continue
        if current is None:
            continue
        count = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
        if count:
            modules[current]["cells"] = int(count.group(1))
            continue
        cell = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)$", line)
        if not cell:
            continue
        number, name = int(cell.group(1)), cell.group(2)
        entry = modules[current]
        if name.startswith(("DFF", "SDF")):
            entry["flops"] += number
        elif name.startswith("ICG"):
            entry["gates"] += number
        elif name.startswith("fakeram"):
            entry["macros"] += number
        if name.endswith("_SL"):
            entry["slvt"] += number

print(f"{'unit':36s} {'cells':>7s} {'logic':>7s} {'flops':>6s} {'gates':>6s} {'macros':>6s} {'slvt':>6s}")
total = {"cells": 0, "flops": 0, "gates": 0, "macros": 0, "slvt": 0}
for name, entry in modules.items():
    logic = entry["cells"] - entry["flops"] - entry["gates"] - entry["macros"]
    unit = name.split("$")[0] + (" " + name.split(".")[-1] if "$" in name else "")
    print(f"{unit:36s} {entry['cells']:7d} {logic:7d} {entry['flops']:6d} {entry['gates']:6d} {entry['macros']:6d} {entry['slvt']:6d}")
    for key in total:
        total[key] += entry[key]
logic = total["cells"] - total["flops"] - total["gates"] - total["macros"]
print(f"{'total':36s} {total['cells']:7d} {logic:7d} {total['flops']:6d} {total['gates']:6d} {total['macros']:6d} {total['slvt']:6d}")
print(f"SLVT share {100.0 * total['slvt'] / max(total['cells'] - total['macros'], 1):.1f} %")
