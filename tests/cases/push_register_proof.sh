#!/bin/sh
# Usage: tests/cases/push_register_proof.sh [WORK] [REFERENCE]
# Proves that the fill control and bank flags give the outputs of release 1.4's in every cycle after a
# reset, while at most one dropped pair end waits and no pop of a line with its own fill_last meets it,
# and covers drops and pushes into a full buffer at a pop edge in those traces. SPOIL=1 reads the wrong
# fill bank in the current copy, and the proof must then fail.
set -eu
cd "$(dirname "$0")/../.."
work=${1:-build/push_proof}
reference=${2:-08ca36d}
rm -rf "$work"
mkdir -p "$work"

# NARROW LINES
# Both sides share the data path's text, so a 2-bit chunk proves the control as well as 128 bits.
sed -e 's/LINE_BITS = 512/LINE_BITS = 8/' -e 's/QUARTER_BITS = 128/QUARTER_BITS = 2/' \
  -e 's/HALF_BITS = 256/HALF_BITS = 4/' rtl/osb_pkg.sv > "$work/pkg.sv"

# CLOCK GATES AS ENABLES
# The gated registers take the gate's enable on the core clock, which is what the cell does at an edge.
gates='s/always_ff @(posedge input_clk) begin/always_ff @(posedge clk) if (fill_valid | gate_force | scan_en) begin/
s/always_ff @(posedge rotate_clk) begin/always_ff @(posedge clk) if (in_valid | gate_force | scan_en) begin/'
git show "$reference:rtl/osb_fill.sv" | sed -e "$gates" -e 's/^module osb_fill/module osb_fill_old/' > "$work/old.sv"
git show "$reference:rtl/osb_swap.sv" | sed -e 's/^module osb_swap/module osb_swap_old/' >> "$work/old.sv"
sed -e "$gates" rtl/osb_fill.sv > "$work/new.sv"
if [ "${SPOIL:-0}" = 1 ]; then
  sed -i 's/bank_full_next\[fill_bank_next\]/bank_full_next[fill_bank]/' "$work/new.sv"
fi
cat rtl/osb_swap.sv >> "$work/new.sv"
cp rtl/osb_counter.sv "$work/counter.sv"
cp tests/cases/push_register_miter.sv "$work/miter.sv"
cat > "$work/gate.sv" <<'GATE'
module osb_clkgate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
  assign gated_clk = clk;
endmodule
GATE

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
