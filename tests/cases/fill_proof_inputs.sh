# Sourced by the fill control proofs with $work set: the narrowed package, the clock gate as a wire, the
# counter, and in $gates the edit that turns the fill control's gated registers into enables.

# NARROW LINES
# The data path's text is shared, so a 2-bit chunk proves the control as well as 128 bits.
sed -e 's/LINE_BITS = 512/LINE_BITS = 8/' -e 's/QUARTER_BITS = 128/QUARTER_BITS = 2/' \
  -e 's/HALF_BITS = 256/HALF_BITS = 4/' rtl/osb_pkg.sv > "$work/pkg.sv"

# CLOCK GATES AS ENABLES
# The gated registers take the gate's enable on the core clock, which is what the cell does at an edge.
gates='s/always_ff @(posedge input_clk) begin/always_ff @(posedge clk) if (fill_valid | gate_force | scan_en) begin/
s/always_ff @(posedge rotate_clk) begin/always_ff @(posedge clk) if (in_valid | gate_force | scan_en) begin/'
cat > "$work/gate.sv" <<'GATE'
module osb_clkgate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
  assign gated_clk = clk;
endmodule
GATE
cp rtl/osb_counter.sv "$work/counter.sv"
