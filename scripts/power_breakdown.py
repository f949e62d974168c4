#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power by kind, group, unit and clock gate
# ============================================================================
"""Groups the sign-off power run's instance table.

Reads the instance table and activity of one `signoff run --only power` (or a
whole run), and the final DEF for clock nets and unit labels. The figures are
the command's own; this script only adds them up.
"""
import argparse
import collections
import json
import os
import re
import sys
import tomllib

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import def_units

parser = argparse.ArgumentParser()
parser.add_argument("signoff_folder", help="the run's --out folder (holds report.json, power/, activity/)")
parser.add_argument("def_file", help="the final DEF of the same database")
parser.add_argument("--clock", default="clk_core")
parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff",
                                                     "ersu_rx.limits.toml"))
arguments = parser.parse_args()


def fail(message):
    sys.exit("power_breakdown: " + message)


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Inputs
# ============================================================================
report_file = os.path.join(arguments.signoff_folder, "report.json")
table_file = os.path.join(arguments.signoff_folder, "power", "instances.tsv")
activity_file = os.path.join(arguments.signoff_folder, "activity", "activity.tcl")
for path in (report_file, table_file, activity_file, arguments.def_file):
    if not os.path.isfile(path):
        fail("missing " + path)

with open(report_file) as handle:
    figures = json.load(handle).get("figures", {})
for key in ("power_mw", "workload_ns"):
    if key not in figures:
        fail("report.json has no figure " + key + " (did the power check run?)")

power = {}
with open(table_file) as handle:
    header = handle.readline().split()
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("unexpected header in " + table_file)
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail("%s line %d: %d fields" % (table_file, number, len(fields)))
        power[plain(fields[0])] = (fields[1], *(float(value) * 1e3 for value in fields[2:5]))
if not power:
    fail("empty instance table")

activity = {}
setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(activity_file) as handle:
    for line in handle:
        if not line.startswith("set "):
            continue
        found = setting.match(line.rstrip("\n"))
        if not found:
            fail("unparsed activity line: " + line.strip()[:120])
        activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
if arguments.clock not in activity:
    fail("no activity for the clock port " + arguments.clock)
clock_toggles = activity[arguments.clock][0]

design = def_units.read_def(arguments.def_file)
units = def_units.label_units(design, def_units.lef_sizes())
components = {plain(name): value for name, value in design.components.items()}
missing = sorted(set(power) - set(components))
if missing:
    fail("%d instances of the power table are not in the DEF, first %s" % (len(missing), missing[0]))

# ============================================================================
# Clock network
# ============================================================================
driver = {}
loads = collections.defaultdict(list)
for net, pins in design.nets:
    for cell, pin in pins:
        if cell == "PIN":
            continue
        master = design.components.get(cell, ("",))[0]
        if pin in ("Y", "GCLK") or (master.startswith("fakeram") and pin.startswith("rd_out")):
            driver[net] = plain(cell)
        else:
            loads[net].append((plain(cell), pin))

clock_nets = {net for net, use in design.net_use.items() if use == "CLOCK"}
tree_buffers = {driver[net] for net in clock_nets if net in driver
                and not components[driver[net]][0].startswith("ICG")}


def is_register(master):
    return re.match(r"^(S?DFF|SDFH|DFFH|DFFL|DHL|DLL|ASYNC)", master) is not None


def is_gate(master):
    return master.startswith("ICG")


def is_sram(master):
    return master.startswith("fakeram")


hold_name = re.compile(r"^hold\d+$")
fill_master = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def group_of(name, master):
    if is_sram(master):
        return "SRAMs (kit Liberty)"
    if is_gate(master):
        return "clock gates"
    if name in tree_buffers:
        return "clock tree buffers"
    if is_register(master):
        return "registers"
    if hold_name.match(name):
        return "hold buffers"
    if fill_master.match(master):
        return "fill and taps"
    return "combinational"


