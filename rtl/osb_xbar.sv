// Crossbar partition that realigns the slice quarters and broadcasts them to the array.
module osb_xbar
  import osb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [XBAR_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [XBAR_CHAINS-1:0]  scan_out,
  input  logic                    in_valid,
  input  logic [1:0]              in_rot_a,
  input  logic [1:0]              in_rot_b,
  input  logic [QUARTER_BITS-1:0] slice0_a,
  input  logic [QUARTER_BITS-1:0] slice1_a,
  input  logic [QUARTER_BITS-1:0] slice2_a,
  input  logic [QUARTER_BITS-1:0] slice3_a,
  input  logic [QUARTER_BITS-1:0] slice0_b,
  input  logic [QUARTER_BITS-1:0] slice1_b,
  input  logic [QUARTER_BITS-1:0] slice2_b,
  input  logic [QUARTER_BITS-1:0] slice3_b,
  output logic [HALF_BITS-1:0]    arr_q0_a,
  output logic [HALF_BITS-1:0]    arr_q1_a,
  output logic [HALF_BITS-1:0]    arr_q2_a,
  output logic [HALF_BITS-1:0]    arr_q3_a,
  output logic [HALF_BITS-1:0]    arr_q0_b,
  output logic [HALF_BITS-1:0]    arr_q1_b,
  output logic [HALF_BITS-1:0]    arr_q2_b,
  output logic [HALF_BITS-1:0]    arr_q3_b,
  output logic                    arr_valid
);

  logic                    rst_n_q;

  logic                    valid_s5;
  logic                    valid_s6;

  logic                    input_clk;
  logic                    realign_clk;
  logic                    broadcast_clk;

  logic [QUARTER_BITS-1:0] a_slice_s5 [SLICES];
  logic [QUARTER_BITS-1:0] b_slice_s5 [SLICES];
  logic [SLICES-1:0]       a_select_s5 [SLICES];     // per output quarter, one-hot slice
  logic [SLICES-1:0]       b_select_s5 [SLICES];

  logic [LINE_BITS-1:0]    a_aligned;
  logic [LINE_BITS-1:0]    b_aligned;
  logic [LINE_BITS-1:0]    a_aligned_s6;
  logic [LINE_BITS-1:0]    b_aligned_s6;
  logic [HALF_BITS-1:0]    a_half_s7 [2];
  logic [HALF_BITS-1:0]    b_half_s7 [2];

  assign scan_out = '0;

  // LOCAL RESET
  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  // VALID PIPELINE
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      arr_valid <= 1'b0;
    end
    else begin
      valid_s5 <= in_valid;
      valid_s6 <= valid_s5;
      arr_valid <= valid_s6;
    end
  end

  // INPUT REGISTERS (EDGE 5)
  osb_clkgate u_input_clkgate (
    .clk(core_clk),
    .enable(in_valid || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    a_slice_s5[0] <= slice0_a;
    a_slice_s5[1] <= slice1_a;
    a_slice_s5[2] <= slice2_a;
    a_slice_s5[3] <= slice3_a;
    b_slice_s5[0] <= slice0_b;
    b_slice_s5[1] <= slice1_b;
    b_slice_s5[2] <= slice2_b;
    b_slice_s5[3] <= slice3_b;
  end

  // Each output quarter gets its own decoded select to cut the fan-out of the rotation
  for (genvar q = 0; q < SLICES; q++) begin : g_select
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      always_ff @(posedge input_clk) begin
        a_select_s5[q][s] <= (2'(q) + in_rot_a) == 2'(s);
        b_select_s5[q][s] <= (2'(q) + in_rot_b) == 2'(s);
      end
    end
  end

  // REALIGNMENT (EDGE 6)
  // Quarter q of a row sits in slice (q + row) mod 4
  always_comb begin
    a_aligned = '0;
    b_aligned = '0;
    for (int q = 0; q < SLICES; q++) begin
      for (int s = 0; s < SLICES; s++) begin
        a_aligned[q*QUARTER_BITS +: QUARTER_BITS] |= {QUARTER_BITS{a_select_s5[q][s]}} & a_slice_s5[s];
        b_aligned[q*QUARTER_BITS +: QUARTER_BITS] |= {QUARTER_BITS{b_select_s5[q][s]}} & b_slice_s5[s];
      end
    end
  end

  osb_clkgate u_realign_clkgate (
    .clk(core_clk),
    .enable(valid_s5 || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(realign_clk)
  );

  always_ff @(posedge realign_clk) begin
    a_aligned_s6 <= a_aligned;
    b_aligned_s6 <= b_aligned;
  end

  // BROADCAST REGISTERS (EDGE 7)
  // Quadrant 2i + j takes A half i and B half j. Each half is held once and drives the ports of
  // both its quadrants, since two copies drew a quarter of the crossbar's power.
  osb_clkgate u_broadcast_clkgate (
    .clk(core_clk),
    .enable(valid_s6 || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    a_half_s7[0] <= a_aligned_s6[0 +: HALF_BITS];
    a_half_s7[1] <= a_aligned_s6[HALF_BITS +: HALF_BITS];
    b_half_s7[0] <= b_aligned_s6[0 +: HALF_BITS];
    b_half_s7[1] <= b_aligned_s6[HALF_BITS +: HALF_BITS];
  end

  assign arr_q0_a = a_half_s7[0];
  assign arr_q1_a = a_half_s7[0];
  assign arr_q2_a = a_half_s7[1];
  assign arr_q3_a = a_half_s7[1];
  assign arr_q0_b = b_half_s7[0];
  assign arr_q1_b = b_half_s7[1];
  assign arr_q2_b = b_half_s7[0];
  assign arr_q3_b = b_half_s7[1];

endmodule
