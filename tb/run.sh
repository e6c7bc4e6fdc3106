#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=build/bench
period_ns=0.889
runs="test=workload
test=cold_start
test=transposed
test=single_beat
test=core_reset
test=fab_reset
test=ahb
test=order3x3
test=idle
test=ctrl_reset
test=random,seed=1
test=random,seed=2"

# BUILD
for file in rtl/*.sv; do
  if ! grep -qx "$file" tb/osb_tb.f; then
    echo "$file is missing from tb/osb_tb.f"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$build/logs"
echo "building into $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -f tb/osb_tb.f --top-module osb_tb -Mdir "$build/obj" -j 4 -o osb_tb > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
passed=0
failed=0
start=$(date +%s.%N)
for run in $runs; do
  log="$build/logs/$run.log"
  plusargs=$(echo "$run" | sed 's/^/+/; s/,/ +/g')
  run_start=$(date +%s.%N)
  "$build/obj/osb_tb" $plusargs +period_ns="$period_ns" +verilator+quiet > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-22s PASS %6.2f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-22s FAIL %6.2f s  %s\n' "$run" "$seconds" "$log"
    grep '^ERROR' "$log" | head -5
  fi
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