# ============================================================================
# Registers' clock pins
# ============================================================================
# Liberty charges a flop's internal energy by state, so the clock pin's share
# is not in the table. A least-squares fit of each register's internal power
# to its clock and output toggle rates gives the energy of one clock edge.
register_rows = []
for name, (master, internal, switching, leakage) in power.items():
    if not is_register(master):
        continue
    clock_pin = activity.get(name + ".CLK")
    output_pin = activity.get(name + ".QN") or activity.get(name + ".Q")
    if clock_pin is None or output_pin is None:
        continue
    register_rows.append((clock_pin[0], output_pin[0], internal))
if len(register_rows) < 100:
    fail("only %d registers with clock and output activity" % len(register_rows))
rates = numpy.array([[row[0], row[1]] for row in register_rows])
internal = numpy.array([row[2] for row in register_rows])
(clock_energy, output_energy), *_ = numpy.linalg.lstsq(rates, internal, rcond=None)
fitted = rates @ numpy.array([clock_energy, output_energy])
fit_error = numpy.sqrt(numpy.mean((fitted - internal) ** 2)) / numpy.mean(internal)
register_clock_pins = clock_energy * rates[:, 0].sum()

# ============================================================================
# Groups and kinds
# ============================================================================
groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
unit_logic = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
label_of = {plain(name): label for name, label in units.labels.items()}
for name, (master, internal_mw, switching_mw, leakage_mw) in power.items():
    group = group_of(name, master)
    row = groups[group]
    row[0] += 1
    row[1] += internal_mw
    row[2] += switching_mw
    row[3] += leakage_mw
    if group == "combinational":
        unit = label_of.get(name, design.name)
        unit_row = unit_logic[unit]
        unit_row[0] += 1
        unit_row[1] += internal_mw
        unit_row[2] += switching_mw
        unit_row[3] += leakage_mw

cells_total = sum(row[1] + row[2] + row[3] for row in groups.values())
specified_sram = figures["power_mw"] - cells_total

# The rest of power_mw must be the specification's SRAM power, else the
# table is not the whole design
with open(arguments.limits, "rb") as handle:
    macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
expected_sram = sum(macro_mw.get(value[0], 0.0) for value in power.values())
if not macro_mw or abs(specified_sram - expected_sram) > 0.01:
    fail("power_mw %.3f less the table's %.3f leaves %.3f mW, but the SRAMs' specified power is %.3f mW" % (
        figures["power_mw"], cells_total, specified_sram, expected_sram))


def line(label, count, internal_mw, switching_mw, leakage_mw, share_of):
    total = internal_mw + switching_mw + leakage_mw
    count_text = "{:,}".format(count) if count != "" else ""
    print("%-34s %8s %9.3f %9.3f %9.3f %9.3f %6.1f" % (label, count_text, internal_mw, switching_mw, leakage_mw,
                                                      total, 100.0 * total / share_of))


rule = "-" * 92
print("Power breakdown of %s" % arguments.signoff_folder)
print("Workload %.1f ns, clock %s toggling %.4g per s, power_mw %.3f" % (
    figures["workload_ns"], arguments.clock, clock_toggles, figures["power_mw"]))
print()
print("%-34s %8s %9s %9s %9s %9s %6s" % ("Group", "Cells", "Internal", "Switching", "Leakage", "Total", "%"))
print(rule)
order = ["clock tree buffers", "clock gates", "registers", "combinational", "hold buffers", "fill and taps",
         "SRAMs (kit Liberty)"]
for group in order + sorted(set(groups) - set(order)):
    if group in groups:
        line(group, *groups[group], figures["power_mw"])
line("SRAMs (specification, added)", "", 0.0, specified_sram, 0.0, figures["power_mw"])
print(rule)
kinds = [sum(row[index] for row in groups.values()) for index in (1, 2, 3)]
line("total", sum(row[0] for row in groups.values()), kinds[0], kinds[1] + specified_sram, kinds[2],
     figures["power_mw"])
print()
print("The specification's SRAM power is added by the command to each macro instance; it is")
print("listed as switching only so that the columns add up.")
print()

clock_network = groups["clock tree buffers"][1:] + groups["clock gates"][1:]
print("Clock network: tree buffers and gates %.3f mW, registers' clock pins %.3f mW (fit), together %.3f mW" % (
    sum(clock_network), register_clock_pins, sum(clock_network) + register_clock_pins))
