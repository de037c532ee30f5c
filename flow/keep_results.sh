#!/bin/sh
# Copies what the own checks read from a level's sign-off folder into a folder of its own, which a later
# sign-off run of that level does not empty. Fails when the run left any of the files out.
# Usage: flow/keep_results.sh LEVEL SIGNOFF_FOLDER RESULTS_FOLDER
set -e
level=$1
from=$2
into=$3/$level
rm -rf "$into"
for file in layout/final.v parasitics/SS.spef parasitics/FF.spef ir/VDD.voltage.csv ir/VSS.voltage.csv report.json; do
  if [ ! -s "$from/$file" ]; then
    echo "missing sign-off result: $from/$file"
    exit 1
  fi
  mkdir -p "$(dirname "$into/$file")"
  cp -p "$from/$file" "$into/$file"
done
echo "kept $level's sign-off results from $from in $into"
