#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# same_report.sh  Two reports equal but for their file paths
# ----------------------------------------------------------------------------
#
# Usage: scripts/same_report.sh EXPECTED ACTUAL

set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 EXPECTED ACTUAL"
  exit 2
fi
for file in "$1" "$2"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: $file is missing or empty"
    exit 1
  fi
done

# A database or parasitics path is reduced to its file name, since the two
# builds lie in different folders.
strip_paths() {
  sed -E 's#[^ ]*/([^ /]+\.(odb|spef))#\1#g' "$1"
}

if ! diff <(strip_paths "$1") <(strip_paths "$2"); then
  echo "FAIL: $2 differs from $1"
  exit 1
fi
echo "PASS: $2 equals $1 in $(wc -l < "$2") lines"
