#!/usr/bin/env python3
# ============================================================================
# signoff_summary.py
# Check table and failing items of a sign-off report
# ============================================================================
#
# Prints reStructuredText for a run record: one row for each check with its
# status and time, then every item that did not pass, and the figures.

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Summarize a sign-off report.json")
parser.add_argument("report")
parser.add_argument("--items", type=int, default=12, help="failing items shown for each check")
args = parser.parse_args()

try:
    with open(args.report, encoding="utf-8") as handle:
        report = json.load(handle)
    checks = report["checks"]
    verdict = report["verdict"]
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL signoff_summary: {args.report} unreadable ({error})")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
rows = []
for name, check in checks.items():
    items = check.get("items", [])
    failed = [item for item in items if item.get("status") not in ("pass", "na")]
    rows.append((name, check.get("status", "?"), f"{len(items) - len(failed)} of {len(items)}",
                 f"{check.get('seconds', 0):.0f}"))

widths = [max(len(str(row[column])) for row in rows + [("Check", "Status", "Items passed", "Seconds")])
          for column in range(4)]
rule = "  ".join("=" * width for width in widths)
print(f"Verdict: {verdict}. Not run: {', '.join(report.get('not_run', [])) or 'none'}.")
print()
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(("Check", "Status", "Items passed", "Seconds"), widths)))
print(rule)
for row in rows:
    print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
print(rule)
print()

# ----------------------------------------------------------------------------
# Items that did not pass
# ----------------------------------------------------------------------------
for name, check in checks.items():
    failed = [item for item in check.get("items", []) if item.get("status") not in ("pass", "na")]
    if not failed:
        continue
    print(f"``{name}``")
    print()
    for item in failed[:args.items]:
        text = " ".join(str(item.get("text", "")).split())
        print(f"* {item.get('status')} {item.get('name')}: {text}")
    if len(failed) > args.items:
        print(f"* and {len(failed) - args.items} more")
    print()

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
print("Figures:")
print()
for name, value in sorted(report.get("figures", {}).items()):
    print(f"* {name} = {value}")
