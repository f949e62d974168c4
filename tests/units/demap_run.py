#!/usr/bin/env python3
# ============================================================================
# demap_run.py
# Builds and runs the demapper and deinterleaver unit tests
# ============================================================================
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BUILD = os.environ.get("DEMAP_BUILD", os.path.join(ROOT, "build", "units", "demap"))

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
GATE_MODEL = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
BENCHES = {
    "demap_tb": ["rtl/dcm_demap.sv", "rtl/sram_128x64.sv", "rtl/model/fakeram7_128x64.sv"],
    "demap_deint_tb": ["rtl/deinterleaver.sv", "rtl/depuncture.sv", "rtl/sram_64x28.sv",
                       "rtl/model/fakeram7_64x28.sv"],
}
RUNS = ["+stall=0", "+stall=30"]


def main():
    vectors = os.path.join(BUILD, "vectors")
    subprocess.run([sys.executable, os.path.join(ROOT, "tests/units/demap_vectors.py"), vectors, "1"], check=True)
    failed = False
    for bench, sources in BENCHES.items():
        objects = os.path.join(BUILD, bench)
        files = [os.path.join(ROOT, f) for f in ["rtl/ersu_pkg.sv", "rtl/clock_gate.sv"] + sources
                 + ["tests/units/%s.sv" % bench]] + [GATE_MODEL]
        subprocess.run(["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "-j", "2", "--top-module", bench, "-I" + vectors, "--Mdir", objects, "-o", bench] + files,
                       check=True, stdout=subprocess.DEVNULL)
        for plusarg in RUNS:
            result = subprocess.run([os.path.join(objects, bench), "+vectors=" + vectors, plusarg],
                                    capture_output=True, text=True, timeout=60)
            lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
            passed = result.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in result.stdout
            passed = passed and "%Error" not in result.stdout + result.stderr
            print("%-16s %-10s %s" % (bench, plusarg, "pass" if passed else "FAIL"))
            for line in lines[-12:]:
                if line != "BENCH PASS":
                    print("    " + line)
            if not passed:
                print(result.stderr[-2000:])
            failed |= not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
