# ============================================================================
# congestion_map.py
# Global-route demand map by tile and direction
# ============================================================================
#
# Run with: CONGESTION_DB=5_1_grt.odb CONGESTION_PNG=map.png \
#           openroad -python -no_splash -exit scripts/congestion_map.py
#
# Demand is read from the route guides that global routing leaves in the
# database. A guide on a horizontal layer counts one track over its width in
# each tile that it crosses, and likewise for vertical layers. Capacity is
# the number of tracks of the routing layers over the tile, less the
# derating of flow/route.tcl, with no allowance for supply straps or macro
# blockages, so the map shows where demand gathers rather than overflow.

import os
import struct
import sys
import zlib

import odb

TILE_UM = 4.32
LAYERS = {
    "M2": (0.039, 0.25),
    "M3": (0.036, 0.15),
    "M4": (0.048, 0.10),
    "M5": (0.048, 0.10),
    "M6": (0.064, 0.10),
    "M7": (0.064, 0.10),
}

database_path = os.environ.get("CONGESTION_DB", "")
png_path = os.environ.get("CONGESTION_PNG", "")
if not database_path or not png_path:
    print("FAIL congestion_map: set CONGESTION_DB and CONGESTION_PNG")
    sys.exit(1)
if not os.path.exists(database_path):
    print(f"FAIL congestion_map: {database_path} not found")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.dx() / units / TILE_UM) + 1
rows = int(die.dy() / units / TILE_UM) + 1
tile = TILE_UM * units

# ----------------------------------------------------------------------------
# Demand from the guides
# ----------------------------------------------------------------------------
demand = {"H": [[0.0] * columns for _ in range(rows)], "V": [[0.0] * columns for _ in range(rows)]}
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        layer = guide.getLayer()
        if layer.getName() not in LAYERS:
            continue
        box = guide.getBox()
        horizontal = layer.getDirection() == "HORIZONTAL"
        grid = demand["H" if horizontal else "V"]
        guides += 1
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        across = (y1 - y0) if horizontal else (x1 - x0)
        if across <= 0:
            continue
        for row in range(max(0, int(y0 // tile)), min(rows, int((y1 - 1) // tile) + 1)):
            for column in range(max(0, int(x0 // tile)), min(columns, int((x1 - 1) // tile) + 1)):
                overlap_x = min(x1, (column + 1) * tile) - max(x0, column * tile)
                overlap_y = min(y1, (row + 1) * tile) - max(y0, row * tile)
                if overlap_x <= 0 or overlap_y <= 0:
                    continue
                if horizontal:
                    grid[row][column] += (overlap_x / tile) * (overlap_y / across)
                else:
                    grid[row][column] += (overlap_y / tile) * (overlap_x / across)

if guides == 0:
    print(f"FAIL congestion_map: {database_path} holds no route guides")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Capacity and ratio
# ----------------------------------------------------------------------------
capacity = {"H": 0.0, "V": 0.0}
for name, (pitch, derate) in LAYERS.items():
    layer = database.getTech().findLayer(name)
    key = "H" if layer.getDirection() == "HORIZONTAL" else "V"
    capacity[key] += TILE_UM / pitch * (1.0 - derate)

ratio = {key: [[value / capacity[key] for value in row] for row in grid] for key, grid in demand.items()}
for key in ("H", "V"):
    values = sorted(value for row in ratio[key] for value in row)
    print(f"INFO {key} demand over capacity: median {values[len(values) // 2]:.2f}, "
          f"95th percentile {values[int(0.95 * len(values))]:.2f}, highest {values[-1]:.2f}")

# Horizontal demand across each vertical cut of the middle band, the rows
# between the two macro rows, against the capacity of those rows
middle = (die.yMin() + die.yMax()) / 2
north = [inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getBBox().yMin() > middle]
south = [inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getBBox().yMax() <= middle]
if north and south:
    band_rows = range(int(max(south) // tile) + 1, int(min(north) // tile))
    cuts = []
    for column in range(columns):
        used = sum(demand["H"][row][column] for row in band_rows)
        cuts.append((used / (capacity["H"] * len(band_rows)), column))
    worst, column = max(cuts)
    print(f"INFO band cut: worst column at x {column * TILE_UM:.0f} to {(column + 1) * TILE_UM:.0f} um "
          f"uses {100 * worst:.0f}% of the band's horizontal capacity over {len(band_rows)} rows")
else:
    print("INFO band cut: no macro rows found")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Horizontal demand on the left, vertical on the right, each tile a block of
# pixels from blue (idle) through green and yellow to red (at capacity and
# beyond). Macros are outlined in black.
SCALE = 6
GAP = 12


def colour(value):
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (30, 40, 140)), (0.35, (40, 160, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


width = 2 * columns * SCALE + GAP
height = rows * SCALE
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for panel, key in enumerate(("H", "V")):
    offset = panel * (columns * SCALE + GAP)
    for row in range(rows):
        for column in range(columns):
            rgb = colour(ratio[key][row][column])
            for dy in range(SCALE):
                line = pixels[height - 1 - (row * SCALE + dy)]
                for dx in range(SCALE):
                    line[offset + column * SCALE + dx] = rgb
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x0 = offset + int(box.xMin() / tile * SCALE)
        x1 = offset + int(box.xMax() / tile * SCALE)
        y0 = height - 1 - int(box.yMin() / tile * SCALE)
        y1 = height - 1 - int(box.yMax() / tile * SCALE)
        for x in range(x0, x1 + 1):
            for y in (y0, y1):
                if 0 <= y < height and 0 <= x < width:
                    pixels[y][x] = (0, 0, 0)
        for y in range(y1, y0 + 1):
            for x in (x0, x1):
                if 0 <= y < height and 0 <= x < width:
                    pixels[y][x] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(channel for rgb in line for channel in rgb) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"PASS congestion_map: {guides} guides in {columns} x {rows} tiles of {TILE_UM} um, written to {png_path}")
