diff --git a/rtl/osb_fill.sv b/rtl/osb_fill.sv
index 0811836..953b48a 100644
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
@@ -44,11 +45,13 @@ module osb_fill
   logic [SLICES-1:0]          in_select;      // the same, one-hot
   logic [1:0]                 shift;
 
+  logic                       push;           // a line at the push stage
   logic                       push_last;
   logic [FILL_DEPTH-1:0]      last_flags;
   logic [FILL_PTR_BITS-1:0]   head;
   logic [FILL_PTR_BITS-1:0]   tail;
   logic                       head_last;
+  logic                       last_dropped;   // the pair's last line was dropped
   logic                       pop_next;
 
   logic [3:0]                 unadvertised;
@@ -133,17 +136,37 @@ module osb_fill
   // POP SCHEDULING
   // A line may be popped in the edge after its push, so an empty buffer bypasses the pushed flag.
   // Pops wait until every reset credit is out; a pop credit owed behind them would cut the link rate for a whole pair.
-  assign head_last = (occupancy == 4'd0) ? push_last : last_flags[head];
+  assign head_last = ((occupancy == 4'd0) ? push_last : last_flags[head]) | last_dropped;
   assign pop_next = ((occupancy != 4'd0) | push) & ~bank_full[fill_bank] & (unadvertised == 4'd0);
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
 
+  // A dropped last line would leave its pair open, and every later pair would land in the wrong bank.
+  // The next pop ends the pair instead. All eight waiting lines belong to it, and those after that
+  // pop go to the next bank, whose own pair overwrites their rows before it is full.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_dropped <= 1'b0;
+    end else if (drop & push_last) begin
+      last_dropped <= 1'b1;
+    end else if (pop_next) begin
+      last_dropped <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       head <= '0;
@@ -152,8 +175,8 @@ module osb_fill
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
diff --git a/tb/osb_checks.sv b/tb/osb_checks.sv
index 73fd22a..eb28b34 100644
--- a/tb/osb_checks.sv
+++ b/tb/osb_checks.sv
@@ -165,17 +165,23 @@ module osb_gate_check (
               fail(ticks[0] ? "rotation registers clocked with no line taken"
                             : "rotation registers not clocked for a line taken");
           // Judged two edges late, once cmd_ready has shown where ERROR_CLEAR changed. The checks move on
-          // a line taken at the edge before, a credit in this cycle or the one before, and a clear.
+          // a line taken at the edge before, a credit in this cycle or the one before, and a clear. A line
+          // dropped at an edge counts back as a credit in the cycle after that edge (release 1.4).
           GATE_LINK_CHECK: begin
-            opened = accepted[3] || credits[3] || credits[4] || osb_tb.clear_before(cycle - 2);
+            opened = accepted[3] || credits[3] || credits[4] || osb_tb.dropped_at(cycle - 3)
+                     || osb_tb.dropped_at(cycle - 4) || osb_tb.clear_before(cycle - 2);
             if (opened && !ticks[2])
-              fail("link checks not clocked for a line, a credit or ERROR_CLEAR");
+              fail("link checks not clocked for a line, a credit, a dropped line or ERROR_CLEAR");
             if (force_off && !opened && ticks[2])
-              fail("link checks clocked with no line, credit or ERROR_CLEAR");
+              fail("link checks clocked with no line, credit, dropped line or ERROR_CLEAR");
           end
-          GATE_FILL_ENTRY:
+          // A line enters the buffer two edges after it was taken, and a dropped line enters no entry.
+          GATE_FILL_ENTRY: begin
             if (ticks[0] && !accepted[2])
               fail("fill buffer entry clocked with no push");
+            if (ticks[1] && osb_tb.dropped_at(cycle - 1))
+              fail("fill buffer entry clocked at the edge of a dropped line");
+          end
           default: ;
         endcase
       end
@@ -222,7 +228,8 @@ module osb_sram_check (
       known = 1'b1;
     end
 
-    // pairs with link errors fill and read rows as they come, so the rule waits for a fresh fill
+    // pairs with link errors fill and read rows as they come, so the rule waits for a fresh fill: the
+    // first write after a read, once the rule applies again
     if (osb_tb.fill_rule_off)
       known = 1'b0;
 
@@ -232,8 +239,8 @@ module osb_sram_check (
         written = '0;
         rows_written = 0;
       end
-      else if (ce === 1'b1 && we === 1'b0)
-        filling = 1'b0;
+      else if (ce === 1'b1)
+        filling = (we === 1'b1);
     end
 
     if (known && osb_tb.checks_on && osb_tb.core_rst_n === 1'b1 && ce === 1'b1) begin
@@ -262,8 +269,58 @@ module osb_sram_check (
 
 endmodule
 
+// LINK CHECK COUNT (RTL ONLY)
+// A line dropped from the full fill buffer at an edge is counted back through credit_seen at the next
+// edge, the slot of a credit in the cycle after the drop. The count is exact only if no credit meets
+// that slot, so fill_credit and drop_seen must never be 1 in one cycle. drop_seen must also follow the
+// drops that the bench derives from the ports, and the count cannot fall below -3: every line taken is
+// either held in the buffer or counted back, and at most three are on their way. The names are the
+// RTL's, so in a netlist the bind finds no target and is left out.
+module osb_link_count_check (
+  input logic              credit,
+  input logic              drop_seen,
+  input logic signed [4:0] held
+);
+
+  localparam int HELD_LOWEST = -3;
+
+  string name;
+  bit judged_before = 1'b0;
+  bit drop_seen_before = 1'b0;
+
+  initial
+    name = $sformatf("%m");
+
+  function automatic void fail(string text);
+    osb_tb.fail($sformatf("link check %s: %s", name, text));
+  endfunction
+
+  always @(negedge osb_tb.core_clk) begin : rules
+    int cycle;
+    bit judged;
+    cycle = osb_tb.cycle;
+    judged = osb_tb.checks_on && !osb_tb.finishing && osb_tb.core_rst_n === 1'b1 && cycle > osb_tb.core_rise_cycle + 2;
+    if (judged) begin
+      if ($isunknown(drop_seen) || $isunknown(held))
+        fail("drop_seen or the count unknown");
+      if (credit === 1'b1 && drop_seen === 1'b1)
+        fail("fill_credit and drop_seen both 1 in one cycle");
+      if (judged_before && drop_seen_before != osb_tb.dropped_at(cycle - 1))
+        fail($sformatf("drop_seen %b after edge %0d, where the bench's fill buffer dropped %0s line", drop_seen_before,
+                       cycle - 1, osb_tb.dropped_at(cycle - 1) ? "a" : "no"));
+      if (int'(held) < HELD_LOWEST)
+        fail($sformatf("count %0d, below %0d", held, HELD_LOWEST));
+    end
+    judged_before = judged;
+    drop_seen_before = (drop_seen === 1'b1);
+  end
+
+endmodule
+
 // BINDINGS
-// The checkers go into the cell and macro modules, which keep their names in the RTL, in a flattened
-// design and in every netlist. Sign-off's design check refuses a bind, so designs/*.json leave this file out.
+// The cell and macro checkers go into the cell and macro modules, which keep their names in the RTL, in a
+// flattened design and in every netlist. The count check goes into the RTL's link check alone. Sign-off's
+// design check refuses a bind, so designs/*.json leave this file out.
 bind ICGx1_ASAP7_75t_R osb_gate_check u_gate_check (.gated_clk(GCLK));
 bind fakeram_256x128 osb_sram_check u_sram_check (.clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in));
+bind osb_link_check osb_link_count_check u_link_count_check (.credit(credit), .drop_seen(drop_seen), .held(held));
diff --git a/tb/osb_ref_pkg.sv b/tb/osb_ref_pkg.sv
index 32b16c0..e8b3b42 100644
--- a/tb/osb_ref_pkg.sv
+++ b/tb/osb_ref_pkg.sv
@@ -19,6 +19,7 @@ package osb_ref_pkg;
     int b_row;
     beat_t data;
     bit undefined;                                // the pair broke the link protocol
+    bit holes;                                    // the block dropped lines of the pair, whose rows keep older data
   } expect_t;
 
   typedef struct {
@@ -276,9 +277,13 @@ package osb_ref_pkg;
   // LINK PROTOCOL CHECKS
   // The L2's credit count as the interface defines it, and the line count of each pair. Each call
   // gives what one core_clk edge samples, and returns the errors that set the flags one edge later.
+  // Since release 1.4 a line that the block drops from a full fill buffer is counted back in, as a
+  // credit returned in the cycle after the edge of the drop. No credit can come in that cycle.
   class link_check_model;
     int held;                                     // credits the L2 holds for a line at the next edge
     int pair_lines;                               // lines of the pair so far
+    int lowest = 0;                               // lowest count over the run
+    string faults[$];
 
     function new();
       reset();
@@ -290,13 +295,16 @@ package osb_ref_pkg;
     endfunction
 
     // credit: fill_credit in the cycle that this edge ends, usable from the next line on
-    function void sample(bit ready, bit valid, bit last, bit credit, output bit overrun, output bit length);
+    // dropped: the block dropped a line at the edge that began this cycle
+    function void sample(bit ready, bit valid, bit last, bit credit, bit dropped, output bit overrun, output bit length);
       overrun = 0;
       length = 0;
       if (!ready) begin
         reset();
         return;
       end
+      if (credit && dropped)
+        faults.push_back("a credit in the cycle in which a dropped line is counted back");
       if (valid) begin
         overrun = held <= 0;
         pair_lines++;
@@ -307,9 +315,68 @@ package osb_ref_pkg;
         if (last)
           pair_lines = 0;
       end
-      held = held + int'(credit) - int'(valid);
+      held = held + int'(credit || dropped) - int'(valid);
       if (held < -16)
         held = -16;
+      if (held < lowest)
+        lowest = held;
+    endfunction
+  endclass
+
+  // FILL BUFFER AS THE PORTS SHOW IT
+  // A line on the port in cycle t enters the buffer at edge t+3, and a pop at an edge registers
+  // fill_credit at that edge once the FILL_DEPTH opening credits are out (the pipeline and the credit
+  // loop of the specification). A line that finds FILL_DEPTH lines at an edge at which none leaves
+  // is dropped (release 1.4). Call edge_passed after each core_clk edge, then line_driven with the
+  // line driven for the next edge.
+  class fill_buffer_model;
+    int occupancy;                                // lines in the buffer after the last edge
+    int earlier;                                  // the same before it
+    int opening;                                  // opening credits still to come
+    bit taken[3];                                 // entry k: a line driven k + 1 falling edges ago
+    string faults[$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      occupancy = 0;
+      earlier = 0;
+      opening = FILL_DEPTH;
+      taken = '{1'b0, 1'b0, 1'b0};
+    endfunction
+
+    // ready, credit: fill_ready and fill_credit after the edge
+    function void edge_passed(bit ready, bit credit, output bit pushed, output bit dropped, output bit popped);
+      pushed = 1'b0;
+      dropped = 1'b0;
+      popped = 1'b0;
+      earlier = occupancy;
+      if (!ready) begin
+        reset();
+        return;
+      end
+      if (credit) begin
+        if (opening > 0)
+          opening--;
+        else
+          popped = 1'b1;
+      end
+      pushed = taken[2];
+      dropped = pushed && occupancy == FILL_DEPTH && !popped;
+      if (popped && occupancy == 0 && !pushed)
+        faults.push_back("a credit for a pop from an empty fill buffer");
+      occupancy = occupancy + int'(pushed && !dropped) - int'(popped);
+      if (occupancy < 0 || occupancy > FILL_DEPTH)
+        faults.push_back($sformatf("fill buffer occupancy %0d", occupancy));
+    endfunction
+
+    // line: a line on the port, taken at the next edge
+    function void line_driven(bit line);
+      taken[2] = taken[1];
+      taken[1] = taken[0];
+      taken[0] = line;
     endfunction
   endclass
 
@@ -323,10 +390,12 @@ package osb_ref_pkg;
     int bank_lines[2];
     bit full[2];
     bit spoiled[2];                               // a line of a bad pair went into the bank
+    bit holes[2];                                 // lines of the pair in the bank were dropped
     int fill_bank;
     int read_bank;
     fill_line waiting[$];
     bit waiting_spoiled[$];
+    bit waiting_holes[$];
     bit commands[$];
     expect_t expected[$];
     int served;
@@ -343,6 +412,7 @@ package osb_ref_pkg;
       for (int b = 0; b < 2; b++) begin
         full[b] = 0;
         spoiled[b] = 0;
+        holes[b] = 0;
         bank_lines[b] = 0;
         for (int operand = 0; operand < 2; operand++)
           for (int row = 0; row < ROWS; row++)
@@ -352,6 +422,7 @@ package osb_ref_pkg;
       read_bank = 0;
       waiting.delete();
       waiting_spoiled.delete();
+      waiting_holes.delete();
       commands.delete();
       expected.delete();
       served = 0;
@@ -379,21 +450,23 @@ package osb_ref_pkg;
       end
     endfunction
 
-    function void write_line(fill_line line, bit bad);
+    // hole: lines of this line's pair were dropped before it, so rows of the bank keep older data
+    function void write_line(fill_line line, bit bad, bit hole);
       chunk_t chunk[SLICES];
       int address[SLICES];
       rotate(line, chunk, address);
       spoiled[fill_bank] |= bad;
+      holes[fill_bank] |= hole;
       for (int s = 0; s < SLICES; s++) begin
         int quarter = wrap4(s - address[s]);       // slice s holds quarter (s - r) mod 4 of row r
-        if (written[fill_bank][line.operand][address[s]][quarter] && !spoiled[fill_bank])
+        if (written[fill_bank][line.operand][address[s]][quarter] && !spoiled[fill_bank] && !holes[fill_bank])
           faults.push_back($sformatf("bank %0d operand %0d row %0d quarter %0d written twice in one pair",
                                      fill_bank, line.operand, address[s], quarter));
         written[fill_bank][line.operand][address[s]][quarter] = 1'b1;
         bank[fill_bank][line.operand][address[s]][QUARTER_BITS*quarter +: QUARTER_BITS] = chunk[s];
       end
       bank_lines[fill_bank]++;
-      if (line.last && spoiled[fill_bank]) begin
+      if (line.last && (spoiled[fill_bank] || holes[fill_bank])) begin
         full[fill_bank] = 1;
         fill_bank ^= 1;
       end
@@ -457,6 +530,7 @@ package osb_ref_pkg;
         beat.a_row = plan[n].a_row;
         beat.b_row = plan[n].b_row;
         beat.undefined = spoiled[read_bank];
+        beat.holes = holes[read_bank];
         beat.data = broadcast(operand_beat(read_bank, OPERAND_A, plan[n].a_row, plan[n].a_fetch),
                               operand_beat(read_bank, OPERAND_B, plan[n].b_row, plan[n].b_fetch));
         expected.push_back(beat);
@@ -464,6 +538,7 @@ package osb_ref_pkg;
       served++;
       full[read_bank] = 0;
       spoiled[read_bank] = 0;
+      holes[read_bank] = 0;
       bank_lines[read_bank] = 0;
       for (int operand = 0; operand < 2; operand++)
         for (int row = 0; row < ROWS; row++)
@@ -477,7 +552,7 @@ package osb_ref_pkg;
       while (moved) begin
         moved = 0;
         while (waiting.size() > 0 && !full[fill_bank]) begin
-          write_line(waiting.pop_front(), waiting_spoiled.pop_front());
+          write_line(waiting.pop_front(), waiting_spoiled.pop_front(), waiting_holes.pop_front());
           moved = 1;
         end
         if (commands.size() > 0 && full[read_bank]) begin
@@ -487,9 +562,24 @@ package osb_ref_pkg;
       end
     endfunction
 
-    function void push_line(fill_line line, bit bad = 0);
+    // A dropped last line ends its pair at the next line written, the oldest waiting. The waiting lines
+    // after it go to the next bank, whose own pair writes their rows again, so every waiting line
+    // counts as one after a hole.
+    function void drop_last();
+      if (waiting.size() == 0) begin
+        faults.push_back("a last line dropped with no line waiting");
+        return;
+      end
+      waiting[0].last = 1;
+      foreach (waiting_holes[i])
+        waiting_holes[i] = 1;
+    endfunction
+
+    // a line that enters the fill buffer; hole: lines of its pair were dropped before it
+    function void push_line(fill_line line, bit bad = 0, bit hole = 0);
       waiting.push_back(line);
       waiting_spoiled.push_back(bad);
+      waiting_holes.push_back(hole);
       advance();
     endfunction
 
diff --git a/tb/osb_tb.sv b/tb/osb_tb.sv
index 1048e56..e86156a 100644
--- a/tb/osb_tb.sv
+++ b/tb/osb_tb.sv
@@ -29,8 +29,8 @@ module osb_tb;
   localparam logic [2:0] HSIZE_WORD = 3'b010;
   localparam logic [2:0] HSIZE_DOUBLE = 3'b011;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
-  localparam logic [31:0] ID_RELEASE = 32'h0102_0608;  // the ID of this release, as the register table gives it
-  localparam logic [15:0] ID_VERSION_RELEASE = 16'h0102;
+  localparam logic [31:0] ID_RELEASE = 32'h0103_0608;  // the ID of this release, as the register table gives it
+  localparam logic [15:0] ID_VERSION_RELEASE = 16'h0103;
   localparam int CTRL_ERROR_CLEAR = 2;
   localparam int STATUS_CREDIT_OVERRUN = 11;
   localparam int STATUS_PAIR_LENGTH = 12;
@@ -222,12 +222,34 @@ module osb_tb;
   bit rogue_last = 1'b0;                          // the next rogue line carries fill_last and ends its pair
   int rogue_sent_cycle = -1;
   int rogue_lines = 0;
-  int lines_at_risk = 0;                          // rogue lines since fill_ready rose, which may be lost
   bit link_log_on = 1'b0;
   int credit_log[$];                              // cycles with a credit, and with a line taken, while logging
   int line_log[$];
   bit fill_rule_off = 1'b0;
 
+  // FILL BUFFER AS THE PORTS SHOW IT
+  // Lines taken from the link wait in fill_pending until their push edge, where the buffer model keeps
+  // or drops them. Kept lines go on to the reference model. A line dropped from a full buffer leaves
+  // its rows with older data, which the reference model keeps too, so its pair is still compared.
+  typedef struct {
+    fill_line line;
+    bit bad;
+    bit rogue;
+  } pending_t;
+
+  fill_buffer_model fill_buffer;
+  pending_t fill_pending[$];
+  bit drop_now = 1'b0;                            // a line dropped at the edge just passed
+  bit hole_pending = 1'b0;                        // the next kept line follows a dropped line of its pair
+  bit drop_edges[int];                            // edges that dropped a line
+  int occupancy_at[int];                          // fill buffer occupancy after each edge
+  int fill_drops = 0;
+  longint drops_since_ready = 0;
+  int rogue_push_cycle = -1;                      // push edge of the last rogue line, and the buffer there
+  int rogue_push_before = -1;
+  bit rogue_push_popped = 1'b0;
+  bit rogue_push_dropped = 1'b0;
+
   // LINK CHECKS AS THE REFERENCE MODEL SEES THEM
   // Errors are kept as the edges that set a flag, and clears as windows of the core's copy of
   // ERROR_CLEAR (1 after edge clear_on, 0 again after edge clear_off), both read off cmd_ready.
@@ -264,6 +286,7 @@ module osb_tb;
   int fab_fall_cycle = -100;
   int fab_rise_cycle = -100;
   int beats_checked = 0;
+  int beats_with_holes = 0;
   int core_resets = 0;
 
   // LINES AS THE CORE COUNTS THEM
@@ -328,16 +351,55 @@ module osb_tb;
     bit bad;
     bit overrun;
     bit length;
+    bit pushed;
+    bit popped;
+    bit queued;
+    pending_t entry;
     fill_line line;
 
     ready_now = (fill_ready === 1'b1);
     credit_now = (fill_credit === 1'b1);
+
+    // the fill buffer at the edge just passed: the line taken two edges before it enters or is dropped
+    fill_buffer.edge_passed(ready_now, credit_now, pushed, drop_now, popped);
+    if (!ready_now) begin
+      fill_pending.delete();
+      hole_pending = 1'b0;
+    end
+    else if (pushed) begin
+      entry = fill_pending.pop_front();
+      if (entry.rogue) begin
+        rogue_push_cycle = cycle;
+        rogue_push_before = fill_buffer.earlier;
+        rogue_push_popped = popped;
+        rogue_push_dropped = drop_now;
+      end
+      if (drop_now) begin
+        if (!entry.rogue && checks_on)
+          fail("a line sent with a credit found the fill buffer full");
+        drop_edges[cycle] = 1'b1;
+        fill_drops++;
+        drops_since_ready++;
+        hole_pending = 1'b1;
+        if (entry.line.last)
+          model.drop_last();
+      end
+      else begin
+        model.push_line(entry.line, entry.bad, hole_pending);
+        hole_pending = 1'b0;
+      end
+    end
+    occupancy_at[cycle] = fill_buffer.occupancy;
+
+    // The L2 takes a dropped line back into its count when the block does, as an L2 whose count
+    // ran one too high holds it after the line.
     for (int i = 7; i > 0; i--) begin
       ready_seen[i] = ready_seen[i-1];
       credit_seen[i] = credit_seen[i-1];
     end
     ready_seen[0] = ready_now;
-    credit_seen[0] = credit_now;
+    credit_seen[0] = credit_now || drop_now;
+    queued = 1'b0;
 
     // credit checks
     if (checks_on) begin
@@ -349,7 +411,7 @@ module osb_tb;
         burst_started = 1'b0;
         credits_since_ready = 0;
         lines_since_ready = 0;
-        lines_at_risk = 0;
+        drops_since_ready = 0;
         first_credit_cycle = -1;
         first_line_cycle = -1;
       end
@@ -430,7 +492,8 @@ module osb_tb;
           line = new line;
           line.last = 1'b1;
         end
-        model.push_line(line, bad);
+        fill_pending.push_back('{line, bad, rogue});
+        queued = 1'b1;
         lines_accepted++;
         lines_since_ready++;
         line_driven = 1'b1;
@@ -438,8 +501,6 @@ module osb_tb;
           first_line_cycle = cycle;
         if (link_log_on)
           line_log.push_back(cycle);
-        if (rogue)
-          lines_at_risk++;
         if (line.last)
           pair_done_cycle[link_pairs[0].id] = cycle;
       end
@@ -463,8 +524,10 @@ module osb_tb;
       end
     end
 
+    fill_buffer.line_driven(queued);
+
     // what the next edge samples, and the flags it sets one edge later
-    link_check.sample(ready_now && core_rst_n, fill_valid, fill_last, credit_now, overrun, length);
+    link_check.sample(ready_now && core_rst_n, fill_valid, fill_last, credit_now, drop_now, overrun, length);
     if (overrun)
       overrun_edges.push_back(cycle + 2);
     if (length)
@@ -501,6 +564,25 @@ module osb_tb;
     return low;
   endfunction
 
+  // a line dropped from the full fill buffer at an edge
+  function automatic bit dropped_at(int edge_number);
+    return drop_edges.exists(edge_number);
+  endfunction
+
+  // STATUS occupancy read in a transfer: never above FILL_DEPTH, and a value that the buffer held after
+  // an edge between the one that took the address and two fabric edges before the end
+  function automatic void check_occupancy(logic [3:0] value, int low, int high, string where);
+    string held = "";
+    if ($isunknown(value) || value > 4'(FILL_DEPTH))
+      fail($sformatf("%s: STATUS occupancy %0d, above %0d", where, value, FILL_DEPTH));
+    for (int e = low; e <= high; e++) begin
+      if (occupancy_at.exists(e) && occupancy_at[e] == int'(value))
+        return;
+      held = {held, $sformatf(" %0d", occupancy_at.exists(e) ? occupancy_at[e] : -1)};
+    end
+    fail($sformatf("%s: STATUS occupancy %0d, the fill buffer held%s after edges %0d to %0d", where, value, held, low, high));
+  endfunction
+
   // the core's copy of ERROR_CLEAR before an edge, which is what that edge acts on
   function automatic bit clear_before(int edge_number);
     foreach (clear_on[i])
@@ -618,7 +700,10 @@ module osb_tb;
       beats_unchecked++;
       return;
     end
-    if (pair != null) begin
+    // rows that dropped lines would have written keep older data, which the reference model keeps too
+    if (beat.holes)
+      beats_with_holes++;
+    else if (pair != null) begin
       golden = broadcast(pair.rows[OPERAND_A][beat.a_row], pair.rows[OPERAND_B][beat.b_row]);
       if (golden !== beat.data)
         fail({"reference model disagrees with the pair it was given at ", where});
@@ -1015,6 +1100,8 @@ module osb_tb;
     high = edge_at(ahb_end_ns[id] - 2.0 * fab_period_ns);
     if (high < low)
       high = low;
+    if (!error)
+      check_occupancy(value[7:4], low, high, where);
   endtask
 
   task automatic status_expect(logic [10:0] expected, string where);
@@ -1235,10 +1322,13 @@ module osb_tb;
     reg_read(REG_STALLS, value);
     if (int'(value) < stall_estimate - starts - 1 || int'(value) > stall_estimate + starts + 1)
       fail($sformatf("%s: STALLS %0d, expected %0d within %0d", where, value, stall_estimate, starts + 1));
-    if (credits_since_ready > lines_since_ready - model.waiting.size() + FILL_DEPTH
-        || credits_since_ready < lines_since_ready - model.waiting.size() + FILL_DEPTH - lines_at_risk)
-      fail($sformatf("%s: %0d credits returned for %0d lines with %0d waiting and %0d sent without a credit", where,
-                     credits_since_ready, lines_since_ready, model.waiting.size(), lines_at_risk));
+    // every line taken returns its credit once written, but a dropped one
+    if (credits_since_ready != lines_since_ready - drops_since_ready - model.waiting.size() + FILL_DEPTH)
+      fail($sformatf("%s: %0d credits returned for %0d lines with %0d waiting and %0d dropped", where,
+                     credits_since_ready, lines_since_ready, model.waiting.size(), drops_since_ready));
+    if (fill_buffer.occupancy != model.waiting.size())
+      fail($sformatf("bench: %s: the fill buffer holds %0d lines, the reference model %0d", where, fill_buffer.occupancy,
+                     model.waiting.size()));
   endtask
 
   // counters read in traffic, bounded by what the bench saw before and after
@@ -1309,11 +1399,21 @@ module osb_tb;
     finishing = 1'b1;
     foreach (model.faults[i])
       fail({"reference model: ", model.faults[i]});
+    foreach (fill_buffer.faults[i])
+      fail({"fill buffer: ", fill_buffer.faults[i]});
+    foreach (link_check.faults[i])
+      fail({"link check: ", link_check.faults[i]});
+    // every line taken waits in the buffer for its credit or is counted back after its drop (release 1.4)
+    if (link_check.lowest < -3)
+      fail($sformatf("reference model: the credit count of the link checks reached %0d, below -3", link_check.lowest));
     if (rogue_lines == 0 && !bad_pairs_sent && (overrun_edges.size() > 0 || length_edges.size() > 0))
       fail($sformatf("bench: the L2 broke the link protocol (%0d overruns, %0d pair lengths) in a run without planned errors",
                      overrun_edges.size(), length_edges.size()));
     if (beats_unchecked > 0)
       note($sformatf("%0d beats of pairs with link errors not compared", beats_unchecked));
+    if (fill_drops > 0)
+      note($sformatf("%0d lines dropped from a full fill buffer, %0d beats of their pairs compared with older data in their rows",
+                     fill_drops, beats_with_holes));
     note($sformatf("%0d commands accepted, %0d lines sent, %0d beats checked", commands_total, lines_sent_total, beats_checked));
     $display("FIGURE cycles %0d", cycle);
     if (failures == 0)
@@ -1516,6 +1616,62 @@ module osb_tb;
     wait_completed(12, 3000);
     finish_traffic();
     check_quiet_registers("after pairs of wrong length");
+    test_dropped_last();
+  endtask
+
+  // A LINE WITH fill_last INTO A FULL BUFFER (release 1.4)
+  // A full buffer that no pop leaves sits behind a popped fill_last, so a dropped fill_last ends a pair of
+  // at most nine lines and sets PAIR_LENGTH with CREDIT_OVERRUN. The next pop ends that pair, and the
+  // lines after it go to the next bank, so the pairs that follow are read as named with no reset. Pairs A
+  // and B fill both banks, and lines 0 to 7 of the short pair wait; line 8 carries fill_last without a
+  // credit. The issue logic names A, B, the short pair (undefined data), P and Q, and each is read as
+  // named, P and Q word for word.
+  task automatic test_dropped_last();
+    panel_pair a_pair;
+    panel_pair b_pair;
+    panel_pair short_pair;
+    panel_pair p_pair;
+    panel_pair q_pair;
+    int sent;
+    int drops;
+    int first;
+
+    a_pair = new_pair(STYLE_ROW_SHUFFLED);
+    b_pair = new_pair(STYLE_TRANSPOSED_INTERLEAVED);
+    short_pair = new_pair(STYLE_ROW_INTERLEAVED);
+    p_pair = new_pair(STYLE_MIXED_SHUFFLED);
+    q_pair = new_pair(STYLE_ROW_SHUFFLED);
+    sent = lines_sent_total;
+    link_budget = 2 * PAIR_LINES + FILL_DEPTH;
+    send_pair(a_pair);
+    send_pair(b_pair);
+    send_pair(short_pair);
+    send_pair(p_pair);
+    send_pair(q_pair);
+    wait_lines(sent + 2 * PAIR_LINES + FILL_DEPTH);
+    wait_quiet();
+    expect_full_buffer("both banks and the buffer full before a line with fill_last");
+    drops = fill_drops;
+    rogue_line(1'b1);
+    expect_flags(1'b1, 1'b1, "a line with fill_last into a full buffer");
+    if (fill_drops != drops + 1)
+      fail("bench: the line with fill_last into the full buffer was not dropped");
+    expect_full_buffer("after a line with fill_last dropped from a full buffer");
+    error_clear("after a dropped fill_last");
+
+    link_budget = -1;
+    first = command_accept.size() + command_queue.size();
+    queue_command(a_pair);
+    queue_command(b_pair);
+    queue_command(short_pair);
+    queue_command(p_pair);
+    queue_command(q_pair);
+    wait_completed(first + 2, 6000);
+    resume_fill_rule();
+    wait_completed(first + 4, 6000);
+    finish_traffic();
+    expect_flags(1'b0, 1'b0, "the pairs after a dropped fill_last");
+    check_quiet_registers("after a dropped fill_last, with no reset");
   endtask
 
   // an isolated command, bubbles of set lengths, and a stall on a slow fill
@@ -2056,6 +2212,13 @@ module osb_tb;
                      index + 1, last_issue, index));
   endtask
 
+  // both banks and the fill buffer full, with the L2 out of credits
+  task automatic expect_full_buffer(string where);
+    if (link_credits != 0 || model.waiting.size() != FILL_DEPTH || !model.full[0] || !model.full[1])
+      fail($sformatf("bench: %s: both banks and the buffer not full with the L2 out of credits", where));
+    check_quiet_registers(where);
+  endtask
+
   // quiet windows for power: both banks full, first with an empty buffer, then a full one
   task automatic test_idle();
     panel_pair pairs[$];
@@ -2131,12 +2294,111 @@ module osb_tb;
     wait_completed(4, 3000);
     finish_traffic();
     check_quiet_registers("after the idle windows and an overrun");
+    test_drops(pairs);
+  endtask
+
+  // OVERRUNS INTO A FULL FILL BUFFER (release 1.4)
+  // Pairs 5 and 6 fill both banks and lines 0 to 7 of pair 7 wait, the L2 out of credits. Lines 8 to 13
+  // of pair 7 come without credits and are dropped, first one, then five in a row. Pair 7 is read word
+  // for word, its rows 4 to 6 holding the rows of pair 5 that the bank held before. The count of the
+  // link checks must then be exact both ways: a line one cycle after the only credit is legal, and a
+  // line at the edge of the first pop from the full buffer, which that line enters, is an overrun.
+  // The pairs after them stream at full rate with no reset and are checked word for word.
+  task automatic test_drops(ref panel_pair pairs[$]);
+    int sent;
+    int drops;
+    int beats;
+    int feed;
+
+    cycle_limit = cycle + 16000;
+    for (int i = 5; i < 15; i++)
+      pairs.push_back(new_pair(i == 7 ? STYLE_ROW_INTERLEAVED : STYLE_MIXED_SHUFFLED));
+    for (int i = 5; i < 15; i++)
+      send_pair(pairs[i]);
+    link_latency = 1;
+    sent = lines_sent_total;
+    link_budget = 2 * PAIR_LINES + FILL_DEPTH;
+    wait_lines(sent + 2 * PAIR_LINES + FILL_DEPTH);
+    wait_quiet();
+    expect_full_buffer("both banks and the buffer full before the drops");
+
+    // one line into the full buffer, which is dropped
+    drops = fill_drops;
+    rogue_line();
+    expect_flags(1'b1, 1'b0, "a line into a full buffer");
+    if (fill_drops != drops + 1 || !rogue_push_dropped)
+      fail("bench: the line into the full buffer was not dropped");
+    expect_full_buffer("after a line dropped from a full buffer");
+    error_clear("after a dropped line");
+
+    // five in a row
+    rogue_count = 5;
+    wait_cycles(12);
+    expect_flags(1'b1, 1'b0, "five lines in a row into a full buffer");
+    if (fill_drops != drops + 6)
+      fail($sformatf("bench: %0d of six lines into the full buffer dropped", fill_drops - drops));
+    expect_full_buffer("after six dropped lines");
+    error_clear("after six dropped lines");
+
+    // The command for pair 5 frees its bank, and the first pop returns the only credit. The L2 sends one cycle
+    // after it, which is legal only if the six dropped lines were counted back. Pair 7 completes and
+    // eight lines of pair 8 wait.
+    credit_log.delete();
+    line_log.delete();
+    sent = lines_sent_total;
+    link_budget = PAIR_LINES - 14 + FILL_DEPTH;
+    link_log_on = 1'b1;
+    queue_command(pairs[5]);
+    wait_lines(sent + 2);
+    link_log_on = 1'b0;
+    if (credit_log.size() == 0 || line_log.size() == 0 || line_log[0] != credit_log[0] + 1)
+      fail("bench: the first line after the drops did not follow the only credit by one cycle");
+    expect_flags(1'b0, 1'b0, "a line one cycle after the only credit, after six dropped lines");
+    wait_lines(sent + PAIR_LINES - 14 + FILL_DEPTH);
+    wait_quiet();
+    expect_full_buffer("pair 7 complete without its dropped lines, eight lines of pair 8 waiting");
+
+    // The command for pair 6 frees its bank. Its first pop is issued two edges after the last SRAM read is issued
+    // (edge I+510), which is edge 503 after its first beat reached the array port. A line without a
+    // credit is driven to enter the full buffer at exactly that edge.
+    link_latency = 4;
+    link_budget = -1;
+    queue_command(pairs[6]);
+    wait_started(6);
+    rogue_cycle = command_first[6] + 503 - 3;
+    while (cycle <= rogue_cycle + 3)
+      @(negedge core_clk);
+    if (rogue_sent_cycle != rogue_cycle || rogue_push_cycle != rogue_cycle + 3 || rogue_push_before != FILL_DEPTH
+        || !rogue_push_popped || rogue_push_dropped)
+      fail($sformatf("bench: the line did not enter a full buffer at the edge of a pop (edge %0d, %0d lines, pop %b, dropped %b)",
+                     rogue_push_cycle, rogue_push_before, rogue_push_popped, rogue_push_dropped));
+    expect_flags(1'b1, 1'b0, "a line into the full buffer at the edge of its first pop");
+    error_clear("after a line taken into a full buffer at the edge of a pop");
+
+    // pair 7 with older rows, pair 8 undefined, then six well-formed pairs at full rate, with no reset
+    for (int i = 7; i < 15; i++)
+      queue_command(pairs[i]);
+    wait_completed(8, 4000);
+    resume_fill_rule();
+    wait_completed(14, 6000);
+    beats = 0;
+    for (int i = 10; i <= 14; i++)
+      beats += command_beats[i];
+    feed = (100 * beats) / (command_last[14] - command_first[10] + 1);
+    note($sformatf("feed %0d%% over commands 10 to 14 after the drops: %0d beats in %0d cycles", feed, beats,
+                   command_last[14] - command_first[10] + 1));
+    if (feed < 100)
+      fail($sformatf("feed %0d%% after the drops: %0d beats in %0d cycles", feed, beats,
+                     command_last[14] - command_first[10] + 1));
+    finish_traffic();
+    check_quiet_registers("after the drops and six pairs at full rate");
   endtask
 
   // CTRL as the core uses it across core-only resets
   task automatic test_ctrl_reset();
     panel_pair pairs[$];
     int sent;
+    int drops;
     int delay;
     int target;
     int offset;
@@ -2219,16 +2481,24 @@ module osb_tb;
     if (model.waiting.size() != FILL_DEPTH || !model.full[0] || !model.full[1])
       fail("bench: both banks and the buffer not full");
     check_quiet_registers("both banks and the buffer full");
+    drops = fill_drops;
     rogue_line();
     expect_flags(1'b1, 1'b0, "a line without a credit into a full buffer");
+    if (fill_drops != drops + 1)
+      fail("bench: the line into the full buffer was not dropped");
+    check_quiet_registers("after a line dropped from a full buffer");
     error_clear("after an overrun into a full buffer", 1'b1);
     rogue_line(1'b1);
     expect_flags(1'b1, 1'b1, "an overrun and an early fill_last on one line");
 
-    // 20 more take the count to its floor, where it stays through a clear
+    // 20 more in a row, each dropped and counted back two edges later (release 1.4), so the count
+    // no longer reaches its floor and the buffer stays at 8
     rogue_count = 20;
     wait_cycles(24);
     expect_flags(1'b1, 1'b1, "20 lines without credits");
+    if (fill_drops != drops + 22)
+      fail($sformatf("bench: %0d of 22 lines into the full buffer dropped", fill_drops - drops));
+    check_quiet_registers("after 22 lines dropped from a full buffer");
     clear_begin(1'b1);
     expect_flags(1'b0, 1'b0, "ERROR_CLEAR held");
     rogue_line();
@@ -2237,7 +2507,7 @@ module osb_tb;
     clear_end();
     expect_flags(1'b0, 1'b0, "an overrun while ERROR_CLEAR is held");
     rogue_line();
-    expect_flags(1'b1, 1'b0, "an overrun after the clear, the count at its floor");
+    expect_flags(1'b1, 1'b0, "an overrun after the clear");
 
     // An error set at the last edge of a clear is lost, and one at the first edge after it is
     // recorded. The clear ends a few cycles after the write, so the line is placed from the delay
@@ -2367,6 +2637,7 @@ module osb_tb;
     plan_random = new(longint'(seed) * 7 + 3);
     model = new();
     link_check = new();
+    fill_buffer = new();
     for (int i = 0; i < 8; i++) begin
       ready_seen[i] = 1'b0;
       credit_seen[i] = 1'b0;
