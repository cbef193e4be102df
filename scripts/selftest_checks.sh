#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest_checks.sh  Own checks on good and damaged databases
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

placed=${PLACED_ODB:-build/flow/farnham_dfe/4_place.odb}
tree=${TREE_ODB:-build/flow/farnham_dfe/5_cts.odb}
scan=${SCAN_ODB:-$(dirname "$placed")/4_scan.odb}
chains=${CHAIN_TABLE:-$(dirname "$placed")/scan_chains.txt}
routed=${ROUTED_ODB:-$(dirname "$tree")/final.odb}
access_window=${WINDOW:-5.0}
work=${WORK:-build/selftest_checks}
threads=${THREADS:-2}
clock_expect=${CLOCK_EXPECT:-PASS}
crossing_expect=${CROSSING_EXPECT:-PASS}
sdc=${SDC:-constraints/func.sdc}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
# The tree databases carry no routing, so their clock nets get the wire
# parasitics of one layer, as the tree stage measures them (flow/cts.tcl).
export CLOCK_LAYER=${CLOCK_LAYER:-M6}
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

# damage CASE DATABASE [COPY]: a copy with one case of tests/bad_layout.tcl,
# named after the case unless COPY is given
damage() {
  local case=$1 database=$2 copy=${3:-$1}
  if ! CASE=$case ODB=$database OUT="$work/$copy.odb" $openroad tests/bad_layout.tcl \
       > "$work/$copy.make.log" 2>&1; then
    echo "FAIL: cannot make $copy, see $work/$copy.make.log"
    exit 1
  fi
}

# damage_chain CASE: a copy of the stitched database with one case of
# tests/bad_chain.tcl
damage_chain() {
  if ! CASE=$1 ODB=$scan OUT="$work/$1.odb" $openroad tests/bad_chain.tcl \
       > "$work/$1.make.log" 2>&1; then
    echo "FAIL: cannot make $1, see $work/$1.make.log"
    exit 1
  fi
}

# floorplan_item NAME DATABASE ITEM: the floorplan check on a database, with
# the one item as the verdict. Its other items are not judged here.
floorplan_item() {
  local name=$1 database=$2 item=$3 line
  env CHECK_DB="$database" BUILD_DIR="$(dirname "$database")" \
    $openroad scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  line=$(grep -E "^(PASS|FAIL) +$item " "$work/$name.log")
  case $line in
    PASS*) echo PASS > "$work/$name.txt"
           echo 0 > "$work/$name.rc" ;;
    FAIL*) sed -E 's/^FAIL +([^ ]+) +/FAIL: \1 /' <<< "$line" > "$work/$name.txt"
           echo 1 > "$work/$name.rc" ;;
    *)     tail -n 1 "$work/$name.log" > "$work/$name.txt" ;;
  esac
}

