# ============================================================================
# congestion_map.py
# Global-route congestion by unit, with a picture
# ============================================================================
# Run as: openroad -python -no_splash -exit flow/congestion_map.py 5_1_grt.odb REPORT.txt MAP.png
import collections
import os
import struct
import sys
import tempfile
import zlib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_units

MIN_LAYER = 2
MAX_LAYER = 7
PIXELS_PER_TILE = 20


def fail(message):
    print(f"congestion_map: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    print("congestion_map: usage: congestion_map.py DATABASE.odb REPORT.txt MAP.png")
    sys.exit(2)
database_path, report_path, picture_path = sys.argv[1:]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None:
    fail(f"{database_path} holds no design")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# ============================================================================
# Grid
# ============================================================================
grid = block.getGCellGrid()
if grid is None:
    fail(f"{database_path} has no global-route grid")
xs = list(grid.getGridX())
ys = list(grid.getGridY())
die = block.getDieArea()
x_edges = xs + [die.xMax()]
y_edges = ys + [die.yMax()]
columns, rows = len(xs), len(ys)

layers = [layer for layer in database.getTech().getLayers()
          if layer.getType() == "ROUTING" and MIN_LAYER <= layer.getRoutingLevel() <= MAX_LAYER]
if len(layers) != MAX_LAYER - MIN_LAYER + 1:
    fail(f"found {len(layers)} routing layers from M{MIN_LAYER} to M{MAX_LAYER}")

# Usage and capacity of each gcell, summed over the layers of each direction
capacity = {"H": [[0] * rows for _ in range(columns)], "V": [[0] * rows for _ in range(columns)]}
usage = {"H": [[0] * rows for _ in range(columns)], "V": [[0] * rows for _ in range(columns)]}
layer_totals = {}
for layer in layers:
    direction = "H" if layer.getDirection() == "HORIZONTAL" else "V"
    used = offered = over = 0
    for column in range(columns):
        for row in range(rows):
            cap = grid.getCapacity(layer, column, row)
            use = grid.getUsage(layer, column, row)
            capacity[direction][column][row] += cap
            usage[direction][column][row] += use
            used += use
            offered += cap
            over += max(0, use - cap)
    layer_totals[layer.getName()] = (direction, used, offered, over)
if sum(total[2] for total in layer_totals.values()) == 0:
    fail(f"{database_path} holds no routing capacity; the global route did not save its congestion")
if sum(total[1] for total in layer_totals.values()) == 0:
    fail(f"{database_path} holds no routing usage; the global route did not save its congestion")


def ratio(direction, column, row):
    cap = capacity[direction][column][row]
    use = usage[direction][column][row]
    if cap == 0:
        return None if use == 0 else float("inf")
    return use / cap


def locate(edges, value):
    low, high = 0, len(edges) - 2
    while low < high:
        middle = (low + high + 1) // 2
        if edges[middle] <= value:
            low = middle
        else:
            high = middle - 1
    return low


# ============================================================================
# Tiles and units
# ============================================================================
# The gcells are gathered into tiles of about 5 um. Each tile belongs to the
# unit with the most cell area in it, where synthesis's anonymous gates and
# the flow's buffers take the unit of their neighbours (def_units.py).
tile = max(1, round(5.0 * micron / (x_edges[1] - x_edges[0])))
tile_columns = (columns + tile - 1) // tile
tile_rows = (rows + tile - 1) // tile

with tempfile.TemporaryDirectory() as folder:
    def_path = os.path.join(folder, "placed.def")
    odb.write_def(block, def_path)
    design = def_units.read_def(def_path)
units_found = def_units.label_units(design, def_units.lef_sizes())
labels = units_found.labels

area = [[collections.Counter() for _ in range(tile_rows)] for _ in range(tile_columns)]
sizes = def_units.lef_sizes()
for name, (master, x, y, orient, source) in design.components.items():
    unit = labels.get(name, units_found.unit_of.get(name))
    if unit is None or name in units_found.macros:
        continue
    width, height = sizes[master]
    column = locate(x_edges, x + round(width * micron / 2)) // tile
    row = locate(y_edges, y + round(height * micron / 2)) // tile
    area[column][row][unit] += width * height


def tile_figures(column, row):
    figures = {}
    worst = 0.0
    for direction in ("H", "V"):
        used = offered = 0
        for c in range(column * tile, min(columns, (column + 1) * tile)):
            for r in range(row * tile, min(rows, (row + 1) * tile)):
                used += usage[direction][c][r]
                offered += capacity[direction][c][r]
                value = ratio(direction, c, r)
                if value is not None:
                    worst = max(worst, value)
        figures[direction] = used / offered if offered else None
    return figures["H"], figures["V"], worst


tiles = {}
for column in range(tile_columns):
    for row in range(tile_rows):
        horizontal, vertical, worst = tile_figures(column, row)
        unit = area[column][row].most_common(1)[0][0] if area[column][row] else None
        tiles[(column, row)] = (unit, horizontal, vertical, worst)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# ============================================================================
# Report
# ============================================================================
lines = []
gcell_width = (x_edges[1] - x_edges[0]) / micron
lines.append(f"congestion_map: {database_path}")
lines.append(f"congestion_map: {columns} x {rows} gcells of {gcell_width:.2f} um in tiles of {tile} x {tile}, "
             f"usage over capacity on M{MIN_LAYER} to M{MAX_LAYER}")
lines.append("")
lines.append(f"{'layer':<6} {'dir':<4} {'usage':>9} {'capacity':>9} {'share':>7} {'overflow':>9}")
for name, (direction, used, offered, over) in layer_totals.items():
    share = 100.0 * used / offered if offered else 0.0
    lines.append(f"{name:<6} {direction:<4} {used:>9.0f} {offered:>9.0f} {share:>6.1f}% {over:>9.0f}")
lines.append("")
lines.append("Tiles by the unit with the most cell area in them: mean and 95th percentile of the tiles' usage over "
             "capacity in each direction, and the fullest gcell")
lines.append("")
lines.append(f"{'unit':<20} {'tiles':>5} {'H mean':>7} {'H p95':>6} {'V mean':>7} {'V p95':>6} {'gcell max':>9}")
owners = collections.Counter(unit for unit, *_ in tiles.values() if unit)
for unit, count in owners.most_common():
    members = [figures for figures in tiles.values() if figures[0] == unit]
    horizontal = [h for _, h, _, _ in members if h is not None]
    vertical = [v for _, _, v, _ in members if v is not None]
    worst = max(w for *_, w in members)
    lines.append(f"{unit:<20} {count:>5} {100 * sum(horizontal) / len(horizontal):>6.0f}% "
                 f"{100 * percentile(horizontal, 0.95):>5.0f}% {100 * sum(vertical) / len(vertical):>6.0f}% "
                 f"{100 * percentile(vertical, 0.95):>5.0f}% {100 * worst:>8.0f}%")

all_values = [max(ratio("H", c, r) or 0, ratio("V", c, r) or 0) for c in range(columns) for r in range(rows)]
lines.append("")
lines.append(f"congestion_map: {sum(1 for value in all_values if value >= 0.9)} gcells at 90% or more, "
             f"{sum(1 for value in all_values if value > 1.0)} over 100%, worst {100 * max(all_values):.0f}%")
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

# ============================================================================
# Picture
# ============================================================================
# Each tile is coloured by the fuller of its two directions: white below
# 50%, through yellow at 80% to red at 100%, and black over 100%. Macros,
# which block M2 to M4, are grey and outlined in blue.
def colour(value):
    if value is None or value < 0.5:
        return (255, 255, 255)
    if value > 1.0:
        return (0, 0, 0)
    if value < 0.8:
        share = (value - 0.5) / 0.3
        return (255, 255, round(255 * (1 - share)))
    share = (value - 0.8) / 0.2
    return (255, round(255 * (1 - share)), 0)


width = tile_columns * PIXELS_PER_TILE
height = tile_rows * PIXELS_PER_TILE
pixels = [[(255, 255, 255)] * width for _ in range(height)]
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]


