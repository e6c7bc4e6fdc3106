// Single-port 256x128 SRAM with its clock gated by the chip enable.
module osb_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;
  logic macro_ce;

  // The macro clock runs during scan shift, so its enable is held off there to keep the contents
  assign macro_ce = ce & ~scan_en;

  osb_clkgate u_clkgate (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(macro_ce)
  );

endmodule
