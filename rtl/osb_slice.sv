// Bank slice holding one quarter of every operand row in four SRAMs.
module osb_slice
  import osb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic                    rd_valid,
  input  logic                    rd_bank,
  input  logic                    rd_a_fetch,
  input  logic                    rd_b_fetch,
  input  logic [ADDR_BITS-1:0]    rd_a_addr,
  input  logic [ADDR_BITS-1:0]    rd_b_addr,
  input  logic [ENTRY_BITS-1:0]   rd_a_entry,
  input  logic [ENTRY_BITS-1:0]   rd_b_entry,
  input  logic                    fill_push,
  input  logic [QUARTER_BITS-1:0] fill_chunk,
  input  logic                    fill_operand,
  input  logic [ADDR_BITS-1:0]    fill_addr,
  input  logic                    fill_pop,
  input  logic                    fill_bank,
  output logic [QUARTER_BITS-1:0] out_a,
  output logic [QUARTER_BITS-1:0] out_b
);

  // SRAM index: operand * 2 + bank
  localparam int SRAMS = 4;
  localparam int SRAM_A_PING = 0;
  localparam int SRAM_A_PONG = 1;
  localparam int SRAM_B_PING = 2;
  localparam int SRAM_B_PONG = 3;

  // Copies of each A read select, one for every 32 bits
  localparam int A_SELECT_GROUPS = 4;

  logic                    rst_n_q;

  logic                    valid_s1;
  logic                    bank_s1;
  logic                    a_fetch_s1;
  logic                    b_fetch_s1;
  logic [ADDR_BITS-1:0]    a_addr_s1;
  logic [ADDR_BITS-1:0]    b_addr_s1;
  logic [ENTRY_BITS-1:0]   a_entry_s1;
  logic [ENTRY_BITS-1:0]   b_entry_s1;
  logic                    pop_s1;
  logic                    pop_bank_s1;

  logic                    valid_s2;
  logic                    bank_s2;
  logic                    a_write_s2;
  logic                    b_write_s2;
  logic [ENTRY_BITS-1:0]   a_entry_s2;
  logic [ENTRY_BITS-1:0]   b_entry_s2;

  logic                    valid_s3;
  logic [A_SELECT_GROUPS-1:0][REUSE_DEPTH-1:0] a_select_s3;
  logic [REUSE_DEPTH-1:0]  b_select_s3;

  logic [QUARTER_BITS-1:0] head_chunk;
  logic                    head_operand;
  logic [ADDR_BITS-1:0]    head_addr;

  logic [SRAMS-1:0]        sram_read;
  logic [SRAMS-1:0]        sram_fill;
  logic [ADDR_BITS-1:0]    sram_addr [SRAMS];
  logic [QUARTER_BITS-1:0] sram_rdata [SRAMS];

  logic [QUARTER_BITS-1:0] a_read_data;
  logic [QUARTER_BITS-1:0] b_read_data;
  logic [QUARTER_BITS-1:0] a_reuse_data;
  logic [QUARTER_BITS-1:0] b_reuse_data;
  logic                    output_clk;

  assign scan_out = '0;

  // LOCAL RESET
  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  // INPUT REGISTERS (EDGE 1)
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      valid_s1 <= 1'b0;
      pop_s1 <= 1'b0;
    end
    else begin
      valid_s1 <= rd_valid;
      pop_s1 <= fill_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_s1 <= rd_bank;
    a_fetch_s1 <= rd_a_fetch;
    b_fetch_s1 <= rd_b_fetch;
    a_addr_s1 <= rd_a_addr;
    b_addr_s1 <= rd_b_addr;
    a_entry_s1 <= rd_a_entry;
    b_entry_s1 <= rd_b_entry;
    pop_bank_s1 <= fill_bank;
  end

  // FILL BUFFER
  osb_slice_fill u_fill (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .push(fill_push),
    .push_chunk(fill_chunk),
    .push_operand(fill_operand),
    .push_addr(fill_addr),
    .pop(pop_s1),
    .head_chunk(head_chunk),
    .head_operand(head_operand),
    .head_addr(head_addr)
  );

  // SRAM PORTS (EDGE 2)
  // A read wins its macro over a popped line, whose write is then lost.
  assign sram_read[SRAM_A_PING] = valid_s1 && a_fetch_s1 && !bank_s1;
  assign sram_read[SRAM_A_PONG] = valid_s1 && a_fetch_s1 && bank_s1;
  assign sram_read[SRAM_B_PING] = valid_s1 && b_fetch_s1 && !bank_s1;
  assign sram_read[SRAM_B_PONG] = valid_s1 && b_fetch_s1 && bank_s1;

  assign sram_fill[SRAM_A_PING] = pop_s1 && head_operand == OPERAND_A && !pop_bank_s1;
  assign sram_fill[SRAM_A_PONG] = pop_s1 && head_operand == OPERAND_A && pop_bank_s1;
  assign sram_fill[SRAM_B_PING] = pop_s1 && head_operand == OPERAND_B && !pop_bank_s1;
  assign sram_fill[SRAM_B_PONG] = pop_s1 && head_operand == OPERAND_B && pop_bank_s1;

  assign sram_addr[SRAM_A_PING] = sram_read[SRAM_A_PING] ? a_addr_s1 : head_addr;
  assign sram_addr[SRAM_A_PONG] = sram_read[SRAM_A_PONG] ? a_addr_s1 : head_addr;
  assign sram_addr[SRAM_B_PING] = sram_read[SRAM_B_PING] ? b_addr_s1 : head_addr;
  assign sram_addr[SRAM_B_PONG] = sram_read[SRAM_B_PONG] ? b_addr_s1 : head_addr;

  osb_sram u_sram_a_ping (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(sram_read[SRAM_A_PING] || sram_fill[SRAM_A_PING]),
    .we(!sram_read[SRAM_A_PING]),
    .addr(sram_addr[SRAM_A_PING]),
    .wdata(head_chunk),
    .rdata(sram_rdata[SRAM_A_PING])
  );

  osb_sram u_sram_a_pong (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(sram_read[SRAM_A_PONG] || sram_fill[SRAM_A_PONG]),
    .we(!sram_read[SRAM_A_PONG]),
    .addr(sram_addr[SRAM_A_PONG]),
    .wdata(head_chunk),
    .rdata(sram_rdata[SRAM_A_PONG])
  );

  osb_sram u_sram_b_ping (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(sram_read[SRAM_B_PING] || sram_fill[SRAM_B_PING]),
    .we(!sram_read[SRAM_B_PING]),
    .addr(sram_addr[SRAM_B_PING]),
    .wdata(head_chunk),
    .rdata(sram_rdata[SRAM_B_PING])
  );

  osb_sram u_sram_b_pong (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(sram_read[SRAM_B_PONG] || sram_fill[SRAM_B_PONG]),
    .we(!sram_read[SRAM_B_PONG]),
    .addr(sram_addr[SRAM_B_PONG]),
    .wdata(head_chunk),
    .rdata(sram_rdata[SRAM_B_PONG])
  );

  // COMMAND STAGE 2
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      valid_s2 <= 1'b0;
      a_write_s2 <= 1'b0;
      b_write_s2 <= 1'b0;
    end
    else begin
      valid_s2 <= valid_s1;
      a_write_s2 <= valid_s1 && a_fetch_s1;
      b_write_s2 <= valid_s1 && b_fetch_s1;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_s2 <= bank_s1;
    a_entry_s2 <= a_entry_s1;
    b_entry_s2 <= b_entry_s1;
  end

  // PING/PONG SELECT
  // The idle macro's output is unknown, so only the bank registered with the read selects.
  assign a_read_data = bank_s2 ? sram_rdata[SRAM_A_PONG] : sram_rdata[SRAM_A_PING];
  assign b_read_data = bank_s2 ? sram_rdata[SRAM_B_PONG] : sram_rdata[SRAM_B_PING];

  // REUSE FILES (EDGE 3)
  osb_slice_reuse #(
    .SELECT_GROUPS(A_SELECT_GROUPS)
  ) u_reuse_a (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .write(a_write_s2),
    .write_entry(a_entry_s2),
    .write_data(a_read_data),
    .read_select(a_select_s3),
    .read_data(a_reuse_data)
  );

  osb_slice_reuse u_reuse_b (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .write(b_write_s2),
    .write_entry(b_entry_s2),
    .write_data(b_read_data),
    .read_select(b_select_s3),
    .read_data(b_reuse_data)
  );

  // COMMAND STAGE 3
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      valid_s3 <= 1'b0;
    end
    else begin
      valid_s3 <= valid_s2;
    end
  end

  // Each group of A mux bits gets its own copy of the selects, so that the placer can put every
  // copy beside its gates. The A file is placed in both SRAM channels, and one register per select
  // drove all 128 bits across them. The B file sits in the strip beside its selects.
  // Synthesis is set to keep every register, so the copies are not merged.
  for (genvar group = 0; group < A_SELECT_GROUPS; group++) begin : g_a_select
    for (genvar i = 0; i < REUSE_DEPTH; i++) begin : g_select
      always_ff @(posedge core_clk) begin
        a_select_s3[group][i] <= a_entry_s2 == ENTRY_BITS'(i);
      end
    end
  end

  for (genvar i = 0; i < REUSE_DEPTH; i++) begin : g_b_select
    always_ff @(posedge core_clk) begin
      b_select_s3[i] <= b_entry_s2 == ENTRY_BITS'(i);
    end
  end

  // OUTPUT REGISTERS (EDGE 4)
  osb_clkgate u_output_clkgate (
    .clk(core_clk),
    .enable(valid_s3 || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_a <= a_reuse_data;
    out_b <= b_reuse_data;
  end

endmodule
