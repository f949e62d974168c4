# ============================================================================
# def_units.py
# DEF reader and unit labelling of flat cells
# ============================================================================
import collections
import glob
import os
import re


def fail(message):
    raise SystemExit("def_units: " + message)


# ============================================================================
# Cell sizes from the LEF
# ============================================================================
def lef_sizes():
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for lef_file in sorted(glob.glob(os.path.join(lef_folder, "*.lef"))):
        master = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                    master = None
    if not sizes:
        fail("no LEF macros found under " + lef_folder)
    return sizes


# ============================================================================
# Components and nets from the DEF
# ============================================================================
class Design:
    def __init__(self):
        self.name = None
        self.units_per_micron = None
        self.die = None
        self.components = {}
        self.nets = []
        self.net_use = {}


def read_def(def_file):
    design = Design()
    reading_pins = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    placement = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    use = re.compile(r"\+\s*USE\s+(\w+)")

    with open(def_file) as lines:
        section = None
        statement = ""
        for line in lines:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.units_per_micron = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if words[0] == "END":
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                found = placement.search(statement)
                source = re.search(r"\+\s*SOURCE\s+(\w+)", statement)
                statement = ""
                if fields[0] != "-" or not found:
                    continue
                design.components[fields[1]] = (fields[2], int(found.group(1)), int(found.group(2)), found.group(3),
                                                 source.group(1) if source else "NETLIST")

            elif section == "NETS":
                if words[0] == "-":
                    design.nets.append((words[1], []))
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                    reading_pins = True
                used = use.search(line)
                if used:
                    design.net_use[design.nets[-1][0]] = used.group(1)
                if not reading_pins:
                    continue
                design.nets[-1][1].extend(connection.findall(line.split("+")[0].split(";")[0]))
                reading_pins = "+" not in line and ";" not in line

    if design.name is None or design.units_per_micron is None or design.die is None:
        fail("no DESIGN, UNITS or DIEAREA in " + def_file)
    if not design.components:
        fail("no placed components in " + def_file)
    return design


# ============================================================================
# Unit of each cell
# ============================================================================
flow_prefixes = ("FILLER_", "TAP_", "PHY_EDGE_", "ANTENNA_", "clkbuf_", "clkload", "delaybuf_", "scan_out_buffer_")
repair_buffer = re.compile(r"^(hold|place|rebuffer|input|output|clone|split|wire)\d+$")
hierarchy = re.compile(r"^(.*?)(?<!\\)[./]")
anonymous = re.compile(r"^_\d+_$")
macro_width = 5.0


class Units:
    def __init__(self):
        self.unit_of = {}
        self.flow_cells = set()
        self.macros = {}
        self.owner = {}


def label_units(design, sizes):
    missing = sorted({master for master, *_ in design.components.values() if master not in sizes})
    if missing:
        fail("no LEF size for " + ", ".join(missing[:5]))

    units = Units()
    unknown = set()
    for name, (master, x, y, orient, source) in design.components.items():
        width, height = sizes[master]
        if width > macro_width and height > macro_width:
            units.macros[name] = master
        elif source in ("TIMING", "DIST") or name.startswith(flow_prefixes) or repair_buffer.match(name):
            units.flow_cells.add(name)
        elif hierarchy.match(name):
            units.unit_of[name] = hierarchy.match(name).group(1)
        elif anonymous.match(name):
            unknown.add(name)
        else:
            units.unit_of[name] = design.name

    # Synthesis leaves most gates without a hierarchical name, so each one takes
    # the unit of its nearest named cells through signal nets. Clock, scan and
    # high-fanout nets are left out because they cross every unit.
    skipped_pins = {"CLK", "GCLK", "SE", "SI"}
    fanout_limit = 24
    neighbours = collections.defaultdict(list)
    for name, pins in design.nets:
        cells = sorted({cell for cell, pin in pins
                        if cell != "PIN" and pin not in skipped_pins and cell not in units.macros})
        if len(cells) < 2 or len(cells) > fanout_limit or name.startswith("clknet"):
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    # Breadth-first labelling, one ring of neighbours at a time, majority vote
    labels = dict(units.unit_of)
    frontier = set(labels)
    open_cells = unknown | units.flow_cells
    while frontier:
        candidates = {other for cell in frontier for other in neighbours[cell] if other in open_cells}
        new_labels = {}
        for cell in candidates:
            votes = collections.Counter(labels[other] for other in neighbours[cell] if other in labels)
            new_labels[cell] = votes.most_common(1)[0][0]
        labels.update(new_labels)
        open_cells -= set(new_labels)
        frontier = set(new_labels)
    for name in unknown:
        units.unit_of[name] = labels.get(name, design.name)
    units.labels = labels

    # Memory wrappers join the unit that their logic talks to most
    wrappers = {hierarchy.match(name).group(1) for name in units.macros if hierarchy.match(name)}
    for wrapper in wrappers:
        votes = collections.Counter()
        for name, unit in units.unit_of.items():
            if unit == wrapper:
                others = (units.unit_of.get(other, design.name) for other in neighbours[name])
                votes.update(other for other in others if other not in wrappers and other != design.name)
        units.owner[wrapper] = votes.most_common(1)[0][0] if votes else wrapper
    for name, unit in units.unit_of.items():
        units.unit_of[name] = units.owner.get(unit, unit)
    for name, label in units.labels.items():
        units.labels[name] = units.owner.get(label, label)
    return units
