# ============================================================================
# check_slvt.py
# SLVT share of the standard cells
# ============================================================================
# Run as: openroad -python -no_splash -exit scripts/check_slvt.py FINAL.odb
import collections
import os
import sys

import odb

LIMIT = 32.0
FLAVORS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}

# Fillers and decaps (CORE_SPACER) and tap cells (CORE_WELLTAP) carry no
# logic and are placed after the Vt choice, so they are not counted
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP"}


def flavor(name):
    for suffix, label in FLAVORS.items():
        if name.endswith(suffix):
            return label
    return None


if len(sys.argv) != 2:
    print("check_slvt: usage: check_slvt.py FINAL.odb")
    sys.exit(2)

if not os.path.isfile(sys.argv[1]):
    print(f"check_slvt: FAIL {sys.argv[1]} does not exist")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
if db.getChip() is None:
    print(f"check_slvt: FAIL {sys.argv[1]} holds no design")
    sys.exit(1)
block = db.getChip().getBlock()

# ============================================================================
# Count
# ============================================================================
cells = collections.Counter()
area = collections.Counter()
left_out = collections.Counter()
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK":
        left_out["macros"] += 1
        continue
    if master.getType() in PHYSICAL:
        left_out["fillers and decaps" if master.getType() == "CORE_SPACER" else "tap cells"] += 1
        continue
    if not master.isCore():
        unknown.append(inst.getName())
        continue
    label = flavor(master.getName())
    if label is None:
        unknown.append(inst.getName())
        continue
    cells[label] += 1
    area[label] += master.getWidth() * master.getHeight()

# ============================================================================
# Verdict
# ============================================================================
total = sum(cells.values())
if total == 0:
    print("check_slvt: FAIL no standard cells found")
    sys.exit(1)

print("check_slvt: counted every standard-cell instance with logic (gates, flops, clock")
print("check_slvt: gates, clock and repair buffers, tie cells)")
print(f"check_slvt: left out {', '.join(f'{count} {kind}' for kind, count in sorted(left_out.items()))}")
print(f"check_slvt: {'flavor':<6} {'cells':>8} {'share':>7} {'area share':>11}")
for label in ("SLVT", "LVT", "RVT"):
    print(f"check_slvt: {label:<6} {cells[label]:>8} {100.0 * cells[label] / total:>6.1f}% "
          f"{100.0 * area[label] / sum(area.values()):>10.1f}%")

failed = False
if unknown:
    print(f"check_slvt: FAIL {len(unknown)} cells of no known flavor, such as {unknown[0]}")
    failed = True
share = 100.0 * cells["SLVT"] / total
if share > LIMIT:
    print(f"check_slvt: FAIL SLVT is {share:.1f}% of {total} cells, the limit is {LIMIT:.0f}%")
    failed = True
if failed:
    sys.exit(1)
print(f"check_slvt: PASS SLVT is {share:.1f}% of {total} cells, the limit is {LIMIT:.0f}%")
