#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
task=$1
work=$2
build=${BUILD:-build}
src=${SOURCES:-.}
stage=${SIGNOFF_STAGE:-6_final}
parasitics=${FLAT_PARASITICS:-extracted}
sta_run=${STA_RUN:-sta -no_init -no_splash -exit}
threads=${THREADS:-4}
grade=${GRADE:-}
latency_limit=10
idle_limit_pct=15
passed=0
failed=0
mkdir -p "$work"

pass() {
  echo "PASS $*"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && exit 0
  exit 1
}

case $task in
  latency | idle-ratio) ;;
  *)
    echo "usage: $0 latency|idle-ratio WORK"
    exit 2
    ;;
esac
if [ -z "${SIM_RUN:-}" ]; then
  fail "simulator: SIM_RUN is not set"
  finish
fi

# SPEED GRADE
# The bench runs at the grade's core period, and the power session reads the grade's functional
# constraints. Figures of the 1,250 MHz grade carry its number.
source scripts/grade.sh
if ! variables=$(scripts/sdc_vars.py "$config" func); then
  fail "constraint variables: none for mode func in $config"
  finish
fi
period_ns=$(echo "$variables" | tr ' ' '\n' | awk -F= '$1 == "CORE_PERIOD" { printf "%g", $2 / 1000 }')
if [ -z "$period_ns" ]; then
  fail "core period: no CORE_PERIOD in $config"
  finish
fi
echo "grade: $grade MHz, core period $period_ns ns, constraint variables from $config"

# Value of 'FIGURE NAME' in a log; empty when absent
figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3; exit }' "$1"
}

# Runs the testbench: name, file list, then plusargs. Passes when it ends on BENCH PASS.
run_bench() {
  local name=$1 list=$2 log=$work/$1.log start status
  shift 2
  start=$(date +%s)
  $SIM_RUN $SIM_FLAGS -f "$list" "$@" +period_ns=$period_ns > "$log" 2>&1
  status=$?
  echo "$name: $(( $(date +%s) - start )) s, exit $status, log $log"
  [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep . | tail -1)" = "BENCH PASS" ]
}

# The bench's file list names its files from the root of the sources, which may be a patched copy
rtl_list=$work/rtl.f
sed -E "s#^(rtl|tb|models)/#$src/&#" "$src/tb/osb_tb.f" > "$rtl_list"

# NETLIST
# The bench's package and reference model, the harness that dumps values, each level's netlist, the
# SRAM model and the kit's cell models, copied for every threshold flavour.
netlists="$build/osb_top/$stage.v $build/osb_slice/$stage.v $build/osb_xbar/$stage.v"
for netlist in $netlists; do
  if [ ! -s "$netlist" ]; then
    fail "netlist $netlist: missing"
    finish
  fi
done
cells=${SIM_CELLS:-$work/cells/cells.f}
if [ ! -s "$cells" ]; then
  mkdir -p "$work/cells"
  rm -f "$cells"
  for flavour in R L SL; do
    for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v "$FLOW_HOME"/platforms/asap7/verilog/stdcell/empty.v; do
      copy=$work/cells/${flavour}_$(basename "$model")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
      echo "$copy" >> "$cells"
    done
  done
fi
netlist_list=$work/netlist.f
{
  grep -x "$src/rtl/osb_pkg.sv" "$rtl_list"
  grep "^$src/tb/.*\.sv$" "$rtl_list"
  echo "$src/tests/cases/activity_tb.sv"
  echo "$netlists" | tr ' ' '\n'
  grep "^$src/models/" "$rtl_list"
  echo "-f $cells"
} > "$netlist_list"
echo "netlist: $netlists"

