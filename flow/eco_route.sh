#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_route.sh  Rounds of scratch route, splice and corner check
# ----------------------------------------------------------------------------
# Round 0 routes every changed net in a scratch session from the edited DEF
# and splices the wiring into the edited database. flow/eco_drc.tcl then
# checks the spliced database for corners of changed nets that break the
# corner spacing against held nets. Each later round routes only the nets
# so marked, with a keep-out at every corner found so far, from the DEF of
# the spliced database, and splices them in place of their wiring. The
# stage fails when a round leaves such a corner after the last round.
#
# Usage: BUILD_DIR=DIR THREADS=N flow/eco_route.sh
set -euo pipefail

build=${BUILD_DIR:?BUILD_DIR is not set}
threads=${THREADS:?THREADS is not set}
rounds=${ECO_ROUNDS:-4}
openroad_tcl=(openroad -no_init -no_splash -threads "$threads" -exit)
openroad_py=(openroad -python -no_splash -threads "$threads" -exit)

keepouts=$build/eco_keepouts.tsv
: > "$keepouts"
rm -f "$build"/4_drc_r*.rpt "$build"/4_drc_r*.markers "$build"/eco_reroute_r*.txt "$build"/3_splice.def

round=0
while :; do
  echo "eco route: round $round"
  if [ "$round" -eq 0 ]; then
    env BUILD_DIR="$build" "${openroad_tcl[@]}" flow/eco_route.tcl
    env BUILD_DIR="$build" "${openroad_py[@]}" flow/eco_splice.py
  else
    nets=$build/eco_reroute_r$((round - 1)).txt
    cp "$build/3_splice.odb" "$build/3_splice_r$((round - 1)).odb"
    env BUILD_DIR="$build" ROUTE_DEF="$build/3_splice.def" ROUTE_ODB="$build/3_splice_r$((round - 1)).odb" \
      ROUTE_NETS="$nets" KEEPOUTS="$keepouts" "${openroad_tcl[@]}" flow/eco_route.tcl
    env BUILD_DIR="$build" SPLICE_INTO="$build/3_splice_r$((round - 1)).odb" SPLICE_NETS="$nets" \
      "${openroad_py[@]}" flow/eco_splice.py
    rm -f "$build/3_splice_r$((round - 1)).odb"
  fi
  cp "$build/2_scratch.rpt" "$build/2_scratch_r$round.rpt"
  cp "$build/3_splice.rpt" "$build/3_splice_r$round.rpt"

  reroute=$build/eco_reroute_r$round.txt
  env BUILD_DIR="$build" ROUND="$round" ROUND_KEEPOUTS="$keepouts" ROUND_NETS="$reroute" \
    "${openroad_tcl[@]}" flow/eco_drc.tcl
  if [ ! -s "$reroute" ]; then
    echo "eco route: no corner marker on a changed net after round $round," \
         "$(wc -l < "$keepouts") keep-outs"
    exit 0
  fi
  if [ "$round" -ge "$rounds" ]; then
    echo "eco route: FAIL, $(wc -l < "$reroute") changed nets still break the corner spacing" \
         "after round $round"
    exit 1
  fi
  round=$((round + 1))
done
