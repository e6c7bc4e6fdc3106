#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
build=$1
reports=$2
signoff_work=$3
folder=$4
release=$5
base=$6
changed=$7
levels="osb_top osb_slice osb_xbar"

rm -rf "$folder"
mkdir -p "$folder/reports"
manifest=$folder/MANIFEST

# RELEASE
# Levels rebuilt for this release, then those carried over from the one before
new=""
kept=""
for level in $levels; do
  if [[ " $changed " == *" $level "* ]]; then
    new="$new $level/"
  else
    kept="$kept $level/"
  fi
done
{
  echo "Release $release"
  echo "Rebuilt for $release:$new reports/"
  echo "Files of $base, unchanged:${kept:- none}"
  echo
} > "$manifest"

# Copies a file into the folder and lists it with its description
add() {
  local source=$1 target=$2 text=$3
  mkdir -p "$(dirname "$folder/$target")"
  cp "$source" "$folder/$target"
  printf '%-36s %s\n' "$target" "$text" >> "$manifest"
}

# VIEWS OF EVERY LEVEL
for level in $levels; do
  if [ "$level" = osb_top ]; then
    add "$build/$level/6_final.gds" "$level/$level.gds" "layout of the top, merged with the GDS of osb_slice and osb_xbar"
  else
    add "$build/$level/6_final.gds" "$level/$level.gds" "layout of the partition"
  fi
  add "$build/$level/$level.lef" "$level/$level.lef" "abstract, supply pins on the top straps only, every used layer blocked"
  for corner in SS FF; do
    add "$build/$level/${level}_$corner.lib" "$level/${level}_$corner.lib" \
      "timing model at $corner, with the clock tree's insertion delay"
  done
  add "$build/$level/6_final.v" "$level/$level.v" "routed netlist, scan chains stitched, without fill, decap and taps"
  add "$build/$level/6_final.spef" "$level/$level.spef" "extracted parasitics, serving SS and FF (see the notes)"
  if [ -f "$build/$level/$level.spare_groups.csv" ]; then
    add "$build/$level/$level.spares.csv" "$level/$level.spares.csv" \
      "spare cells not yet used, for metal-only changes: group, cell, instance, lower left corner in um, orientation"
    add "$build/$level/$level.spare_groups.csv" "$level/$level.spare_groups.csv" \
      "spare cells of each group: built, used and left, and the cells left by kind"
  else
    add "$build/$level/$level.spares.csv" "$level/$level.spares.csv" \
      "spare cells for metal-only changes: group, cell, instance, lower left corner in um, orientation"
  fi
  for grade in 1125 1250; do
    name=$level
    [ "$grade" = 1250 ] && name=${level}_1250
    for mode in func shift; do
      add "$build/$level/$name.$mode.sdc" "$level/$name.$mode.sdc" \
        "constraints of mode $mode at $grade MHz as the final timing reads them, written out"
      add "$build/$level/$name.$mode.pins.csv" "$level/$name.$mode.pins.csv" \
        "pin order and port budgets in mode $mode at $grade MHz, from the routed layout"
    done
  done
done

# MEASURED FIGURES
add "$reports/latency.txt" reports/latency.txt "read latency check on the RTL and the netlists of the release, both grades"
add "$reports/idle-ratio.txt" reports/idle_ratio.txt "idle ratio check on the netlists of the release, both grades"
for grade in 1125 1250; do
  suffix=""
  [ "$grade" = 1250 ] && suffix=_1250
  add "$signoff_work/latency$suffix/latency_rtl.log" reports/latency_rtl$suffix.log "workload run on the RTL at $grade MHz"
  add "$signoff_work/latency$suffix/latency_netlist.log" reports/latency_netlist$suffix.log \
    "workload run on the netlists of the release at $grade MHz"
  add "$signoff_work/idle_ratio$suffix/power_busy.log" reports/power_busy$suffix.log \
    "power of the full-load window at $grade MHz, TT"
  add "$signoff_work/idle_ratio$suffix/power_idle.log" reports/power_idle$suffix.log \
    "power of the idle window at $grade MHz, TT"
done

# NOTES
cat >> "$manifest" <<EOF

The SRAM macro (fakeram_256x128) has no GDS in the PDK, so its cells in every layout are empty.
The PDK's extraction rules (rcx_patterns.rules) hold a single process corner, and one extraction
serves the SS and FF timing of each level. The partitions' SPEF is read under each instance
(read_spef -path). The written constraints take their port references from the register clock pin
nearest the mean clock arrival at SS and FF together. The pin tables list pin, direction, side,
layer, pin centre in um, clock, constraint, and its maximum and minimum in ps. The spare lists give
each spare cell in the level's own coordinates, so the slice's list holds in every slice instance.
EOF

# CHECKSUMS
(cd "$folder" && find . -type f ! -name SHA256SUMS | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS)
echo "hand-off: $(grep -c . "$folder/SHA256SUMS") files in $folder"
