#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
work=$1
build=${BUILD:-build}
stage=${SIGNOFF_STAGE:-6_final}
timer=${CROSSTALK_TIMER:-}
threads=${THREADS:-4}
late_factor=${CROSSTALK_LATE:-2}
early_factor=${CROSSTALK_EARLY:-0}
clocks=${CROSSTALK_CLOCKS:-bound}
top_nets=${CROSSTALK_TOP_NETS:-20}
grade=${GRADE:-}
views=${CROSSTALK_VIEWS:-osb_slice osb_xbar osb_top flat}
least=${CROSSTALK_LEAST_SLACK:-0}
misses_file=${CROSSTALK_MISSES-scripts/timing/crosstalk_misses.txt}
modes="func shift"
passed=0
accepted=0
failed=0
mkdir -p "$work"
summary=$work/summary.csv
echo "grade,view,mode,check,class,x1_ps,bound_ps,shift_ps,ends,listed_ps,verdict" > "$summary"

pass() {
  echo "PASS $*"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

accept() {
  echo "ACCEPTED $*"
  accepted=$((accepted + 1))
}

# True when slack $1 is below $2
below() {
  awk -v slack="$1" -v limit="$2" 'BEGIN { exit !(slack + 0 < limit + 0) }'
}

finish() {
  echo "accepted misses: $accepted"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && exit 0
  exit 1
}

main() {
  source scripts/grade.sh
  echo "grade: $grade MHz, build: $build, stage: $stage"
  echo "bound: coupling capacitance x$late_factor on late paths and x$early_factor on early paths, grounded, against x1 as extracted"
  case $clocks in
    bound)
      ;;
    extracted)
      echo "NOTE the clock nets keep their coupling as extracted: the bound covers the data nets alone"
      ;;
    *)
      echo "CROSSTALK_CLOCKS is bound or extracted, not $clocks"
      exit 2
      ;;
  esac
  echo "NOTE the bound covers delay only: glitches (noise) on quiet nets are not analysed"
  echo "NOTE the SRAMs are timed by their typical-only Liberty, with the 10% derate that the constraints set"
  if [ -z "$timer" ]; then
    fail "timer: CROSSTALK_TIMER is not set (make crosstalk takes it from the tool settings)"
    finish
  fi
  if [[ ! $least =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    fail "settings: CROSSTALK_LEAST_SLACK is a slack in ps, not '$least'"
    finish
  fi

  # SETTINGS
  # Only the check's own settings can pass. Other views, factors, clocks or limits give figures to
  # compare, and fail.
  changed=""
  [ "$views" = "osb_slice osb_xbar osb_top flat" ] || changed="$changed, views $views"
  [ "$stage" = 6_final ] || changed="$changed, stage $stage"
  [ "$late_factor $early_factor" = "2 0" ] || changed="$changed, coupling x$late_factor late and x$early_factor early"
  [ "$clocks" = bound ] || changed="$changed, clock nets as extracted"
  [ "$least" = 0 ] || changed="$changed, classes judged against $least ps"
  if [ -n "$changed" ]; then
    fail "settings: ${changed#, } instead of the check's, so this run cannot pass"
  fi

  # VIEWS
  # Each level alone with its own constraints, the top with the partitions' timing models, and the
  # flat hierarchy with the top's. A view whose files are missing fails while the others still run.
  declare -gA design spef partition_spefs netlists config needs
  for level in osb_slice osb_xbar osb_top; do
    design[$level]=$level
    spef[$level]=$build/$level/$stage.spef
    partition_spefs[$level]=""
    netlists[$level]=$build/$level/$stage.v
    config[$level]=signoff/$level$suffix.toml
    needs[$level]="${netlists[$level]} ${spef[$level]}"
  done
  needs[osb_top]+=" $build/osb_slice/osb_slice_SS.lib $build/osb_slice/osb_slice_FF.lib"
  needs[osb_top]+=" $build/osb_xbar/osb_xbar_SS.lib $build/osb_xbar/osb_xbar_FF.lib"
  design[flat]=osb_top
  spef[flat]=${spef[osb_top]}
  netlists[flat]="${netlists[osb_top]} ${netlists[osb_slice]} ${netlists[osb_xbar]}"
  config[flat]=${config[osb_top]}
  needs[flat]="${netlists[flat]} ${spef[osb_top]} ${spef[osb_slice]} ${spef[osb_xbar]}"
  instances=""
  if [ -s "${netlists[osb_top]}" ]; then
    instances=$(awk '$1 == "osb_slice" || $1 == "osb_xbar" { print $2, $1 }' "${netlists[osb_top]}")
    partition_spefs[flat]=$(echo "$instances" | while read -r instance level; do echo "$instance ${spef[$level]}"; done)
  fi
  runnable=""
  for view in $views; do
    missing=""
    for file in ${needs[$view]}; do
      [ -s "$file" ] || missing="$missing $file"
    done
    if [ -n "$missing" ]; then
      fail "view $view: missing$missing"
    elif [ "$view" = flat ] && [ "$(echo "$instances" | grep -c .)" -ne 5 ]; then
      fail "view flat: expected four slices and the crossbar in ${netlists[osb_top]}, found: $(echo $instances)"
    else
      runnable="$runnable $view"
    fi
  done

  # ACCEPTED MISSES
  # One line a class: grade, view, mode, check, class, the worst slack at the bound that is accepted
  # (ps) and the reason. Lines of the other grade are checked for form only.
  declare -A expected=(
    [osb_slice]="inside inputs outputs sram clock_gating"
    [osb_xbar]="inside inputs outputs clock_gating"
    [osb_top]="inside_top inputs outputs into_partitions out_of_partitions between_partitions clock_gating"
    [flat]="inside_top inside_slices inside_crossbar inputs outputs into_partitions out_of_partitions between_partitions sram clock_gating"
  )
  declare -A listed=() entries=()
  header="grade view mode check class figure_ps reason"
  echo
  if [ -z "$misses_file" ]; then
    echo "NOTE no list of accepted misses: every class below $least ps fails"
  elif [ ! -f "$misses_file" ]; then
    fail "misses: no list $misses_file"
  elif [ "$(head -1 "$misses_file")" != "$header" ]; then
    fail "misses: $misses_file does not begin with the line '$header'"
  else
    number=1
    while read -r entry_grade entry_view entry_mode entry_check entry_class figure reason; do
      number=$((number + 1))
      if [ -z "$entry_grade" ] || [[ $entry_grade == \#* ]]; then
        continue
      fi
      key="$entry_grade $entry_view $entry_mode $entry_check $entry_class"
      problem=""
      if [[ ! $entry_grade =~ ^(1125|1250)$ ]]; then
        problem="grade $entry_grade"
      elif [ -z "${expected[$entry_view]:-}" ]; then
        problem="view $entry_view"
      elif [[ ! $entry_mode =~ ^(func|shift)$ ]]; then
        problem="mode $entry_mode"
      elif [[ ! $entry_check =~ ^(setup|hold)$ ]]; then
        problem="check $entry_check"
      elif [[ " ${expected[$entry_view]} " != *" $entry_class "* ]]; then
        problem="class $entry_class, which $entry_view does not report"
      elif [[ ! $figure =~ ^-?[0-9]+(\.[0-9])?$ ]] || ! below "$figure" "$least"; then
        problem="figure '$figure', which must be a slack below $least ps to 0.1 ps"
      elif [ -z "$reason" ]; then
        problem="no reason"
      elif [ -n "${entries[$key]:-}" ]; then
        problem="$key is listed twice"
      fi
      if [ -n "$problem" ]; then
        fail "misses: $misses_file line $number: $problem"
        continue
      fi
      entries[$key]=$number
      [ "$entry_grade" = "$grade" ] && listed[$key]=$figure
    done < <(tail -n +2 "$misses_file")
    echo "accepted misses listed in $misses_file: ${#entries[@]}, ${#listed[@]} at $grade MHz"
  fi

  # COUPLING SHARE
  # A SPEF without coupling capacitors, or whose capacitors do not add up to the net totals, fails its
  # level, because the bound would then equal the extracted timing.
  echo
  echo "nets with the largest coupling share (coupling over total capacitance, nets of 1 fF or more)"
  for level in osb_slice osb_xbar osb_top; do
    if [ ! -s "${spef[$level]}" ]; then
      continue
    fi
    echo "$level: ${spef[$level]}"
    clock_spef=()
    [ "$clocks" = extracted ] && clock_spef=(--clock-spef "$work/$level.clock.spef")
    if python3 scripts/timing/coupling_share.py "${spef[$level]}" --top "$top_nets" "${clock_spef[@]}" \
      > "$work/coupling.$level.txt" 2>&1; then
      sed 's/^/  /' "$work/coupling.$level.txt"
      pass "coupling $level: $(head -1 "$work/coupling.$level.txt" | sed 's/^coupling: //')"
    else
      sed 's/^/  /' "$work/coupling.$level.txt"
      fail "coupling $level: $(tail -1 "$work/coupling.$level.txt" | sed "s/^coupling: //")"
    fi
  done

  # SESSIONS
  # One view, mode, corner and bound a session, one thread each, at most $threads at once. The flat
  # sessions are the longest and go first.
  sessions=()
  for view in $runnable; do
    for mode in $modes; do
      for corner in SS FF; do
        for bound in extracted bound; do
          session=$view.$mode.$corner.$bound
          [ "$view" = flat ] && sessions=("$session" "${sessions[@]}") || sessions+=("$session")
        done
      done
    done
  done
  start=$(date +%s)
  running=0
  for session in "${sessions[@]}"; do
    IFS=. read -r view mode corner bound <<< "$session"
    log=$work/$session.log
    rm -f "$log" "$work/$session.rpt" "$work/$session.status"
    box_libs=""
    if [ "$view" = osb_top ]; then
      box_libs="$build/osb_slice/osb_slice_$corner.lib $build/osb_xbar/osb_xbar_$corner.lib"
    fi
    factors="1 1"
    clock_spefs=()
    if [ "$bound" = bound ]; then
      factors="$late_factor $early_factor"
      if [ "$clocks" = extracted ]; then
        clock_spefs=(CROSSTALK_CLOCK_SPEF="$work/${design[$view]}.clock.spef" CROSSTALK_PARTITION_CLOCK_SPEFS="$(
          echo "${partition_spefs[$view]}" | while read -r instance file; do
            [ -n "$instance" ] && echo "$instance $work/$(basename "$(dirname "$file")").clock.spef"
          done)")
      fi
    fi
    if ! variables=$(python3 scripts/sdc_vars.py "${config[$view]}" "$mode" 2>&1); then
      echo "crosstalk: no constraint variables for mode $mode in ${config[$view]}: $variables" > "$log"
      continue
    fi
    level=${design[$view]}
    (
      env $variables "${clock_spefs[@]}" CROSSTALK_VIEW=$view CROSSTALK_MODE=$mode CROSSTALK_CORNER=$corner \
        CROSSTALK_FACTORS="$factors" CROSSTALK_DESIGN=$level CROSSTALK_NETLISTS="${netlists[$view]}" \
        CROSSTALK_BOX_LIBS="$box_libs" CROSSTALK_SPEF=${spef[$view]} CROSSTALK_PARTITION_SPEFS="${partition_spefs[$view]}" \
        CROSSTALK_SDC="constraints/$level.$mode.sdc constraints/$level.sdc" CROSSTALK_REPORT=$work/$session.rpt \
        $timer -threads 1 scripts/timing/crosstalk.tcl > "$log" 2>&1
      echo $? > "$work/$session.status"
    ) &
    running=$((running + 1))
    if [ "$running" -ge "$threads" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
  echo
  echo "sessions: ${#sessions[@]} in $(( $(date +%s) - start )) s, logs in $work"

  # SESSION RESULTS
  declare -A usable
  for session in "${sessions[@]}"; do
    IFS=. read -r view mode corner bound <<< "$session"
    log=$work/$session.log
    status=$(cat "$work/$session.status" 2>/dev/null)
    if [ "$status" != 0 ] || ! grep -q "^crosstalk: done" "$log"; then
      fail "session $session: the timer did not finish (exit ${status:-none}), see $log"
      grep -m3 "^Error\|^\[ERROR\|^crosstalk: no" "$log" | sed 's/^/  /'
      continue
    fi
    unannotated=$(awk '$1 == "result" && $2 == "unannotated" { print $3 }' "$log")
    untimed=$(awk '$1 == "result" && $2 == "untimed" { print $3 }' "$log")
    ideal=$(awk '$1 == "result" && $2 == "ideal_clocks" { print $3 }' "$log")
    if [[ ! "$unannotated $untimed $ideal" =~ ^[0-9]+\ [0-9]+\ [0-9]+$ ]]; then
      fail "session $session: coverage not reported, see $log"
      continue
    fi
    if [ "$unannotated" -ne 0 ] || [ "$untimed" -ne 0 ] || [ "$ideal" -ne 0 ]; then
      fail "session $session: $unannotated loaded nets without parasitics, $untimed registers without a clock edge, $ideal ideal clocks"
      continue
    fi

    # Every class line must parse, with the session's check and a class that the view reports
    check=setup
    [ "$corner" = FF ] && check=hold
    bad=$(awk -v check=$check -v classes="${expected[$view]} other" '
      BEGIN { split(classes, names); for (i in names) known[names[i]] = 1 }
      $1 == "class" && (NF != 7 || $2 != check || !($3 in known) || $4 !~ /^-?[0-9]+\.[0-9]$/ || $5 !~ /^[0-9]+$/)' \
      "$log" | head -1)
    if [ -n "$bad" ]; then
      fail "session $session: unparsed class line '$bad'"
      continue
    fi
    results=$(awk -v check=$check '$1 == "result" && ($2 == check "_wns_ps" || $2 == check "_tns_ps") { print $3 }' "$log")
    if [[ ! $(echo $results) =~ ^-?[0-9]+\.[0-9]\ -?[0-9]+\.[0-9]$ ]]; then
      fail "session $session: worst and total slack not reported as one number each, see $log"
      continue
    fi
    absent=""
    for class in ${expected[$view]}; do
      awk -v class="$class" '$1 == "class" && $3 == class { found = 1 } END { exit !found }' "$log" || absent="$absent $class"
    done
    if [ -n "$absent" ]; then
      fail "session $session: no constrained path in class$absent"
      continue
    fi
    usable[$session]=1
  done

  # WORST SLACK BY CLASS
  # Setup at SS and hold at FF. Only the bound is judged, since sign-off and the flat timing judge the
  # timing as extracted. A class below the least slack fails unless it is listed and no worse than
  # its figure.
  for view in $runnable; do
    for mode in $modes; do
      echo
      echo "$view $mode: worst slack by class (ps), setup at SS and hold at FF, extracted (x1) and at the bound"
      printf '  %-20s %9s %9s %7s   %9s %9s %7s\n' class "setup x1" bound shift "hold x1" bound shift
      rows=$(for corner in SS FF; do
        for bound in extracted bound; do
          session=$view.$mode.$corner.$bound
          [ -n "${usable[$session]:-}" ] || continue
          awk -v corner=$corner -v bound=$bound '$1 == "class" { print corner, bound, $3, $4 }' "$work/$session.log"
        done
      done | awk '
        { key = $1 " " $2 " " $3
          if (!(key in worst) || $4 < worst[key]) worst[key] = $4
          if (!($3 in seen)) { seen[$3] = 1; order[++count] = $3 } }
        function cell(corner, bound, class) {
          key = corner " " bound " " class
          return (key in worst) ? sprintf("%9.1f", worst[key]) : sprintf("%9s", "-")
        }
        function shift(corner, class) {
          a = corner " extracted " class; b = corner " bound " class
          return (a in worst && b in worst) ? sprintf("%+7.1f", worst[b] - worst[a]) : sprintf("%7s", "-")
        }
        END {
          for (i = 1; i <= count; i++) {
            class = order[i]
            printf "  %-20s %s %s %s   %s %s %s\n", class, cell("SS", "extracted", class), cell("SS", "bound", class),
              shift("SS", class), cell("FF", "extracted", class), cell("FF", "bound", class), shift("FF", class)
          }
        }')
      echo "$rows"

      # A bound that moves no slack at all means the factors never reached the timer.
      for corner in SS FF; do
        extracted=$view.$mode.$corner.extracted
        bounded=$view.$mode.$corner.bound
        [ -n "${usable[$extracted]:-}" ] && [ -n "${usable[$bounded]:-}" ] || continue
        if [ "$(awk '$1 == "class" { print $3, $4, $6, $7 }' "$work/$extracted.log")" = \
             "$(awk '$1 == "class" { print $3, $4, $6, $7 }' "$work/$bounded.log")" ]; then
          fail "bound $view $mode $corner: no class moved, so the coupling factors did not reach the timer"
        fi
      done

      for corner in SS FF; do
        check=setup
        [ "$corner" = FF ] && check=hold
        session=$view.$mode.$corner.bound
        [ -n "${usable[$session]:-}" ] || continue
        wns=$(awk -v check=$check '$1 == "result" && $2 == check "_wns_ps" { print $3 }' "$work/$session.log")
        tns=$(awk -v check=$check '$1 == "result" && $2 == check "_tns_ps" { print $3 }' "$work/$session.log")
        echo "FIGURE crosstalk_${check}_ps_${view}_${mode}$suffix $wns"
        x1_log=/dev/null
        [ -n "${usable[$view.$mode.$corner.extracted]:-}" ] && x1_log=$work/$view.$mode.$corner.extracted.log

        # Class, worst slack at x1 and at the bound, ends below 0 at the bound, worst path
        classes=$(awk -v bound_log="$work/$session.log" '
          $1 != "class" { next }
          !($3 in seen) { seen[$3] = 1; order[++count] = $3 }
          FILENAME == bound_log {
            if (!($3 in bound) || $4 < bound[$3]) { bound[$3] = $4; path[$3] = $6 " -> " $7 }
            ends[$3] += $5
            next
          }
          !($3 in x1) || $4 < x1[$3] { x1[$3] = $4 }
          END {
            for (i = 1; i <= count; i++) {
              class = order[i]
              if (!(class in bound)) continue
              print class, (class in x1) ? sprintf("%.1f", x1[class]) : "-", sprintf("%.1f", bound[class]), \
                ends[class] + 0, path[class]
            }
          }' "$x1_log" "$work/$session.log")
        judged="$check $view $mode $corner bound"
        trouble=0
        listed_below=0
        while read -r class x1 slack ends path; do
          [ -n "$class" ] || continue
          key="$grade $view $mode $check $class"
          figure=${listed[$key]:-}
          shift=""
          if [ "$x1" = - ]; then
            x1=""
          else
            shift=$(awk -v a="$slack" -v b="$x1" 'BEGIN { printf "%.1f", a - b }')
          fi
          if ! below "$slack" "$least"; then
            verdict=pass
            if [ -n "$figure" ]; then
              verdict=cleared
              echo "CLEARED $judged: $class $slack ps, at or above $least ps, so its entry ($figure ps) can go"
            fi
          elif [ -z "$figure" ]; then
            verdict=miss
            trouble=$((trouble + 1))
            fail "$judged: $class $slack ps, not listed, $ends ends below 0, worst $path"
          elif below "$slack" "$figure"; then
            verdict=worse
            trouble=$((trouble + 1))
            fail "$judged: $class $slack ps, worse than its listed $figure ps, $ends ends below 0, worst $path"
          else
            verdict=accepted
            listed_below=$((listed_below + 1))
            accept "$judged: $class $slack ps, listed at $figure ps, $ends ends below 0"
          fi
          echo "$grade,$view,$mode,$check,$class,$x1,$slack,$shift,$ends,$figure,$verdict" >> "$summary"
        done <<< "$classes"
        if [ "$trouble" -gt 0 ]; then
          echo "  all classes: TNS $tns ps"
        elif [ "$listed_below" -gt 0 ]; then
          pass "$judged: worst $wns ps, every class below $least ps is listed"
        else
          pass "$judged: worst $wns ps, no class below $least ps"
        fi
      done
    done
  done

  # Entries of this grade that no class of this run met
  for key in "${!listed[@]}"; do
    read -r _ view mode check class <<< "$key"
    if ! grep -q "^$grade,$view,$mode,$check,$class," "$summary"; then
      echo "NOTE listed miss $key (line ${entries[$key]}) was not timed in this run"
    fi
  done
  echo
  echo "worst path of every class in full: $work/<view>.<mode>.<corner>.<bound>.rpt"
  echo "NOTE the bound covers delay only: glitches (noise) on quiet nets are not analysed"
  finish
}

main 2>&1 | tee "$work/report.txt"
exit "${PIPESTATUS[0]}"
