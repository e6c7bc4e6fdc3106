// Sizes and encodings shared by the top and both partitions.
package osb_pkg;

  // SIZING
  localparam int REUSE_DEPTH = 6;                 // reuse entries per operand, 4 to 6
  localparam int FILL_DEPTH = 8;                  // fill buffer entries, one per credit
  localparam int ENTRY_BITS = 3;                  // reuse entry index width
  localparam int FILL_PTR_BITS = $clog2(FILL_DEPTH);

  // DATA LAYOUT
  localparam int ROWS = 256;
  localparam int ADDR_BITS = 8;
  localparam int QUARTER_BITS = 128;
  localparam int LINE_BITS = 512;
  localparam int HALF_BITS = 256;
  localparam int SLICES = 4;

  // TILE ORDERS
  localparam logic ORDER_2X2 = 1'b0;
  localparam logic ORDER_3X3 = 1'b1;              // only with REUSE_DEPTH of 6
  localparam bit HAS_3X3 = (REUSE_DEPTH >= 6);
  localparam int K_2X2 = 128;
  localparam int K_3X3 = 85;

  // OPERANDS AND FILL LAYOUTS
  localparam logic OPERAND_A = 1'b0;
  localparam logic OPERAND_B = 1'b1;
  localparam logic LAYOUT_ROW = 1'b0;
  localparam logic LAYOUT_TRANSPOSED = 1'b1;

  // SCAN CHAINS
  localparam int SLICE_CHAINS = 3;
  localparam int XBAR_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + XBAR_CHAINS + TOP_CHAINS;

  // REGISTER MAP (byte addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BEATS = 12'h00C;
  localparam logic [11:0] REG_LINES = 12'h010;
  localparam logic [11:0] REG_STALLS = 12'h014;
  localparam logic [15:0] ID_VERSION = 16'h0103;

endpackage
