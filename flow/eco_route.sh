#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_route.sh  Scratch route, splice, corner check and line-end patches
# ----------------------------------------------------------------------------
# The changed nets are routed in a scratch session from the edited DEF and
# their wiring is spliced into the edited database. flow/eco_drc.tcl then
# lists every corner of a changed net that breaks the corner spacing
# against a held net, flow/eco_extend.py runs each such line end on past
# the held corner, and a second check must find no such corner left.
#
# Usage: BUILD_DIR=DIR THREADS=N flow/eco_route.sh
set -euo pipefail

build=${BUILD_DIR:?BUILD_DIR is not set}
threads=${THREADS:?THREADS is not set}
openroad_tcl=(openroad -no_init -no_splash -threads "$threads" -exit)
openroad_py=(openroad -python -no_splash -threads "$threads" -exit)

rm -f "$build"/4_drc_*.rpt "$build"/4_drc_*.markers "$build"/eco_corners_*.tsv "$build"/3_extend.rpt

env BUILD_DIR="$build" "${openroad_tcl[@]}" flow/eco_route.tcl
env BUILD_DIR="$build" "${openroad_py[@]}" flow/eco_splice.py

env BUILD_DIR="$build" CHECK=route CHECK_CORNERS="$build/eco_corners_route.tsv" \
  "${openroad_tcl[@]}" flow/eco_drc.tcl
if [ -s "$build/eco_corners_route.tsv" ]; then
  env BUILD_DIR="$build" CHECK_CORNERS="$build/eco_corners_route.tsv" \
    "${openroad_py[@]}" flow/eco_extend.py
  env BUILD_DIR="$build" CHECK=patched CHECK_CORNERS="$build/eco_corners_patched.tsv" \
    "${openroad_tcl[@]}" flow/eco_drc.tcl
  if [ -s "$build/eco_corners_patched.tsv" ]; then
    echo "eco route: FAIL, $(wc -l < "$build/eco_corners_patched.tsv") corners of changed nets" \
         "break the corner spacing after the line-end patches"
    exit 1
  fi
fi
echo "eco route: no corner of a changed net breaks the corner spacing"
