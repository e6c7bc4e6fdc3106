#!/usr/bin/env bash
set -u
folder=$1
levels="osb_top osb_slice osb_xbar"
tech_lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

pass() {
  echo "PASS $*"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

if [ ! -d "$folder" ]; then
  fail "folder $folder: missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# EXPECTED VIEWS
# Files of the 1,250 MHz grade carry its number.
expected="MANIFEST SHA256SUMS reports/latency.txt reports/idle_ratio.txt"
for suffix in "" _1250; do
  expected="$expected reports/latency_rtl$suffix.log reports/latency_netlist$suffix.log reports/power_busy$suffix.log
    reports/power_idle$suffix.log"
done
for level in $levels; do
  expected="$expected $level/$level.gds $level/$level.lef $level/${level}_SS.lib $level/${level}_FF.lib
    $level/$level.v $level/$level.spef $level/$level.spares.csv"
  if [ -e "$folder/$level/$level.spare_groups.csv" ]; then
    expected="$expected $level/$level.spare_groups.csv"
  fi
  for name in $level ${level}_1250; do
    for mode in func shift; do
      expected="$expected $level/$name.$mode.sdc $level/$name.$mode.pins.csv"
    done
  done
done

for file in $expected; do
  if [ ! -s "$folder/$file" ]; then
    fail "view $file: missing or empty"
  elif [ "$file" != MANIFEST ] && [ "$file" != SHA256SUMS ] && ! grep -q "^$file " "$folder/MANIFEST" 2>/dev/null; then
    fail "view $file: not listed in MANIFEST"
  else
    pass "view $file"
  fi
done

# RELEASE
# The manifest opens with the release and puts every level either among the rebuilt folders or
# among those of the release before.
if [ -s "$folder/MANIFEST" ]; then
  release=$(sed -n '1s/^Release \([0-9.]*\)$/\1/p' "$folder/MANIFEST")
  changed=$(sed -n "2s/^Rebuilt for $release: //p" "$folder/MANIFEST")
  kept=$(sed -n '3s/^Files of [0-9.]*, unchanged: //p' "$folder/MANIFEST")
  unplaced=""
  for level in $levels; do
    count=$(echo "$changed $kept" | tr ' ' '\n' | grep -c -x "$level/")
    [ "$count" -eq 1 ] || unplaced="$unplaced $level"
  done
  if [ -n "$release" ] && [ -n "$changed" ] && [ -z "$unplaced" ]; then
    pass "manifest: release $release, rebuilt $changed, unchanged $kept"
  else
    fail "manifest: no release line, or levels not placed once as rebuilt or unchanged:$unplaced"
  fi
fi

# CHECKSUMS
# Every file but the sum list itself is listed, and each sum matches.
if [ -s "$folder/SHA256SUMS" ]; then
  listed=$(sed 's/^[0-9a-f]*  //' "$folder/SHA256SUMS" | LC_ALL=C sort)
  present=$(cd "$folder" && find . -type f ! -name SHA256SUMS | sed 's|^\./||' | LC_ALL=C sort)
  if [ "$listed" != "$present" ]; then
    fail "checksums: SHA256SUMS does not list exactly the files present"
  elif ! (cd "$folder" && sha256sum --quiet -c SHA256SUMS > "$work/sums.log" 2>&1); then
    fail "checksums: $(head -1 "$work/sums.log")"
  else
    pass "checksums: $(echo "$present" | wc -l) files match SHA256SUMS"
  fi
fi

# Runs one OpenROAD session on a Tcl script and passes when it ends without an error
read_cleanly() {
  local name=$1 script=$2 log=$work/$(basename "$1").log
  printf '%s\nputs "read: done"\n' "$script" > "$work/read.tcl"
  openroad -no_init -no_splash -exit "$work/read.tcl" > "$log" 2>&1
  local status=$?
  local errors
  errors=$(grep -c -i 'error' "$log")
  if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && grep -q "^read: done" "$log"; then
    pass "reads cleanly: $name ($(grep -c '^\[WARNING' "$log") warnings)"
  else
    fail "reads cleanly: $name, exit $status, $errors errors: $(grep -i -m1 'error' "$log")"
  fi
}

# LEF AND LIBERTY
for level in $levels; do
  lef=$folder/$level/$level.lef
  if [ -s "$lef" ]; then
    read_cleanly "$level/$level.lef" "read_lef $tech_lef
read_lef $lef
if {[[ord::get_db] findMaster $level] eq \"NULL\"} { error \"no macro $level\" }"
  fi
  for corner in SS FF; do
    lib=$folder/$level/${level}_$corner.lib
    if [ -s "$lib" ]; then
      read_cleanly "$level/${level}_$corner.lib" "read_liberty $lib
if {![llength [get_lib_cells -quiet */$level]]} { error \"no cell $level\" }"
    fi
  done
done

# LAYOUT, NETLIST, PARASITICS AND CONSTRAINTS
# Each names its own level. The top's layout holds both partitions with shapes.
for level in $levels; do
  gds=$folder/$level/$level.gds
  if [ -s "$gds" ]; then
    cells=$level
    [ "$level" = osb_top ] && cells="osb_top osb_slice osb_xbar"
    if python3 - "$gds" "$level" $cells > "$work/gds.log" 2>&1 <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [layout.cell(index).name for index in layout.each_top_cell()]
if tops != [sys.argv[2]]:
    sys.exit(f"top cells {tops}")
for name in sys.argv[3:]:
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        sys.exit(f"cell {name} missing or empty")
EOF
    then
      pass "layout $level/$level.gds: top cell $level, holds $cells"
    else
      fail "layout $level/$level.gds: $(tail -1 "$work/gds.log")"
    fi
  fi
  netlist=$folder/$level/$level.v
  if [ -s "$netlist" ]; then
    if grep -q "^module $level\b" "$netlist"; then
      pass "netlist $level/$level.v: module $level"
    else
      fail "netlist $level/$level.v: no module $level"
    fi
  fi
  spef=$folder/$level/$level.spef
  if [ -s "$spef" ]; then
    if grep -q "^\*DESIGN \"$level\"" "$spef" && grep -q "^\*D_NET" "$spef"; then
      pass "parasitics $level/$level.spef: design $level, $(grep -c '^\*D_NET' "$spef") nets"
    else
      fail "parasitics $level/$level.spef: not an extraction of $level"
    fi
  fi
  for name in $level ${level}_1250; do
    for mode in func shift; do
      sdc=$folder/$level/$name.$mode.sdc
      if [ -s "$sdc" ]; then
        if grep -q "^create_clock" "$sdc" && ! grep -q "^source" "$sdc"; then
          pass "constraints $level/$name.$mode.sdc: clocks defined, no sourced file"
        else
          fail "constraints $level/$name.$mode.sdc: no clock, or it sources a file"
        fi
      fi
      table=$folder/$level/$name.$mode.pins.csv
      lef=$folder/$level/$level.lef
      if [ -s "$table" ] && [ -s "$lef" ]; then
        missing=$(comm -23 <(awk '$1 == "PIN" { print $2 }' "$lef" | LC_ALL=C sort) \
          <(awk -F, 'NR > 1 { print $1 }' "$table" | LC_ALL=C sort) | wc -l)
        if [ "$(head -1 "$table")" = "pin,direction,side,layer,x_um,y_um,clock,constraint,max_ps,min_ps" ] && [ "$missing" -eq 0 ]; then
          pass "pin table $level/$name.$mode.pins.csv: $(($(wc -l < "$table") - 1)) pins, every LEF pin listed"
        else
          fail "pin table $level/$name.$mode.pins.csv: wrong header or $missing LEF pins not listed"
        fi
      fi
    done
  done
done

# SPARE CELLS
# Each level's list holds at least two groups, every cell of them in the level's netlist. The groups
# hold the same cells, unless a group summary says which cells a change used: then every group was
# built alike, and the summary's cells left are those of the list, group by group and kind by kind.
for level in $levels; do
  list=$folder/$level/$level.spares.csv
  netlist=$folder/$level/$level.v
  summary=$folder/$level/$level.spare_groups.csv
  if [ -s "$list" ] && [ -s "$netlist" ]; then
    if python3 - "$list" "$level" "$netlist" "$summary" > "$work/spares.log" 2>&1 <<'EOF'
import csv
import os
import re
import sys
from collections import Counter
path, level, netlist, summary = sys.argv[1:]
with open(path) as source:
    rows = list(csv.reader(source))
if rows[0] != ["level", "group", "cell", "instance", "x_um", "y_um", "orientation"]:
    sys.exit(f"header {rows[0]}")
kind = re.compile(r"spare_g\d+_([a-z]+(?:\d+(?=_))?)_?\d+$")
groups = {}
for row in rows[1:]:
    if row[0] != level or not row[3].startswith(f"spare_g{row[1]}_") or not kind.match(row[3]):
        sys.exit(f"row {row}")
    float(row[4]), float(row[5])
    groups.setdefault(row[1], Counter())[(kind.match(row[3]).group(1), row[2])] += 1
if len(groups) < 2:
    sys.exit(f"{len(groups)} groups")
with open(netlist) as source:
    placed = set(re.findall(r"^\s*\w+\s+(spare_\w+)\s*\(", source.read(), re.M))
missing = {row[3] for row in rows[1:]} - placed
if missing:
    sys.exit(f"{len(missing)} listed cells not in the netlist, such as {sorted(missing)[0]}")
if not os.path.exists(summary):
    if len({tuple(sorted(cells.items())) for cells in groups.values()}) != 1:
        sys.exit(f"{len(groups)} groups, not all alike, and no group summary")
    print(f"{len(groups)} groups of {sum(next(iter(groups.values())).values())} cells")
    sys.exit(0)
with open(summary) as source:
    table = list(csv.reader(source))
head = table[0]
if head[:5] != ["level", "group", "built", "used", "left"] or set(groups) - {line[1] for line in table[1:]}:
    sys.exit(f"summary header {head[:5]}, or listed groups missing from the summary")
built = set()
for line in table[1:]:
    numbers = dict(zip(head, line))
    counts = [int(value) for value in line[2:5]]
    left = Counter()
    for (name, _), count in groups.get(numbers["group"], Counter()).items():
        left[name] += count
    if (numbers["level"] != level or counts[0] != counts[1] + counts[2] or counts[2] != sum(left.values())
            or any(left[name] != int(numbers[name]) for name in head[5:]) or set(left) - set(head[5:])):
        sys.exit(f"summary of group {numbers['group']} does not match the list")
    built.add(counts[0])
if len(built) != 1:
    sys.exit(f"groups built with {sorted(built)} cells")
used = sum(int(line[3]) for line in table[1:])
print(f"{len(groups)} groups of {built.pop()} cells, {used} used, {len(rows) - 1} left as the summary says")
EOF
    then
      pass "spare list $level/$level.spares.csv: $(tail -1 "$work/spares.log"), all in $level/$level.v"
    else
      fail "spare list $level/$level.spares.csv: $(tail -1 "$work/spares.log")"
    fi
  fi
done

# MEASURED FIGURES
# Each report holds one run a grade, and every run must have passed.
for figure in "latency.txt read_latency_netlist" "latency.txt read_latency_rtl" "idle_ratio.txt idle_ratio_pct" \
  "latency.txt read_latency_netlist_1250" "latency.txt read_latency_rtl_1250" "idle_ratio.txt idle_ratio_pct_1250"; do
  set -- $figure
  report=$folder/reports/$1
  if [ -s "$report" ] && grep -q "^FIGURE $2 " "$report" && [ "$(grep -c "^[0-9]* passed, 0 failed" "$report")" -eq 2 ] &&
    ! grep -q "^[0-9]* passed, [1-9][0-9]* failed\|^failed at grade" "$report"; then
    pass "report reports/$1: $(grep "^FIGURE $2 " "$report" | cut -d' ' -f2-), check passed"
  else
    fail "report reports/$1: no $2, or its check did not pass"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
