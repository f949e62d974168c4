# ============================================================================
# check_floorplan.py
# Floorplan, pin, scan and layer targets of the placed block
# ============================================================================
# Run as: openroad -python -exit scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb CONFIG.mk [LEVEL.mk]
# PLACED.odb may be any later database too, such as 6_final.odb. A level's
# settings file overrides flow/config.mk, as in the flow.
import fnmatch
import re
import sys

import odb

ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
HALO = 2.0
CHAINS = 16
TOP_SIGNAL_LAYER = 7
STRAP_LAYERS = {"M1", "M2", "M8", "M9"}

WEST = ["clk_core", "rst_core_n", "fft_*"]
EAST = ["mac_*"]
SOUTH = ["clk_ring", "rst_ring_n", "ring_*", "scan_*", "test_mode"]

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def settings(paths):
    found = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    found[match.group(1)] = match.group(2)
    return found


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_number(layer):
    return int(layer.getName()[1:]) if re.fullmatch(r"M\d", layer.getName()) else 0


if len(sys.argv) < 4:
    print("check_floorplan: usage: check_floorplan.py FLOORPLAN.odb PLACED.odb CONFIG.mk [LEVEL.mk]")
    sys.exit(2)
floorplan_path, placed_path = sys.argv[1:3]
config = settings(sys.argv[3:])
block = load(placed_path)
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# ============================================================================
# Settings
# ============================================================================
expected = {
    "MAX_ROUTING_LAYER": "M7",
    "MACRO_ROWS_HALO_X": "2",
    "MACRO_ROWS_HALO_Y": "2",
    "ERSU_SCAN_CHAINS": str(CHAINS),
}
for name, value in expected.items():
    if config.get(name) != value:
        fail(f"setting {name} is {config.get(name)}, the target is {value}")

# ============================================================================
# Outline and utilization
# ============================================================================
# The die is the block's boundary at the top level, so its ratio is held,
# both in the settings and in the database
def area_setting(name):
    try:
        return [float(value) for value in config.get(name, "").split()]
    except ValueError:
        return []


die_setting = area_setting("DIE_AREA")
core_setting = area_setting("CORE_AREA")
if len(die_setting) != 4 or len(core_setting) != 4:
    fail(f"settings DIE_AREA and CORE_AREA must give four numbers each, found {die_setting} and {core_setting}")
else:
    set_width = die_setting[2] - die_setting[0]
    set_height = die_setting[3] - die_setting[1]
    if abs(set_width / set_height / ASPECT - 1) > ASPECT_TOLERANCE:
        fail(f"setting DIE_AREA is {set_width:.3f} x {set_height:.3f} um, {set_width / set_height:.4f}:1, "
             f"the target is {ASPECT}:1")

width = die.dx() / micron
height = die.dy() / micron
print(f"check_floorplan: die {width:.3f} x {height:.3f} um, {width / height:.4f}:1")
if abs(width / height / ASPECT - 1) > ASPECT_TOLERANCE:
    fail(f"die {width:.3f} x {height:.3f} um is {width / height:.4f}:1, the target is {ASPECT}:1")

# The core is inset by whole rows on every side
row_height = block.getRows()[0].getSite().getHeight()
for name, inset in [("west", core.xMin() - die.xMin()), ("south", core.yMin() - die.yMin()),
                    ("east", die.xMax() - core.xMax()), ("north", die.yMax() - core.yMax())]:
    if inset <= 0 or inset % row_height:
        fail(f"core inset on the {name} edge is {inset / micron:.3f} um, not a whole number of rows")

start = load(floorplan_path)
start_core = start.getCoreArea()
used = 0
for inst in start.getInsts():
    master = inst.getMaster()
    if master.isCore() or master.getType() == "BLOCK":
        used += master.getWidth() * master.getHeight()
utilization = 100.0 * used / (start_core.dx() * start_core.dy())
try:
    target = float(config.get("ERSU_UTILIZATION", ""))
except ValueError:
    target = None
print(f"check_floorplan: utilization at the floorplan {utilization:.1f}%")
if target is None:
    fail(f"setting ERSU_UTILIZATION is {config.get('ERSU_UTILIZATION')}, not a figure")
elif abs(utilization - target) > 1.0:
    fail(f"utilization at the floorplan is {utilization:.1f}%, the target is {target}%")

