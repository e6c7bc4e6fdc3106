// Reuse register file of one operand, one clock gate per entry.
module osb_slice_reuse
  import osb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    write,
  input  logic [ENTRY_BITS-1:0]   write_entry,
  input  logic [QUARTER_BITS-1:0] write_data,
  input  logic [REUSE_DEPTH-1:0]  read_select,
  output logic [QUARTER_BITS-1:0] read_data
);

  logic [QUARTER_BITS-1:0] entry [REUSE_DEPTH];

  // ENTRIES
  for (genvar i = 0; i < REUSE_DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [QUARTER_BITS-1:0] data;

    osb_clkgate u_clkgate (
      .clk(clk),
      .enable((write && write_entry == ENTRY_BITS'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // READ SELECT
  always_comb begin
    read_data = '0;
    for (int i = 0; i < REUSE_DEPTH; i++) begin
      read_data = read_data | ({QUARTER_BITS{read_select[i]}} & entry[i]);
    end
  end

endmodule
