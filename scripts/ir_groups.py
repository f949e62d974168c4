#!/usr/bin/env python3
# ============================================================================
# ir_groups.py
# Worst static drop of each macro group and of the standard cells
# ============================================================================
# Reads the voltage files that the sign-off IR check writes
# (build/signoff/ersu_rx/ir/VDD.voltage.csv and VSS.voltage.csv) and prints
# the worst drop of each SRAM instance and of all standard cells together, in
# mV and in % of the 0.7 V supply, and the mean drop over every terminal. It fails on a missing file, a missing
# column, a line it cannot read, or a file without any SRAM terminal.
import argparse
import csv
import pathlib
import sys

SUPPLY_V = 0.7
NETS = {"VDD": lambda volts: SUPPLY_V - volts, "VSS": lambda volts: volts}
SRAM_SUFFIX = ".u_sram"
COLUMNS = ("Instance", "Voltage")


def group_drops(path, drop_of):
    worst = {}
    total = 0.0
    count = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise ValueError(f"{path}: columns {COLUMNS} not found in {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: unreadable voltage {row.get('Voltage')!r}")
            instance = row["Instance"] or ""
            group = instance.split(SRAM_SUFFIX)[0] if SRAM_SUFFIX in instance else "standard cells"
            worst[group] = max(worst.get(group, 0.0), drop_of(volts))
            total += drop_of(volts)
            count += 1
    if len(worst) < 2:
        raise ValueError(f"{path}: no SRAM terminal found")
    return worst, total / count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", type=pathlib.Path, nargs="?",
                        default=pathlib.Path("build/signoff/ersu_rx/ir"))
    args = parser.parse_args()
    try:
        results = {net: group_drops(args.ir_folder / f"{net}.voltage.csv", drop_of)
                   for net, drop_of in NETS.items()}
    except (OSError, ValueError) as error:
        print(f"ir_groups: FAIL {error}")
        return 1
    tables = {net: result[0] for net, result in results.items()}
    groups = sorted(set().union(*tables.values()))
    print(f"{'group':16s} {'VDD mV':>8s} {'VDD %':>6s} {'VSS mV':>8s} {'VSS %':>6s}")
    for group in groups:
        cells = []
        for net in NETS:
            drop = tables[net].get(group)
            cells += ["-", "-"] if drop is None else [f"{drop * 1000:.2f}", f"{drop / SUPPLY_V * 100:.2f}"]
        print(f"{group:16s} {cells[0]:>8s} {cells[1]:>6s} {cells[2]:>8s} {cells[3]:>6s}")
    means = [results[net][1] for net in NETS]
    print(f"{'mean, all':16s} {means[0] * 1000:>8.2f} {means[0] / SUPPLY_V * 100:>6.2f} "
          f"{means[1] * 1000:>8.2f} {means[1] / SUPPLY_V * 100:>6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