# ============================================================================
# Macros
# ============================================================================
macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"}
# Name, orientation, edge, and the distance from that edge in um: the lower
# soft-bit banks sit one bank height and six M4 tracks below the upper ones
placement = [
    ("chan_ram*", "MY", "west", 0.0),
    ("dcm_ram*", "R0", "north", 0.0),
    ("soft_ram_e0*", "MY", "north", 0.0),
    ("soft_ram_o0*", "R0", "north", 0.0),
    ("soft_ram_e1*", "MY", "north", 6.288),
    ("soft_ram_o1*", "R0", "north", 6.288),
    ("tb_ram*", "R0", "east", 0.0),
]
tolerance = int(0.3 * micron)
for pattern, orientation, edge, offset in placement:
    chosen = [inst for name, inst in macros.items() if fnmatch.fnmatchcase(name, pattern)]
    if not chosen:
        fail(f"no macro matches {pattern}")
    for inst in chosen:
        box = inst.getBBox()
        if inst.getOrient() != orientation:
            fail(f"macro {inst.getName()} is {inst.getOrient()}, the target is {orientation}")
        gap = {
            "west": box.xMin() - core.xMin(),
            "east": core.xMax() - box.xMax(),
            "north": core.yMax() - box.yMax(),
        }[edge] - int(offset * micron)
        if not 0 <= gap <= tolerance:
            fail(f"macro {inst.getName()} is {gap / micron:.3f} um from the {edge} core edge")
if len(macros) != 9:
    fail(f"{len(macros)} macros, the target is 9")

# Halos: no row inside the ring of 2 um around each macro, and once the
# cells are legal, no cell inside it either
halo = int(HALO * micron)


def grown(box, margin):
    return (max(box.xMin() - margin, core.xMin()), max(box.yMin() - margin, core.yMin()),
            min(box.xMax() + margin, core.xMax()), min(box.yMax() + margin, core.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


rows = [row.getBBox() for row in block.getRows()]
row_bottoms = {row.yMin() for row in rows}
legal = all(inst.getBBox().yMin() in row_bottoms for inst in block.getInsts() if inst.getMaster().isCore())
for name, macro in macros.items():
    inner = grown(macro.getBBox(), halo - 1)
    if any(overlaps((r.xMin(), r.yMin(), r.xMax(), r.yMax()), inner) for r in rows):
        fail(f"a row reaches into the {HALO} um halo of {name}")
    if legal:
        inside = [i.getName() for i in block.getInsts() if i.getMaster().isCore()
                  and overlaps((i.getBBox().xMin(), i.getBBox().yMin(), i.getBBox().xMax(), i.getBBox().yMax()), inner)]
        if inside:
            fail(f"{len(inside)} cells lie within the {HALO} um halo of {name}, such as {inside[0]}")
if not legal:
    print("check_floorplan: the cells are not legalized yet, so only the rows in the halos are judged")

# Soft blockages beside the pins of every macro. The soft-bit banks share one
# over the channel between their columns.
partial = [b for b in block.getBlockages() if b.isSoft()]
for name, macro in macros.items():
    box = macro.getBBox()
    pins_east = macro.getOrient() == "MY"
    edge = box.xMax() if pins_east else box.xMin()
    beside = False
    for blockage in partial:
        area = blockage.getBBox()
        near = area.xMin() - edge if pins_east else edge - area.xMax()
        if 0 <= near <= int(2 * HALO * micron) and area.yMin() < box.yMax() and box.yMin() < area.yMax():
            beside = True
    if not beside:
        fail(f"no soft placement blockage beside the pins of {name}")

# ============================================================================
# Pins
# ============================================================================
shadows = {
    "west": [m.getBBox() for n, m in macros.items() if fnmatch.fnmatchcase(n, "chan_ram*")],
    "east": [m.getBBox() for n, m in macros.items() if fnmatch.fnmatchcase(n, "tb_ram*")],
}
layers = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = "west" if matches(name, WEST) else "east" if matches(name, EAST) else "south" if matches(name, SOUTH) else None
    if side is None:
        fail(f"pin {name} belongs to no edge")
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"pin {name} is not placed")
        continue
    for box in boxes:
        layer = box.getTechLayer().getName()
        at = {
            "west": box.xMin() == die.xMin(),
            "east": box.xMax() == die.xMax(),
            "south": box.yMin() == die.yMin(),
        }[side]
        if not at:
            fail(f"pin {name} is not on the {side} edge")
        if layer not in layers[side]:
            fail(f"pin {name} is on {layer}, the {side} edge takes {sorted(layers[side])}")
        for shadow in shadows.get(side, []):
            if shadow.yMin() <= box.yMin() and box.yMax() <= shadow.yMax() and layer != "M6":
                fail(f"pin {name} is on {layer} in front of a macro, where only M6 is free")

# ============================================================================
# Scan chains
# ============================================================================
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


# Timing repair after placement puts hold and repair buffers into the chains
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def reaches(net, target, depth=64):
    """Whether the net is the target net or drives it through buffers."""
    if net is None or target is None:
        return False
    if net == target:
        return True
    if depth == 0:
        return False
    for iterm in loads(net):
        inst = iterm.getInst()
        if is_buffer(inst) and reaches(inst.findITerm("Y").getNet(), target, depth - 1):
            return True
    return False


def scan_inputs(net, depth=64):
    """Scan inputs that the net drives directly or through buffers."""
    found = []
    for iterm in loads(net):
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm)
        elif depth > 0 and is_buffer(inst):
            found += scan_inputs(inst.findITerm("Y").getNet(), depth - 1)
    return found


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        pin = source.findITerm("CLK") or source.findITerm("A")
        if pin is None:
            return None
        net = pin.getNet()
    return None


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}


