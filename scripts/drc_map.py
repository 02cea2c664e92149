#!/usr/bin/env python3
# ============================================================================
# drc_map.py
# Detailed-routing violations by kind and layer, and where they lie
# ============================================================================
#
# Run with: python3 scripts/drc_map.py 5_route_drc.rpt --die 217.026 166.32 \
#           --png map.png
#
# Reads the router's violation report (a 'violation type:' line, a 'srcs:'
# line and a 'bbox = (x, y) - (x, y) on Layer L' line for each violation),
# prints a reStructuredText table of counts by kind and layer and the
# densest tiles, and draws the count in each tile of the die, from white
# (none) to dark red (the densest tile). Any line it cannot place fails the
# script, as does a missing or empty report.

import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Map detailed-routing violations")
parser.add_argument("report")
parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--tile", type=float, default=4.32, help="tile edge in um")
parser.add_argument("--png", help="map to write")
parser.add_argument("--top", type=int, default=8, help="densest tiles listed")
args = parser.parse_args()

BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")


def fail(message):
    print(f"FAIL drc_map: {message}")
    sys.exit(1)


try:
    with open(args.report, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"{args.report} unreadable ({error})")

violations = []
kind = None
for number, line in enumerate(lines, 1):
    if not line.strip():
        continue
    if line.startswith("violation type:"):
        if kind is not None:
            fail(f"line {number}: violation without a bbox before it")
        kind = line.split(":", 1)[1].strip()
        if not kind:
            fail(f"line {number}: violation without a kind")
        continue
    if line.strip().startswith(("srcs:", "congestion information:", "comment:")):
        if kind is None:
            fail(f"line {number}: '{line.strip()[:20]}' outside a violation")
        continue
    match = BBOX.match(line)
    if not match or kind is None:
        fail(f"line {number} not understood: {line.strip()[:80]}")
    x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
    violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
    kind = None
if kind is not None:
    fail("last violation has no bbox")
if not violations:
    fail(f"{args.report} holds no violation (a clean route leaves an empty report: nothing to map)")

# ----------------------------------------------------------------------------
# Table by kind and layer
# ----------------------------------------------------------------------------
layers = sorted({layer for _, layer, _, _ in violations}, key=lambda name: (len(name), name))
kinds = sorted({kind for kind, _, _, _ in violations})
counts = {}
for kind, layer, _, _ in violations:
    counts[(kind, layer)] = counts.get((kind, layer), 0) + 1
width = max(len("Kind"), max(len(kind) for kind in kinds), len("All"))
columns = [max(6, len(layer)) for layer in layers] + [6]
rule = "  ".join(["=" * width] + ["=" * column for column in columns])


def row(first, values):
    return "  ".join([first.ljust(width)] + [str(value).rjust(column) for value, column in zip(values, columns)])


print(rule)
print(row("Kind", layers + ["All"]))
print(rule)
for kind in kinds:
    values = [counts.get((kind, layer), 0) for layer in layers]
    print(row(kind, [f"{value:,}" for value in values] + [f"{sum(values):,}"]))
totals = [sum(counts.get((kind, layer), 0) for kind in kinds) for layer in layers]
print(row("All", [f"{value:,}" for value in totals] + [f"{len(violations):,}"]))
print(rule)

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
tiles_x = int(args.die[0] / args.tile) + 1
tiles_y = int(args.die[1] / args.tile) + 1
grid = [[0] * tiles_x for _ in range(tiles_y)]
outside = 0
for _, _, x, y in violations:
    column, line_index = int(x / args.tile), int(y / args.tile)
    if 0 <= column < tiles_x and 0 <= line_index < tiles_y:
        grid[line_index][column] += 1
    else:
        outside += 1
if outside:
    fail(f"{outside} violations lie outside the die of {args.die[0]} x {args.die[1]} um")
ranked = sorted(((grid[j][i], i, j) for j in range(tiles_y) for i in range(tiles_x)), reverse=True)
print()
print(f"Densest {args.top} of {tiles_x} x {tiles_y} tiles of {args.tile} um:")
for count, i, j in ranked[: args.top]:
    print(f"  x {i * args.tile:6.1f} to {(i + 1) * args.tile:6.1f} um, y {j * args.tile:6.1f} to {(j + 1) * args.tile:6.1f} um: {count:,}")
busy = sum(1 for j in range(tiles_y) for i in range(tiles_x) if grid[j][i])
print(f"Tiles with a violation: {busy} of {tiles_x * tiles_y}")

if args.png:
    scale = 6
    peak = ranked[0][0]
    raw = bytearray()
    for line_index in reversed(range(tiles_y)):
        pixels = bytearray()
        for column in range(tiles_x):
            share = grid[line_index][column] / peak
            if grid[line_index][column] == 0:
                rgb = (255, 255, 255)
            else:
                share = max(share, 0.08)
                rgb = (255 - int(115 * share), int(235 * (1 - share)), int(200 * (1 - share)))
            pixels += bytes(rgb) * scale
        for _ in range(scale):
            raw += b"\x00" + pixels
    # Grey frame on the die's edge
    row_bytes = tiles_x * scale * 3 + 1
    rows_total = tiles_y * scale
    for index in range(rows_total):
        for offset in (1, row_bytes - 3):
            raw[index * row_bytes + offset: index * row_bytes + offset + 3] = b"\x80\x80\x80"
    for index in (0, rows_total - 1):
        raw[index * row_bytes + 1: (index + 1) * row_bytes] = b"\x80" * (row_bytes - 1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(args.png, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", tiles_x * scale, tiles_y * scale, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        png.write(chunk(b"IEND", b""))
    print(f"Map written to {args.png} (densest tile {peak:,})")
print(f"PASS drc_map: {len(violations):,} violations read from {args.report}")
