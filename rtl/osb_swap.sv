// Full flags and fill and read pointers of the ping and pong banks.
module osb_swap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       set_full,       // last line of a pair popped into the fill bank
  input  logic       release_read,   // last SRAM read of a command issued
  output logic [1:0] full,
  output logic       fill_bank,
  output logic       read_bank,
  output logic [1:0] full_next,      // full and fill_bank after the next edge
  output logic       fill_bank_next
);

  logic [1:0] set_bank;
  logic [1:0] clear_bank;

  assign set_bank = {set_full & fill_bank, set_full & ~fill_bank};
  assign clear_bank = {release_read & read_bank, release_read & ~read_bank};
  assign full_next = (full & ~clear_bank) | set_bank;
  assign fill_bank_next = fill_bank ^ set_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      fill_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      full <= full_next;
      fill_bank <= fill_bank_next;
      read_bank <= read_bank ^ release_read;
    end
  end

endmodule