# Spare flops stay out of the chains, with scan input and enable tied low
def tied_low(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        return False
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIELO")


spare_flops = {name for name in scan_flops if name.startswith("spare_")}
for name in sorted(spare_flops):
    if not (tied_low(block.findInst(name), "SI") and tied_low(block.findInst(name), "SE")):
        fail(f"spare flop {name} has its scan input or enable untied but is in no chain")
scan_flops -= spare_flops
visited = set()
lengths = []
for chain in range(CHAINS):
    start_term = block.findBTerm(f"scan_in[{chain}]")
    end_term = block.findBTerm(f"scan_out[{chain}]")
    if start_term is None or end_term is None:
        fail(f"chain {chain} has no ports")
        continue
    net = start_term.getNet()
    flops = []
    while True:
        stages = scan_inputs(net)
        if len(stages) != 1:
            break
        flop = stages[0].getInst()
        if flop.getName() in visited:
            fail(f"chain {chain} loops at {flop.getName()}")
            break
        visited.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()
    if not flops or not reaches(net, end_term.getNet()):
        fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        continue
    clocks = {clock_port(flop) for flop in flops}
    wanted = "clk_ring" if chain == 0 else "clk_core"
    if clocks != {wanted}:
        fail(f"chain {chain} holds flops of {sorted(map(str, clocks))}, the target is {wanted} only")
    lengths.append(len(flops))
    print(f"check_floorplan: chain {chain} has {len(flops)} flops")

kept_out = [name for name in scan_flops if "reset_sync." in name or "_sync.first_stage" in name]
if kept_out:
    fail(f"{len(kept_out)} synchronizer flops are scan flops, such as {kept_out[0]}")
if scan_flops - visited:
    fail(f"{len(scan_flops - visited)} scan flops are in no chain")
print(f"check_floorplan: {len(spare_flops)} spare flops stay out of the chains")
core_lengths = lengths[1:]
if core_lengths and max(core_lengths) - min(core_lengths) > 1:
    fail(f"clk_core chains hold {min(core_lengths)} to {max(core_lengths)} flops, not balanced")

# ============================================================================
# Layers
# ============================================================================
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            number = layer_number(box.getTechLayer())
            if bterm.getSigType() in ("POWER", "GROUND"):
                if box.getTechLayer().getName() != "M9":
                    fail(f"supply pin {bterm.getName()} is on {box.getTechLayer().getName()}, the target is M9")
            elif number > TOP_SIGNAL_LAYER:
                fail(f"signal pin {bterm.getName()} is on M{number}, above M{TOP_SIGNAL_LAYER}")

long_wire = int(2.0 * micron)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            layer = wire.getTechLayer().getName()
            if max(wire.getDX(), wire.getDY()) > long_wire and layer not in STRAP_LAYERS:
                fail(f"supply strap of {net.getName()} on {layer}, the targets are {sorted(STRAP_LAYERS)}")
                break

# ============================================================================
# Verdict
# ============================================================================
if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: PASS")
