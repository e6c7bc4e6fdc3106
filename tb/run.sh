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

# The release sets REUSE_DEPTH to 6, which leaves the sequencer's 2x2-only order out. A second build at
# the smallest allowed depth, 4, runs every test on that order too.
small_depth=4

# SOURCES
for file in rtl/*.sv; do
  if ! grep -qx "$file" tb/osb_tb.f; then
    echo "$file is missing from tb/osb_tb.f"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$build/logs" "$build/depth$small_depth"
sed "s/^\( *localparam int REUSE_DEPTH = \)6;/\1$small_depth;/" rtl/osb_pkg.sv > "$build/depth$small_depth/osb_pkg.sv"
if [ "$(diff rtl/osb_pkg.sv "$build/depth$small_depth/osb_pkg.sv" | grep -c '^>')" -ne 1 ] ||
    ! grep -q "localparam int REUSE_DEPTH = $small_depth;" "$build/depth$small_depth/osb_pkg.sv"; then
  echo "could not set REUSE_DEPTH to $small_depth in a copy of rtl/osb_pkg.sv"
  echo "0 passed, 1 failed"
  exit 1
fi
sed "s#^rtl/osb_pkg.sv\$#$build/depth$small_depth/osb_pkg.sv#" tb/osb_tb.f > "$build/depth$small_depth/osb_tb.f"

# BUILD
build_bench() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -f "$1" --top-module osb_tb -Mdir "$2" -j 4 -o osb_tb > "$2.log" 2>&1
}
echo "building into $build"
build_bench tb/osb_tb.f "$build/obj" &
release_job=$!
build_bench "$build/depth$small_depth/osb_tb.f" "$build/depth$small_depth/obj" &
small_job=$!
built=1
if ! wait $release_job; then
  tail -20 "$build/obj.log"
  built=0
fi
if ! wait $small_job; then
  tail -20 "$build/depth$small_depth/obj.log"
  built=0
fi
if [ "$built" -eq 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
passed=0
failed=0
start=$(date +%s.%N)
run_bench() {
  model=$1
  name=$2
  log="$build/logs/$name.log"
  plusargs=$(echo "$name" | sed 's/^/+/; s/,/ +/g')
  run_start=$(date +%s.%N)
  "$model" $plusargs +period_ns="$period_ns" +verilator+quiet > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-36s PASS %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-36s FAIL %6.2f s  %s\n' "$name" "$seconds" "$log"
    grep '^ERROR' "$log" | head -5
  fi
}
for run in $runs; do
  run_bench "$build/obj/osb_tb" "$run"
done
for run in $runs; do
  run_bench "$build/depth$small_depth/obj/osb_tb" "reuse_depth=$small_depth,$run"
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