print("Register clock-pin fit: %.4g pJ per clock transition, %.4g pJ per output transition, "
      "rms error %.1f%% of the mean, %d registers" % (clock_energy * 1e9, output_energy * 1e9, 100 * fit_error,
                                                     len(register_rows)))
print()

# ============================================================================
# Combinational logic by unit
# ============================================================================
print("%-34s %8s %9s %9s %9s %9s %6s" % ("Combinational logic by unit", "Cells", "Internal", "Switching", "Leakage",
                                         "Total", "%"))
print(rule)
for unit, row in sorted(unit_logic.items(), key=lambda item: -sum(item[1][1:])):
    line(unit, *row, figures["power_mw"])
print()

# ============================================================================
# SRAMs
# ============================================================================
print("%-34s %9s %9s %9s" % ("SRAM instance (kit Liberty)", "Total", "ce high", "we high"))
print(rule)
for name, (master, internal_mw, switching_mw, leakage_mw) in sorted(power.items()):
    if not is_sram(master):
        continue
    enable = activity.get(name + ".ce_in")
    write = activity.get(name + ".we_in")
    if enable is None or write is None:
        fail("no ce_in or we_in activity for " + name)
    print("%-34s %9.3f %8.1f%% %8.1f%%" % (name, internal_mw + switching_mw + leakage_mw, 100 * enable[1],
                                            100 * write[1]))
print()

# ============================================================================
# Clock gates
# ============================================================================
# Each gate's share of enabled cycles is its output's toggle rate over its
# input's, so a gate of the ring clock counts ring cycles. The registers behind it are found through the tree's buffers.
def sinks_below(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in loads.get(current, []):
            master = components[cell][0]
            if cell in tree_buffers:
                output = [other for other, name in output_net.get(cell, [])]
                pending.extend(output)
            elif pin == "CLK" and not is_gate(master):
                found.append(cell)
            elif pin == "clk":
                found.append(cell)
    return found


output_net = collections.defaultdict(list)
for net, cell in driver.items():
    output_net[cell].append((net, cell))

gclk_net = {}
for net, cell in driver.items():
    if is_gate(components[cell][0]):
        gclk_net[cell] = net


def common_name(names):
    prefix = os.path.commonprefix(sorted(names))
    prefix = prefix[:max(prefix.rfind("."), prefix.rfind("["), 0)]
    return prefix or "(mixed)"


rows = []
gated = set()
for gate, net in gclk_net.items():
    sinks = sinks_below(net)
    registers = [cell for cell in sinks if is_register(components[cell][0])]
    gated.update(registers)
    toggles = activity.get(gate + ".GCLK")
    source = activity.get(gate + ".CLK")
    if toggles is None or source is None or source[0] == 0:
        fail("no clock activity at " + gate)
    share = toggles[0] / source[0]
    register_mw = sum(sum(power[cell][1:]) for cell in registers if cell in power)
    rows.append((share, gate, len(registers), register_mw, common_name(registers),
                 [cell for cell in sinks if is_sram(components[cell][0])]))

registers_all = [name for name, value in power.items() if is_register(value[0])]
ungated = [name for name in registers_all if name not in gated]
ungated_core = [name for name in ungated if activity.get(name + ".CLK", (0,))[0] >= 0.99 * clock_toggles]
print("Clock gates: %d, registers behind them %d, registers on the free clock %d (%d at the full %s rate)" % (
    len(rows), len(gated), len(ungated), len(ungated_core), arguments.clock))
print("Registers on the free %s clock draw %.3f mW" % (
    arguments.clock, sum(sum(power[name][1:]) for name in ungated_core)))
print()
print("%-10s %8s %10s %10s  %s" % ("Gate", "Enabled", "Registers", "Reg. mW", "Registers behind"))
print(rule)
for share, gate, count, register_mw, prefix, srams in sorted(rows, key=lambda row: -row[3]):
    print("%-10s %7.1f%% %10d %10.3f  %s%s" % (gate, 100 * share, count, register_mw, prefix,
                                            (" and " + ", ".join(srams)) if srams else ""))

weighted = sum(row[0] * row[2] for row in rows) / max(1, sum(row[2] for row in rows))
print()
print("Mean enabled share over gated registers %.1f%%" % (100 * weighted))
