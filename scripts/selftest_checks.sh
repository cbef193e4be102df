#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest_checks.sh  Own checks on good and damaged databases
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

placed=${PLACED_ODB:-build/flow/farnham_dfe/4_place.odb}
tree=${TREE_ODB:-build/flow/farnham_dfe/5_cts.odb}
work=${WORK:-build/selftest_checks}
threads=${THREADS:-2}
clock_expect=${CLOCK_EXPECT:-PASS}
crossing_expect=${CROSSING_EXPECT:-PASS}
sdc=${SDC:-constraints/func.sdc}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CLOCK_LAYER=${CLOCK_LAYER:-}
export THREADS=$threads

openroad="openroad -no_init -no_splash -threads $threads -exit"
mkdir -p "$work"
faults=0
summary=()

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# run NAME SCRIPT [VAR=VALUE ...]: runs one check, leaves its report in
# $work/NAME.txt and its exit code in $work/NAME.rc
run() {
  local name=$1 script=$2
  shift 2
  env "$@" REPORT="$work/$name.txt" $openroad "scripts/$script.tcl" \
    > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  if [ ! -s "$work/$name.txt" ]; then
    tail -n 1 "$work/$name.log" > "$work/$name.txt"
  fi
}

verdict() {
  tail -n 1 "$work/$1.txt"
}

record() {
  summary+=("$(printf '%-22s %-6s %s' "$1" "$2" "$3")")
  if [ "$2" != ok ]; then
    faults=$((faults + 1))
  fi
}

# expect_good NAME EXPECTED: EXPECTED is PASS, FAIL or any
expect_good() {
  local name=$1 expected=$2 got rc
  got=$(verdict "$name")
  rc=$(cat "$work/$name.rc")
  if [ "$expected" = any ] \
     || { [ "$expected" = PASS ] && [ "$got" = PASS ] && [ "$rc" = 0 ]; } \
     || { [ "$expected" = FAIL ] && [[ $got == FAIL:* ]] && [ "$rc" != 0 ]; }; then
    record "$name" ok "$got"
  else
    record "$name" WRONG "expected $expected, got: $got"
  fi
}

# expect_bad NAME GOOD PATTERN: the damaged run must fail for PATTERN, and
# the good run must not fail for it.
expect_bad() {
  local name=$1 good=$2 pattern=$3 got rc
  got=$(verdict "$name")
  rc=$(cat "$work/$name.rc")
  if [[ $got != FAIL:* ]] || [ "$rc" = 0 ]; then
    record "$name" WRONG "expected FAIL, got: $got"
  elif ! grep -Eq "$pattern" <<< "$got"; then
    record "$name" WRONG "failed, but not for '$pattern': $got"
  elif grep -Eq "$pattern" <<< "$(verdict "$good")"; then
    record "$name" WRONG "'$pattern' already fails on the good input"
  else
    record "$name" ok "$got"
  fi
}

# mean_offset NAME CLOCK: the clock's mean-f figure at each corner
mean_offset() {
  awk -v clock="$2" '
    $1 == "corner"             { corner = $2 }
    $1 == clock && NF == 9     { print corner, $NF }' "$work/$1.txt"
}

damage() {
  local case=$1 database=$2
  if ! CASE=$case ODB=$database OUT="$work/$case.odb" $openroad tests/bad_layout.tcl \
       > "$work/$case.make.log" 2>&1; then
    echo "FAIL: cannot make $case, see $work/$case.make.log"
    exit 1
  fi
}

# delay_branch NAME CLOCK BRANCH DATABASE: a copy with buffers on one leaf
# net of the clock, or at its root
delay_branch() {
  if ! ODB=$4 OUT="$work/$1.odb" CLOCK=$2 BRANCH=$3 SDC="$sdc" \
       $openroad tests/delay_clock_branch.tcl > "$work/$1.make.log" 2>&1; then
    echo "FAIL: cannot make $1, see $work/$1.make.log"
    exit 1
  fi
}

# constraints NAME: the functional SDC with one case's lines appended
constraints() {
  if ! cat "$sdc" "tests/cases/crossings/$1.sdc" > "$work/$1.sdc"; then
    echo "FAIL: cannot write $work/$1.sdc"
    exit 1
  fi
}

# spef NAME DATABASE: estimated SPEF of a database
spef() {
  if ! ODB=$2 OUT="$work/$1.spef" $openroad tests/bad_layout_spef.tcl \
       > "$work/$1.spef.log" 2>&1; then
    echo "FAIL: cannot write $1.spef, see $work/$1.spef.log"
    exit 1
  fi
}

for database in "$placed" "$tree"; do
  if [ ! -f "$database" ]; then
    echo "FAIL: $database not found"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
run good_vt_share      check_vt_share    ODB="$placed"
run good_keepout       check_keepout     ODB="$placed"
expect_good good_vt_share    PASS
expect_good good_keepout     PASS

damage keepout_allowed "$placed"
run keepout_allowed check_keepout ODB="$work/keepout_allowed.odb"
expect_good keepout_allowed PASS

damage slvt "$placed"
run slvt check_vt_share ODB="$work/slvt.odb"
expect_bad slvt good_vt_share "SLVT share"

# The placed design lies below the final 54 %, so the good case is a copy
# brought to 54.0 %, and the bad ones to 52.5 and 55.5 %.
for name in utilization_inside utilization_low utilization_high; do
  damage $name "$placed"
  run $name check_utilization ODB="$work/$name.odb"
