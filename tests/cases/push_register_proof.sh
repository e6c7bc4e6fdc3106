#!/bin/sh
# Usage: tests/cases/push_register_proof.sh [WORK] [REFERENCE]
# Proves that the fill control and bank flags give the outputs of release 1.4's in every cycle after a
# reset, while no line with fill_last is dropped, and covers drops and pushes into a full buffer at a pop
# edge in those traces. SPOIL=1 reads the wrong fill bank in the current copy, and the proof must then fail.
set -eu
cd "$(dirname "$0")/../.."
work=${1:-build/push_proof}
reference=${2:-08ca36d}
rm -rf "$work"
mkdir -p "$work"

. tests/cases/fill_proof_inputs.sh
git show "$reference:rtl/osb_fill.sv" | sed -e "$gates" -e 's/^module osb_fill/module osb_fill_old/' > "$work/old.sv"
git show "$reference:rtl/osb_swap.sv" | sed -e 's/^module osb_swap/module osb_swap_old/' >> "$work/old.sv"
sed -e "$gates" rtl/osb_fill.sv > "$work/new.sv"
if [ "${SPOIL:-0}" = 1 ]; then
  sed -i 's/bank_full_next\[fill_bank_next\]/bank_full_next[fill_bank]/' "$work/new.sv"
fi
cat rtl/osb_swap.sv >> "$work/new.sv"
cp tests/cases/push_register_miter.sv "$work/miter.sv"

cat > "$work/proof.sby" <<'SBY'
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 20

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang pkg.sv gate.sv counter.sv old.sv new.sv miter.sv --top push_register_miter
prep -top push_register_miter

[files]
pkg.sv
gate.sv
counter.sv
old.sv
new.sv
miter.sv
SBY

cd "$work"
if sby -j 2 -f proof.sby > proof.log 2>&1; then
  echo "push register proof: PASS against $reference"
else
  grep "failed assertion\|Unreached cover\|ERROR" proof.log | head -5
  echo "push register proof: FAIL against $reference (see $work/proof.log)"
  exit 1
fi
