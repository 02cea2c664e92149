#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py
# Four-state control outputs after both resets
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUTS = ["leaf_ready", "digest_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
           "s_axi_arready", "s_axi_rvalid", "bist_done", "bist_fail", "scan_out"]

failures = 0


def verdict(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item:16s} {text}", flush=True)
    if not ok:
        failures += 1


def finish():
    print(f"check_reset_x: {'FAIL' if failures else 'PASS'} ({failures} failing items)")
    sys.exit(1 if failures else 0)


parser = argparse.ArgumentParser(description="Icarus run of the RTL after both resets")
parser.add_argument("--rtl", default="rtl", help="folder of the RTL, in the file order of design.json")
parser.add_argument("--out", default="build/checks/reset_x")
options = parser.parse_args()

os.chdir(ROOT)
os.makedirs(options.out, exist_ok=True)
started = time.time()

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
design = json.load(open("design.json"))
sources = [os.path.join(options.rtl, os.path.basename(path)) for path in design["files"]]
sources += ["tests/scan/scan_models.v", "tests/scan/reset_x_tb.sv"]
missing = [path for path in sources if not os.path.isfile(path)]
verdict(not missing, "sources", f"{len(sources)} files" + (f", missing {missing}" if missing else ""))
if missing:
    finish()

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Icarus prints "sorry" for constant selects in always_comb and makes the
# process sensitive to the whole vector, which changes no result.
simulation = os.path.join(options.out, "reset_x.vvp")
build_log = os.path.join(options.out, "iverilog.log")
with open(build_log, "w") as log:
    status = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", simulation] + sources,
                            stdout=log, stderr=subprocess.STDOUT).returncode
notes = sorted({line.split(": ", 1)[1].split(" (")[0] for line in open(build_log) if "sorry" in line})
verdict(status == 0, "build", f"iverilog -g2012 exit {status}, log {build_log}" +
        (f", notes: {'; '.join(notes)}" if notes else ""))
if status != 0:
    finish()

run_log = os.path.join(options.out, "vvp.log")
with open(run_log, "w") as log:
    status = subprocess.run(["vvp", "-n", simulation], stdout=log, stderr=subprocess.STDOUT).returncode
results = {}
ended = False
for line in open(run_log):
    fields = line.split()
    if fields[:1] == ["RESET_X"] and len(fields) == 5:
        results[fields[1]] = [int(field) for field in fields[2:]]
    elif fields == ["RESET_X", "END"]:
        ended = True
verdict(status == 0 and ended, "run", f"vvp exit {status}, log {run_log}")

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
for name in OUTPUTS:
    if name not in results:
        verdict(False, name, "no result from the bench")
        continue
    unknown, first, cycles = results[name]
    verdict(unknown == 0, name, f"known in all {cycles} clk cycles after release" if unknown == 0 else
            f"X or Z in {unknown} of {cycles} clk cycles, first in cycle {first} after release")

print(f"check_reset_x: {time.time() - started:.0f} s")
finish()