done
expect_good utilization_inside PASS
expect_bad  utilization_low  utilization_inside "utilization .* below"
expect_bad  utilization_high utilization_inside "utilization .* exceeds"

# The added buffers carry a name that no flow step gives.
run good_cell_split cell_split ODB="$placed"
run cell_split      cell_split ODB="$work/utilization_high.odb"
expect_good good_cell_split PASS
expect_bad  cell_split good_cell_split "named by no step"

for case in keepout_cell:instance keepout_wire:"signal wire" \
            keepout_special:"special wire" keepout_pin:pin keepout_fill:fill \
            keepout_obstruction:"obstruction .* M3"; do
  name=${case%%:*}
  damage "$name" "$placed"
  run "$name" check_keepout ODB="$work/$name.odb"
  expect_bad "$name" good_keepout "${case#*:}"
done

# ----------------------------------------------------------------------------
# Layout digest
# ----------------------------------------------------------------------------
# The placed database is held to its own digest, and its damaged copies to
# the same digest.
digest=$work/digest_placed.txt
if ! ODB="$placed" OUT="$digest" $openroad scripts/layout_digest.tcl \
     > "$work/digest_placed.log" 2>&1; then
  echo "FAIL: cannot write the digest of $placed, see $work/digest_placed.log"
  exit 1
fi
awk '$1 == "tile" && !done { $NF = "unreadable"; done = 1 } { print }' "$digest" \
  > "$work/digest_unparsable.txt"
rm -f "$work/digest_absent.txt" "$work/digest_absent.odb"

run good_digest check_digest ODB="$placed" REFERENCE="$digest"
expect_good good_digest PASS

damage moved_cell "$placed"
run digest_moved_cell check_digest ODB="$work/moved_cell.odb" REFERENCE="$digest"
expect_bad digest_moved_cell good_digest "1 of [0-9]+ tiles"

run digest_slvt check_digest ODB="$work/slvt.odb" REFERENCE="$digest"
expect_bad digest_slvt good_digest "master counts"

run digest_no_reference check_digest ODB="$placed" REFERENCE="$work/digest_absent.txt"
expect_bad digest_no_reference good_digest "no committed digest"

run digest_unparsable check_digest ODB="$placed" REFERENCE="$work/digest_unparsable.txt"
expect_bad digest_unparsable good_digest "unparsed"

run digest_no_database check_digest ODB="$work/digest_absent.odb" REFERENCE="$digest"
expect_bad digest_no_database good_digest "digest_absent.odb not found"

# ----------------------------------------------------------------------------
# Database with a clock tree
# ----------------------------------------------------------------------------
run good_clock clock_report ODB="$tree" SDC="$sdc"
expect_good good_clock "$clock_expect"

delay_branch clock_skew clk_q leaf "$tree"
run clock_skew clock_report ODB="$work/clock_skew.odb" SDC="$sdc"
expect_bad clock_skew good_clock "clk_q skew"

# The good tree may already miss the latency match, so the damage must
# show as a later clk_h mean at every corner.
delay_branch clock_mean clk_h root "$tree"
run clock_mean clock_report ODB="$work/clock_mean.odb" SDC="$sdc"
shift=$(join <(mean_offset good_clock clk_h | sort) \
              <(mean_offset clock_mean clk_h | sort) \
  | awk '{ d = $3 - $2; if (min == "" || d < min) min = d } END { print min + 0 }')
if [[ $(verdict clock_mean) == FAIL:*"clk_h mean"* ]] \
   && awk -v d="$shift" 'BEGIN { exit !(d > 40) }'; then
  record clock_mean ok "clk_h mean later by at least $shift ps; $(verdict clock_mean)"
else
  record clock_mean WRONG "clk_h mean moved by $shift ps; $(verdict clock_mean)"
fi

# A SPEF written before the tree lacks the tree's nets.
spef tree "$tree"
spef stale "$placed"
run good_clock_spef clock_report ODB="$tree" SDC="$sdc" SPEF="$work/tree.spef"
expect_good good_clock_spef "$clock_expect"
run spef_stale clock_report ODB="$tree" SDC="$sdc" SPEF="$work/stale.spef"
expect_bad spef_stale good_clock_spef "without parasitics"

# A SPEF for one corner alone leaves the other unmeasured.
run spef_one_corner clock_report ODB="$tree" SDC="$sdc" SPEF_SS="$work/tree.spef"
expect_bad spef_one_corner good_clock "SPEF given for some corners only"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
run good_crossing crossing_report ODB="$tree" SDC="$sdc"
expect_good good_crossing "$crossing_expect"

for case in false_path:"set_false_path at .* acts between .*clk_h.* and .*clk_f" \
            no_reason:"set_false_path at .* has no written reason" \
            multicycle:"multicycle path at .* names no assertion or proof"; do
  name=${case%%:*}
  constraints "$name"
  run "crossing_$name" crossing_report ODB="$tree" SDC="$work/$name.sdc"
  expect_bad "crossing_$name" good_crossing "${case#*:}"
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
printf '%-22s %-6s %s\n' run result verdict
printf '%s\n' "${summary[@]}"
if [ $faults -gt 0 ]; then
  echo "FAIL: $faults runs did not give the expected verdict"
  exit 1
fi
echo PASS
