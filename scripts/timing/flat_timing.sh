#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
task=$1
work=$2
build=${BUILD:-build}
stage=${SIGNOFF_STAGE:-6_final}
parasitics=${FLAT_PARASITICS:-extracted}
sta_run=${STA_RUN:-sta -no_init -no_splash -exit}
threads=${THREADS:-4}
corners="SS FF"
top_sdc=${TOP_SDC:-}
grade=${GRADE:-}
skew_limit_ps=100
level_target_ps=15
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

# SPEED GRADE
# The grade's configuration gives each mode's constraint variables. Figures of the 1,250 MHz grade
# carry its number.
source scripts/grade.sh
echo "grade: $grade MHz, constraint variables from $config"

# MODES
# Each mode is its own clocks file read ahead of the common constraints.
case $task in
  timing)
    modes="func shift"
    ;;
  skew)
    modes=func
    ;;
  classes)
    modes=func
    corners=SS
    ;;
  *)
    echo "usage: $0 timing|skew|classes WORK"
    exit 2
    ;;
esac

# NETLISTS AND PARTITIONS
levels="osb_top osb_slice osb_xbar"
missing=0
for level in $levels; do
  if [ ! -s "$build/$level/$stage.v" ]; then
    fail "netlist $build/$level/$stage.v: missing"
    missing=1
  fi
done
[ "$missing" -eq 0 ] || finish
netlists="$build/osb_top/$stage.v $build/osb_slice/$stage.v $build/osb_xbar/$stage.v"
instances=$(awk '$1 == "osb_slice" || $1 == "osb_xbar" { print $2, $1 }' "$build/osb_top/$stage.v")
if [ "$(echo "$instances" | grep -c .)" -ne 5 ]; then
  fail "partitions: expected four slices and the crossbar in $build/osb_top/$stage.v, found: $(echo $instances)"
  finish
fi
echo "netlists: $netlists"

# PARASITICS
# Extracted SPEF of each level by default. The estimate is for trial runs on placed data only and
# never stands for a result.
declare -A spef
case $parasitics in
  extracted)
    for level in $levels; do
      spef[$level]=$build/$level/$stage.spef
      if [ ! -s "${spef[$level]}" ]; then
        fail "parasitics $level: no extracted SPEF ${spef[$level]}"
        missing=1
      fi
    done
    [ "$missing" -eq 0 ] || finish
    ;;
  estimate)
    echo "NOTE parasitics are estimated from placement: every figure below is an estimate"
    for level in $levels; do
      spef[$level]=$work/$level.estimate.spef
      box_lefs=""
      if [ "$level" = osb_top ]; then
        box_lefs="$build/osb_slice/osb_slice.lef $build/osb_xbar/osb_xbar.lef"
      fi
      ESTIMATE_DEF=$build/$level/$stage.def ESTIMATE_BOX_LEFS="$box_lefs" ESTIMATE_SPEF=${spef[$level]} \
        openroad -no_init -no_splash -exit -threads 1 scripts/timing/estimate_spef.tcl > "$work/$level.estimate.log" 2>&1 &
    done
    wait
    for level in $levels; do
      if ! grep -q "^estimate: wrote" "$work/$level.estimate.log" || [ ! -s "${spef[$level]}" ]; then
        fail "parasitics $level: estimate failed, see $work/$level.estimate.log"
        missing=1
      fi
    done
    [ "$missing" -eq 0 ] || finish
    ;;
  *)
    echo "FLAT_PARASITICS is extracted or estimate, not $parasitics"
    exit 2
    ;;
esac
partition_spefs=$(echo "$instances" | while read -r instance level; do echo "$instance ${spef[$level]}"; done)
echo "parasitics ($parasitics): ${spef[osb_top]} ${spef[osb_slice]} ${spef[osb_xbar]}"
echo "NOTE the SRAMs are timed by their typical-only Liberty, with the 10% derate that the constraints set"
label=""
[ "$parasitics" = estimate ] && label=" (estimate)"

# SESSIONS
# One corner and one mode a session, one thread each, at most $threads at once.
sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode.$corner")
  done
