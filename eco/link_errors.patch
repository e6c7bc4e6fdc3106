diff --git a/rtl/osb_fill.sv b/rtl/osb_fill.sv
index 8339f7c..0811836 100644
--- a/rtl/osb_fill.sv
+++ b/rtl/osb_fill.sv
@@ -19,6 +19,7 @@ module osb_fill
   input  logic                                fill_bank,
   output logic                                set_full,
   output logic                                line_captured,  // push to the slices on the next edge
+  output logic                                line_last,      // fill_last of the captured line
   output logic                                pop_request,    // pop register set on the next edge
   output logic                                push,
   output logic                                push_operand,
@@ -86,6 +87,7 @@ module osb_fill
   end
 
   assign line_captured = in_valid;
+  assign line_last = in_last;
 
   // ROTATION
   osb_clkgate u_rotate_clkgate (
diff --git a/rtl/osb_link_check.sv b/rtl/osb_link_check.sv
new file mode 100644
index 0000000..544f0e8
--- /dev/null
+++ b/rtl/osb_link_check.sv
@@ -0,0 +1,88 @@
+// Credit and pair-length checks on the lines taken from the fill link.
+module osb_link_check
+  import osb_pkg::*;
+(
+  input  logic clk,
+  input  logic rst_n,
+  input  logic scan_en,
+  input  logic gate_force,        // CLOCK_FORCE or core reset
+  input  logic line,              // a line was taken at the last edge
+  input  logic line_last,         // its fill_last
+  input  logic credit,            // fill_credit in this cycle
+  input  logic error_clear,       // CTRL.ERROR_CLEAR in the core
+  output logic credit_overrun,
+  output logic pair_length
+);
+
+  localparam int PAIR_LINES = 2 * ROWS;
+  localparam int POSITION_BITS = $clog2(PAIR_LINES);
+  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(PAIR_LINES - 1);
+  localparam logic signed [4:0] HELD_MIN = -5'sd16;
+
+  logic                     check_clk;
+
+  logic                     credit_seen;  // credit sampled by the L2 at the last edge
+  logic signed [4:0]        held;         // credits the L2 holds before the line, as counted here
+  logic [POSITION_BITS-1:0] position;     // place of the line in its pair
+  logic                     overlong;     // the pair has passed its last line
+  logic                     overrun;
+  logic                     early;
+  logic                     late;
+
+  osb_clkgate u_check_clkgate (
+    .clk         (clk),
+    .enable      (line | credit | credit_seen | error_clear | gate_force),
+    .test_enable (scan_en),
+    .gated_clk   (check_clk)
+  );
+
+  // CREDITS
+  // The L2 samples a credit at the end of its cycle, so a line sent in that cycle cannot use it.
+  // The count stops at HELD_MIN, which only a stream of lines without credits reaches.
+  assign overrun = line & (held <= 5'sd0);
+
+  always_ff @(posedge check_clk) begin
+    if (!rst_n) begin
+      credit_seen <= 1'b0;
+      held <= 5'sd0;
+    end else begin
+      credit_seen <= credit;
+      if (!(line & ~credit_seen & (held == HELD_MIN))) begin
+        held <= held + $signed({4'd0, credit_seen}) - $signed({4'd0, line});
+      end
+    end
+  end
+
+  // PAIR LENGTH
+  // The count follows fill_last, and a pair that runs long is reported once
+  assign early = line & line_last & (position != LAST_POSITION);
+  assign late = line & ~line_last & (position == LAST_POSITION) & ~overlong;
+
+  always_ff @(posedge check_clk) begin
+    if (!rst_n) begin
+      position <= '0;
+      overlong <= 1'b0;
+    end else if (line) begin
+      if (line_last) begin
+        position <= '0;
+        overlong <= 1'b0;
+      end else if (position == LAST_POSITION) begin
+        overlong <= 1'b1;
+      end else begin
+        position <= position + POSITION_BITS'(1);
+      end
+    end
+  end
+
+  // FLAGS
+  always_ff @(posedge check_clk) begin
+    if (!rst_n || error_clear) begin
+      credit_overrun <= 1'b0;
+      pair_length <= 1'b0;
+    end else begin
+      credit_overrun <= credit_overrun | overrun;
+      pair_length <= pair_length | early | late;
+    end
+  end
+
+endmodule
diff --git a/rtl/osb_pkg.sv b/rtl/osb_pkg.sv
index 14336cb..2526dcf 100644
--- a/rtl/osb_pkg.sv
+++ b/rtl/osb_pkg.sv
@@ -41,6 +41,6 @@ package osb_pkg;
   localparam logic [11:0] REG_BEATS = 12'h00C;
   localparam logic [11:0] REG_LINES = 12'h010;
   localparam logic [11:0] REG_STALLS = 12'h014;
-  localparam logic [15:0] ID_VERSION = 16'h0100;
+  localparam logic [15:0] ID_VERSION = 16'h0102;
 
 endpackage
diff --git a/rtl/osb_regs.sv b/rtl/osb_regs.sv
index 9a5b1c1..d092edf 100644
--- a/rtl/osb_regs.sv
+++ b/rtl/osb_regs.sv
@@ -8,7 +8,7 @@ module osb_regs
   input  logic        core_rst_n,
   input  logic        ahb_hsel,
   input  logic [11:0] ahb_haddr,
-  // NONSEQ and SEQ are treated alike, and CTRL has two bits
+  // NONSEQ and SEQ are treated alike, and CTRL has three bits
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]  ahb_htrans,
   input  logic        ahb_hwrite,
@@ -28,8 +28,11 @@ module osb_regs
   input  logic [31:0] beat_count,
   input  logic [31:0] line_count,
   input  logic [31:0] stall_count,
+  input  logic        credit_overrun,
+  input  logic        pair_length,
   output logic        ctrl_enable,
   output logic        clock_force,
+  output logic        error_clear,
   output logic        config_valid
 );
 
