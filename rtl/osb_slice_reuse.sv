// Reuse register file of one operand, one clock gate per entry.
module osb_slice_reuse
  import osb_pkg::*;
#(
  parameter int SELECT_GROUPS = 1
)
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    write,
  input  logic [ENTRY_BITS-1:0]   write_entry,
  input  logic [QUARTER_BITS-1:0] write_data,
  input  logic [SELECT_GROUPS-1:0][REUSE_DEPTH-1:0] read_select,
  output logic [QUARTER_BITS-1:0] read_data
);

  localparam int GROUP_BITS = QUARTER_BITS / SELECT_GROUPS;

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
  for (genvar group = 0; group < SELECT_GROUPS; group++) begin : g_read
    logic [GROUP_BITS-1:0] group_data;

    always_comb begin
      group_data = '0;
      for (int i = 0; i < REUSE_DEPTH; i++) begin
        group_data = group_data | ({GROUP_BITS{read_select[group][i]}} & entry[i][group * GROUP_BITS +: GROUP_BITS]);
      end
    end

    assign read_data[group * GROUP_BITS +: GROUP_BITS] = group_data;
  end

endmodule