done
start=$(date +%s)
running=0
for session in "${sessions[@]}"; do
  mode=${session%.*}
  corner=${session#*.}
  rm -f "$work/$task.$session.rpt" "$work/$task.$session.log"
  if ! variables=$(scripts/sdc_vars.py "$config" "$mode"); then
    echo "flat: no constraint variables for mode $mode in $config" > "$work/$task.$session.log"
    continue
  fi
  env $variables FLAT_CLASS_MARGIN=${CLASS_MARGIN_PS:-100} FLAT_TASK=$task FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_NETLISTS="$netlists" \
    FLAT_TOP_SPEF=${spef[osb_top]} FLAT_PARTITION_SPEFS="$partition_spefs" \
    FLAT_SDC="constraints/osb_top.$mode.sdc constraints/osb_top.sdc $top_sdc" FLAT_REPORT=$work/$task.$session.rpt \
    $sta_run -threads 1 scripts/timing/flat.tcl > "$work/$task.$session.log" 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
echo "sessions: ${#sessions[@]} in $(( $(date +%s) - start )) s, logs in $work"

# Value of 'result KEY' in a session log; empty when absent
result() {
  awk -v key="$2" '$1 == "result" && $2 == key { print $3; exit }' "$work/$task.$1.log"
}

# TIMING RESULTS
if [ "$task" = timing ]; then
  for session in "${sessions[@]}"; do
    mode=${session%.*}
    corner=${session#*.}
    log=$work/$task.$session.log
    if ! grep -q "^flat: done" "$log"; then
      fail "flat $mode $corner: session did not finish, see $log"
      grep -m3 "^Error" "$log"
      continue
    fi
    unannotated=$(result "$session" unannotated)
    untimed=$(result "$session" untimed)
    ideal=$(result "$session" ideal_clocks)
    if [ -z "$unannotated" ] || [ -z "$untimed" ] || [ -z "$ideal" ]; then
      fail "flat $mode $corner: report not parsed, see $log"
    elif [ "$unannotated" -ne 0 ] || [ "$untimed" -ne 0 ] || [ "$ideal" -ne 0 ]; then
      fail "flat coverage $mode $corner: $unannotated loaded nets without parasitics, $untimed registers without a clock edge, $ideal ideal clocks"
    else
      pass "flat coverage $mode $corner: every loaded net annotated, every register clocked, clocks propagated"
    fi
    for check in setup hold; do
      wns=$(result "$session" ${check}_wns_ps)
      tns=$(result "$session" ${check}_tns_ps)
      if [ -z "$wns" ] || [ -z "$tns" ]; then
        fail "flat $check $mode $corner: report not parsed, see $log"
        continue
      fi
      wns_ns=$(awk -v ps="$wns" 'BEGIN { printf "%.3f", ps / 1000 }')
      tns_ns=$(awk -v ps="$tns" 'BEGIN { printf "%.3f", ps / 1000 }')
      echo "FIGURE flat_${check}_ns_${mode}_${corner}$suffix $wns_ns$label"
      if awk -v ps="$wns" 'BEGIN { exit !(ps >= 0) }'; then
        pass "flat $check $mode $corner: WNS $wns_ns ns, TNS $tns_ns ns$label"
      else
        fail "flat $check $mode $corner: WNS $wns_ns ns, TNS $tns_ns ns$label"
      fi
      echo "  worst paths across a partition edge (slack ps, from, to):"
      awk -v check="$check" '$1 == "boundary" && $2 == check { printf "  %9.1f %-8s %-8s %s -> %s\n", $3, $4, $5, $6, $7 }' "$log" | head -5
      for pin in ${FLAT_THROUGH:-}; do
        line=$(awk -v check="$check" -v pin="$pin" '$1 == "through" && $2 == check && $4 == pin' "$log")
        if [ -z "$line" ]; then
          fail "flat $check $mode $corner through $pin: no timed path, see $log"
        else
          echo "$line" | awk '{ printf "  through %s: %.1f ps, %s -> %s\n", $4, $3, $5, $6 }'
        fi
      done
    done
  done
  echo "paths across partition edges in full: $work/timing.<mode>.<corner>.rpt"
  finish
fi

# PATH CLASSES
# Setup at SS in func: for each class, the endpoints within the margin, those failing, and the worst
# path. Partition edges are every path that starts and ends at different levels.
if [ "$task" = classes ]; then
  log=$work/classes.func.SS.log
  count=$(result func.SS class_paths)
  if ! grep -q "^flat: done" "$log" || [ -z "$count" ]; then
    fail "path classes: session did not finish, see $log"
    finish
  fi
  echo "endpoints within ${CLASS_MARGIN_PS:-100} ps of failing, setup, func, SS: $count"
  printf '%-16s %7s %7s %9s  %s\n' class ends failing worst_ps "worst path"
  awk '$1 == "path" {
         class = $2; slack = $4
         ends[class]++
         if (slack < 0) failing[class]++
         if (!(class in worst) || slack < worst[class]) { worst[class] = slack; path[class] = $5 " -> " $6 }
         if ($3 == "edge") {
           ends["partition_edges"]++
           if (slack < 0) failing["partition_edges"]++
           if (!("partition_edges" in worst) || slack < worst["partition_edges"]) {
             worst["partition_edges"] = slack; path["partition_edges"] = $5 " -> " $6
           }
         }
       }
       END {
         for (class in ends)
           printf "%-16s %7d %7d %9.1f  %s\n", class, ends[class], failing[class] + 0, worst[class], path[class]
       }' "$log" | sort -k4 -n
  pass "path classes: $count endpoints sorted"
  finish
fi

# SKEW RESULTS
# Skew across partitions is the spread of the clock arrival, midway between early and late, over
# every core register of the four slices and the crossbar, at each corner.
echo "skew across partitions: largest minus smallest core_clk arrival over every register of the slices and the crossbar"
worst_skew=""
for session in "${sessions[@]}"; do
  corner=${session#*.}
  log=$work/$task.$session.log
  if ! grep -q "^flat: done" "$log"; then
    fail "skew $corner: session did not finish, see $log"
    grep -m3 "^Error" "$log"
    continue
  fi
  unannotated=$(result "$session" unannotated)
  ideal=$(result "$session" ideal_clocks)
  registers=$(result "$session" registers)
  unclocked=$(grep -c "^result unclocked_register" "$log")
  if [ -z "$unannotated" ] || [ -z "$ideal" ] || [ -z "$registers" ] || [ "$registers" -eq 0 ]; then
    fail "skew $corner: report not parsed, see $log"
    continue
  fi
  if [ "$unannotated" -ne 0 ] || [ "$unclocked" -ne 0 ] || [ "$ideal" -ne 0 ]; then
    fail "skew coverage $corner: $unannotated loaded nets without parasitics, $unclocked core registers without a rising clock, $ideal ideal clocks"
  else
    pass "skew coverage $corner: every loaded net annotated, $registers core registers clocked, clocks propagated"
  fi
  echo "clock arrival at $corner, ps:"
  awk '$1 == "arrival" {
         level = $2; time = $3
         count[level]++; sum[level] += time
         if (!(level in low) || time < low[level]) low[level] = time
         if (!(level in high) || time > high[level]) high[level] = time
         if (level != "top") {
           partition_count++
           if (partition_low == "" || time < partition_low) partition_low = time
           if (partition_high == "" || time > partition_high) partition_high = time
         }
       }
       END {
         printf "  %-9s %6s %8s %8s %8s %12s\n", "level", "regs", "mean", "min", "max", "mean - top"
         top = sum["top"] / count["top"]
         for (level in count) {
           mean = sum[level] / count[level]
           printf "  %-9s %6d %8.1f %8.1f %8.1f %12.1f\n", level, count[level], mean, low[level], high[level], mean - top
           if (level != "top" && (offset == "" || (mean - top) ^ 2 > offset ^ 2)) offset = mean - top
           if (level != "top") {
             if (mean_low == "" || mean < mean_low) mean_low = mean
             if (mean_high == "" || mean > mean_high) mean_high = mean
           }
         }
         printf "summary %.1f %.1f %.1f %d\n", partition_high - partition_low, offset, mean_high - mean_low, partition_count
       }' "$log" | sort > "$work/skew.$corner.txt"
  grep -v "^summary" "$work/skew.$corner.txt"
  read -r _ skew offset mean_spread partition_registers < <(grep "^summary" "$work/skew.$corner.txt")
  echo "  partition means differ by $mean_spread ps; largest offset of a partition mean from the top's: $offset ps"
  if awk -v offset="$offset" -v limit="$level_target_ps" 'BEGIN { exit !(offset <= limit && -offset <= limit) }'; then
    pass "partition means $corner: within $level_target_ps ps of the top's registers, largest offset $offset ps$label"
  else
    fail "partition means $corner: largest offset $offset ps from the top's registers, over $level_target_ps ps$label"
  fi
  fabric_mean=$(result "$session" fabric_mean)
  fabric_spread=$(result "$session" fabric_spread)
  core_mean=$(awk '$1 == "top" { print $3 }' "$work/skew.$corner.txt")
  if [ -z "$fabric_mean" ] || [ -z "$core_mean" ]; then
    fail "insertion delay $corner: report not parsed, see $log"
  else
    echo "FIGURE insertion_core_clk_ps_$corner$suffix $core_mean$label"
    echo "FIGURE insertion_fab_clk_ps_$corner$suffix $fabric_mean$label"
    echo "  insertion delay from the clock pins at $corner: core_clk $core_mean ps to the top's registers, fab_clk $fabric_mean ps (spread $fabric_spread ps)"
  fi
  if awk -v skew="$skew" -v limit="$skew_limit_ps" 'BEGIN { exit !(skew <= limit) }'; then
    pass "skew across partitions $corner: $skew ps over $partition_registers core registers, limit $skew_limit_ps ps$label"
  else
    fail "skew across partitions $corner: $skew ps over $partition_registers core registers, limit $skew_limit_ps ps$label"
  fi
  if [ -z "$worst_skew" ] || awk -v a="$skew" -v b="$worst_skew" 'BEGIN { exit !(a > b) }'; then
    worst_skew=$skew
  fi
done
if [ -n "$worst_skew" ]; then
  echo "FIGURE skew_partitions_ps$suffix $worst_skew$label"
fi
finish