# READ LATENCY
# Accepting edge to the first arr_valid, measured by the bench in the workload run on the RTL and
# on the netlist.
if [ "$task" = latency ]; then
  for design in rtl netlist; do
    if [ "$design" = rtl ]; then
      run_bench latency_rtl "$rtl_list" $SIM_TOP osb_tb +test=workload
      status=$?
      log=$work/latency_rtl.log
    else
      run_bench latency_netlist "$netlist_list" $SIM_TOP osb_tb +test=workload
      status=$?
      log=$work/latency_netlist.log
    fi
    latency=$(figure "$log" read_latency)
    if [ -z "$latency" ]; then
      fail "read latency $design: no figure in $log"
      continue
    fi
    if [ "$status" -ne 0 ]; then
      fail "read latency $design: the workload run did not pass (it printed $latency), see $log"
      continue
    fi
    echo "FIGURE read_latency_$design$suffix $latency"
    if [ "$latency" -le "$latency_limit" ]; then
      pass "read latency $design: $latency cycles, limit $latency_limit"
    else
      fail "read latency $design: $latency cycles, limit $latency_limit"
    fi
  done
  finish
fi

# PARASITICS
case $parasitics in
  extracted)
    for level in osb_top osb_slice osb_xbar; do
      if [ ! -s "$build/$level/$stage.spef" ]; then
        fail "parasitics $level: no extracted SPEF $build/$level/$stage.spef"
        finish
      fi
    done
    top_spef=$build/osb_top/$stage.spef
    slice_spef=$build/osb_slice/$stage.spef
    xbar_spef=$build/osb_xbar/$stage.spef
    ;;
  estimate)
    echo "NOTE parasitics are estimated from placement: the ratio below is an estimate"
    for level in osb_top osb_slice osb_xbar; do
      box_lefs=""
      if [ "$level" = osb_top ]; then
        box_lefs="$build/osb_slice/osb_slice.lef $build/osb_xbar/osb_xbar.lef"
      fi
      ESTIMATE_DEF=$build/$level/$stage.def ESTIMATE_BOX_LEFS="$box_lefs" ESTIMATE_SPEF=$work/$level.estimate.spef \
        openroad -no_init -no_splash -exit -threads 1 scripts/timing/estimate_spef.tcl > "$work/$level.estimate.log" 2>&1
      if ! grep -q "^estimate: wrote" "$work/$level.estimate.log"; then
        fail "parasitics $level: estimate failed, see $work/$level.estimate.log"
        finish
      fi
    done
    top_spef=$work/osb_top.estimate.spef
    slice_spef=$work/osb_slice.estimate.spef
    xbar_spef=$work/osb_xbar.estimate.spef
    ;;
  *)
    echo "FLAT_PARASITICS is extracted or estimate, not $parasitics"
    exit 2
    ;;
esac
partition_spefs=$(awk -v slice="$slice_spef" -v xbar="$xbar_spef" \
  '$1 == "osb_slice" { print $2, slice } $1 == "osb_xbar" { print $2, xbar }' "$build/osb_top/$stage.v")

# WINDOWS
# The RTL runs give each window. The netlist runs must print the same windows and pass.
declare -A window_test=([busy]=workload [idle]=idle)
declare -A start_ns end_ns
for window in busy idle; do
  run_bench "window_$window" "$rtl_list" $SIM_TOP osb_tb +test=${window_test[$window]}
  start_ns[$window]=$(figure "$work/window_$window.log" ${window}_start_ns)
  end_ns[$window]=$(figure "$work/window_$window.log" ${window}_end_ns)
  if [ -z "${start_ns[$window]}" ] || [ -z "${end_ns[$window]}" ]; then
    fail "$window window: the RTL run printed no ${window}_start_ns and ${window}_end_ns"
    finish
  fi
  echo "$window window: ${start_ns[$window]} to ${end_ns[$window]} ns (test ${window_test[$window]})"
done

