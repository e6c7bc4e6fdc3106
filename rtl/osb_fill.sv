// Fill link input, rotation into slice chunks, pop scheduling and credit return.
module osb_fill
  import osb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                gate_force,     // CLOCK_FORCE or core reset
  input  logic                                fill_valid,
  input  logic [LINE_BITS-1:0]                fill_data,
  input  logic                                fill_operand,
  input  logic                                fill_layout,
  input  logic [ADDR_BITS-1:0]                fill_row,
  input  logic [1:0]                          fill_quarter,
  input  logic                                fill_last,
  output logic                                fill_credit,
  output logic                                fill_ready,
  input  logic [1:0]                          bank_full,
  input  logic                                fill_bank,
  input  logic [1:0]                          bank_full_next,
  input  logic                                fill_bank_next,
  output logic                                set_full,
  output logic                                line_captured,  // push to the slices on the next edge
  output logic                                line_last,      // fill_last of the captured line
  output logic                                pop_request,    // pop register set on the next edge
  output logic                                push_kept,      // the pushed line is written, registered
  output logic                                drop,           // the pushed line finds the buffer full
  output logic                                push_operand,
  output logic [SLICES-1:0][QUARTER_BITS-1:0] push_chunk,
  output logic [SLICES-1:0][ADDR_BITS-1:0]    push_addr,
  output logic                                pop,
  output logic                                pop_bank,
  output logic [3:0]                          occupancy,
  output logic [31:0]                         line_count
);

  logic                       input_clk;
  logic                       rotate_clk;

  logic                       in_valid;
  logic [LINE_BITS-1:0]       in_data;
  logic                       in_operand;
  logic                       in_layout;
  logic [ADDR_BITS-1:0]       in_row;
  logic                       in_last;
  logic [1:0]                 in_shift;       // rotation of the line
  logic [SLICES-1:0]          in_select;      // the same, one-hot
  logic [1:0]                 shift;

  logic                       push;           // a line at the push stage
  logic                       push_last;
  logic [FILL_DEPTH-1:0]      last_flags;     // the line ends its pair
  logic [FILL_DEPTH-1:0][3:0] empty_after;    // pairs of no line that follow the line
  logic [FILL_PTR_BITS-1:0]   head;
  logic [FILL_PTR_BITS-1:0]   tail;
  logic [FILL_PTR_BITS-1:0]   newest;         // the last line pushed
  logic                       newest_last;    // its last flag
  logic [3:0]                 newest_empty;   // its empty_after
  logic                       head_last;
  logic [3:0]                 head_empty;
  logic [3:0]                 empty_pairs;    // pairs of no line ahead of the head line
  logic                       empty_set;
  logic                       end_dropped;
  logic                       hold_next;      // no pop at the next edge while pairs of no line wait
  logic                       pop_next;
  logic [3:0]                 occupancy_next;
  logic                       blocked_next;   // a push at the next edge would be dropped

  logic [3:0]                 unadvertised;
  logic                       credit_next;

  // INPUT REGISTERS
  osb_clkgate u_input_clkgate (
    .clk         (clk),
    .enable      (fill_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      fill_ready <= 1'b1;
      in_valid <= fill_valid & fill_ready;
    end
  end

  // Row-wise lines rotate by the row, transposed lines by the quarter
  assign shift = (fill_layout == LAYOUT_TRANSPOSED) ? fill_quarter : fill_row[1:0];

  // The rotation is decoded ahead of the input register because its selects fan out to every data bit
  always_ff @(posedge input_clk) begin
    in_data <= fill_data;
    in_operand <= fill_operand;
    in_layout <= fill_layout;
    in_row <= fill_row;
    in_last <= fill_last;
    in_shift <= shift;
    in_select <= SLICES'(1) << shift;
  end

  assign line_captured = in_valid;
  assign line_last = in_last;

  // ROTATION
  osb_clkgate u_rotate_clkgate (
    .clk         (clk),
    .enable      (in_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  // Slice s takes chunk (s - shift) mod 4
  for (genvar s = 0; s < SLICES; s++) begin : g_rotate
    logic [1:0]              chunk_index;
    logic [QUARTER_BITS-1:0] chunk;

    assign chunk_index = 2'(s) - in_shift;

    always_comb begin
      chunk = '0;
      for (int i = 0; i < SLICES; i++) begin
        chunk = chunk | ({QUARTER_BITS{in_select[(s - i) & 3]}} & in_data[i * QUARTER_BITS +: QUARTER_BITS]);
      end
    end

    always_ff @(posedge rotate_clk) begin
      push_chunk[s] <= chunk;
      push_addr[s] <= (in_layout == LAYOUT_TRANSPOSED) ? {in_row[ADDR_BITS-1:2], chunk_index} : in_row;
    end
  end

  always_ff @(posedge rotate_clk) begin
    push_operand <= in_operand;
    push_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= in_valid;
    end
  end

  // POP SCHEDULING
  // A line may be popped in the edge after its push, so an empty buffer bypasses the pushed flag.
  // Pops wait until every reset credit is out; a pop credit owed behind them would cut the link rate for a whole pair.
  // Pairs of no line ahead of the head line are ended first, each by marking the fill bank full once it is free.
  assign head_last = (occupancy == 4'd0) ? push_last : last_flags[head];
  assign head_empty = (occupancy == 4'd0) ? 4'd0 : empty_after[head];
  assign pop_next = ((occupancy != 4'd0) | push) & ~bank_full[fill_bank] & (unadvertised == 4'd0) & (empty_pairs == 4'd0);
  assign empty_set = (empty_pairs != 4'd0) & ~bank_full[fill_bank];
  assign set_full = (pop_next & head_last) | empty_set;
  assign pop_request = pop_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_pairs <= 4'd0;
    end else if (pop_next) begin
      empty_pairs <= head_empty;
    end else if (empty_set) begin
      empty_pairs <= empty_pairs - 4'd1;
    end
  end

  // OVERRUN INTO A FULL BUFFER
  // A line pushed while eight lines wait and none leaves is dropped, so that it cannot overwrite the
  // head. The occupancy never passes eight, so its top bit alone marks a full buffer. The reset credits
  // are all out before eight lines can wait, so a full buffer pops exactly while its fill bank is not full
  // and no pair of no line waits. The kept push is decided a cycle ahead from the next occupancy, bank
  // state and wait for pairs of no line, and registered, because it fans out to every slice and pop_next
  // arrives late. The bypass of the pop above keeps the raw push.
  assign occupancy_next = occupancy + {3'd0, push_kept} - {3'd0, pop_next};
  assign hold_next = pop_next ? (head_empty != 4'd0) : ((empty_pairs > 4'd1) | ((empty_pairs == 4'd1) & ~empty_set));
  assign blocked_next = occupancy_next[3] & (bank_full_next[fill_bank_next] | hold_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_kept <= 1'b0;
    end else begin
      push_kept <= in_valid & ~blocked_next;
    end
  end

  assign drop = push & ~push_kept;

  // A dropped last line would leave its pair open, and every later pair would land in the wrong bank.
  // Its end is kept in arrival order, after the newest waiting line: that line ends its pair if it has
  // no end yet, and each further end is a pair of no line after it. A drop meets no pop, since the fill
  // bank is full, so the newest line is still waiting. The count of pairs of no line holds at 15.
  assign end_dropped = drop & push_last;

  always_ff @(posedge clk) begin
    if (push_kept) begin
      last_flags[tail] <= push_last;
      empty_after[tail] <= 4'd0;
    end else if (end_dropped & ~newest_last) begin
      last_flags[newest] <= 1'b1;
    end else if (end_dropped & (newest_empty != 4'd15)) begin
      empty_after[newest] <= newest_empty + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_last <= 1'b0;
      newest_empty <= 4'd0;
    end else if (push_kept) begin
      newest_last <= push_last;
      newest_empty <= 4'd0;
    end else if (end_dropped & ~newest_last) begin
      newest_last <= 1'b1;
    end else if (end_dropped & (newest_empty != 4'd15)) begin
      newest_empty <= newest_empty + 4'd1;
    end
  end

  assign newest = tail - FILL_PTR_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= 4'd0;
      pop <= 1'b0;
    end else begin
      head <= head + FILL_PTR_BITS'(pop_next);
      tail <= tail + FILL_PTR_BITS'(push_kept);
      occupancy <= occupancy_next;
      pop <= pop_next;
    end
  end

  always_ff @(posedge clk) begin
    pop_bank <= fill_bank;
  end

  // CREDITS
  // Reset credits go out one a cycle; after them each pop returns its own credit
  assign credit_next = fill_ready & ((unadvertised != 4'd0) | pop_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unadvertised <= 4'(FILL_DEPTH);
      fill_credit <= 1'b0;
    end else begin
      unadvertised <= unadvertised + {3'd0, pop_next} - {3'd0, credit_next};
      fill_credit <= credit_next;
    end
  end

  // LINE COUNTER
  osb_counter u_line_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .count (in_valid),
    .value (line_count)
  );

endmodule
