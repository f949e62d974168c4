# ============================================================================
# bad_copy.py
# Faulty database copies for the self-tests of the checks
# ============================================================================
# Run as: openroad -python -no_splash -exit scripts/bad_copy.py FAULT IN.odb OUT.odb
import sys

import odb

FAULTS = ("slvt", "core", "orientation", "hold_name", "clock_delay")

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    print(f"bad_copy: usage: bad_copy.py {{{','.join(FAULTS)}}} IN.odb OUT.odb")
    sys.exit(2)
fault, source, target = sys.argv[1:]

db = odb.dbDatabase.create()
odb.read_db(db, source)
if db.getChip() is None:
    print(f"bad_copy: {source} holds no design")
    sys.exit(1)
block = db.getChip().getBlock()


def find_master(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    return None


# ============================================================================
# SLVT on 40% of the logic cells
# ============================================================================
if fault == "slvt":
    # Spare cells and their ties are dont_touch, which swapMaster refuses
    logic = [inst for inst in block.getInsts()
             if inst.getMaster().isCore() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")
             and not inst.isDoNotTouch()]
    wanted = int(0.40 * len(logic)) - sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
    swapped = 0
    for inst in logic:
        if swapped >= wanted:
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = find_master(name.rsplit("_", 1)[0] + "_SL")
        if twin and inst.swapMaster(twin):
            swapped += 1
    print(f"bad_copy: {swapped} of {len(logic)} cells swapped to SLVT")

# ============================================================================
# Core 10% shorter, as if sized for 60% utilization
# ============================================================================
elif fault == "core":
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - core.dy() // 10))
    print(f"bad_copy: core cut from {core.dy()} to {block.getCoreArea().dy()} database units high")

# ============================================================================
# Channel-estimate SRAM turned to face away from the logic
# ============================================================================
elif fault == "orientation":
    macro = next(inst for inst in block.getInsts()
                 if inst.getMaster().getType() == "BLOCK" and inst.getName().startswith("chan_ram"))
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0" if macro.getOrient() == "MY" else "MY")
    print(f"bad_copy: {macro.getName()} turned to {macro.getOrient()}")

# ============================================================================
# Hold register under a name of no wire
# ============================================================================
elif fault == "hold_name":
    renamed = 0
    for inst in block.getInsts():
        base = inst.getName().split("$")[0]
        if base.endswith(".hold") or base.endswith("hold_q") or base == "hold":
            inst.rename(f"renamed_register_{renamed}")
            renamed += 1
    print(f"bad_copy: {renamed} hold registers renamed")

# ============================================================================
# Clock buffers and gates of the west half in regular Vt. The cells keep their
# footprint, so the routed wires still reach every pin.
# ============================================================================
elif fault == "clock_delay":
    middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) // 2
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        output = inst.findITerm("Y") or inst.findITerm("GCLK")
        if not name.startswith(("BUF", "ICG")) or output is None or output.getNet() is None:
            continue
        if output.getNet().getSigType() != "CLOCK" or inst.getLocation()[0] >= middle:
            continue
        if name.endswith("_R"):
            continue
        slow = find_master(name.rsplit("_", 1)[0] + "_R")
        if slow is not None:
            swapped += bool(inst.swapMaster(slow))
    print(f"bad_copy: {swapped} clock buffers and gates of the west half swapped to regular Vt")
    if swapped == 0:
        sys.exit(1)

odb.write_db(db, target)
