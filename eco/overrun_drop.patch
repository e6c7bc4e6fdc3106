diff --git a/rtl/osb_fill.sv b/rtl/osb_fill.sv
index 0811836..72d749c 100644
--- a/rtl/osb_fill.sv
+++ b/rtl/osb_fill.sv
@@ -21,7 +21,8 @@ module osb_fill
   output logic                                line_captured,  // push to the slices on the next edge
   output logic                                line_last,      // fill_last of the captured line
   output logic                                pop_request,    // pop register set on the next edge
-  output logic                                push,
+  output logic                                push_kept,      // the pushed line is written
+  output logic                                drop,           // the pushed line finds the buffer full
   output logic                                push_operand,
   output logic [SLICES-1:0][QUARTER_BITS-1:0] push_chunk,
   output logic [SLICES-1:0][ADDR_BITS-1:0]    push_addr,
@@ -44,6 +45,7 @@ module osb_fill
   logic [SLICES-1:0]          in_select;      // the same, one-hot
   logic [1:0]                 shift;
 
+  logic                       push;           // a line at the push stage
   logic                       push_last;
   logic [FILL_DEPTH-1:0]      last_flags;
   logic [FILL_PTR_BITS-1:0]   head;
@@ -138,8 +140,15 @@ module osb_fill
   assign set_full = pop_next & head_last;
   assign pop_request = pop_next;
 
+  // OVERRUN INTO A FULL BUFFER
+  // A line pushed while eight lines wait and none leaves is dropped, so that it cannot overwrite the
+  // head. The occupancy never passes eight, so its top bit alone marks a full buffer. The bypass of
+  // the pop above keeps the raw push, which also avoids a loop through pop_next.
+  assign drop = push & occupancy[3] & ~pop_next;
+  assign push_kept = push & ~drop;
+
   always_ff @(posedge clk) begin
-    if (push) begin
+    if (push_kept) begin
       last_flags[tail] <= push_last;
     end
   end
@@ -152,8 +161,8 @@ module osb_fill
       pop <= 1'b0;
     end else begin
       head <= head + FILL_PTR_BITS'(pop_next);
-      tail <= tail + FILL_PTR_BITS'(push);
-      occupancy <= occupancy + {3'd0, push} - {3'd0, pop_next};
+      tail <= tail + FILL_PTR_BITS'(push_kept);
+      occupancy <= occupancy + {3'd0, push_kept} - {3'd0, pop_next};
       pop <= pop_next;
     end
   end
diff --git a/rtl/osb_link_check.sv b/rtl/osb_link_check.sv
index 544f0e8..5f0c10e 100644
--- a/rtl/osb_link_check.sv
+++ b/rtl/osb_link_check.sv
@@ -8,6 +8,7 @@ module osb_link_check
   input  logic gate_force,        // CLOCK_FORCE or core reset
   input  logic line,              // a line was taken at the last edge
   input  logic line_last,         // its fill_last
+  input  logic drop,              // the line at the push stage is dropped at the next edge
   input  logic credit,            // fill_credit in this cycle
   input  logic error_clear,       // CTRL.ERROR_CLEAR in the core
   output logic credit_overrun,
@@ -22,6 +23,7 @@ module osb_link_check
   logic                     check_clk;
 
   logic                     credit_seen;  // credit sampled by the L2 at the last edge
+  logic                     drop_seen;    // a line was dropped at the last edge
   logic signed [4:0]        held;         // credits the L2 holds before the line, as counted here
   logic [POSITION_BITS-1:0] position;     // place of the line in its pair
   logic                     overlong;     // the pair has passed its last line
@@ -31,7 +33,7 @@ module osb_link_check
 
   osb_clkgate u_check_clkgate (
     .clk         (clk),
-    .enable      (line | credit | credit_seen | error_clear | gate_force),
+    .enable      (line | credit | credit_seen | drop_seen | error_clear | gate_force),
     .test_enable (scan_en),
     .gated_clk   (check_clk)
   );
@@ -39,6 +41,18 @@ module osb_link_check
   // CREDITS
   // The L2 samples a credit at the end of its cycle, so a line sent in that cycle cannot use it.
   // The count stops at HELD_MIN, which only a stream of lines without credits reaches.
