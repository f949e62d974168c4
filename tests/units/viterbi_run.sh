#!/bin/sh
# ============================================================================
# viterbi_run.sh
# Build and run the Viterbi unit test for both ACS counts
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/units/viterbi}
counts=${2:-"64 32"}
mkdir -p "$work"

python3 "$root/tests/units/viterbi_vectors.py" "$work"

status=0
for count in $counts; do
  # The package default stays as it is, so the other count gets its own copy
  # of the package with only ACS_UNITS changed.
  build="$work/acs$count"
  mkdir -p "$build"
  sed "s/parameter int ACS_UNITS *= *[0-9]*;/parameter int ACS_UNITS   = $count;/" \
    "$root/rtl/ersu_pkg.sv" > "$build/ersu_pkg.sv"
  if ! grep -q "ACS_UNITS   = $count;" "$build/ersu_pkg.sv"; then
    echo "acs $count: BENCH FAIL package copy without ACS_UNITS"
    status=1
    continue
  fi

  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 \
    -I"$root/rtl" --top-module viterbi_tb -Mdir "$build/obj" -o viterbi_tb \
    "$build/ersu_pkg.sv" "$root"/rtl/viterbi*.sv "$root/rtl/clock_gate.sv" "$root/rtl/sram_128x64.sv" \
    "$root/rtl/model/fakeram7_128x64.sv" "$root/tests/units/viterbi_tb.sv" \
    "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$build/build.log" 2>&1

  for run in "+seed=1" "+seed=2 +stall=30 +hold=10" "+seed=3 +stall=60 +hold=25"; do
    # shellcheck disable=SC2086
    "$build/obj/viterbi_tb" +vectors="$work" $run > "$build/run.log" 2>&1 || true
    result=$(grep -E "BENCH (PASS|FAIL)" "$build/run.log" | tail -1)
    cycles=$(grep "FIGURE viterbi_cycles" "$build/run.log" | cut -d' ' -f3)
    end=$(grep "FIGURE viterbi_longest_end" "$build/run.log" | cut -d' ' -f3)
    echo "acs $count $run: ${result:-BENCH FAIL no result} (cycles ${cycles:-?}, longest end ${end:-?})"
    case "$result" in
      "BENCH PASS") ;;
      *) status=1 ;;
    esac
  done
done
exit $status
