#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
build=build/tb/verilator
mkdir -p "$build"

runs=(workload levels roots_u zero strong dump backpressure order handoff ahb resets skew_reset)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

if ! command -v verilator > /dev/null; then
  echo "BENCH FAIL: verilator not found"
  exit 1
fi

echo "building in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module prach_tb \
    -f tb/run.f -Mdir "$build" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "BENCH FAIL: the build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/Vprach_tb" "+test=$run" +period_ns=0.98 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator appends its own report lines, which start with "- ".
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-13s %6.1f s  %s\n' "$run" "$seconds" "$last"
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^ERROR\|%Error' "$log"; then
    failed=$((failed + 1))
    grep -m 5 '^ERROR\|%Error' "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs: %.1f s\n' "$total"

passed=$((${#runs[@]} - failed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
