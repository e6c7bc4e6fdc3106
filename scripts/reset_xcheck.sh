#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=$1
drop=${2:-}
build=${BUILD:-build}
src=${SOURCES:-.}
passed=0
failed=0
mkdir -p "$work"

# Runs the reset bench on the design in the file list $2 and adds its tally, under the name $1
run_bench() {
  local name=$1 list=$2 log=$work/$1.log start status tally
  start=$(date +%s)
  $SIM_RUN $SIM_FLAGS $SIM_TOP reset_xcheck_tb -f "$list" > "$log" 2>&1
  status=$?
  echo "$name: $(( $(date +%s) - start )) s, exit $status, log $log"
  grep -E '^at start|^(PASS|FAIL) ' "$log" | sed "s/^/$name: /"
  tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$tally" ]; then
    echo "$name: FAIL simulation, no result"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + ${tally%% *}))
  failed=$((failed + $(echo "$tally" | awk '{ print $3 }')))
  if [ "$status" -ne 0 ] && [ "$(echo "$tally" | awk '{ print $3 }')" -eq 0 ]; then
    echo "$name: FAIL simulation, exit $status"
    failed=$((failed + 1))
  fi
}

# RTL
# With --drop-reset the RTL is a copy in which the command queue's occupancy has lost its reset,
# which must fail.
rtl=$src/rtl
if [ "$drop" = "--drop-reset" ]; then
  rtl=$work/rtl
  rm -rf "$rtl"
  cp -r "$src/rtl" "$rtl"
  line="      occupancy <= 2'd0;"
  if [ "$(grep -cxF "$line" "$rtl/osb_cmd.sv")" -ne 1 ]; then
    echo "FAIL drop-reset: osb_cmd.sv has no single occupancy reset to remove"
    echo "0 passed, 1 failed"
    exit 1
  fi
  grep -vxF "$line" "$src/rtl/osb_cmd.sv" > "$rtl/osb_cmd.sv"
  echo "drop-reset: occupancy reset removed in $rtl/osb_cmd.sv"
fi
{
  echo "$src/tests/cases/reset_xcheck_tb.sv"
  echo "$rtl/osb_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/osb_pkg\.sv$'
  echo "$src/models/fakeram_256x128.v"
  echo "-f $SIM_CELLS"
} > "$work/rtl.f"
run_bench rtl "$work/rtl.f"

# PLACED NETLIST
if [ -z "$drop" ]; then
  missing=0
  for level in osb_top osb_slice osb_xbar; do
    if [ ! -f "$build/$level/${SIM_STAGE:-6_final}.v" ]; then
      echo "netlist: FAIL, no netlist $build/$level/${SIM_STAGE:-6_final}.v"
      missing=1
    fi
  done
  if [ "$missing" -eq 0 ]; then
    cat > "$work/netlist.f" <<EOF
$src/tests/cases/reset_xcheck_tb.sv
$build/osb_top/${SIM_STAGE:-6_final}.v
$build/osb_slice/${SIM_STAGE:-6_final}.v
$build/osb_xbar/${SIM_STAGE:-6_final}.v
$src/models/fakeram_256x128.v
-f $SIM_CELLS
EOF
    run_bench netlist "$work/netlist.f"
  else
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