@@ -51,12 +54,12 @@ module osb_regs
   logic        read_ctrl;
   logic        read_core;
   logic        write_ctrl;
-  logic [1:0]  ctrl_fab;
+  logic [2:0]  ctrl_fab;
 
   logic        config_pending;
   logic        config_start;
   logic        config_req;
-  logic [1:0]  config_hold;
+  logic [2:0]  config_hold;
   logic        config_req_core;
   logic        config_ack_core;
   logic        config_ack_fab;
@@ -141,14 +144,14 @@ module osb_regs
 
   assign ahb_hreadyout = ~(error_first | wait_core);
   assign ahb_hresp = error_first | error_second;
-  assign ahb_hrdata = ({32{read_id}} & ID_VALUE) | ({32{read_ctrl}} & {30'd0, ctrl_fab}) | ({32{read_core}} & read_data_fab);
+  assign ahb_hrdata = ({32{read_id}} & ID_VALUE) | ({32{read_ctrl}} & {29'd0, ctrl_fab}) | ({32{read_core}} & read_data_fab);
 
   // CONTROL REGISTER
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
-      ctrl_fab <= 2'b01;
+      ctrl_fab <= 3'b001;
     end else if (write_ctrl) begin
-      ctrl_fab <= ahb_hwdata[1:0];
+      ctrl_fab <= ahb_hwdata[2:0];
     end
   end
 
@@ -193,10 +196,12 @@ module osb_regs
     if (!core_rst_n) begin
       ctrl_enable <= 1'b0;
       clock_force <= 1'b0;
+      error_clear <= 1'b0;
       config_valid <= 1'b0;
     end else if (config_req_core & ~config_ack_core) begin
       ctrl_enable <= config_hold[0];
       clock_force <= config_hold[1];
+      error_clear <= config_hold[2];
       config_valid <= 1'b1;
     end
   end
@@ -226,7 +231,7 @@ module osb_regs
     .q   (read_req_core)
   );
 
-  assign status = {21'd0, pipe_busy, cmd_occupancy, fill_occupancy, fill_bank, read_bank, bank_full};
+  assign status = {19'd0, pair_length, credit_overrun, pipe_busy, cmd_occupancy, fill_occupancy, fill_bank, read_bank, bank_full};
 
   always_comb begin
     case (read_select)
diff --git a/rtl/osb_top.sv b/rtl/osb_top.sv
index 524d4f1..4dc5816 100644
--- a/rtl/osb_top.sv
+++ b/rtl/osb_top.sv
@@ -53,6 +53,7 @@ module osb_top
 
   logic                                ctrl_enable;
   logic                                clock_force;
+  logic                                error_clear;
   logic                                config_valid;
   logic                                gate_force;
 
@@ -80,6 +81,9 @@ module osb_top
   logic [31:0]                         stall_count;
 
   logic                                line_captured;
+  logic                                line_last;
+  logic                                credit_overrun;
+  logic                                pair_length;
   logic                                pop_request;
   logic                                push;
   logic                                push_operand;
@@ -155,8 +159,11 @@ module osb_top
     .beat_count     (beat_count),
     .line_count     (line_count),
     .stall_count    (stall_count),
+    .credit_overrun (credit_overrun),
+    .pair_length    (pair_length),
     .ctrl_enable    (ctrl_enable),
     .clock_force    (clock_force),
+    .error_clear    (error_clear),
     .config_valid   (config_valid)
   );
 
@@ -229,6 +236,7 @@ module osb_top
     .fill_bank     (fill_bank),
     .set_full      (set_full),
     .line_captured (line_captured),
+    .line_last     (line_last),
     .pop_request   (pop_request),
     .push          (push),
     .push_operand  (push_operand),
@@ -240,6 +248,20 @@ module osb_top
     .line_count    (line_count)
   );
 
+  // LINK CHECKS
+  osb_link_check u_link_check (
+    .clk            (core_clk),
+    .rst_n          (core_reset_n),
+    .scan_en        (scan_en),
+    .gate_force     (gate_force),
+    .line           (line_captured),
+    .line_last      (line_last),
+    .credit         (fill_credit),
+    .error_clear    (error_clear),
+    .credit_overrun (credit_overrun),
+    .pair_length    (pair_length)
+  );
+
   // BEAT DELAY TO THE CROSSBAR
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
