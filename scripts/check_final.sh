#!/bin/bash
# ============================================================================
# check_final.sh
# The project's own checks on the final database
# ============================================================================
set -u -o pipefail

usage() {
  echo "usage: scripts/check_final.sh RESULTS_DIR REPORT_DIR [PARASITICS_DIR]"
  echo "       scripts/check_final.sh --selftest RESULTS_DIR"
  exit 2
}

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
OPENROAD="openroad -no_splash -threads 1 -exit"
cd "$ROOT"

# The level's settings, flow/config.mk and the level's own file, give the
# outline and the utilization target
read -r -a SETTINGS <<<"${ERSU_SETTINGS:-}"
if [[ ${#SETTINGS[@]} == 0 ]]; then
  echo "check_final: ERSU_SETTINGS must name the level's settings files"
  exit 2
fi

# ============================================================================
# Liberty of the two corners
# ============================================================================
# The flow's own corner lists: the platform's WC or BC NLDM files of every
# flavor, and the SRAM views
corner_libraries() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$ROOT/flow/config.mk" \
    ERSU_DESIGN="$ROOT/design.json" WORK_HOME="$1/orfs" \
    print-SLOW_LIB_FILES print-FAST_LIB_FILES 2>/dev/null >"$1/libraries.txt"
  SLOW_LIBS=$(sed -n 's/^SLOW_LIB_FILES: *//p' "$1/libraries.txt")
  FAST_LIBS=$(sed -n 's/^FAST_LIB_FILES: *//p' "$1/libraries.txt")
  if [[ -z $SLOW_LIBS || -z $FAST_LIBS ]]; then
    echo "check_final: the flow gave no corner libraries"
    return 1
  fi
}

# ============================================================================
# Checks
# ============================================================================
# run_checks RESULTS REPORTS [PARASITICS]: every check, each with a log in
# REPORTS and a line in REPORTS/summary.txt. PARASITICS is a folder with the
# SS.spef and FF.spef of the database, such as the sign-off run's, which the
# timing sessions then read in place of their own extraction.
run_checks() {
  local results=$1 reports=$2 parasitics=${3:-}
  local slow_spef="" fast_spef=""
  if [[ -n $parasitics ]]; then
    slow_spef=$parasitics/SS.spef
    fast_spef=$parasitics/FF.spef
  fi
  local floorplan=$results/2_1_floorplan.odb final=$results/6_final.odb
  mkdir -p "$reports"
  : >"$reports/summary.txt"

  $OPENROAD -python scripts/check_slvt.py "$final" >"$reports/slvt.log" 2>&1
  verdict slvt $? "$reports" "check_slvt: PASS"

  $OPENROAD -python scripts/check_utilization.py "$floorplan" "$final" "${SETTINGS[@]}" >"$reports/utilization.log" 2>&1
  verdict utilization $? "$reports" "check_utilization: PASS"

  $OPENROAD -python scripts/check_floorplan.py "$floorplan" "$final" "${SETTINGS[@]}" >"$reports/floorplan.log" 2>&1
  verdict floorplan $? "$reports" "check_floorplan: PASS"

  # One corner a session, three sessions at once
  timing "$final" slow "$SLOW_LIBS" scripts/report_net_slack.tcl "$reports/net_slack_slow" "$slow_spef" &
  timing "$final" fast "$FAST_LIBS" scripts/report_net_slack.tcl "$reports/net_slack_fast" "$fast_spef" &
  timing "$final" slow "$SLOW_LIBS" scripts/check_clock_latency.tcl "$reports/clock_latency" "$slow_spef" &
  wait
  verdict net_slack_slow "$(cat "$reports/net_slack_slow.rc")" "$reports" "groups with negative slack"
  verdict net_slack_fast "$(cat "$reports/net_slack_fast.rc")" "$reports" "groups with negative slack"
  verdict clock_latency "$(cat "$reports/clock_latency.rc")" "$reports" "check_clock_latency: PASS"

  # Port slack for the integration notes
  timing "$final" slow "$SLOW_LIBS" scripts/report_port_slack.tcl "$reports/port_slack_slow" "$slow_spef" &
  timing "$final" fast "$FAST_LIBS" scripts/report_port_slack.tcl "$reports/port_slack_fast" "$fast_spef" &
  wait
  verdict port_slack_slow "$(cat "$reports/port_slack_slow.rc")" "$reports" "port groups timed"
  verdict port_slack_fast "$(cat "$reports/port_slack_fast.rc")" "$reports" "port groups timed"

  ! grep -q FAIL "$reports/summary.txt"
}

# timing ODB CORNER LIBS SCRIPT STEM [SPEF]: one openroad session, with its
# log, exit code and extracted parasitics beside STEM, or reading SPEF
timing() {
  ERSU_ODB=$1 ERSU_CORNER=$2 ERSU_LIBS=$3 ERSU_SPEF=$5.spef ERSU_PARASITICS=${6:-} $OPENROAD "$4" >"$5.log" 2>&1
  echo $? >"$5.rc"
  rm -f "$5.spef"
}

# verdict NAME CODE REPORTS LINE: a check passes on exit code 0 with its
# closing line in the log, so that a session cut short is no pass
verdict() {
  local name=$1 code=$2 reports=$3 line=$4
  if [[ $code == 0 ]] && grep -q "$line" "$reports/$name.log"; then
    echo "check_final: PASS $name" | tee -a "$reports/summary.txt"
  else
    echo "check_final: FAIL $name (exit $code, see $reports/$name.log)" | tee -a "$reports/summary.txt"
    tail -n 5 "$reports/$name.log" | sed 's/^/    /'
  fi
}

# ============================================================================
# Self-test
# ============================================================================
# expect_failure NAME LOG PATTERN COMMAND...: the command must fail, and for
# the reason given
expect_failure() {
  local name=$1 log=$2 pattern=$3
  shift 3
  "$@" >"$log" 2>&1
  local code=$?
  if [[ $code != 0 ]] && grep -Eq "$pattern" "$log"; then
    echo "check_final: selftest $name failed as it must"
    return 0
  fi
  echo "check_final: selftest $name was not caught (exit $code, see $log)"
  SELFTEST_FAILED=1
}

selftest() {
  local results=$1 scratch
  scratch=$(mktemp -d "${TMPDIR:-/tmp}/ersu_check_final.XXXXXX")
  SELFTEST_FAILED=0
  corner_libraries "$scratch" || exit 1

  # Missing databases: every check must fail
  mkdir -p "$scratch/empty"
  run_checks "$scratch/empty" "$scratch/empty_reports" >"$scratch/empty.log" 2>&1
  local passed
  passed=$(grep -c "check_final: PASS" "$scratch/empty_reports/summary.txt")
  if [[ $passed == 0 ]]; then
    echo "check_final: selftest missing databases failed every check, as it must"
  else
    echo "check_final: selftest missing databases passed $passed checks"
    SELFTEST_FAILED=1
  fi

  # One fault a copy
  local bad=$scratch/bad
  mkdir -p "$bad"
  $OPENROAD -python scripts/bad_copy.py slvt "$results/6_final.odb" "$bad/slvt.odb" >"$bad/slvt_copy.log" 2>&1
  expect_failure slvt "$bad/slvt.log" "FAIL SLVT is" \
    $OPENROAD -python scripts/check_slvt.py "$bad/slvt.odb"

  $OPENROAD -python scripts/bad_copy.py core "$results/2_1_floorplan.odb" "$bad/core.odb" >"$bad/core_copy.log" 2>&1
  expect_failure utilization "$bad/utilization.log" "FAIL .* at the floorplan" \
    $OPENROAD -python scripts/check_utilization.py "$bad/core.odb" "$results/6_final.odb" "${SETTINGS[@]}"

  $OPENROAD -python scripts/bad_copy.py orientation "$results/6_final.odb" "$bad/orientation.odb" >"$bad/orientation_copy.log" 2>&1
  expect_failure floorplan "$bad/floorplan.log" "FAIL macro chan_ram.* is (R0|MY)" \
    $OPENROAD -python scripts/check_floorplan.py "$results/2_1_floorplan.odb" "$bad/orientation.odb" "${SETTINGS[@]}"

  $OPENROAD -python scripts/bad_copy.py hold_name "$results/6_final.odb" "$bad/hold_name.odb" >"$bad/hold_name_copy.log" 2>&1
  expect_failure net_slack "$bad/net_slack.log" "no register is named after the hold wire" \
    env ERSU_ODB="$bad/hold_name.odb" ERSU_CORNER=slow ERSU_LIBS="$SLOW_LIBS" ERSU_SPEF="$bad/hold_name.spef" \
    $OPENROAD scripts/report_net_slack.tcl

  # Parasitics that cannot be read must stop the session
  echo '*SPEF "ieee 1481-1999"' >"$bad/empty.spef"
  expect_failure parasitics "$bad/parasitics.log" "STA-1670|loaded nets have no parasitics" \
    env ERSU_ODB="$results/6_final.odb" ERSU_CORNER=slow ERSU_LIBS="$SLOW_LIBS" ERSU_SPEF="$bad/unused.spef" \
    ERSU_PARASITICS="$bad/empty.spef" $OPENROAD scripts/report_net_slack.tcl

  $OPENROAD -python scripts/bad_copy.py clock_delay "$results/6_final.odb" "$bad/clock_delay.odb" >"$bad/clock_delay_copy.log" 2>&1
  expect_failure clock_latency "$bad/clock_latency.log" "FAIL skew" \
    env ERSU_ODB="$bad/clock_delay.odb" ERSU_CORNER=slow ERSU_LIBS="$SLOW_LIBS" ERSU_SPEF="$bad/clock_delay.spef" \
    $OPENROAD scripts/check_clock_latency.tcl

  if [[ $SELFTEST_FAILED != 0 ]]; then
    echo "check_final: selftest FAIL, the copies and logs stay in $scratch"
    exit 1
  fi
  rm -rf "$scratch"
  echo "check_final: selftest PASS"
}

# ============================================================================
# Entry
# ============================================================================
if [[ ${1:-} == --selftest ]]; then
  [[ $# == 2 ]] || usage
  selftest "$(cd "$2" && pwd)"
  exit 0
fi
[[ $# == 2 || $# == 3 ]] || usage
RESULTS=$(cd "$1" && pwd) || exit 1
mkdir -p "$2"
REPORTS=$(cd "$2" && pwd)
PARASITICS=""
if [[ $# == 3 ]]; then
  PARASITICS=$(cd "$3" && pwd) || exit 1
fi
corner_libraries "$REPORTS" || exit 1
if run_checks "$RESULTS" "$REPORTS" "$PARASITICS"; then
  echo "check_final: PASS"
  exit 0
fi
echo "check_final: FAIL"
exit 1
