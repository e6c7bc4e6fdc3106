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
groups=$work/groups.txt
rm -f "$groups" "$work"/placed_*.log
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

# POWER BY GROUP
# The cell groups of scripts/timing/cell_groups.tcl, summed over each window's session. They must
# add up to the session's standard-cell and SRAM power within rounding.
echo "grade $grade MHz, $stage views of $(readlink -f "$build/osb_top") and its partitions, corner TT, parasitics $parasitics$label" > "$groups.new"
for window in busy idle; do
  log=$work/power_$window.log
  error=$(awk '$1 == "result" && $2 == "groups_error" { sub(/^result groups_error /, ": "); print; exit }' "$log")
  sums=$(awk '$1 == "result" { value[$2] = $3 }
    $1 == "group" { lines++; if ($3 == "macro") macro += $8; else cells += $8 }
    END { if (lines) printf "%.6e %.6e %.6e %.6e\n", cells,
            value["power_sequential_w"] + value["power_combinational_w"] + value["power_clock_w"], macro, value["power_macro_w"] }' "$log")
  if [ -n "$error" ] || [ -z "$sums" ]; then
    fail "power groups $window: no group sums in $log$error"
    continue
  fi
  read -r group_cells total_cells group_macro total_macro <<< "$sums"
  if ! awk -v a="$group_cells" -v b="$total_cells" -v c="$group_macro" -v d="$total_macro" \
    'function off(x, y) { return (x > y ? x - y : y - x) > 1e-4 * y + 1e-9 } BEGIN { exit off(a, b) || off(c, d) }'; then
    fail "power groups $window: groups add up to $group_cells W of standard cells and $group_macro W of SRAMs, the session to $total_cells W and $total_macro W"
    continue
  fi
  pass "power groups $window: groups add up to the session's $(awk -v w="$group_cells" 'BEGIN { printf "%.3f", w * 1000 }') mW of standard cells"

  # Rows by group, columns by level, in mW
  echo >> "$groups.new"
  awk -v title="Standard-cell power, $window window (mW)" '
    $1 == "label" { order[++rows] = $2; text = $0; sub(/^label [^ ]+ /, "", text); name[$2] = text }
    $1 == "group" { power[$3, $2] += $8 * 1000; leakage[$3] += $7 * 1000 }
    END {
      split("top u_slice0 u_slice1 u_slice2 u_slice3 slices u_xbar all", columns, " ")
      for (r = 1; r <= rows; r++) {
        g = order[r]
        power[g, "slices"] = power[g, "u_slice0"] + power[g, "u_slice1"] + power[g, "u_slice2"] + power[g, "u_slice3"]
        power[g, "all"] = power[g, "top"] + power[g, "slices"] + power[g, "u_xbar"]
        if (g != "macro") {
          for (c = 1; c <= 8; c++) power["cells", columns[c]] += power[g, columns[c]]
          leakage["cells"] += leakage[g]
        }
      }
      print title
      printf "%-24s", "group"
      for (c = 1; c <= 8; c++) printf " %9s", columns[c]
      printf " %7s %9s\n", "share", "leakage"
      for (r = 1; r <= rows + 1; r++) {
        g = r <= rows ? order[r] : "cells"
        if (g == "macro") continue
        printf "%-24s", g == "cells" ? "standard cells" : name[g]
        for (c = 1; c <= 8; c++) printf " %9.3f", power[g, columns[c]]
        printf " %6.1f%% %9.3f\n", (power["cells", "all"] > 0 ? 100 * power[g, "all"] / power["cells", "all"] : 0), leakage[g]
      }
      printf "%-24s", "SRAMs (left out)"
      for (c = 1; c <= 8; c++) printf " %9.3f", power["macro", columns[c]]
      printf " %7s %9.3f\n", "", leakage["macro"]
    }' "$log" >> "$groups.new"

  # Inserted cells by name prefix
  echo >> "$groups.new"
  awk -v title="Inserted cells by prefix, $window window (mW)" '
    $1 == "prefix" { order[++rows] = $2; group[$2] = $3 }
    $1 == "inserted" { level = $2 ~ /^u_slice/ ? "slices" : $2; power[$3, level] += $5 * 1000; cells[$3] += $4 }
    END {
      print title
      printf "%-24s %-12s %9s %9s %9s %9s %8s\n", "prefix", "group", "top", "slices", "u_xbar", "all", "cells"
      for (r = 1; r <= rows; r++) {
        p = order[r]
        printf "%-24s %-12s %9.3f %9.3f %9.3f %9.3f %8d\n", p, group[p], power[p, "top"], power[p, "slices"], power[p, "u_xbar"],
          power[p, "top"] + power[p, "slices"] + power[p, "u_xbar"], cells[p]
      }
    }' "$log" >> "$groups.new"
done

# PLACED CELLS
# Each level's final DEF, by the same groups. Every group but fill and tap must hold exactly the
# cells of that level in the flat netlist of the power session.
declare -A instances=([osb_top]=top [osb_slice]="u_slice0 u_slice1 u_slice2 u_slice3" [osb_xbar]=u_xbar)
for level in osb_top osb_slice osb_xbar; do
  log=$work/placed_$level.log
  if [ ! -s "$build/$level/$stage.def" ]; then
    fail "placed cells $level: no DEF $build/$level/$stage.def"
    continue
  fi
  box_lefs=""
  if [ "$level" = osb_top ]; then
    box_lefs="$build/osb_slice/osb_slice.lef $build/osb_xbar/osb_xbar.lef"
  fi
  PLACED_DEF=$build/$level/$stage.def PLACED_BOX_LEFS="$box_lefs" \
    openroad -no_init -no_splash -exit -threads 1 scripts/timing/placed_cells.tcl > "$log" 2>&1
  if ! grep -q "^placed: done" "$log"; then
    fail "placed cells $level: count failed, see $log"
    continue
  fi
  differ=$(awk -v instances="${instances[$level]}" '
    FNR == NR { if ($1 == "placed" && $2 != "fill_tap") placed[$2] = $3; if ($1 == "result" && $2 == "unplaced") unplaced = $3; next }
    $1 == "group" && index(" " instances " ", " " $2 " ") { netlist[$2, $3] = $4; seen[$3] = 1 }
    END {
      count = split(instances, names, " ")
      for (g in seen) placed[g] += 0
      for (g in placed) for (i = 1; i <= count; i++)
        if (placed[g] != netlist[names[i], g] + 0) printf " %s %d placed, %d in %s;", g, placed[g], netlist[names[i], g], names[i]
      if (unplaced) printf " %d cells not placed;", unplaced
    }' "$log" "$work/power_busy.log")
  if [ -n "$differ" ]; then
    fail "placed cells $level: DEF and netlist differ:$differ"
  else
    pass "placed cells $level: $(awk '$1 == "placed" && $2 != "fill_tap" { n += $3 } END { print n + 0 }' "$log") cells, each group as in the netlist"
  fi
done

# Rows by group, columns by level; the slice is placed once and used four times
if ls "$work"/placed_osb_{top,slice,xbar}.log > /dev/null 2>&1; then
  echo >> "$groups.new"
  awk -v sorted="sort -k1,1 -k2,2V" '
    FILENAME ~ /osb_top/ { level = "top" } FILENAME ~ /osb_slice/ { level = "slice" } FILENAME ~ /osb_xbar/ { level = "xbar" }
    $1 == "label" && !($2 in name) { order[++rows] = $2; text = $0; sub(/^label [^ ]+ /, "", text); name[$2] = text }
    $1 == "prefix" && !($2 in prefix_group) { prefixes[++prefix_count] = $2; prefix_group[$2] = $3 }
    $1 == "placed" { add($2, level, $3, $4) }
    $1 == "inserted" { add("prefix " $2, level, $3, $4) }
    $1 == "master" { key = $2 " " $3; if (!(key in master_seen)) { master_seen[key] = 1; masters[++master_count] = key }
      add(key, level, $4, $5) }
    $1 == "placed" && $2 != "fill_tap" && $2 != "macro" { add("cells", level, $3, $4) }
    $1 == "result" && $2 == "unplaced" { unplaced += $3 }
    END {
      print "Placed cells by group (count; slices = 4 x slice)"
      header("group")
      for (r = 1; r <= rows; r++) if (order[r] != "fill_tap" && order[r] != "macro") row(order[r], name[order[r]])
      row("cells", "standard cells")
      row("fill_tap", name["fill_tap"])
      row("macro", name["macro"])
      if (unplaced) print "not placed: " unplaced
      print ""
      print "Inserted cells by prefix (count; slices = 4 x slice)"
      header("prefix")
      for (p = 1; p <= prefix_count; p++) row("prefix " prefixes[p], prefixes[p])
      print ""
      print "Hold and repair cells by prefix and master (count; slices = 4 x slice)"
      header("prefix and master")
      for (m = 1; m <= master_count; m++) row(masters[m], masters[m], sorted)
      close(sorted)
    }
    function add(key, level, cells, um2) { count[key, level] += cells; area[key, level] += um2 }
    function header(title) {
      printf "%-24s %8s %8s %8s %8s %8s %12s\n", title, "top", "slice", "slices", "xbar", "all", "area (um2)"
      fflush()
    }
    function row(key, label, to) {
      line = sprintf("%-24s %8d %8d %8d %8d %8d %12.1f", label, count[key, "top"], count[key, "slice"], 4 * count[key, "slice"],
        count[key, "xbar"], count[key, "top"] + 4 * count[key, "slice"] + count[key, "xbar"],
        area[key, "top"] + 4 * area[key, "slice"] + area[key, "xbar"])
      if (to) print line | to
      else print line
    }' "$work"/placed_osb_{top,slice,xbar}.log >> "$groups.new"
fi
mv "$groups.new" "$groups"
echo "cell groups: tables in $groups"
finish
