// Read sequencer issuing one operand beat per cycle in 2x2 or 3x3 tile order.
module osb_seq
  import osb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  head_valid,
  // Read only by the 3x3 order
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  head_order,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  cmd_pop,
  input  logic [1:0]            bank_full,
  input  logic                  read_bank,
  output logic                  release_read,
  output logic                  issue,          // beat registered on the next edge
  output logic                  running,
  output logic                  rd_valid,
  output logic                  rd_bank,
  output logic                  rd_fetch,
  output logic [ADDR_BITS-1:0]  rd_a_addr,
  output logic [ADDR_BITS-1:0]  rd_b_addr,
  output logic [ENTRY_BITS-1:0] rd_a_entry,
  output logic [ENTRY_BITS-1:0] rd_b_entry,
  output logic [31:0]           beat_count,
  output logic [31:0]           stall_count
);

  logic                  fetch;
  logic                  last_beat;
  logic                  last_fetch;
  logic [ADDR_BITS-1:0]  a_row;
  logic [ADDR_BITS-1:0]  b_row;
  logic [ENTRY_BITS-1:0] a_entry;
  logic [ENTRY_BITS-1:0] b_entry;
  logic                  stalled;
  logic [ENTRY_BITS-1:0] fetch_entry;     // entry written by the next fetch

  // Entry written n fetches before the pointer, round robin over the reuse file
  function automatic logic [ENTRY_BITS-1:0] entry_back(input logic [ENTRY_BITS-1:0] entry, input int n);
    return (int'(entry) >= n) ? ENTRY_BITS'(int'(entry) - n) : ENTRY_BITS'(int'(entry) + REUSE_DEPTH - n);
  endfunction

  // ISSUE
  // A command starts only on a full bank and then runs to its end, past the release of that bank
  assign issue = head_valid & (running | bank_full[read_bank]);
  assign release_read = issue & last_fetch;
  assign cmd_pop = issue & last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (issue) begin
      running <= ~last_beat;
    end
  end

  // REUSE ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_entry <= ENTRY_BITS'(0);
    end else if (issue & fetch) begin
      fetch_entry <= (fetch_entry == ENTRY_BITS'(REUSE_DEPTH - 1)) ? ENTRY_BITS'(0) : fetch_entry + 1'b1;
    end
  end

  // BEAT ORDER
  if (HAS_3X3) begin : g_order_3x3
    logic [3:0]            phase;
    logic                  phase_last;
    logic                  last_group;
    logic [ADDR_BITS-1:0]  row0;
    logic [ADDR_BITS-1:0]  row1;
    logic [ADDR_BITS-1:0]  row2;
    logic [ADDR_BITS-1:0]  upper_row;
    logic [ENTRY_BITS-1:0] lower_entry;
    logic [ENTRY_BITS-1:0] upper_entry;
    logic [ENTRY_BITS-1:0] last_entry;
    logic [1:0]            a_pick;
    logic [1:0]            b_pick;
    logic                  order_3x3;

    assign order_3x3 = head_order == ORDER_3X3;

    // 3x3 rows are k, 85 + k and 170 + k; 2x2 rows are k and 128 + k
    assign upper_row = order_3x3 ? row1 : {1'b1, row0[ADDR_BITS-2:0]};

    // Row picked from the group: 0 is k, 1 the upper row, 2 is 170 + k
    always_comb begin
      case ({order_3x3, phase})
        5'h01: a_pick = 2'd1;
        5'h03: a_pick = 2'd1;
        5'h11: a_pick = 2'd1;
        5'h12: a_pick = 2'd2;
        5'h15: a_pick = 2'd1;
        5'h16: a_pick = 2'd1;
        5'h17: a_pick = 2'd2;
        5'h18: a_pick = 2'd2;
        default: a_pick = 2'd0;
      endcase
    end

    always_comb begin
      case ({order_3x3, phase})
        5'h01: b_pick = 2'd1;
        5'h02: b_pick = 2'd1;
        5'h11: b_pick = 2'd1;
        5'h12: b_pick = 2'd2;
        5'h13: b_pick = 2'd1;
        5'h14: b_pick = 2'd2;
        5'h16: b_pick = 2'd2;
        5'h18: b_pick = 2'd1;
        default: b_pick = 2'd0;
      endcase
    end

    assign a_row = (a_pick == 2'd2) ? row2 : (a_pick == 2'd1) ? upper_row : row0;
    assign b_row = (b_pick == 2'd2) ? row2 : (b_pick == 2'd1) ? upper_row : row0;
    // Reuse beats follow the group's fetches, so each row's entry lies a fixed count behind the pointer
    assign lower_entry = order_3x3 ? entry_back(fetch_entry, 3) : entry_back(fetch_entry, 2);
    assign upper_entry = order_3x3 ? entry_back(fetch_entry, 2) : entry_back(fetch_entry, 1);
    assign last_entry = entry_back(fetch_entry, 1);
    assign a_entry = fetch ? fetch_entry : (a_pick == 2'd2) ? last_entry : (a_pick == 2'd1) ? upper_entry : lower_entry;
    assign b_entry = fetch ? fetch_entry : (b_pick == 2'd2) ? last_entry : (b_pick == 2'd1) ? upper_entry : lower_entry;

    assign fetch = order_3x3 ? (phase < 4'd3) : (phase < 4'd2);
    assign phase_last = order_3x3 ? (phase == 4'd8) : (phase == 4'd3);
    assign last_group = order_3x3 ? (row0 == ADDR_BITS'(K_3X3 - 1)) : (row0 == ADDR_BITS'(K_2X2 - 1));
    assign last_beat = last_group & phase_last;
    assign last_fetch = last_group & (order_3x3 ? (phase == 4'd2) : (phase == 4'd1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 4'd0;
        row0 <= ADDR_BITS'(0);
        row1 <= ADDR_BITS'(K_3X3);
        row2 <= ADDR_BITS'(2 * K_3X3);
      end else if (issue) begin
        phase <= phase_last ? 4'd0 : phase + 4'd1;
        if (phase_last) begin
          row0 <= last_group ? ADDR_BITS'(0) : row0 + 1'b1;
          row1 <= last_group ? ADDR_BITS'(K_3X3) : row1 + 1'b1;
          row2 <= last_group ? ADDR_BITS'(2 * K_3X3) : row2 + 1'b1;
        end
      end
    end
  end else begin : g_order_2x2
    logic [1:0]            phase;
    logic [6:0]            group;
    logic                  last_group;
    logic                  a_upper;
    logic                  b_upper;

    // Beats of group k: (k, k), (128 + k, 128 + k), (k, 128 + k), (128 + k, k)
    assign a_upper = phase[0];
    assign b_upper = phase[0] ^ phase[1];
    assign a_row = {a_upper, group};
    assign b_row = {b_upper, group};
    assign fetch = ~phase[1];
    assign a_entry = fetch ? fetch_entry : a_upper ? entry_back(fetch_entry, 1) : entry_back(fetch_entry, 2);
    assign b_entry = fetch ? fetch_entry : b_upper ? entry_back(fetch_entry, 1) : entry_back(fetch_entry, 2);
    assign last_group = &group;
    assign last_beat = last_group & (phase == 2'd3);
    assign last_fetch = last_group & (phase == 2'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 2'd0;
        group <= 7'd0;
      end else if (issue) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          group <= group + 7'd1;
        end
      end
    end
  end

  // BEAT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  // The bank matters only for a fetch, and every fetch precedes the release
  always_ff @(posedge clk) begin
    rd_bank <= read_bank;
    rd_fetch <= fetch;
    rd_a_addr <= a_row;
    rd_b_addr <= b_row;
    rd_a_entry <= a_entry;
    rd_b_entry <= b_entry;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= head_valid & ~issue;
    end
  end

  osb_counter u_beat_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .count (rd_valid),
    .value (beat_count)
  );

  osb_counter u_stall_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .count (stalled),
    .value (stall_count)
  );

endmodule