+  // A dropped line was counted when it was taken, so it is counted back in through credit_seen
+  // two edges after the drop. No credit can take that slot: it would come from a pop at the edge
+  // of the drop, which a drop excludes, or from the reset credits, which are all out before the
+  // buffer can fill.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_seen <= 1'b0;
+    end else begin
+      drop_seen <= drop;
+    end
+  end
+
   assign overrun = line & (held <= 5'sd0);
 
   always_ff @(posedge check_clk) begin
@@ -46,7 +60,7 @@ module osb_link_check
       credit_seen <= 1'b0;
       held <= 5'sd0;
     end else begin
-      credit_seen <= credit;
+      credit_seen <= credit | drop_seen;
       if (!(line & ~credit_seen & (held == HELD_MIN))) begin
         held <= held + $signed({4'd0, credit_seen}) - $signed({4'd0, line});
       end
diff --git a/rtl/osb_pkg.sv b/rtl/osb_pkg.sv
index 2526dcf..e6faa9a 100644
--- a/rtl/osb_pkg.sv
+++ b/rtl/osb_pkg.sv
@@ -41,6 +41,6 @@ package osb_pkg;
   localparam logic [11:0] REG_BEATS = 12'h00C;
   localparam logic [11:0] REG_LINES = 12'h010;
   localparam logic [11:0] REG_STALLS = 12'h014;
-  localparam logic [15:0] ID_VERSION = 16'h0102;
+  localparam logic [15:0] ID_VERSION = 16'h0103;
 
 endpackage
diff --git a/rtl/osb_top.sv b/rtl/osb_top.sv
index 4dc5816..29ae1d4 100644
--- a/rtl/osb_top.sv
+++ b/rtl/osb_top.sv
@@ -85,7 +85,8 @@ module osb_top
   logic                                credit_overrun;
   logic                                pair_length;
   logic                                pop_request;
-  logic                                push;
+  logic                                push_kept;
+  logic                                drop;
   logic                                push_operand;
   logic [SLICES-1:0][QUARTER_BITS-1:0] push_chunk;
   logic [SLICES-1:0][ADDR_BITS-1:0]    push_addr;
@@ -238,7 +239,8 @@ module osb_top
     .line_captured (line_captured),
     .line_last     (line_last),
     .pop_request   (pop_request),
-    .push          (push),
+    .push_kept     (push_kept),
+    .drop          (drop),
     .push_operand  (push_operand),
     .push_chunk    (push_chunk),
     .push_addr     (push_addr),
@@ -256,6 +258,7 @@ module osb_top
     .gate_force     (gate_force),
     .line           (line_captured),
     .line_last      (line_last),
+    .drop           (drop),
     .credit         (fill_credit),
     .error_clear    (error_clear),
     .credit_overrun (credit_overrun),
@@ -341,7 +344,7 @@ module osb_top
     .rd_b_addr    (rd_b_addr),
     .rd_a_entry   (rd_a_entry),
     .rd_b_entry   (rd_b_entry),
-    .fill_push    (push),
+    .fill_push    (push_kept),
     .fill_chunk   (push_chunk[0]),
     .fill_operand (push_operand),
     .fill_addr    (push_addr[0]),
@@ -365,7 +368,7 @@ module osb_top
     .rd_b_addr    (rd_b_addr),
     .rd_a_entry   (rd_a_entry),
     .rd_b_entry   (rd_b_entry),
-    .fill_push    (push),
+    .fill_push    (push_kept),
     .fill_chunk   (push_chunk[1]),
     .fill_operand (push_operand),
     .fill_addr    (push_addr[1]),
@@ -389,7 +392,7 @@ module osb_top
     .rd_b_addr    (rd_b_addr),
     .rd_a_entry   (rd_a_entry),
     .rd_b_entry   (rd_b_entry),
-    .fill_push    (push),
+    .fill_push    (push_kept),
     .fill_chunk   (push_chunk[2]),
     .fill_operand (push_operand),
     .fill_addr    (push_addr[2]),
@@ -413,7 +416,7 @@ module osb_top
     .rd_b_addr    (rd_b_addr),
     .rd_a_entry   (rd_a_entry),
     .rd_b_entry   (rd_b_entry),
-    .fill_push    (push),
+    .fill_push    (push_kept),
     .fill_chunk   (push_chunk[3]),
     .fill_operand (push_operand),
     .fill_addr    (push_addr[3]),
