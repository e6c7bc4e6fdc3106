#!/bin/sh
# Usage: tests/cases/fill_bound_proof.sh [WORK]
# Proves for any inputs after a reset that the fill buffer never holds more than FILL_DEPTH lines and that no
# line is popped while pairs of no line wait, and covers pairs of no line and a line that meets a full buffer
# while they hold the pops. SPOIL=1 leaves that hold out of the kept push, and the proof must then fail.
set -eu
cd "$(dirname "$0")/../.."
work=${1:-build/fill_bound}
rm -rf "$work"
mkdir -p "$work"

. tests/cases/fill_proof_inputs.sh
sed -e "$gates" rtl/osb_fill.sv > "$work/fill.sv"
if [ "${SPOIL:-0}" = 1 ]; then
  sed -i 's/(bank_full_next\[fill_bank_next\] | hold_next)/bank_full_next[fill_bank_next]/' "$work/fill.sv"
  if cmp -s "$work/fill.sv" rtl/osb_fill.sv || ! grep -q 'occupancy_next\[3\] & bank_full_next\[fill_bank_next\];' "$work/fill.sv"; then
    echo "fill bound proof: FAIL, the spoiled copy was not made"
    exit 1
  fi
fi
cp rtl/osb_swap.sv "$work/swap.sv"
cp tests/cases/fill_bound.sv "$work/bound.sv"

cat > "$work/proof.sby" <<'SBY'
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang pkg.sv gate.sv counter.sv fill.sv swap.sv bound.sv --top fill_bound
prep -top fill_bound

[files]
pkg.sv
gate.sv
counter.sv
fill.sv
swap.sv
bound.sv
SBY

cd "$work"
if sby -j 2 -f proof.sby > proof.log 2>&1; then
  echo "fill bound proof: PASS"
else
  grep "failed assertion\|Unreached cover\|ERROR" proof.log | head -5
  echo "fill bound proof: FAIL (see $work/proof.log)"
  exit 1
fi
