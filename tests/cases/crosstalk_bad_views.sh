#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
folder=$1
work=$2
stage=${SIGNOFF_STAGE:-6_final}
failures=0
rm -rf "$work"
mkdir -p "$work"

# Links to the views of $folder in a folder of the case's own, so that one file can be changed
views() {
  local copy=$work/$1
  for level in osb_slice osb_xbar osb_top; do
    mkdir -p "$copy/$level"
    for file in "$folder/$level/$stage.v" "$folder/$level/$stage.spef" "$folder/$level/${level}_SS.lib" \
      "$folder/$level/${level}_FF.lib"; do
      [ -e "$file" ] && ln -s "$(realpath "$file")" "$copy/$level/"
    done
  done
}

# Runs the check on a copy and expects it to fail with every given FAIL line. A run on part of the
# views always fails on its settings, so every case names its own cause as well.
expect() {
  local name=$1 views=$2
  shift 2
  if BUILD=$work/$name GRADE=1125 CROSSTALK_VIEWS="$views" scripts/timing/crosstalk.sh "$work/$name/out" \
    > "$work/$name.log" 2>&1; then
    echo "crosstalk selftest: FAIL, the check passed on $name (log $work/$name.log)"
    failures=$((failures + 1))
    return
  fi
  for pattern in "$@"; do
    if ! grep -q "$pattern" "$work/$name.log"; then
      echo "crosstalk selftest: FAIL, $name failed without '$pattern' (log $work/$name.log)"
      failures=$((failures + 1))
      return
    fi
  done
  echo "$name: $(tail -1 "$work/$name.log")"
  grep "^FAIL" "$work/$name.log" | grep -v "^FAIL hold\|^FAIL setup\|^FAIL settings" | sed 's/^/  /'
}

spef=$folder/osb_slice/$stage.spef
if [ ! -s "$spef" ]; then
  echo "crosstalk selftest: FAIL, no SPEF $spef"
  exit 1
fi

# COUPLING CUT
# Every capacitor between two nets removed from the slice's SPEF
views cut
rm "$work/cut/osb_slice/$stage.spef"
awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' "$spef" > "$work/cut/osb_slice/$stage.spef"
expect cut osb_slice "^FAIL coupling osb_slice: .*do not add up" "^FAIL bound osb_slice func SS: no class moved"

# SPEF CUT SHORT
views short
rm "$work/short/osb_slice/$stage.spef"
head -n $(( $(wc -l < "$spef") / 2 )) "$spef" > "$work/short/osb_slice/$stage.spef"
expect short osb_slice "^FAIL coupling osb_slice: .*no \*END" "^FAIL session osb_slice"

# NETLIST MISSING
# The slice must still be timed before the check fails.
views missing
rm "$work/missing/osb_xbar/$stage.v"
expect missing "osb_slice osb_xbar" "^FAIL view osb_xbar: missing .*osb_xbar/$stage.v" "^sessions: 8 " \
  "^PASS setup osb_slice func SS bound"

# REPORT LINES
# The timer's output through a filter that drops the slice's clock gating class, or turns the
# slack of its SRAM class into one that does not parse
filtered() {
  local name=$1 program=$2
  printf '#!/usr/bin/env bash\nset -o pipefail\nenv %s "$@" | awk %q\n' "${CROSSTALK_TIMER:-}" "$program" \
    > "$work/$name.timer"
  chmod +x "$work/$name.timer"
  views "$name"
  CROSSTALK_TIMER=$work/$name.timer expect "$name" osb_slice "${@:3}"
}
filtered no_class '!($1 == "class" && $3 == "clock_gating")' \
  "^FAIL session osb_slice.func.SS.bound: no constrained path in class clock_gating"
filtered unparsed '$1 == "class" && $3 == "sram" { $4 = "-inf" } 1' \
  "^FAIL session osb_slice.func.FF.bound: unparsed class line 'class hold sram -inf "

# MISSES
# The slice judged against a least slack of 100000 ps, so that every class is a miss whatever the
# views, and no class is listed. From its figures, a list that holds every miss at its own figure
# passes but for the settings, and a list that leaves one miss out and holds another to 1 ps better
# than its figure fails on exactly these two. The class with the most slack becomes the least slack
# of the later runs and is listed 1 ps below it, so it is reported as cleared.
views misses
header="grade view mode check class figure_ps reason"
echo "$header" > "$work/misses/none.txt"
CROSSTALK_LEAST_SLACK=100000 CROSSTALK_MISSES=$work/misses/none.txt \
  expect misses osb_slice "^FAIL settings: .*judged against 100000 ps" "^FAIL hold osb_slice func FF bound: .* not listed"
table=$work/misses/out/summary.csv
rows=$(awk -F, 'NR > 1' "$table" 2>/dev/null | wc -l)
if [ "$rows" -lt 3 ] || [ "$(awk -F, 'NR > 1 && $11 == "miss"' "$table" | wc -l)" -ne "$rows" ]; then
  echo "crosstalk selftest: FAIL, expected every class of the slice to miss 100000 ps in $table"
  failures=$((failures + 1))
else
  least=$(awk -F, 'NR > 1 && (best == "" || $7 + 0 > best + 0) { best = $7 } END { print best }' "$table")
  awk -F, -v header="$header" -v least="$least" -v listed="$work/misses/listed.txt" -v worse="$work/misses/worse.txt" '
    NR == 1 { next }
    $7 + 0 >= least + 0 && !cleared {
      cleared = sprintf("%s %s %s %s %s %.1f passes", $1, $2, $3, $4, $5, $7 - 1)
      next
    }
    $7 + 0 < least + 0 {
      count++
      line[count] = $1 " " $2 " " $3 " " $4 " " $5
      figure[count] = $7
      if (!lowest || $7 + 0 < figure[lowest] + 0) lowest = count
    }
    END {
      print header > listed
      print header > worse
      print cleared > listed
      print cleared > worse
      left = (lowest == 1) ? 2 : 1
      for (i = 1; i <= count; i++) {
        print line[i], figure[i], "as measured" > listed
        if (i == lowest) print line[i], sprintf("%.1f", figure[i] + 1), "held to 1 ps better" > worse
        else if (i != left) print line[i], figure[i], "as measured" > worse
      }
    }' "$table"
  views listed
  CROSSTALK_LEAST_SLACK=$least CROSSTALK_MISSES=$work/misses/listed.txt \
    expect listed osb_slice "^FAIL settings: .*judged against $least ps" "^ACCEPTED" "^CLEARED"
  if grep "^FAIL hold\|^FAIL setup\|^FAIL misses" "$work/listed.log"; then
    echo "crosstalk selftest: FAIL, a listed miss failed (log $work/listed.log)"
    failures=$((failures + 1))
  fi
  views worse
  CROSSTALK_LEAST_SLACK=$least CROSSTALK_MISSES=$work/misses/worse.txt \
    expect worse osb_slice "^FAIL .* not listed" "^FAIL .* worse than its listed" "^CLEARED"
  if [ "$(grep -c "^FAIL hold\|^FAIL setup\|^FAIL misses" "$work/worse.log")" -ne 2 ]; then
    echo "crosstalk selftest: FAIL, expected the left-out and the tightened miss alone to fail (log $work/worse.log)"
    failures=$((failures + 1))
  fi
  grep "^FAIL hold\|^FAIL setup\|^CLEARED" "$work/worse.log" | sed 's/^/  /'
fi

if [ "$failures" -ne 0 ]; then
  exit 1
fi
echo "crosstalk selftest: each bad set of views fails and names its cause"