def under_macro(column, row):
    x = x_edges[min(columns, column * tile + tile // 2)]
    y = y_edges[min(rows, row * tile + tile // 2)]
    return any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in macro_boxes)


for (column, row), (unit, horizontal, vertical, worst) in tiles.items():
    values = [value for value in (horizontal, vertical) if value is not None]
    shade = colour(max(values) if values else None)
    if under_macro(column, row):
        shade = (200, 200, 200)
    for dy in range(PIXELS_PER_TILE):
        line = pixels[height - 1 - (row * PIXELS_PER_TILE + dy)]
        for dx in range(PIXELS_PER_TILE):
            line[column * PIXELS_PER_TILE + dx] = shade


def to_pixel(x, y):
    px = round(x / (tile_columns * tile * (x_edges[1] - x_edges[0])) * width)
    py = height - 1 - round(y / (tile_rows * tile * (y_edges[1] - y_edges[0])) * (height - 1))
    return min(max(px, 0), width - 1), min(max(py, 0), height - 1)


for inst in block.getInsts():
    if inst.getMaster().getType() != "BLOCK":
        continue
    box = inst.getBBox()
    x0, y1 = to_pixel(box.xMin(), box.yMin())
    x1, y0 = to_pixel(box.xMax(), box.yMax())
    for x in range(x0, x1 + 1):
        for y in (y0, y0 + 1, y1 - 1, y1):
            pixels[min(max(y, 0), height - 1)][x] = (0, 0, 255)
    for y in range(y0, y1 + 1):
        for x in (x0, x0 + 1, x1 - 1, x1):
            pixels[y][min(max(x, 0), width - 1)] = (0, 0, 255)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"congestion_map: picture {picture_path} of {width} x {height} pixels")
