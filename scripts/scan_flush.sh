#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=$1
cut=${2:-}
build=${BUILD:-build}
src=${SOURCES:-.}
levels="osb_top osb_slice osb_xbar"
passed=0
failed=0
mkdir -p "$work"

# NETLISTS
declare -A netlist
for level in $levels; do
  netlist[$level]=$build/$level/${SIM_STAGE:-6_final}.v
  if [ ! -f "${netlist[$level]}" ]; then
    echo "FAIL $level: no placed netlist ${netlist[$level]}"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# BROKEN CHAIN
# With --cut the crossbar netlist is replaced by a copy whose first scan flop has its scan input
# tied low, so that exactly one chain breaks.
if [ "$cut" = "--cut" ]; then
  netlist[osb_xbar]=$work/osb_xbar_cut.v
  awk '/^ SDF[HL]x/ && !done { flop = 1 }
       flop && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); flop = 0; done = 1 }
       { print }' "$build/osb_xbar/${SIM_STAGE:-6_final}.v" > "${netlist[osb_xbar]}"
  echo "cut: first scan flop of the crossbar has its scan input tied low in ${netlist[osb_xbar]}"
fi

# EXPECTED CHAIN LENGTHS
# Taken from the stitch lines of each level's placement log, or of its ECO's netlist log where the
# ECO changed the chains, or of the base's that a metal-only ECO copied. A partition's chain i comes
# out on the top's port first + i, as the top's settings list.
declare -A length owner
partitions=$(sed -n 's/^set scan_partitions {\(.*\)}/\1/p' flow/osb_top.tcl)
chain_lines() {
  local log=$build/$1/5_place.log
  if [ -f "$build/$1/8_eco_netlist.log" ]; then
    log=$build/$1/8_eco_netlist.log
  elif [ -f "$build/$1/8_base_chains.log" ]; then
    log=$build/$1/8_base_chains.log
  fi
  sed -n 's/^scan: chain \([0-9]*\) on [^,]*, \([0-9]*\) flops$/\1 \2/p' "$log"
}
while read -r chain flops; do
  length[$chain]=$flops
  owner[$chain]=top
done < <(chain_lines osb_top)
set -- $partitions
while [ $# -ge 2 ]; do
  instance=$1
  first=$2
  shift 2
  level=$(awk -v instance="$instance" '$2 == instance { print $1; exit }' "${netlist[osb_top]}")
  while read -r chain flops; do
    length[$((first + chain))]=$flops
    owner[$((first + chain))]=$instance
  done < <(chain_lines "$level")
done

# EVERY SCAN FLOP ON A CHAIN
# A level's chains must hold exactly the scan flops of its netlist.
for level in $levels; do
  flops=$(grep -c '^ SDF[HL]x' "${netlist[$level]}")
  on_chains=$(chain_lines "$level" | awk '{ sum += $2 } END { print sum + 0 }')
  if [ "$flops" -eq "$on_chains" ] && [ "$flops" -gt 0 ]; then
    echo "PASS $level: $flops scan flops, all on chains"
    passed=$((passed + 1))
  else
    echo "FAIL $level: $flops scan flops, $on_chains on chains"
    failed=$((failed + 1))
  fi
done

# SHIFT
plusargs=()
for chain in "${!length[@]}"; do
  plusargs+=("+length$chain=${length[$chain]}" "+owner$chain=${owner[$chain]}")
done
cat > "$work/files.f" <<EOF
$src/tests/cases/scan_flush_tb.sv
${netlist[osb_top]}
${netlist[osb_slice]}
${netlist[osb_xbar]}
$src/models/fakeram_256x128.v
-f $SIM_CELLS
EOF
start=$(date +%s)
$SIM_RUN $SIM_FLAGS $SIM_TOP scan_flush_tb -f "$work/files.f" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
echo "simulation: $(( $(date +%s) - start )) s, exit $status, log $work/sim.log"
grep -E '^(PASS|FAIL) chain' "$work/sim.log"

tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -1)
if [ -z "$tally" ]; then
  echo "FAIL simulation: no result, see $work/sim.log"
  failed=$((failed + 1))
else
  passed=$((passed + ${tally%% *}))
  failed=$((failed + $(echo "$tally" | awk '{ print $3 }')))
  if [ "$status" -ne 0 ] && [ "$(echo "$tally" | awk '{ print $3 }')" -eq 0 ]; then
    echo "FAIL simulation: exit $status"
    failed=$((failed + 1))
  fi
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