# ACTIVITY
# The harness dumps from the window's start and turns the dump off at its end. The file is cut
# where the dump was turned off, so the window is its whole span.
for window in busy idle; do
  vcd=$work/$window.vcd
  rm -f "$vcd"
  run_bench "netlist_$window" "$netlist_list" $SIM_TOP activity_tb +test=${window_test[$window]} \
    +dump_file="$vcd" +dump_start_ns=${start_ns[$window]} +dump_end_ns=${end_ns[$window]}
  status=$?
  log=$work/netlist_$window.log
  same=1
  for edge in start end; do
    value=$(figure "$log" ${window}_${edge}_ns)
    [ "$value" = "$(figure "$work/window_$window.log" ${window}_${edge}_ns)" ] || same=0
  done
  offset=$(grep -a -b -m1 '^\$dumpoff' "$vcd" 2>/dev/null | cut -d: -f1)
  if [ "$status" -ne 0 ] || [ "$same" -ne 1 ] || [ -z "$offset" ]; then
    fail "activity $window: netlist run failed, left the RTL window or wrote no complete dump, see $log"
    finish
  fi
  truncate -s "$offset" "$vcd"
  pass "activity $window: netlist run passed over ${start_ns[$window]} to ${end_ns[$window]} ns, dump $(du -h "$vcd" | cut -f1)"
done

# POWER
# Flat netlist at the typical corner with the functional constraints, one session a window.
start=$(date +%s)
for window in busy idle; do
  env $variables FLAT_TASK=power FLAT_MODE=func FLAT_CORNER=TT FLAT_NETLISTS="$netlists" FLAT_TOP_SPEF=$top_spef \
    FLAT_PARTITION_SPEFS="$partition_spefs" FLAT_SDC="constraints/osb_top.func.sdc constraints/osb_top.sdc ${TOP_SDC:-}" \
    FLAT_VCD=$work/$window.vcd FLAT_VCD_SCOPE=activity_tb/bench/dut FLAT_REPORT=$work/power_$window.rpt \
    $sta_run -threads 1 scripts/timing/flat.tcl > "$work/power_$window.log" 2>&1 &
done
wait
echo "power: 2 sessions in $(( $(date +%s) - start )) s"
rm -f "$work/busy.vcd" "$work/idle.vcd"
label=""
[ "$parasitics" = estimate ] && label=" (estimate)"
declare -A cells_w
for window in busy idle; do
  log=$work/power_$window.log
  values=$(awk '$1 == "result" { value[$2] = $3 }
    END { if ("power_sequential_w" in value && "power_combinational_w" in value && "power_clock_w" in value)
            printf "%s %s %s %s %s\n", value["power_sequential_w"] + value["power_combinational_w"] + value["power_clock_w"],
              value["power_macro_w"], value["activity_pins"], value["activity_missing"], value["unannotated"] }' "$log")
  if ! grep -q "^flat: done" "$log" || [ -z "$values" ]; then
    fail "power $window: report not parsed, see $log"
    finish
  fi
  read -r cells_w[$window] macro_w pins missing unannotated <<< "$values"
  echo "power $window: standard cells $(awk -v w="${cells_w[$window]}" 'BEGIN { printf "%.3f", w * 1000 }') mW, SRAMs $(awk -v w="$macro_w" 'BEGIN { printf "%.3f", w * 1000 }') mW (left out)"
  coverage=$(awk -v pins="$pins" -v missing="$missing" 'BEGIN { printf "%.1f", 100 * pins / (pins + missing) }')
  if [ "$unannotated" -eq 0 ] && awk -v share="$coverage" 'BEGIN { exit !(share >= 95) }'; then
    pass "activity coverage $window: $coverage% of pins from the dump, every loaded net with parasitics"
  else
    fail "activity coverage $window: $coverage% of pins from the dump, $unannotated loaded nets without parasitics"
  fi
done
echo "power basis: $stage netlists, corner TT, functional constraints, parasitics $parasitics"

# IDLE RATIO
ratio=$(awk -v idle="${cells_w[idle]}" -v busy="${cells_w[busy]}" 'BEGIN { if (busy > 0) printf "%.2f", 100 * idle / busy }')
if [ -z "$ratio" ]; then
  fail "idle ratio: no full-load power"
  finish
fi
echo "FIGURE idle_ratio_pct$suffix $ratio$label"
if awk -v ratio="$ratio" -v limit="$idle_limit_pct" 'BEGIN { exit !(ratio <= limit) }'; then
  pass "idle ratio: $ratio% of full-load standard-cell power, limit $idle_limit_pct%$label"
else
  fail "idle ratio: $ratio% of full-load standard-cell power, limit $idle_limit_pct%$label"
fi
finish
