// Credit and pair-length checks on the lines taken from the fill link.
module osb_link_check
  import osb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic gate_force,        // CLOCK_FORCE or core reset
  input  logic line,              // a line was taken at the last edge
  input  logic line_last,         // its fill_last
  input  logic drop,              // the line at the push stage is dropped at the next edge
  input  logic credit,            // fill_credit in this cycle
  input  logic error_clear,       // CTRL.ERROR_CLEAR in the core
  output logic credit_overrun,
  output logic pair_length
);

  localparam int PAIR_LINES = 2 * ROWS;
  localparam int POSITION_BITS = $clog2(PAIR_LINES);
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(PAIR_LINES - 1);
  localparam logic signed [4:0] HELD_MIN = -5'sd16;

  logic                     check_clk;

  logic                     credit_seen;  // credit sampled by the L2 at the last edge
  logic                     drop_seen;    // a line was dropped at the last edge
  logic signed [4:0]        held;         // credits the L2 holds before the line, as counted here
  logic [POSITION_BITS-1:0] position;     // place of the line in its pair
  logic                     overlong;     // the pair has passed its last line
  logic                     overrun;
  logic                     early;
  logic                     late;

  osb_clkgate u_check_clkgate (
    .clk         (clk),
    .enable      (line | credit | credit_seen | drop_seen | error_clear | gate_force),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  // CREDITS
  // The L2 samples a credit at the end of its cycle, so a line sent in that cycle cannot use it.
  // The count stops at HELD_MIN, which only a stream of lines without credits reaches.
  // A dropped line was counted when it was taken, so it is counted back in through credit_seen
  // two edges after the drop. No credit can take that slot: it would come from a pop at the edge
  // of the drop, which a drop excludes, or from the reset credits, which are all out before the
  // buffer can fill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop;
    end
  end

  assign overrun = line & (held <= 5'sd0);

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      held <= 5'sd0;
    end else begin
      credit_seen <= credit | drop_seen;
      if (!(line & ~credit_seen & (held == HELD_MIN))) begin
        held <= held + $signed({4'd0, credit_seen}) - $signed({4'd0, line});
      end
    end
  end

  // PAIR LENGTH
  // The count follows fill_last, and a pair that runs long is reported once
  assign early = line & line_last & (position != LAST_POSITION);
  assign late = line & ~line_last & (position == LAST_POSITION) & ~overlong;

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      position <= '0;
      overlong <= 1'b0;
    end else if (line) begin
      if (line_last) begin
        position <= '0;
        overlong <= 1'b0;
      end else if (position == LAST_POSITION) begin
        overlong <= 1'b1;
      end else begin
        position <= position + POSITION_BITS'(1);
      end
    end
  end

  // FLAGS
  always_ff @(posedge check_clk) begin
    if (!rst_n || error_clear) begin
      credit_overrun <= 1'b0;
      pair_length <= 1'b0;
    end else begin
      credit_overrun <= credit_overrun | overrun;
      pair_length <= pair_length | early | late;
    end
  end

endmodule
