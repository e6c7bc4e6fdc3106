// Fill control and bank flags of release 1.4 against the current ones, on the same inputs.
module push_register_miter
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

  // RELEASE 1.4
  logic [1:0]                          old_full;
  logic                                old_fill_bank;
  logic                                old_read_bank;
  logic                                old_set_full;
  logic                                old_credit;
  logic                                old_ready;
  logic                                old_captured;
  logic                                old_last;
  logic                                old_pop_request;
  logic                                old_kept;
  logic                                old_drop;
  logic                                old_operand;
  logic [SLICES-1:0][QUARTER_BITS-1:0] old_chunk;
  logic [SLICES-1:0][ADDR_BITS-1:0]    old_addr;
  logic                                old_pop;
  logic                                old_pop_bank;
  logic [3:0]                          old_occupancy;
  logic [31:0]                         old_count;

  osb_swap_old u_swap_old (
    .clk, .rst_n, .set_full(old_set_full), .release_read,
    .full(old_full), .fill_bank(old_fill_bank), .read_bank(old_read_bank)
  );

  osb_fill_old u_fill_old (
    .clk, .rst_n, .scan_en, .gate_force, .fill_valid, .fill_data, .fill_operand, .fill_layout, .fill_row,
    .fill_quarter, .fill_last, .fill_credit(old_credit), .fill_ready(old_ready), .bank_full(old_full),
    .fill_bank(old_fill_bank), .set_full(old_set_full), .line_captured(old_captured), .line_last(old_last),
    .pop_request(old_pop_request), .push_kept(old_kept), .drop(old_drop), .push_operand(old_operand),
    .push_chunk(old_chunk), .push_addr(old_addr), .pop(old_pop), .pop_bank(old_pop_bank),
    .occupancy(old_occupancy), .line_count(old_count)
  );

  // CURRENT
  logic [1:0]                          new_full;
  logic [1:0]                          new_full_next;
  logic                                new_fill_bank;
  logic                                new_fill_bank_next;
  logic                                new_read_bank;
  logic                                new_set_full;
  logic                                new_credit;
  logic                                new_ready;
  logic                                new_captured;
  logic                                new_last;
  logic                                new_pop_request;
  logic                                new_kept;
  logic                                new_drop;
  logic                                new_operand;
  logic [SLICES-1:0][QUARTER_BITS-1:0] new_chunk;
  logic [SLICES-1:0][ADDR_BITS-1:0]    new_addr;
  logic                                new_pop;
  logic                                new_pop_bank;
  logic [3:0]                          new_occupancy;
  logic [31:0]                         new_count;

  osb_swap u_swap (
    .clk, .rst_n, .set_full(new_set_full), .release_read,
    .full(new_full), .fill_bank(new_fill_bank), .read_bank(new_read_bank), .full_next(new_full_next),
    .fill_bank_next(new_fill_bank_next)
  );

  osb_fill u_fill (
    .clk, .rst_n, .scan_en, .gate_force, .fill_valid, .fill_data, .fill_operand, .fill_layout, .fill_row,
    .fill_quarter, .fill_last, .fill_credit(new_credit), .fill_ready(new_ready), .bank_full(new_full),
    .fill_bank(new_fill_bank), .bank_full_next(new_full_next), .fill_bank_next(new_fill_bank_next),
    .set_full(new_set_full), .line_captured(new_captured), .line_last(new_last),
    .pop_request(new_pop_request), .push_kept(new_kept), .drop(new_drop), .push_operand(new_operand),
    .push_chunk(new_chunk), .push_addr(new_addr), .pop(new_pop), .pop_bank(new_pop_bank),
    .occupancy(new_occupancy), .line_count(new_count)
  );

  // COMPARISON
  // Registers without a reset start apart, so the control is compared from the first reset edge on and
  // the pushed chunk once a line has passed the rotation registers.
  logic started = 1'b0;
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
    if (started & old_captured) loaded <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (old_credit == new_credit);
      assert (old_ready == new_ready);
      assert (old_set_full == new_set_full);
      assert (old_captured == new_captured);
      assert (old_pop_request == new_pop_request);
      assert (old_kept == new_kept);
      assert (old_drop == new_drop);
      assert (old_pop == new_pop);
      assert (old_occupancy == new_occupancy);
      assert (old_count == new_count);
      assert (old_full == new_full);
      assert (old_fill_bank == new_fill_bank);
      assert (old_read_bank == new_read_bank);
    end
    if (loaded) begin
      assert (old_operand == new_operand);
      assert (old_chunk == new_chunk);
      assert (old_addr == new_addr);
    end
  end

  // SCOPE
  // Release 1.4 kept a single dropped pair end, which the next pop took. The current control keeps each
  // dropped end behind the newest waiting line. The two agree while no line with fill_last is dropped, so
  // the comparison is limited to those traces. tests/cases/fill_bound_proof.sh covers the rest.
  always_comb begin
    if (started) begin
      assume (!(rst_n & u_fill.end_dropped));
    end
  end

  // REACH
  // The scope above must still reach drops and pushes into a full buffer at a pop edge, including one that
  // ends a pair.
  always_comb begin
    if (started & rst_n) begin
      cover (new_drop);
      cover (u_fill.push & u_fill.occupancy[3] & u_fill.pop_next);
      cover (u_fill.push & u_fill.occupancy[3] & u_fill.pop_next & u_fill.set_full);
    end
  end

endmodule
