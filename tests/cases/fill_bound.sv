// Fill control and bank flags with free inputs, checked for the bounds of the fill buffer.
module fill_bound
  import osb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 gate_force,
  input  logic                 fill_valid,
  input  logic [LINE_BITS-1:0] fill_data,
  input  logic                 fill_operand,
  input  logic                 fill_layout,
  input  logic [ADDR_BITS-1:0] fill_row,
  input  logic [1:0]           fill_quarter,
  input  logic                 fill_last,
  input  logic                 release_read     // free, so any sequencer is covered
);

  logic [1:0]                          full;
  logic [1:0]                          full_next;
  logic                                fill_bank;
  logic                                fill_bank_next;
  logic                                read_bank;
  logic                                set_full;
  logic                                credit;
  logic                                ready;
  logic                                captured;
  logic                                last;
  logic                                pop_request;
  logic                                kept;
  logic                                drop;
  logic                                operand;
  logic [SLICES-1:0][QUARTER_BITS-1:0] chunk;
  logic [SLICES-1:0][ADDR_BITS-1:0]    addr;
  logic                                pop;
  logic                                pop_bank;
  logic [3:0]                          occupancy;
  logic [31:0]                         count;

  osb_swap u_swap (
    .clk, .rst_n, .set_full, .release_read, .full, .fill_bank, .read_bank, .full_next, .fill_bank_next
  );

  osb_fill u_fill (
    .clk, .rst_n, .scan_en, .gate_force, .fill_valid, .fill_data, .fill_operand, .fill_layout, .fill_row,
    .fill_quarter, .fill_last, .fill_credit(credit), .fill_ready(ready), .bank_full(full), .fill_bank,
    .bank_full_next(full_next), .fill_bank_next, .set_full, .line_captured(captured), .line_last(last),
    .pop_request, .push_kept(kept), .drop, .push_operand(operand), .push_chunk(chunk), .push_addr(addr),
    .pop, .pop_bank, .occupancy, .line_count(count)
  );

  // BOUNDS
  // From the first reset edge on: the buffer never holds more than FILL_DEPTH lines, no line is popped
  // while pairs of no line wait, and a line with pairs of no line behind it ends its own pair.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (occupancy <= 4'(FILL_DEPTH));
      assert (!(u_fill.pop_next & (u_fill.empty_pairs != 4'd0)));
      assert (!(u_fill.newest_empty != 4'd0 && !u_fill.newest_last));
      if (rst_n & (occupancy != 4'd0)) begin
        assert (!(u_fill.head_empty != 4'd0 && !u_fill.head_last));
      end
    end
  end

  // REACH
  // Pairs of no line are made and ended, and a line meets a full buffer while they hold the pops.
  always_comb begin
    if (started & rst_n) begin
      cover (u_fill.empty_set);
      cover (u_fill.push & u_fill.occupancy[3] & (u_fill.empty_pairs != 4'd0) & ~full[fill_bank]);
      cover (drop & (u_fill.empty_pairs != 4'd0) & ~full[fill_bank]);
    end
  end

endmodule
