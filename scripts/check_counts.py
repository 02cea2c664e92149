#!/usr/bin/env python3
# ============================================================================
# check_counts.py
# Cell classes, SLVT share and utilization of a layout
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DB = "build/flow/results/asap7/poseidon_engine/base/4_cts.odb"
PLANNED_CELLS = 50000
STRICT_RATIO = 1.10
SLVT_SHARE_MAX = 35.0

# Every instance with its master, size and whether it sits on the clock
# network, which is traced from the clock ports through buffers, inverters
# and clock gates.
DUMP = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set clock_cells [dict create]
set nets {}
foreach port {clk ctrl_clk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "clock port $port missing" }
  lappend nets [$term getNet]
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      dict set clock_cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
}
set core [$block getCoreArea]
set stream [open $::env(CHECK_DUMP) w]
puts $stream "core [$core dx] [$core dy] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $stream [join [list inst [$inst getName] [$master getName] [$inst getSourceType] [$master isBlock] \
    [$master isSequential] [$master getWidth] [$master getHeight] [dict exists $clock_cells [$inst getName]]] "\t"]
}
close $stream
"""

failures = 0


def verdict(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item:18s} {text}", flush=True)
    if not ok:
        failures += 1


def finish():
    print(f"check_counts: {'FAIL' if failures else 'PASS'} ({failures} failing items)")
    sys.exit(1 if failures else 0)


parser = argparse.ArgumentParser(description="Cell counts of a placed layout")
parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_DB", DEFAULT_DB))
parser.add_argument("--strict", action="store_true", help=f"fail above {STRICT_RATIO} x {PLANNED_CELLS} cells")
parser.add_argument("--out", default="build/checks/counts")
options = parser.parse_args()

os.chdir(ROOT)
os.makedirs(options.out, exist_ok=True)
dump = os.path.join(options.out, "cells.tsv")
script = os.path.join(options.out, "dump.tcl")
with open(script, "w") as stream:
    stream.write(DUMP)
if os.path.exists(dump):
    os.remove(dump)
if not os.path.isfile(options.database):
    verdict(False, "database", f"{options.database} not found")
    finish()
environment = dict(os.environ, CHECK_DB=os.path.abspath(options.database), CHECK_DUMP=os.path.abspath(dump))
with open(os.path.join(options.out, "dump.log"), "w") as log:
    status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
verdict(status == 0 and os.path.isfile(dump), "database", f"{options.database} read (openroad exit {status})")
if failures:
    finish()

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Repair cells are known by the names that the flow gives them: hold*
# from hold repair, and input*, output*, place*, wire*, rebuffer*, split*
# and max_* from the other repairs. Clock-tree cells are the buffers and
# inverters on the traced clock network, the tree's dummy loads included.
REPAIR = re.compile(r"^(input|output|place|wire|rebuffer|split|max_|gate_clone|load_slew|fanout)\d*")
counts = collections.Counter()
slvt = 0
standard = 0
cell_area = 0.0
macro_area = 0.0
core_area = None
unparsed = 0
for line in open(dump):
    fields = line.rstrip("\n").split("\t")
    if fields[0].startswith("core "):
        _, width, height, units = fields[0].split()
        core_area = int(width) * int(height)
        continue
    if len(fields) != 9 or fields[0] != "inst":
        unparsed += 1
        continue
    _, name, master, source, block, sequential, width, height, on_clock = fields
    area = int(width) * int(height)
    leaf = re.split(r"[./]", name)[-1]
    if block == "1":
        counts["macros"] += 1
        macro_area += area
        continue
    if master.startswith("TAPCELL"):
        counts["taps"] += 1
        continue
    if re.match(r"^(FILLER|DECAP|FILL)", master):
        counts["fill"] += 1
        continue
    if master.startswith("ICG"):
        kind = "clock gates"
    elif sequential == "1":
        kind = "flops"
    elif on_clock == "1":
        kind = "clock-tree cells"
    elif leaf.startswith("hold"):
        kind = "hold buffers"
    elif REPAIR.match(leaf) and re.match(r"^(BUF|INV|HB)", master):
        kind = "repair buffers"
    else:
        kind = "logic"
    counts[kind] += 1
    standard += 1
    cell_area += area
    slvt += master.endswith("_SL")

verdict(unparsed == 0 and core_area, "dump", f"{sum(counts.values())} instances, {unparsed} lines not understood")
if failures:
    finish()

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print(f"{'class':18s} {'cells':>8s}")
for kind in ("logic", "flops", "clock gates", "hold buffers", "repair buffers", "clock-tree cells",
             "taps", "fill", "macros"):
    print(f"{kind:18s} {counts[kind]:8d}")
print(f"{'standard cells':18s} {standard:8d}   (taps and fill left out)")

ratio = standard / PLANNED_CELLS
text = f"{standard} standard cells, {ratio:.2f} x the planned {PLANNED_CELLS}"
if ratio <= STRICT_RATIO:
    verdict(True, "cell_count", text)
elif options.strict:
    verdict(False, "cell_count", f"{text}, over {STRICT_RATIO:.2f}")
else:
    print(f"INFO {'cell_count':18s} {text}, over {STRICT_RATIO:.2f} (judged with --strict only)")
verdict(counts["macros"] == 20, "macros", f"{counts['macros']} SRAM macros placed (20 planned)")

share = 100.0 * slvt / max(standard, 1)
verdict(share <= SLVT_SHARE_MAX, "slvt_share", f"{share:.1f} % of standard cells are SLVT ({slvt}), at most {SLVT_SHARE_MAX:.0f} %")

# Taps and fill are left out of the cell area, as in the floorplan check.
utilization = 100.0 * (cell_area + macro_area) / core_area
text = (f"{utilization:.1f} % of the core: standard cells {100.0 * cell_area / core_area:.1f} %, "
        f"macros {100.0 * macro_area / core_area:.1f} %")
if 0 < utilization < 100:
    print(f"INFO {'utilization':18s} {text}")
else:
    verdict(False, "utilization", text)
finish()
