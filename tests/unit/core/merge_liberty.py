#!/usr/bin/env python3
# ============================================================================
# merge_liberty.py
# Join combinational Liberty files into one library
# ============================================================================
# The installed ABC fails on the cell cache that yosys builds from several
# Liberty files, so the trial synthesis maps onto one merged file instead.

import re
import sys

output = sys.argv[1]
inputs = sys.argv[2:]
header = None
cells = []
for path in inputs:
    text = open(path).read()
    start = re.search(r"^\s*cell\s*\(", text, re.MULTILINE).start()
    end = text.rstrip().rfind("}")
    if header is None:
        header = text[:start]
    cells.append(text[start:end])
with open(output, "w") as handle:
    handle.write(header)
    handle.writelines(cells)
    handle.write("}\n")
