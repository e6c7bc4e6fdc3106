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

# Runs the check on a copy and expects it to fail with every given FAIL line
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
  grep "^FAIL" "$work/$name.log" | grep -v "^FAIL hold\|^FAIL setup" | sed 's/^/  /'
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

if [ "$failures" -ne 0 ]; then
  exit 1
fi
echo "crosstalk selftest: each bad set of views fails and names its cause"
