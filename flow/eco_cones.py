#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Fan-in cones of changed registers, as an ECO patch
# ============================================================================
"""Read the synthesized netlist of the patched RTL, take the combinational
fan-in cone of each changed register's data input back to registers, macros
and ports, and write it as Tcl lists for the ECO session.

Registers keep their names through synthesis and layout, so a cone's leaves
are found in the routed database by instance and pin. Its gates and nets get
new names with the given prefix, because synthesis numbers them afresh."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Leaves of a cone: sequential cells, clock gates and macros
LEAF_MASTERS = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram")


def read_directions(liberty_files):
    """Output pins of every cell of the Liberty files."""
    outputs = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Cells, connections and aliases of a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    bit = rf"{name}(?:\s*\[\d+\])?"
    cells = {}
    for match in re.finditer(rf"^\s*(\w+)\s+({name})\s*\((.*?)\);", text, re.M | re.S):
        master, inst, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({bit}|\d+'[bh][01xz]+)?\s*\)", body):
            pins[pin] = clean(net) if net else None
        cells[clean(inst)] = (master, pins)
    aliases = {}
    for left, right in re.findall(rf"^\s*assign\s+({bit})\s*=\s*({bit}|\d+'[bh][01xz]+)\s*;", text, re.M):
        aliases[clean(left)] = clean(right)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
        high, low, port = declaration
        port = clean(port)
        if high:
            for index in range(int(low), int(high) + 1):
                inputs.add(f"{port}[{index}]")
        else:
            inputs.add(port)
    return cells, aliases, inputs


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def database_name(name):
    """The database escapes brackets in instance names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="regular expressions that match the changed registers' instance names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the new gates and nets, such as eco2_")
    args = parser.parse_args()

    outputs = read_directions(args.liberty)
    cells, aliases, inputs = read_netlist(args.netlist)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    for inst, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"eco_cones: no Liberty cell {master} for {inst}")
        for pin, net in pins.items():
            if pin in outputs[master] and net is not None:
                drivers[resolve(net)] = (inst, pin)

    registers = sorted(inst for inst, (master, _) in cells.items()
                       if master.startswith(LEAF_MASTERS[:2])
                       and any(re.fullmatch(pattern, inst) for pattern in args.registers))
    if not registers:
        sys.exit("eco_cones: no register matches " + " ".join(args.registers))
    for pattern in args.registers:
        if not any(re.fullmatch(pattern, inst) for inst in registers):
            sys.exit(f"eco_cones: {pattern} matches no register")

    # Cone walk
    cone = []
    net_ids = {}
    leaves = {}
    pending = []
    for register in registers:
        pending.append(resolve(cells[register][1]["D"]))
    while pending:
        net = pending.pop()
        if net in net_ids:
            continue
        net_ids[net] = f"{args.prefix}net{len(net_ids)}"
        if re.fullmatch(r"\d+'[bh][01]+", net):
            sys.exit(f"eco_cones: constant {net} in a cone; synthesis should have tied it")
        if net not in drivers:
            if net in inputs:
                leaves[net] = ("port", net, "")
                continue
            sys.exit(f"eco_cones: net {net} has no driver")
        inst, pin = drivers[net]
        master, pins = cells[inst]
        if master.startswith(LEAF_MASTERS):
            leaves[net] = ("pin", inst, pin)
            continue
        cone.append(inst)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master] and input_net is not None:
                pending.append(resolve(input_net))

    # Tcl lists
    names = {inst: f"{args.prefix}{index}" for index, inst in enumerate(sorted(cone))}
    lines = [
        "# Generated by flow/eco_cones.py from the patched RTL's netlist; do not edit",
        f"# {len(registers)} registers, {len(cone)} cone cells, {len(leaves)} leaves",
        "set eco_cells {",
    ]
    for inst in sorted(cone):
        lines.append(f"  {{{names[inst]} {cells[inst][0]}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for inst in sorted(cone):
        master, pins = cells[inst]
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            lines.append(f"  {{{names[inst]} {pin} {net_ids[resolve(net)]}}}"
                         if resolve(net) in net_ids else f"  {{{names[inst]} {pin} {{}}}}")
    lines.append("}")
    lines.append("set eco_leaves {")
    for net, (kind, where, pin) in sorted(leaves.items(), key=lambda item: net_ids[item[0]]):
        target = database_name(where) if kind == "pin" else where
        lines.append(f"  {{{net_ids[net]} {kind} {tcl_word(target)} {pin or '{}'}}}")
    lines.append("}")
    lines.append("set eco_ends {")
    for register in registers:
        net = resolve(cells[register][1]["D"])
        lines.append(f"  {{{tcl_word(database_name(register))} D {net_ids[net]}}}")
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    # Cells by master, for the run record
    masters = {}
    for inst in cone:
        masters[cells[inst][0]] = masters.get(cells[inst][0], 0) + 1
    print(f"eco_cones: {len(registers)} registers, {len(cone)} cone cells, {len(leaves)} leaves")
    for master, count in sorted(masters.items()):
        print(f"eco_cones:   {master:28s} {count:4d}")


if __name__ == "__main__":
    main()
