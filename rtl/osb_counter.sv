// Wrapping 32-bit event counter built from two halves with a registered carry.
module osb_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;   // low half is all ones

  assign value = {high, low};

  // The carry into the upper half is looked up a cycle ahead, so no path spans all 32 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
    end else if (count) begin
      low <= low + 16'd1;
      low_full <= low == 16'hFFFE;
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

endmodule