# flush NAME SOURCE TABLE: the scan flush of a database, or of a netlist
# (.v), against a chain table. The verdict names the failing chains.
flush() {
  local name=$1 source=$2 table=$3 input=--database
  if [[ $source == *.v ]]; then
    input=--netlist
  fi
  python3 scripts/scan_flush.py $input "$source" --chains "$table" --work "$work/$name" \
    > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
  awk '
                                { last = $0 }
    $1 == "chain" && / FAIL /   { $1 = $1; failing = failing "; " $0 }
    /^FLUSH PASS$/              { verdict = "PASS" }
    /^FLUSH FAIL /              { sub(/^FLUSH FAIL /, ""); verdict = "FAIL: " $0 failing }
    END                         { print (verdict != "" ? verdict : last) }' \
    "$work/$name.log" > "$work/$name.txt"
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

for input in "$placed" "$scan" "$chains" "$tree" "$routed"; do
  if [ ! -f "$input" ]; then
    echo "FAIL: $input not found"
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
# Spare flip-flops and the scan chains
# ----------------------------------------------------------------------------
floorplan_item good_scan_spares "$scan" scan_spares
expect_good good_scan_spares PASS

damage_chain spare_spliced
floorplan_item scan_spare_spliced "$work/spare_spliced.odb" scan_spares
expect_bad scan_spare_spliced good_scan_spares "on chain 3"

damage_chain spare_scan_enable
floorplan_item scan_spare_enable "$work/spare_scan_enable.odb" scan_spares
expect_bad scan_spare_enable good_scan_spares "/SE not tied low"

damage spares_removed "$scan"
floorplan_item scan_no_spares "$work/spares_removed.odb" scan_spares
expect_bad scan_no_spares good_scan_spares "none found"

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
flush good_flush "$scan" "$chains"
expect_good good_flush PASS

# The chain with the spliced spare shifts through a flip-flop whose clock is
# tied low.
flush flush_spare_spliced "$work/spare_spliced.odb" "$chains"
expect_bad flush_spare_spliced good_flush "1 chains; chain 3 .* FAIL"

# A chain table written from the spliced copy lists the spare after the
# middle flip-flop of chain 3.
spare=$(awk '$1 ~ /^spare_/ && $2 == "QN" { print $1 }' "$work/spare_spliced.make.log")
if [ -z "$spare" ]; then
  echo "FAIL: no spliced spare named in $work/spare_spliced.make.log"
  exit 1
fi
awk -v spare="$spare" '
  $1 == "chain"                                     { chain = $2; flops = 0 }
  chain == 3 && $1 ~ /^(length|inversions)$/        { sub(/[0-9]+$/, $2 + 1) }
                                                    { print }
  chain == 3 && NF == 1 && $1 !~ /^(scan_|end$)/ && ++flops == 101 { print spare }' \
  "$chains" > "$work/spare_listed_chains.txt"
flush flush_spare_listed "$work/flush_spare_spliced/netlist.v" "$work/spare_listed_chains.txt"
expect_bad flush_spare_listed good_flush "chain 3 .* holds the spare flip-flop $spare"

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------
# The earlier shift constraints hold scan_en at 1, which leaves the
# flip-flops behind the leaf clock gates with a falling edge only.
run good_shift_clocks check_shift_clocks ODB="$scan" SDC=constraints/shift.sdc
expect_good good_shift_clocks PASS

run shift_scan_en_held check_shift_clocks ODB="$scan" \
  SDC=tests/cases/shift_clocks/scan_en_held.sdc
expect_bad shift_scan_en_held good_shift_clocks "falling edge only [0-9]+"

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
# Spare islands
# ----------------------------------------------------------------------------
# The island table needs the leaf nets of the tree.
run good_islands island_table ODB="$tree" OUTPUT="$work/good_islands.rst"
expect_good good_islands PASS

run islands_before_tree island_table ODB="$placed" OUTPUT="$work/islands_before_tree.rst"
expect_bad islands_before_tree good_islands "no leaf nets of clk_f"

run islands_no_spares island_table ODB="$work/spares_removed.odb" \
  OUTPUT="$work/islands_no_spares.rst"
expect_bad islands_no_spares good_islands "no spare cells"

# Pin access runs on the cells within WINDOW um of an island.
run good_access spare_access ODB="$routed" WINDOW="$access_window"
expect_good good_access PASS

run access_unrouted spare_access ODB="$tree" WINDOW="$access_window"
expect_bad access_unrouted good_access "holds no routed net"

damage spares_removed "$routed" routed_spares_removed
run access_no_spares spare_access ODB="$work/routed_spares_removed.odb" \
  WINDOW="$access_window"
expect_bad access_no_spares good_access "no spare cells"

damage spare_turned "$routed"
run access_turned spare_access ODB="$work/spare_turned.odb" WINDOW="$access_window"
expect_bad access_turned good_access "without an access point"

# ----------------------------------------------------------------------------
# Reserve for a metal-only change
# ----------------------------------------------------------------------------
# reserve NAME CASE: the reserve check on one report of tests/cases/reserve.
# The old table is removed first, so that a crash cannot leave an earlier
# verdict in place.
reserve() {
  rm -f "$work/$1.txt"
  python3 scripts/check_reserve.py --report "tests/cases/reserve/$2.json" \
    --report-out "$work/$1.txt" > "$work/$1.log" 2>&1
  echo $? > "$work/$1.rc"
  if [ ! -s "$work/$1.txt" ]; then
    tail -n 1 "$work/$1.log" > "$work/$1.txt"
  fi
}

reserve reserve_pass pass
expect_good reserve_pass PASS

reserve reserve_v10 v10
expect_bad reserve_v10 reserve_pass "^FAIL: setup func SS \+5\.7 ps below \+25 ps$"

reserve reserve_all_low all_low
expect_bad reserve_all_low reserve_pass \
  "^FAIL: ((setup|hold) (func|shift) (SS|TT|FF) \+[0-9.]+ ps below \+(25|5) ps(; |$)){8}$"

for case in missing_figure:"^FAIL: figure hold_slack_shift_TT_ns is missing$" \
            not_number:"^FAIL: figure setup_slack_shift_SS_ns is not a number" \
            not_finite:"^FAIL: figure hold_slack_func_TT_ns is not finite" \
            no_release:"^FAIL: the report has no release$" \
            unparsable:"unparsable\.json is not JSON" \
            absent:"cannot read .*absent\.json"; do
  name=${case%%:*}
  reserve "reserve_$name" "$name"
  expect_bad "reserve_$name" reserve_pass "${case#*:}"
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
