#!/usr/bin/env python3
# ============================================================================
# fourstate_sim.py
# Four-state simulation of known control outputs after reset
# ============================================================================
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
sys.path.insert(0, str(SCRIPTS))
from scan_shift import GATE_MODEL  # noqa: E402
WORK = ROOT / "build" / "checks" / "fourstate"
COMPILE_SECONDS = 60
RUN_SECONDS = 100

# Fault for the selftest: the skid head valid flag of out_stream loses its reset
FAULT_FILE = "rtl/out_stream.sv"
FAULT_LINE = "      head_valid  <= 1'b0;\n"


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


def simulate(rtl_root, work, cycles, tones):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [rtl_root / name for name in design["files"]]
    sources += sorted((rtl_root / "rtl" / "model").glob("*.sv"))
    sources += [SCRIPTS / "case_player.sv", SCRIPTS / "fourstate_tb.sv"]
    sources.append(GATE_MODEL)
    for source in sources + [tones]:
        if not source.is_file():
            raise CannotRun(f"missing {source}")

    # Concurrent assertions are left out because Icarus does not support them
    work.mkdir(parents=True, exist_ok=True)
    image = work / "fourstate.vvp"
    image.unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-gsupported-assertions", "-s", "fourstate_tb", "-o", str(image)]
        + [str(s) for s in sources], COMPILE_SECONDS, work / "compile.log")
    output = run(["vvp", "-n", str(image), f"+tones={tones}", f"+cycles={cycles}"], RUN_SECONDS, work / "sim.log")

    lines = output.splitlines()
    assertions = [line for line in lines if line.startswith("ERROR:")]
    for line in [line for line in lines if line.startswith("CHECK")] + assertions[:10]:
        print(line)
    if not any(line.startswith("CHECK PASS") or line.startswith("CHECK FAIL") for line in lines):
        raise CannotRun(f"no result in {work / 'sim.log'}")
    if any(line.startswith("CHECK ERROR") for line in lines):
        raise CannotRun(f"the harness could not start, see {work / 'sim.log'}")
    return [line for line in lines if line.startswith("CHECK FAIL")] + assertions


def selftest(rtl_root, cycles, tones):
    copy = WORK.parent / "fourstate_selftest"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl_root / "rtl", copy / "rtl")
    faulty = copy / FAULT_FILE
    text = faulty.read_text()
    if text.count(FAULT_LINE) != 1:
        raise CannotRun(f"the reset of head_valid was not found once in {faulty}")
    faulty.write_text(text.replace(FAULT_LINE, ""))
    print(f"selftest: reset of head_valid removed in {faulty}")
    failures = simulate(copy, copy, cycles, tones)
    if not any("mac_tvalid" in line for line in failures):
        print("SELFTEST FAIL the check did not report mac_tvalid unknown")
        return 1
    print("SELFTEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--case", default="short")
    parser.add_argument("--rtl-root", type=pathlib.Path, default=ROOT,
                        help="folder holding rtl/ in place of the checkout")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    tones = ROOT / "tests" / "cases" / f"{args.case}.tones.hex"
    rtl_root = args.rtl_root.resolve()

    try:
        if args.selftest:
            return selftest(rtl_root, args.cycles, tones)
        failures = simulate(rtl_root, WORK, args.cycles, tones)
    except CannotRun as error:
        print(f"FOURSTATE ERROR {error}")
        return 2
    print("FOURSTATE FAIL" if failures else "FOURSTATE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
