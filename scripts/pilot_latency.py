#!/usr/bin/env python3
# ============================================================================
# pilot_latency.py
# Pilot loop latency of the RTL against its limit
# ============================================================================
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
sys.path.insert(0, str(SCRIPTS))
from scan_shift import GATE_MODEL  # noqa: E402
WORK = ROOT / "build" / "checks" / "pilot_latency"
LIMIT = 22
BUDGET = 20
THREADS = 2
BUILD_SECONDS = 90
RUN_SECONDS = 20

# Symbol numbers within a packet that carry pilots: HE-SIG-A 3 to 6, data from 8
SIGA_SYMBOLS = range(3, 7)
FIRST_DATA_SYMBOL = 8


class CannotRun(Exception):
    pass


def run(command, seconds, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=seconds)
    except FileNotFoundError as error:
        raise CannotRun(f"{command[0]} not found: {error}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {seconds} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    return result.stdout


def pilot_symbols(tones):
    count = 0
    symbol = 0
    lines = [line.strip() for line in tones.read_text().splitlines() if line.strip() and not line.startswith("//")]
    for line in lines:
        word = int(line, 16)
        if word == (1 << 108) - 1:
            break
        if word >> 104 & 1:
            symbol = 0
        if word >> 106 & 1:
            if symbol in SIGA_SYMBOLS or symbol >= FIRST_DATA_SYMBOL:
                count += 1
            symbol += 1
    return count


def measure(rtl_root, work, limit, tones):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [rtl_root / name for name in design["files"]]
    sources += sorted((rtl_root / "rtl" / "model").glob("*.sv"))
    sources += [SCRIPTS / "case_player.sv", SCRIPTS / "pilot_latency_tb.sv"]
    sources.append(GATE_MODEL)
    for source in sources + [tones]:
        if not source.is_file():
            raise CannotRun(f"missing {source}")
    expected = pilot_symbols(tones)
    if expected == 0:
        raise CannotRun(f"no pilot symbols in {tones}")

    # Assertions stay off, so that the measurement and not the RTL's own check reports a late update
    work.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(work / "obj", ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "pilot_latency_tb", "-Mdir", str(work / "obj"), "-o", "sim"] + [str(s) for s in sources],
        BUILD_SECONDS, work / "build.log")
    output = run([str(work / "obj" / "sim"), f"+tones={tones}"], RUN_SECONDS, work / "sim.log")

    figure = re.search(r"^pilot_loop_latency_cycles (\d+)$", output, re.M)
    summary = re.search(r"^CHECK measurements (\d+) best (\d+) worst (\d+) errors (\d+)$", output, re.M)
    taken = re.search(r"^CHECK tones_taken (\d+) of (\d+)$", output, re.M)
    if not (figure and summary and taken):
        raise CannotRun(f"no result in {work / 'sim.log'}")
    failures = [line for line in output.splitlines() if line.startswith("CHECK FAIL") or line.startswith("CHECK ERROR")]
    measured = int(summary.group(1))
    worst = int(figure.group(1))
    if taken.group(1) != taken.group(2):
        failures.append(f"only {taken.group(1)} of {taken.group(2)} tones were taken")
    if measured != expected:
        failures.append(f"{measured} updates measured for {expected} symbols with pilots")
    if worst > limit:
        failures.append(f"latency {worst} cycles exceeds the limit of {limit}")

    print(f"pilot_loop_latency_cycles {worst}")
    print(f"symbols measured {measured}, best {summary.group(2)}, worst {worst}, limit {limit}")
    return failures


# Delays phase_update, phase_theta and phase_slope by one held register stage
def plant_extra_stage(path):
    text = path.read_text()
    head, body = text.split("\n);\n", 1)
    names = ["phase_theta", "phase_slope", "phase_update"]
    for name in names:
        body = re.sub(rf"\b{name}\b", f"early_{name.split('_')[1]}", body)
    stage = """
  logic [15:0] early_theta;
  logic [23:0] early_slope;
  logic        early_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_theta <= '0;
      phase_slope <= '0;
      phase_update <= 1'b0;
    end else if (!hold) begin
      phase_theta <= early_theta;
      phase_slope <= early_slope;
      phase_update <= early_update;
    end
  end
"""
    if "early_update" not in body:
        raise CannotRun(f"phase_update not found in {path}")
    path.write_text(head + "\n);\n" + stage + body)


def selftest(tones):
    copy = WORK.parent / "pilot_latency_selftest"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    plant_extra_stage(copy / "rtl" / "pilot_track.sv")
    print(f"selftest: one extra update stage in {copy / 'rtl' / 'pilot_track.sv'}, limit {BUDGET}")
    failures = measure(copy, copy, BUDGET, tones)
    if not failures:
        print("SELFTEST FAIL the check passed a pilot_track with an extra update stage")
        return 1
    for failure in failures:
        print(f"expected failure: {failure}")
    print("SELFTEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--case", default="pilots")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    tones = ROOT / "tests" / "cases" / f"{args.case}.tones.hex"

    try:
        if args.selftest:
            return selftest(tones)
        failures = measure(ROOT, WORK, args.limit, tones)
    except CannotRun as error:
        print(f"PILOT LATENCY ERROR {error}")
        return 2
    for failure in failures:
        print(f"FAIL {failure}")
    print("PILOT LATENCY FAIL" if failures else "PILOT LATENCY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
