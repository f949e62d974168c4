#!/bin/sh
# ============================================================================
# front_run.sh
# Builds and runs the front-end unit testbench
# ============================================================================
# usage: front_run.sh [seed] [extra vector options]
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SEED=${1:-1}
if [ $# -gt 0 ]; then shift; fi
WORK=${FRONT_WORK:-$(cd "$(dirname "$0")/../.." && pwd)/build/units/front}
RTL=${FRONT_RTL:-$ROOT/rtl}

mkdir -p "$WORK"
python3 "$ROOT/tests/units/front_vectors.py" --seed "$SEED" --out "$WORK/vectors_$SEED" "$@"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$WORK/obj" --top-module front_tb -o front_tb \
  "$RTL/ersu_pkg.sv" "$RTL/tone_in.sv" "$RTL/chan_est.sv" "$RTL/combiner_csa.sv" "$RTL/combiner.sv" \
  "$ROOT/rtl/model/fakeram_256x128.sv" "$ROOT/tests/units/front_tb.sv" > "$WORK/build.log" 2>&1 \
  || { tail -40 "$WORK/build.log"; exit 1; }

"$WORK/obj/front_tb" +vectors="$WORK/vectors_$SEED" +seed="$SEED" | tee "$WORK/run_$SEED.log" | tail -20
grep -q "^BENCH PASS" "$WORK/run_$SEED.log"
