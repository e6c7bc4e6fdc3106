#!/bin/bash
set -u -o pipefail

if [ $# -ne 2 ] && [ $# -ne 3 ]; then
  echo "usage: $0 OLD_BUILD NEW_BUILD [HANDOFF]" >&2
  exit 2
fi
old=$1
new=$2
handoff=${3:-}
here=$(dirname "$0")
failed=0

digest() {
  sha256sum < "$1" | cut -c1-16
}

# One table line per file
compare() {
  local name=$1 kind=$2 result old_sum new_sum
  if [ ! -f "$old/$name" ] || [ ! -f "$new/$name" ]; then
    for build in "$old" "$new"; do
      [ -f "$build/$name" ] || echo "missing: $build/$name"
    done
    failed=1
    return
  fi
  old_sum=$(digest "$old/$name")
  new_sum=$(digest "$new/$name")
  if [ "$old_sum" = "$new_sum" ]; then
    result=same
  elif [ "$kind" = gds ] && strmcmp -s "$old/$name" "$new/$name" > /dev/null 2>&1; then
    result="same layout"
  elif [ "$kind" = def ] && "$here/eco_footprint.py" "$old/$name" "$new/$name" \
      | awk '/^(cells|nets) / && $3 != 0 { bad = 1 } END { exit bad }'; then
    result="same layout"
  else
    result=differs
    failed=1
  fi
  printf '%-40s %-16s %-16s %s\n' "$name" "$old_sum" "$new_sum" "$result"
}

printf '%-40s %-16s %-16s %s\n' file old new result

# PARTITION HAND-OFF FILES
for level in osb_slice osb_xbar; do
  for file in $level.lef ${level}_SS.lib ${level}_FF.lib ${level}_TT.lib 6_final.v 6_final.spef 6_final.def; do
    compare $level/$file text
  done
  compare $level/6_final.gds gds
done

# BASE TOP LAYOUT
compare osb_top/6_final.def def

# HAND-OFF COPIES
# The partitions' files in a hand-off folder, byte for byte against the old build
if [ -n "$handoff" ]; then
  for level in osb_slice osb_xbar; do
    for pair in "$level.lef $level.lef" "${level}_SS.lib ${level}_SS.lib" "${level}_FF.lib ${level}_FF.lib" \
      "6_final.v $level.v" "6_final.spef $level.spef" "6_final.gds $level.gds" "$level.spares.csv $level.spares.csv"; do
      set -- $pair
      if [ ! -f "$old/$level/$1" ] || [ ! -f "$handoff/$level/$2" ]; then
        echo "missing: $old/$level/$1 or $handoff/$level/$2"
        failed=1
        continue
      fi
      result=same
      cmp -s "$old/$level/$1" "$handoff/$level/$2" || { result=differs; failed=1; }
      printf '%-40s %-16s %-16s %s\n' "handoff $level/$2" "$(digest "$old/$level/$1")" \
        "$(digest "$handoff/$level/$2")" "$result"
    done
  done
fi

exit $failed
