#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# own_checks.sh  Project checks on the final design, beside sign-off
# ----------------------------------------------------------------------------
#
# Usage: scripts/own_checks.sh [BUILD]
#
# Each check runs in turn. A failed check whose key stands in signoff/pending
# is reported as a listed miss; any other failure fails the script.

set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/flow/farnham_dfe}
threads=${THREADS:-4}
openroad="openroad -no_init -no_splash -threads $threads -exit"
logs=$build/own_checks
mkdir -p "$logs"

passed=0
listed=0
failed=0
summary=()

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
run_check() {
  local key=$1
  shift
  local log=$logs/$key.log
  local start=$SECONDS
  echo "=== $key"
  "$@" > "$log" 2>&1
  local status=$?
  tail -n 25 "$log"
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("$(printf '%-14s PASS         %4d s' "$key" $((SECONDS - start)))")
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    listed=$((listed + 1))
    summary+=("$(printf '%-14s MISS, listed %4d s' "$key" $((SECONDS - start)))")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-14s FAIL         %4d s' "$key" $((SECONDS - start)))")
  fi
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
run_check scan_flush python3 scripts/scan_flush.py --netlist "$build/final.v" \
  --chains "$build/scan_chains.txt" --work "$build/scan_flush"

run_check four_state env BUILD_DIR="$build/four_state" \
  scripts/four_state.sh "$build/final.v"

run_check vt_share env ODB="$build/final.odb" REPORT="$logs/vt_share.rpt" \
  $openroad scripts/check_vt_share.tcl

run_check utilization env ODB="$build/final.odb" REPORT="$logs/utilization.rpt" \
  $openroad scripts/check_utilization.tcl

run_check keepout env ODB="$build/final.odb" REPORT="$logs/keepout.rpt" \
  $openroad scripts/check_keepout.tcl

run_check digest env ODB="$build/final.odb" REFERENCE=runs/layout_digest.txt \
  OUT="$logs/layout_digest.txt" REPORT="$logs/digest.rpt" THREADS="$threads" \
  $openroad scripts/check_digest.tcl

run_check spare_access env ODB="$build/final.odb" REPORT="$logs/spare_access.rpt" \
  $openroad scripts/spare_access.tcl

run_check shift_clocks env ODB="$build/final.odb" SDC=constraints/shift.sdc \
  REPORT="$logs/shift_clocks.rpt" $openroad scripts/check_shift_clocks.tcl

run_check clock_report env ODB="$build/final.odb" \
  SPEF_SS="$build/final_ss.spef" SPEF_FF="$build/final_ff.spef" \
  REPORT="$logs/clock_report.rpt" \
  $openroad scripts/clock_report.tcl

run_check crossing_report env ODB="$build/final.odb" \
  SPEF_SS="$build/final_ss.spef" SPEF_FF="$build/final_ff.spef" \
  REPORT="$logs/crossing_report.rpt" \
  $openroad scripts/crossing_report.tcl

# Sign-off writes its report under build/signoff whatever BUILD is, because
# its configuration names the build folder itself.
signoff_report=${SIGNOFF_REPORT:-build/signoff/farnham_dfe/report.json}
run_check reserve python3 scripts/check_reserve.py --report "$signoff_report" \
  --report-out "$logs/reserve.rpt"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
echo
printf '%s\n' "${summary[@]}"
echo "own checks: $passed passed, $listed listed misses, $failed failed"
[ $failed -eq 0 ]
