#!/bin/sh
# ============================================================================
# viterbi_run.sh
# Build and run the Viterbi unit test
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/units/viterbi}
mkdir -p "$work"

python3 "$root/tests/units/viterbi_vectors.py" "$work"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  -I"$root/rtl" --top-module viterbi_tb -Mdir "$work/obj" -o viterbi_tb \
  "$root/rtl/ersu_pkg.sv" "$root"/rtl/viterbi*.sv "$root/rtl/sram_128x64.sv" \
  "$root/rtl/model/fakeram7_128x64.sv" "$root/tests/units/viterbi_tb.sv" > "$work/build.log" 2>&1

status=0
for run in "+seed=1" "+seed=2 +stall=30 +hold=10" "+seed=3 +stall=60 +hold=25"; do
  # shellcheck disable=SC2086
  "$work/obj/viterbi_tb" +vectors="$work" $run > "$work/run.log" 2>&1 || true
  result=$(grep -E "BENCH (PASS|FAIL)" "$work/run.log" | tail -1)
  echo "$run: ${result:-BENCH FAIL no result}"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
