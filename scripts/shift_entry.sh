#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# shift_entry.sh  Scan shift entered from traffic at every clk_f edge
# ----------------------------------------------------------------------------
#
# Usage: scripts/shift_entry.sh [--source DIR] [--work DIR]
#
# DIR of --source holds design.json, rtl, macros, tb and tests as the
# checkout does (the default), for example a patched copy of them.

set -euo pipefail

cd "$(dirname "$0")/.."
source_dir=$(pwd)
work=${WORK:-build/shift_entry}
while [ $# -gt 0 ]; do
  case $1 in
    --source)
      source_dir=${2:?usage: shift_entry.sh [--source DIR] [--work DIR]}
      shift 2
      ;;
    --work)
      work=${2:?usage: shift_entry.sh [--source DIR] [--work DIR]}
      shift 2
      ;;
    *)
      echo "SHIFT ENTRY FAIL: unknown option $1"
      exit 1
      ;;
  esac
done

# One engine period of the sample schedule is SLOTS x N blocks of 3 clk_f,
# 324 clk_f at 54 engines and 192 at 64 (Specification, sections 2 and 3.2).
# Edges 0 to 1,300 take in the start after the release and more than three
# whole periods at 54 engines and six at 64.
THREADS=${THREADS:-4}
FIRST=${FIRST:-0}
LAST=${LAST:-1300}
ENGINE_COUNTS=${ENGINE_COUNTS:-54 64}
SHIFT_EDGES=${SHIFT_EDGES:-32}
TAIL=${TAIL:-700}
SEED=${SEED:-1}
BUILD_LIMIT=${BUILD_LIMIT:-900}
TIME_LIMIT=${TIME_LIMIT:-600}
start=$SECONDS

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || { echo "SHIFT ENTRY FAIL: $tool is not installed"; exit 1; }
done
[ -f "$source_dir/design.json" ] || { echo "SHIFT ENTRY FAIL: no design.json in $source_dir"; exit 1; }
source_dir=$(cd "$source_dir" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The same cell models and check binds as the random start runs, so every
# assertion of the design is on. Both counts build at once.
design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source_dir/design.json")
jobs=$(( THREADS / 2 > 0 ? THREADS / 2 : 1 ))
echo "shift entry: sources $source_dir, work $work"
for engines in $ENGINE_COUNTS; do
  rm -rf "$work/n$engines"
  mkdir -p "$work/n$engines"
  ( cd "$source_dir" \
    && timeout "$BUILD_LIMIT" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         --x-initial unique --x-assign unique -j $jobs --build-jobs $jobs -GENGINES=$engines \
         --Mdir "$work/n$engines/obj" --top-module shift_entry_tb -o bench \
         tests/cases/random_start/cells.sv macros/*.sv $design \
         tb/rtl_checks.sv tb/rtl_check_binds.sv tb/shift_entry_tb.sv ) > "$work/n$engines/build.log" 2>&1 &
done
build_failed=0
for engines in $ENGINE_COUNTS; do
  wait -n || true
done
for engines in $ENGINE_COUNTS; do
  if [ ! -x "$work/n$engines/obj/bench" ]; then
    tail -n 20 "$work/n$engines/build.log"
    echo "SHIFT ENTRY FAIL: N=$engines did not build, see $work/n$engines/build.log"
    build_failed=1
  fi
done
[ $build_failed = 0 ] || exit 1
echo "shift entry: built N = $ENGINE_COUNTS in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each count's edges are dealt out to THREADS runs in turn, so the runs are
# of about equal length. Every run resets between its entries. The raised
# error limit keeps a run going past an assertion, which would otherwise
# stop it, so that every failing entry is named below.
parts=$(( THREADS < LAST - FIRST + 1 ? THREADS : LAST - FIRST + 1 ))
run_part() {
  local engines=$1
  local part=$2
  local log=$work/n$engines/part$part.log
  local status=0
  timeout "$TIME_LIMIT" "$work/n$engines/obj/bench" +verilator+rand+reset+2 +verilator+seed+$((SEED + part)) \
    +seed=$((SEED + part)) +verilator+error+limit+1000000 +first=$((FIRST + part)) +last=$LAST +step=$parts \
    +shift_edges=$SHIFT_EDGES +tail=$TAIL > "$log" 2>&1 || status=$?
  echo $status > "$log.status"
}

for engines in $ENGINE_COUNTS; do
  for part in $(seq 0 $((parts - 1))); do
    while [ "$(jobs -rp | wc -l)" -ge "$THREADS" ]; do
      wait -n || true
    done
    run_part $engines $part &
  done
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Every message is charged to the entry and stage named by the last marker
# line before it. An entry that never reached its shift counts as failed.
python3 - "$work" "$FIRST" "$LAST" "$parts" "$((SECONDS - start))" $ENGINE_COUNTS <<'PYTHON'
import re
import sys

work, first, last, parts, seconds = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
engine_counts = [int(value) for value in sys.argv[6:]]
marker = re.compile(r"^shift_entry: N=(\d+) n=(\d+) (\S+)$")
bench_fail = re.compile(r"^SHIFT ENTRY FAIL N=\d+ n=(\d+) (\S+): (.*)$")
assertion = re.compile(r"Assertion failed in shift_entry_tb\.dut\.(\S+): (.*)$")
total_run = 0
total_failed = 0
total_problems = 0
listing = open(f"{work}/failures.txt", "w")

def ranges(values):
    values = sorted(values)
    text = []
    start = previous = None
    for value in values + [None]:
        if previous is not None and value == previous + 1:
            previous = value
            continue
        if start is not None:
            text.append(str(start) if start == previous else f"{start}-{previous}")
        start = previous = value
    return ", ".join(text)

for engines in engine_counts:
    expected = set(range(first, last + 1))
    shifted = set()
    failures = {}
    fired = set()
    run_problems = []
    for part in range(parts):
        log = f"{work}/n{engines}/part{part}.log"
        try:
            lines = open(log, errors="replace").read().splitlines()
            status = int(open(log + ".status").read().strip())
        except (OSError, ValueError) as error:
            run_problems.append(f"run {part}: no log or status ({error})")
            continue
        entry, stage = None, "power-up"
        closing = None
        for line in lines:
            found = marker.match(line)
            if found:
                entry, stage = int(found.group(2)), found.group(3)
                if stage == "shift":
                    shifted.add(entry)
                continue
            found = bench_fail.match(line)
            if found:
                failures.setdefault(int(found.group(1)), []).append(f"{found.group(2)}: {found.group(3)}")
                continue
            if line.startswith("SHIFT ENTRY BENCH DONE"):
                closing = "done"
                continue
            if "SHIFT ENTRY BENCH FAIL" in line:
                closing = "fail"
                continue
            if line.endswith("Verilog $stop") or "ignored due to +verilator+error+limit" in line:
                continue
            if "%Error" in line or "%Fatal" in line or "Assertion failed" in line:
                found = assertion.search(line)
                message = f"{found.group(2)} (in {found.group(1)})" if found else line.strip()
                key = entry if entry is not None else -1
                failures.setdefault(key, []).append(f"{stage}: {message}")
                fired.add(key)
        # A bench that finds a fault ends on its own FAIL line with status 1
        if status == 124:
            run_problems.append(f"run {part}: time-out after entry {entry}")
        elif closing is None:
            run_problems.append(f"run {part}: exit status {status} without a closing line, after entry {entry}")
        elif closing == "done" and status != 0:
            run_problems.append(f"run {part}: exit status {status}")
    for n in sorted(expected - shifted):
        failures.setdefault(n, []).append("entry not run")
    failed = sorted(failures)
    printed = 0
    for n in failed:
        for message in failures[n]:
            listing.write(f"N={engines} n={n} {message}\n")
        if printed < 20:
            print(f"SHIFT ENTRY FAIL N={engines} n={n} {failures[n][0]}")
            printed += 1
    if len(failed) > printed:
        print(f"... {len(failed) - printed} more failed entries at N={engines}, listed in {work}/failures.txt")
    for problem in run_problems:
        print(f"SHIFT ENTRY FAIL N={engines} {problem}")
    entries_run = len(shifted & expected)
    print(f"shift entry N={engines}: {entries_run} entries run, {len(failed)} failed")
    if fired:
        print(f"shift entry N={engines}: assertions fired at entries {ranges(fired)}")
    if failed:
        print(f"shift entry N={engines}: failed entries {ranges(failed)}")
    total_run += entries_run
    total_failed += len(failed)
    total_problems += len(run_problems)

listing.close()
passed = total_failed == 0 and total_problems == 0
problems = f", {total_problems} runs broken" if total_problems else ""
print(f"SHIFT ENTRY {'PASS' if passed else 'FAIL'}: {total_run} entries run, {total_failed} failed{problems}, {seconds} s")
sys.exit(0 if passed else 1)
PYTHON
