# ============================================================================
# check_utilization.py
# Core utilization at the floorplan and at the end
# ============================================================================
# Run as: openroad -python -no_splash -exit scripts/check_utilization.py 2_1_floorplan.odb 6_final.odb SETTINGS.mk...
import os
import re
import sys

import odb

FINAL_LIMIT = 100.0

# The floorplan sizes the core from the synthesized area. Each core edge then
# snaps inward to the 0.054 um site and the 0.27 um row, which loses at most
# two sites and two rows (0.3 points on a core of about 182 x 114 um), and the
# floorplan's own timing repair changes the cell area slightly.
TOLERANCE = 0.5


# The target is the level's ERSU_UTILIZATION, and a later settings file
# overrides an earlier one, as in the flow
def target(paths):
    value = None
    for path in paths:
        if not os.path.isfile(path):
            print(f"check_utilization: FAIL settings file {path} does not exist")
            sys.exit(1)
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*export\s+ERSU_UTILIZATION\s*[:?]?=\s*(\S+)\s*$", line)
                if match:
                    value = float(match.group(1))
    if value is None:
        print(f"check_utilization: FAIL no ERSU_UTILIZATION in {' '.join(paths)}")
        sys.exit(1)
    return value


def load(path):
    if not os.path.isfile(path):
        print(f"check_utilization: FAIL {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        print(f"check_utilization: FAIL {path} holds no design")
        sys.exit(1)
    return db, db.getChip().getBlock()


def measure(block):
    """Cell and macro area in um2, fillers and decaps left out, and the core area."""
    micron = block.getDbUnitsPerMicron()
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / micron**2
        if master.getType() == "BLOCK":
            macros += size
        elif master.isCore() and master.getType() != "CORE_SPACER":
            cells += size
    core = block.getCoreArea()
    return cells, macros, core.dx() * core.dy() / micron**2


if len(sys.argv) < 4:
    print("check_utilization: usage: check_utilization.py FLOORPLAN.odb FINAL.odb SETTINGS.mk...")
    sys.exit(2)
TARGET = target(sys.argv[3:])

# ============================================================================
# Measure
# ============================================================================
figures = []
for stage, path in zip(("floorplan", "final"), sys.argv[1:3]):
    database, block = load(path)
    cells, macros, core = measure(block)
    if core <= 0 or cells <= 0 or macros <= 0:
        print(f"check_utilization: FAIL {path} has no core, cells or macros")
        sys.exit(1)
    figures.append((stage, os.path.basename(path), cells, macros, core, 100.0 * (cells + macros) / core))
    database.destroy(database)

print("check_utilization: cells are standard cells with tap and tie cells, fillers and decaps left out")
print(f"check_utilization: {'stage':<10} {'database':<20} {'cells um2':>10} {'macros um2':>11} {'core um2':>10} {'utilization':>12}")
for stage, name, cells, macros, core, utilization in figures:
    print(f"check_utilization: {stage:<10} {name:<20} {cells:>10.1f} {macros:>11.1f} {core:>10.1f} {utilization:>11.2f}%")

# ============================================================================
# Verdict
# ============================================================================
# The final figure has no target of its own. It is only held below 100%.
failed = False
start = figures[0][5]
end = figures[1][5]
if abs(start - TARGET) > TOLERANCE:
    print(f"check_utilization: FAIL {start:.2f}% at the floorplan, the target is {TARGET:.1f}% +/- {TOLERANCE}")
    failed = True
if end >= FINAL_LIMIT:
    print(f"check_utilization: FAIL {end:.2f}% at the end, which must stay below {FINAL_LIMIT:.0f}%")
    failed = True
if failed:
    sys.exit(1)
print(f"check_utilization: PASS {start:.2f}% at the floorplan (target {TARGET:.1f}% +/- {TOLERANCE}), "
      f"{end:.2f}% at the end (no limit but {FINAL_LIMIT:.0f}%)")
