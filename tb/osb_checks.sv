`timescale 1ns/1ps

// CLOCK GATE
module osb_gate_check (
  input logic gated_clk
);

  typedef enum int {
    GATE_SLICE_CLOCK,                             // top: one partition clock per slice
    GATE_XBAR_CLOCK,                              // top: crossbar partition clock
    GATE_FILL_INPUT,                              // top: fill input registers
    GATE_ROTATION,                                // top: rotated chunk registers
    GATE_FILL_ENTRY,                              // slice: one fill buffer entry
    GATE_REUSE_ENTRY,                             // slice: one reuse entry
    GATE_OUTPUT,                                  // slice: output registers
    GATE_SRAM,                                    // slice: macro clock, enabled by the chip enable
    GATE_XBAR_INPUT,                              // crossbar: input registers
    GATE_REALIGN,                                 // crossbar: realigned quarters
    GATE_BROADCAST,                               // crossbar: broadcast registers
    GATE_LINK_CHECK,                              // top: link protocol checks
    GATE_UNKNOWN
  } group_t;

  // Every gate must be open from edge FORCED_FROM after the reset pin falls to edge FORCED_UNTIL after it
  // rises, which leaves the synchronizer, the partition's reset register and one spare edge.
  localparam int FORCED_FROM = 4;
  localparam int FORCED_UNTIL = 1;
  localparam int SETTLE = 12;                     // edges after a reset before the idle rules apply

  string name;
  group_t group;
  int rises = 0;
  int rises_seen = 0;
  bit [7:0] ticks = '0;                           // bit k: the gate passed edge (cycle - k)
  bit [7:0] beats = '0;                           // bit k: arr_valid in cycle (cycle - k)
  bit line_at_edge = 1'b0;                        // fill_valid at the last edge
  bit [2:0] lines_on_link = '0;                   // bit k: fill_valid at edge (cycle - k)
  bit [4:0] accepted = '0;                        // bit k: a line taken at edge (cycle - k)
  bit ready_before_edge = 1'b0;
  bit [4:0] credits = '0;                         // bit k: fill_credit in the cycle ending at edge (cycle + 1 - k)

  function automatic bit has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic group_t group_of(string path);
    if (has(path, "_slice0_clkgate") || has(path, "_slice1_clkgate") || has(path, "_slice2_clkgate")
        || has(path, "_slice3_clkgate"))
      return GATE_SLICE_CLOCK;
    if (has(path, "_xbar_clkgate"))
      return GATE_XBAR_CLOCK;
    if (has(path, "_check_clkgate"))
      return GATE_LINK_CHECK;
    if (has(path, "_sram_"))
      return GATE_SRAM;
    if (has(path, "_reuse_"))
      return GATE_REUSE_ENTRY;
    if (has(path, "_fill.g_entry"))
      return GATE_FILL_ENTRY;
    if (has(path, "_output_clkgate"))
      return GATE_OUTPUT;
    if (has(path, "_realign_clkgate"))
      return GATE_REALIGN;
    if (has(path, "_broadcast_clkgate"))
      return GATE_BROADCAST;
    if (has(path, "_rotate_clkgate"))
      return GATE_ROTATION;
    if (has(path, "_input_clkgate"))
      return has(path, "xbar") ? GATE_XBAR_INPUT : GATE_FILL_INPUT;
    return GATE_UNKNOWN;
  endfunction

  initial begin
    name = $sformatf("%m");
    group = group_of(name);
  end

  function automatic void fail(string text);
    osb_tb.fail($sformatf("clock gate %s: %s", name, text));
  endfunction

  // EDGES
  // A gated clock may rise only with the core clock, at the edges the pipeline tables count.
  always @(posedge gated_clk) begin
    rises++;
    if (osb_tb.checks_on && osb_tb.core_clk !== 1'b1)
      fail("gated clock rose while core_clk is low");
  end

  always @(posedge osb_tb.core_clk) begin
    line_at_edge = (osb_tb.fill_valid === 1'b1);
    accepted = {accepted[3:0], line_at_edge && ready_before_edge};
    lines_on_link = {lines_on_link[1:0], line_at_edge};
  end

  // RULES
  // Judged after each rising edge, when the beats of the edges named below are known at arr_valid.
  always @(negedge osb_tb.core_clk) begin : rules
    int cycle;
    bit forced;
    bit settled;
    bit force_off;
    bit opened;
    bit force_copy;

    cycle = osb_tb.cycle;
    if (rises - rises_seen > 1 && osb_tb.checks_on)
      fail($sformatf("%0d clock pulses in one core cycle", rises - rises_seen));
    ticks = {ticks[6:0], rises != rises_seen};
    rises_seen = rises;
    beats = {beats[6:0], osb_tb.arr_valid === 1'b1};
    credits = {credits[3:0], osb_tb.fill_credit === 1'b1};

    forced = (osb_tb.core_rst_n !== 1'b1) ? cycle >= osb_tb.core_fall_cycle + FORCED_FROM
                                           : cycle <= osb_tb.core_rise_cycle + FORCED_UNTIL;
    settled = osb_tb.core_rst_n === 1'b1 && cycle >= osb_tb.core_rise_cycle + SETTLE
              && cycle >= osb_tb.core_fall_cycle + SETTLE;
    force_off = !osb_tb.clock_force_possible;

    if (osb_tb.checks_on && !osb_tb.finishing) begin
      if (group == GATE_UNKNOWN)
        fail("no rule for this gate");

      // every gate but the SRAM's is forced open while the core domain is in reset
      if (forced && group != GATE_SRAM && !ticks[0])
        fail("gate closed at an edge during core reset");

      if (settled) begin
        case (group)
          GATE_OUTPUT:
            if (ticks[3] != beats[0])
              fail(ticks[3] ? "output registers clocked at an edge 4 without a beat"
                            : "output registers not clocked at edge 4 of a beat");
          GATE_XBAR_INPUT:
            if (ticks[2] != beats[0])
              fail(ticks[2] ? "input registers clocked at an edge 5 without a beat"
                            : "input registers not clocked at edge 5 of a beat");
          GATE_REALIGN:
            if (ticks[1] != beats[0])
              fail(ticks[1] ? "realign registers clocked at an edge 6 without a beat"
                            : "realign registers not clocked at edge 6 of a beat");
          GATE_BROADCAST:
            if (ticks[0] != beats[0])
              fail(ticks[0] ? "broadcast registers clocked at an edge 7 without a beat"
                            : "broadcast registers not clocked at edge 7 of a beat");
          GATE_XBAR_CLOCK:
            if (force_off && ticks[2] != (|beats[3:0]))
              fail(ticks[2] ? "crossbar clocked with no beat in edges 5 to 8"
                            : "crossbar not clocked in edges 5 to 8 of a beat");
          GATE_FILL_INPUT: begin
            if (force_off && ticks[0] != line_at_edge)
              fail(ticks[0] ? "fill input registers clocked with no line on the link"
                            : "fill input registers not clocked for a line");
            // Around a tracked clear that also sets CLOCK_FORCE the gate shows the edges at which the
            // core's copy of CTRL changes, which the bench reads off cmd_ready.
            if (osb_tb.force_known(cycle - 2, force_copy) && ticks[2] != (lines_on_link[2] || force_copy))
              fail($sformatf("fill input registers clocked %0d at edge %0d, but cmd_ready puts CLOCK_FORCE at %0d there",
                             ticks[2], cycle - 2, force_copy));
          end
          GATE_ROTATION:
            if (force_off && ticks[0] != accepted[1])
              fail(ticks[0] ? "rotation registers clocked with no line taken"
                            : "rotation registers not clocked for a line taken");
          // Judged two edges late, once cmd_ready has shown where ERROR_CLEAR changed. The checks move on
          // a line taken at the edge before, a credit in this cycle or the one before, and a clear. A line
          // dropped at an edge counts back as a credit in the cycle after that edge (release 1.4).
          GATE_LINK_CHECK: begin
            opened = accepted[3] || credits[3] || credits[4] || osb_tb.dropped_at(cycle - 3)
                     || osb_tb.dropped_at(cycle - 4) || osb_tb.clear_before(cycle - 2);
            if (opened && !ticks[2])
              fail("link checks not clocked for a line, a credit, a dropped line or ERROR_CLEAR");
            if (force_off && !opened && ticks[2])
              fail("link checks clocked with no line, credit, dropped line or ERROR_CLEAR");
          end
          // A line enters the buffer two edges after it was taken, and a dropped line enters no entry.
          GATE_FILL_ENTRY: begin
            if (ticks[0] && !accepted[2])
              fail("fill buffer entry clocked with no push");
            if (ticks[1] && osb_tb.dropped_at(cycle - 1))
              fail("fill buffer entry clocked at the edge of a dropped line");
          end
          default: ;
        endcase
      end
    end
    ready_before_edge = (osb_tb.fill_ready === 1'b1);
  end

endmodule

// SRAM MACRO
// A fill writes each of a macro's 256 rows exactly once, and its bank is read only once the pair is
// complete. A second write to a row in one fill, or a read before the fill is complete, means a write
// went to a bank that was full or being read.
module osb_sram_check (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  localparam int ROWS = 256;

  string name;
  bit [ROWS-1:0] written = '0;
  int rows_written = 0;
  bit filling = 1'b1;
  bit known = 1'b1;                               // the fill in progress began while the rule applied
  int fall_seen = -1000;

  initial
    name = $sformatf("%m");

  function automatic void fail(string text);
    osb_tb.fail($sformatf("SRAM %s: %s", name, text));
  endfunction

  always @(posedge clk) begin
    // a core reset empties both banks, and pops in flight while the pin is low are dropped
    if (osb_tb.core_fall_cycle != fall_seen) begin
      fall_seen = osb_tb.core_fall_cycle;
      written = '0;
      rows_written = 0;
      filling = 1'b1;
      known = 1'b1;
    end

    // pairs with link errors fill and read rows as they come, so the rule waits for a fresh fill: the
    // first write after a read, once the rule applies again
    if (osb_tb.fill_rule_off)
      known = 1'b0;

    if (!known) begin
      if (ce === 1'b1 && we === 1'b1 && !filling && !osb_tb.fill_rule_off) begin
        known = 1'b1;
        written = '0;
        rows_written = 0;
      end
      else if (ce === 1'b1)
        filling = (we === 1'b1);
    end

    if (known && osb_tb.checks_on && osb_tb.core_rst_n === 1'b1 && ce === 1'b1) begin
      if ($isunknown(we) || $isunknown(addr))
        fail("access with an unknown write enable or address");
      else if (we) begin
        if (!filling) begin
          filling = 1'b1;
          written = '0;
          rows_written = 0;
        end
        if (written[addr])
          fail($sformatf("row %0d written twice in one fill", addr));
        else begin
          written[addr] = 1'b1;
          rows_written++;
        end
      end
      else if (filling) begin
        if (rows_written != ROWS)
          fail($sformatf("row %0d read with %0d of %0d rows of the pair written", addr, rows_written, ROWS));
        filling = 1'b0;
      end
    end
  end

endmodule

// LINK CHECK COUNT (RTL ONLY)
// A line dropped from the full fill buffer at an edge is counted back through credit_seen at the next
// edge, the slot of a credit in the cycle after the drop. The count is exact only if no credit meets
// that slot, so fill_credit and drop_seen must never be 1 in one cycle. drop_seen must also follow the
// drops that the bench derives from the ports, and the count cannot fall below -3: every line taken is
// either held in the buffer or counted back, and at most three are on their way. The names are the
// RTL's, so in a netlist the bind finds no target and is left out.
module osb_link_count_check (
  input logic              credit,
  input logic              drop_seen,
  input logic signed [4:0] held
);

  localparam int HELD_LOWEST = -3;

  string name;
  bit judged_before = 1'b0;
  bit drop_seen_before = 1'b0;

  initial
    name = $sformatf("%m");

  function automatic void fail(string text);
    osb_tb.fail($sformatf("link check %s: %s", name, text));
  endfunction

  always @(negedge osb_tb.core_clk) begin : rules
    int cycle;
    bit judged;
    cycle = osb_tb.cycle;
    judged = osb_tb.checks_on && !osb_tb.finishing && osb_tb.core_rst_n === 1'b1 && cycle > osb_tb.core_rise_cycle + 2;
    if (judged) begin
      if ($isunknown(drop_seen) || $isunknown(held))
        fail("drop_seen or the count unknown");
      if (credit === 1'b1 && drop_seen === 1'b1)
        fail("fill_credit and drop_seen both 1 in one cycle");
      if (judged_before && drop_seen_before != osb_tb.dropped_at(cycle - 1))
        fail($sformatf("drop_seen %b after edge %0d, where the bench's fill buffer dropped %0s line", drop_seen_before,
                       cycle - 1, osb_tb.dropped_at(cycle - 1) ? "a" : "no"));
      if (int'(held) < HELD_LOWEST)
        fail($sformatf("count %0d, below %0d", held, HELD_LOWEST));
    end
    judged_before = judged;
    drop_seen_before = (drop_seen === 1'b1);
  end

endmodule

// FILL CONTROL (RTL ONLY)
// The ports do not show the banks, so the bench learns here where a line was dropped at an edge at which the
// fill bank is free, which only a pair of no line holding the pops allows, and at which edges a bank is marked
// full for a pair of no line. The occupancy must never pass 8.
module osb_fill_drop_check (
  input logic       drop,
  input logic       empty_set,
  input logic [1:0] bank_full,
  input logic       fill_bank,
  input logic [3:0] occupancy
);

  string name;

  initial begin
    name = $sformatf("%m");
    osb_tb.fill_watched = 1'b1;
  end

  function automatic void fail(string text);
    osb_tb.fail($sformatf("fill control %s: %s", name, text));
  endfunction

  // judged between edges, for the edge that follows
  always @(negedge osb_tb.core_clk) begin : rules
    if (osb_tb.checks_on && osb_tb.core_rst_n === 1'b1 && occupancy > 4'd8)
      fail($sformatf("fill buffer occupancy %0d", occupancy));
    if (drop === 1'b1 && bank_full[fill_bank] === 1'b0)
      osb_tb.free_bank_drops[osb_tb.cycle + 1] = 1'b1;
    if (empty_set === 1'b1)
      osb_tb.empty_marks.push_back(osb_tb.cycle + 1);
  end

endmodule

// BINDINGS
// The cell and macro checkers go into the cell and macro modules, which keep their names in the RTL, in a
// flattened design and in every netlist. The count check goes into the RTL's link check alone, and the drop
// check into the RTL's fill control alone. Sign-off's design check refuses a bind, so designs/*.json leave
// this file out.
bind ICGx1_ASAP7_75t_R osb_gate_check u_gate_check (.gated_clk(GCLK));
bind fakeram_256x128 osb_sram_check u_sram_check (.clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in));
bind osb_link_check osb_link_count_check u_link_count_check (.credit(credit), .drop_seen(drop_seen), .held(held));
bind osb_fill osb_fill_drop_check u_fill_drop_check (.drop(drop), .empty_set(empty_set), .bank_full(bank_full),
                                                    .fill_bank(fill_bank), .occupancy(occupancy));
