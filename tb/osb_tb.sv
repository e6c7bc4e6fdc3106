`timescale 1ns/1ps

module osb_tb;

  import osb_pkg::*;
  import osb_ref_pkg::*;

  // SPECIFIED TIMING
  localparam int READ_LATENCY = 8;                // accepting edge to the first arr_valid
  localparam int LATENCY_LIMIT = 10;
  localparam int FILL_TO_BEAT = 11;               // last line of a pair on the port to its first beat
  localparam int FILL_TO_BEAT_SLACK = 1;          // one cycle of flag delay allowed
  localparam int CONFIG_MIN = 6;                  // core cycles after the pin rises with cmd_ready surely low
  localparam int FLUSH_GRACE = 4;                 // cycles after the core reset pin falls before the model is emptied
  localparam int READY_RESET_EDGE = 2;            // edge after the core reset pin falls from which cmd_ready and fill_ready are low
  localparam int ARR_VALID_RESET_EDGE = 3;        // the same for arr_valid
  localparam int STARVE_LIMIT = 64;               // cycles with beats due and none delivered
  localparam int AHB_LIMIT = 200;                 // fabric cycles for one data phase
  localparam int CTRL_LIMIT = 80;                 // core cycles for a CTRL write to reach cmd_ready
  localparam int MESSAGE_LIMIT = 40;
  localparam int PAIR_LINES = 2 * ROWS;
  localparam int CARRY_PAIRS = 128;               // pairs streamed past the carry of the counters' low halves

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_HALF = 3'b001;
  localparam logic [2:0] HSIZE_WORD = 3'b010;
  localparam logic [2:0] HSIZE_DOUBLE = 3'b011;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] ID_RELEASE = 32'h0103_0608;  // the ID of this release, as the register table gives it
  localparam int RELEASE_REUSE_DEPTH = 6;

  // REGISTER MAP
  // The addresses are the register table's, not the design's package, so that a wrong decode constant shows.
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BEATS = 12'h00C;
  localparam logic [11:0] ADDRESS_LINES = 12'h010;
  localparam logic [11:0] ADDRESS_STALLS = 12'h014;
  localparam logic [11:0] REGISTER_ADDRESSES[6] = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_BEATS,
                                                    ADDRESS_LINES, ADDRESS_STALLS};
  localparam logic [15:0] ID_VERSION_RELEASE = 16'h0103;
  localparam int CTRL_ERROR_CLEAR = 2;
  localparam int STATUS_CREDIT_OVERRUN = 11;
  localparam int STATUS_PAIR_LENGTH = 12;
  localparam int CMD_READY_LAG = 1;               // cmd_ready follows the core's copy of CTRL one edge later
  localparam int CLEAR_LIMIT = 3000;              // core cycles for cmd_ready to rise before a clear
  localparam int NEVER = 32'h7FFF_FFFF;

  // CLOCKS
  real core_period_ns = 0.889;
  real fab_period_ns = 1.666;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  int cycle = 0;
  int fab_cycle = 0;

  real edge_ns[$] = '{0.0};                        // time of each core_clk edge, indexed by cycle

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    edge_ns.push_back($realtime);
  end

  always @(posedge fab_clk)
    fab_cycle = fab_cycle + 1;

  // DUT PORTS
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic cmd_valid = 1'b0;
  logic cmd_order = 1'b0;
  wire cmd_ready;
  logic fill_valid = 1'b0;
  logic [LINE_BITS-1:0] fill_data = '0;
  logic fill_operand = 1'b0;
  logic fill_layout = 1'b0;
  logic [ADDR_BITS-1:0] fill_row = '0;
  logic [1:0] fill_quarter = '0;
  logic fill_last = 1'b0;
  wire fill_credit;
  wire fill_ready;
  wire [HALF_BITS-1:0] arr_q0_a;
  wire [HALF_BITS-1:0] arr_q1_a;
  wire [HALF_BITS-1:0] arr_q2_a;
  wire [HALF_BITS-1:0] arr_q3_a;
  wire [HALF_BITS-1:0] arr_q0_b;
  wire [HALF_BITS-1:0] arr_q1_b;
  wire [HALF_BITS-1:0] arr_q2_b;
  wire [HALF_BITS-1:0] arr_q3_b;
  wire arr_valid;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic other_slave_wait = 1'b0;

  // bus ready: another slave may hold it low in its own data phase
  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

  osb_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_order     (cmd_order),
    .cmd_ready     (cmd_ready),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_operand  (fill_operand),
    .fill_layout   (fill_layout),
    .fill_row      (fill_row),
    .fill_quarter  (fill_quarter),
    .fill_last     (fill_last),
    .fill_credit   (fill_credit),
    .fill_ready    (fill_ready),
    .arr_q0_a      (arr_q0_a),
    .arr_q1_a      (arr_q1_a),
    .arr_q2_a      (arr_q2_a),
    .arr_q3_a      (arr_q3_a),
    .arr_q0_b      (arr_q0_b),
    .arr_q1_b      (arr_q1_b),
    .arr_q2_b      (arr_q2_b),
    .arr_q3_b      (arr_q3_b),
    .arr_valid     (arr_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  wire [3:0][HALF_BITS-1:0] observed_a = {arr_q3_a, arr_q2_a, arr_q1_a, arr_q0_a};
  wire [3:0][HALF_BITS-1:0] observed_b = {arr_q3_b, arr_q2_b, arr_q1_b, arr_q0_b};

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  int reuse_depth = RELEASE_REUSE_DEPTH;        // +reuse_depth names the depth of a build other than the release's
  int cycle_limit = 20000;
  int failures = 0;
  bit checks_on = 1'b0;
  bit finishing = 1'b0;
  bit clock_force_possible = 1'b0;                // a CTRL write with CLOCK_FORCE set was issued
  rng data_random;
  rng link_random;
  rng plan_random;
  osb_model model;
  int next_pair_id = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= MESSAGE_LIMIT)
      $display("ERROR %s cycle %0d fab %0d (%0.3f ns): %s", test_name, cycle, fab_cycle, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // COMMAND RECORDS
  class command_item;
    bit order;
    panel_pair pair;
    int not_before;
    bit exact;                                    // bank known full: first beat at max(accept + 8, previous last + 1)
    bit named;                                    // compared with its pair's rows even after holes in its bank
  endclass

  command_item command_queue[$];
  panel_pair command_pair[$];                     // per accepted command since the last flush
  int command_accept[$];
  int command_first[$];
  int command_last[$];
  int command_beats[$];
  bit command_exact[$];
  bit command_named[$];
  bit command_reported[$];
  int commands_started = 0;
  int commands_completed = 0;
  int commands_total = 0;                         // accepted over the whole run
  bit cmd_ready_forbidden = 1'b0;

  // LINK STATE
  panel_pair link_pairs[$];
  int link_position = 0;
  int link_latency = 1;
  int link_credits = 0;
  int link_budget = -1;                           // lines still allowed, -1 without limit
  int link_gap_percent = 0;
  bit link_junk = 1'b0;
  bit link_stray = 1'b0;                          // lines without credits whenever fill_ready is low
  int stray_cycle = -1;
  bit ready_seen[0:7];
  bit credit_seen[0:7];
  bit ready_previous = 1'b0;
  longint credits_since_ready = 0;
  longint lines_since_ready = 0;
  int ready_rise_cycle = -1;
  int burst_left = 0;
  bit burst_started = 1'b0;
  int pair_done_cycle[int];
  int lines_accepted = 0;                         // since the last flush
  int lines_sent_total = 0;
  int credits_seen_total = 0;
  int first_credit_cycle = -1;                    // first credit and first line after fill_ready rose
  int first_line_cycle = -1;

  // DELIBERATE PROTOCOL ERRORS OF THE L2
  // A rogue line is the next line of the stream, sent whatever the L2's credit count. Its pair, and
  // every pair with fill_last early or late, has undefined data, so beats read from its bank are not
  // compared, and the SRAM rule of the cell checks rests until the test calls resume_fill_rule().
  int rogue_cycle = -1;                           // rogue lines from this cycle on
  int rogue_run = 1;                              // how many, back to back
  bit rogue_on_credit = 1'b0;                     // a rogue line in the next cycle with fill_credit high
  int rogue_count = 0;                            // rogue lines back to back
  int rogue_lasts = 0;                            // the next rogue lines that carry fill_last and end their pairs
  int rogue_sent_cycle = -1;
  int rogue_lines = 0;
  bit link_log_on = 1'b0;
  int credit_log[$];                              // cycles with a credit, and with a line taken, while logging
  int line_log[$];
  bit fill_rule_off = 1'b0;

  // FILL BUFFER AS THE PORTS SHOW IT
  // Lines taken from the link wait in fill_pending until their push edge, where the buffer model keeps
  // or drops them. Kept lines go on to the reference model. A line dropped from a full buffer leaves
  // its rows with older data, which the reference model keeps too, so its pair is still compared.
  typedef struct {
    fill_line line;
    bit bad;
    bit rogue;
    bit kept;                                     // its pair ends early with the rows sent compared
  } pending_t;

  fill_buffer_model fill_buffer;
  pending_t fill_pending[$];
  bit drop_now = 1'b0;                            // a line dropped at the edge just passed
  bit hole_pending = 1'b0;                        // the next kept line follows a dropped line of its pair
  bit drop_edges[int];                            // edges that dropped a line
  int occupancy_at[int];                          // fill buffer occupancy after each edge
  int fill_drops = 0;
  longint drops_since_ready = 0;
  bit fill_watched = 1'b0;                        // the fill control check is bound (RTL with the cell checks)
  bit free_bank_drops[int];                       // edges at which it saw a line dropped with the fill bank free
  int empty_marks[$];                             // edges at which it saw a bank marked full for a pair of no line
  int no_line_starts = 0;                         // commands on pairs of no line started since the last flush
  int no_line_checked = 0;                        // the same over the run, with their start judged
  int no_line_marked = 0;                         // those whose start the mark of their bank set
  int no_line_accepted = 0;                       // those whose start their acceptance set
  int no_line_wait_least = NEVER;                 // fewest edges that a start set otherwise came after the mark's cycle
  int no_line_wait_most = 0;                      // most edges
  int rogue_push_cycle = -1;                      // push edge of the last rogue line, and the buffer there
  int rogue_push_before = -1;
  bit rogue_push_popped = 1'b0;
  bit rogue_push_dropped = 1'b0;

  // LINK CHECKS AS THE REFERENCE MODEL SEES THEM
  // Errors are kept as the edges that set a flag, and clears as windows of the core's copy of
  // ERROR_CLEAR (1 after edge clear_on, 0 again after edge clear_off), both read off cmd_ready.
  link_check_model link_check;
  int overrun_edges[$];
  int length_edges[$];
  int flags_reset_edge = 0;                       // errors up to this edge were discarded by a core reset
  int clear_on[$];
  int clear_off[$];
  bit clear_force[$];                             // the window also set CLOCK_FORCE
  bit clear_sequence = 1'b0;
  int clear_expect = 0;                           // 1 waits for cmd_ready to fall, 2 for it to rise
  int clear_issue_cycle = 0;
  int beats_unchecked = 0;
  bit bad_pairs_sent = 1'b0;

  // SCOREBOARD STATE
  int arr_beats = 0;                              // since the last flush
  int last_beat_cycle = -10;
  int last_beat_index = 0;
  int last_beat_total = 0;
  bit hold_valid = 1'b0;
  logic [3:0][HALF_BITS-1:0] hold_a;
  logic [3:0][HALF_BITS-1:0] hold_b;
  int starve_cycles = 0;
  bit starve_reported = 1'b0;
  int stall_estimate = 0;
  int calm_cycles = 0;
  bit flush_pending = 1'b0;
  int flush_cycle = 0;
  int core_fall_cycle = -100;
  int core_rise_cycle = -100;
  int core_rise_plan = -100;
  int fab_fall_cycle = -100;
  int fab_rise_cycle = -100;
  int beats_checked = 0;
  int beats_with_holes = 0;
  int core_resets = 0;

  // LINES AS THE CORE COUNTS THEM
  real line_counted_ns[$];                        // times of the edges that add a line, since the pin rose
  bit line_driven = 1'b0;                         // a line goes to the link for the next edge
  bit line_sampled = 1'b0;

  // AHB STATE
  typedef struct {
    int id;
    bit ours;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    int waits;                                    // wait states of the other slave
    int not_before;                               // fabric cycle
    bit touched;                                  // a fabric reset came during the transfer
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  ahb_request_t ahb_address;
  ahb_request_t ahb_data;
  bit ahb_address_valid = 1'b0;
  bit ahb_data_valid = 1'b0;
  int ahb_data_cycles = 0;
  bit ahb_error_first = 1'b0;
  int other_waits_left = 0;
  int ahb_next_id = 0;
  bit ahb_done[int];
  logic [31:0] ahb_rdata[int];
  bit ahb_error[int];
  bit ahb_touched[int];
  real ahb_taken_ns[int];                         // edge that takes the address phase
  real ahb_end_ns[int];                           // edge that ends the data phase

  // CLOCK START
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    fork
      /* verilator lint_off ZERODLY */
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(0.31);
        forever #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
      end
      /* verilator lint_on ZERODLY */
    join_none
  end

  // L2 LINK MODEL
  // The link acts on what it saw link_latency cycles earlier: credits become usable and
  // a falling fill_ready zeroes the credit count after that delay, so lines can still be
  // in flight while fill_ready is low (the design drops them).
  always @(negedge core_clk) begin : link
    bit ready_now;
    bit credit_now;
    bit ready_view;
    bit credit_view;
    bit rogue;
    bit bad;
    bit overrun;
    bit length;
    bit pushed;
    bit popped;
    bit queued;
    pending_t entry;
    fill_line line;

    ready_now = (fill_ready === 1'b1);
    credit_now = (fill_credit === 1'b1);

    // the fill buffer at the edge just passed: the line taken two edges before it enters or is dropped
    fill_buffer.edge_passed(ready_now, credit_now, pushed, drop_now, popped);
    if (!ready_now) begin
      fill_pending.delete();
      hole_pending = 1'b0;
    end
    else if (pushed) begin
      entry = fill_pending.pop_front();
      if (entry.rogue) begin
        rogue_push_cycle = cycle;
        rogue_push_before = fill_buffer.earlier;
        rogue_push_popped = popped;
        rogue_push_dropped = drop_now;
      end
      if (drop_now) begin
        if (!entry.rogue && checks_on)
          fail("a line sent with a credit found the fill buffer full");
        drop_edges[cycle] = 1'b1;
        fill_drops++;
        drops_since_ready++;
        // a dropped fill_last still ends a pair, so the next kept line starts a new one
        hole_pending = !entry.line.last;
        if (entry.line.last)
          model.drop_last();
      end
      else begin
        model.push_line(entry.line, entry.bad, hole_pending || entry.kept);
        hole_pending = 1'b0;
      end
    end
    occupancy_at[cycle] = fill_buffer.occupancy;

    // The L2 takes a dropped line back into its count when the block does, as an L2 whose count
    // ran one too high holds it after the line.
    for (int i = 7; i > 0; i--) begin
      ready_seen[i] = ready_seen[i-1];
      credit_seen[i] = credit_seen[i-1];
    end
    ready_seen[0] = ready_now;
    credit_seen[0] = credit_now || drop_now;
    queued = 1'b0;

    // credit checks
    if (checks_on) begin
      if (!ready_now && credit_now)
        fail("fill_credit high while fill_ready is low");
      if (ready_now && !ready_previous) begin
        ready_rise_cycle = cycle;
        burst_left = FILL_DEPTH;
        burst_started = 1'b0;
        credits_since_ready = 0;
        lines_since_ready = 0;
        drops_since_ready = 0;
        first_credit_cycle = -1;
        first_line_cycle = -1;
      end
      if (ready_now && credit_now) begin
        if (cycle == ready_rise_cycle)
          fail("credit returned in the cycle in which fill_ready rises");
        credits_since_ready++;
        credits_seen_total++;
        if (first_credit_cycle < 0)
          first_credit_cycle = cycle;
        if (link_log_on)
          credit_log.push_back(cycle);
        if (credits_since_ready > lines_since_ready + FILL_DEPTH)
          fail($sformatf("more credits than free entries: %0d credits after %0d lines", credits_since_ready, lines_since_ready));
      end
      if (ready_now && burst_left > 0) begin
        if (credit_now) begin
          burst_started = 1'b1;
          burst_left--;
        end
        else if (burst_started) begin
          fail($sformatf("opening credits not consecutive: %0d of %0d missing", burst_left, FILL_DEPTH));
          burst_left = 0;
        end
      end
    end
    ready_previous = ready_now;

    ready_view = ready_seen[link_latency];
    credit_view = credit_seen[link_latency];
    if (!ready_view) begin
      link_credits = 0;
      link_position = 0;
    end
    else if (credit_view)
      link_credits++;

    rogue = ready_now && link_pairs.size() > 0
            && ((cycle >= rogue_cycle && cycle < rogue_cycle + rogue_run) || (rogue_on_credit && credit_now)
                || rogue_count > 0);
    if (cycle == stray_cycle || (link_stray && !ready_now && !ready_view)) begin
      // a line without a credit, which the design must ignore
      if (ready_now)
        fail("fill_ready high in the first cycle after the core reset pin rises");
      fill_valid = 1'b1;
      fill_data = data_random.vector();
      fill_operand = 1'(link_random.below(2));
      fill_layout = 1'(link_random.below(2));
      fill_row = 8'(link_random.below(256));
      fill_quarter = 2'(link_random.below(4));
      fill_last = 1'(link_random.below(2));
    end
    else if (rogue || (ready_view && link_credits > 0 && link_pairs.size() > 0 && link_budget != 0
             && !(link_gap_percent > 0 && link_random.below(100) < link_gap_percent))) begin
      line = link_pairs[0].lines[link_position];
      bad = rogue || link_pairs[0].bad;
      fill_valid = 1'b1;
      fill_data = line.data;
      fill_operand = line.operand;
      fill_layout = line.layout;
      fill_row = line.row;
      fill_quarter = line.quarter;
      fill_last = line.last || (rogue && rogue_lasts > 0);
      link_credits--;
      lines_sent_total++;
      if (rogue) begin
        rogue_sent_cycle = cycle;
        rogue_lines++;
        rogue_on_credit = 1'b0;
        if (rogue_count > 0)
          rogue_count--;
      end
      else if (link_budget > 0)
        link_budget--;
      if (bad || link_pairs[0].rows_kept)
        fill_rule_off = 1'b1;
      if (ready_now) begin
        if (fill_last != line.last) begin
          line = new line;
          line.last = 1'b1;
        end
        fill_pending.push_back('{line, bad, rogue, link_pairs[0].rows_kept});
        queued = 1'b1;
        lines_accepted++;
        lines_since_ready++;
        line_driven = 1'b1;
        if (first_line_cycle < 0)
          first_line_cycle = cycle;
        if (link_log_on)
          line_log.push_back(cycle);
        if (line.last)
          pair_done_cycle[link_pairs[0].id] = cycle;
      end
      link_position++;
      if (link_position == link_pairs[0].lines.size() || fill_last) begin
        void'(link_pairs.pop_front());
        link_position = 0;
      end
      if (rogue && rogue_lasts > 0)
        rogue_lasts--;
    end
    else begin
      fill_valid = 1'b0;
      if (link_junk) begin
        fill_data = data_random.vector();
        fill_operand = 1'(link_random.below(2));
        fill_layout = 1'(link_random.below(2));
        fill_row = 8'(link_random.below(256));
        fill_quarter = 2'(link_random.below(4));
        fill_last = 1'(link_random.below(2));
      end
    end

    fill_buffer.line_driven(queued);

    // what the next edge samples, and the flags it sets one edge later
    link_check.sample(ready_now && core_rst_n, fill_valid, fill_last, credit_now, drop_now, overrun, length);
    if (overrun)
      overrun_edges.push_back(cycle + 2);
    if (length)
      length_edges.push_back(cycle + 2);
  end

  // A line sampled at edge n counts in LINES from edge n + 1
  always @(posedge core_clk) begin : line_counter
    if (line_sampled)
      line_counted_ns.push_back($realtime);
    line_sampled = line_driven;
    line_driven = 1'b0;
  end

  function automatic int lines_counted_by(real time_ns);
    int count = line_counted_ns.size();
    while (count > 0 && line_counted_ns[count-1] > time_ns)
      count--;
    return count;
  endfunction

  // FLAGS OF THE REFERENCE MODEL
  // last core_clk edge at or before a time
  function automatic int edge_at(real time_ns);
    int low = 0;
    int high = edge_ns.size() - 1;
    while (low < high) begin
      int middle = (low + high + 1) / 2;
      if (edge_ns[middle] <= time_ns)
        low = middle;
      else
        high = middle - 1;
    end
    return low;
  endfunction

  // a line dropped from the full fill buffer at an edge
  function automatic bit dropped_at(int edge_number);
    return drop_edges.exists(edge_number);
  endfunction

  // STATUS occupancy read in a transfer: never above FILL_DEPTH, and a value that the buffer held after
  // an edge between the one that took the address and two fabric edges before the end
  function automatic void check_occupancy(logic [3:0] value, int low, int high, string where);
    string held = "";
    if ($isunknown(value) || value > 4'(FILL_DEPTH))
      fail($sformatf("%s: STATUS occupancy %0d, above %0d", where, value, FILL_DEPTH));
    for (int e = low; e <= high; e++) begin
      if (occupancy_at.exists(e) && occupancy_at[e] == int'(value))
        return;
      held = {held, $sformatf(" %0d", occupancy_at.exists(e) ? occupancy_at[e] : -1)};
    end
    fail($sformatf("%s: STATUS occupancy %0d, the fill buffer held%s after edges %0d to %0d", where, value, held, low, high));
  endfunction

  // the core's copy of ERROR_CLEAR before an edge, which is what that edge acts on
  function automatic bit clear_before(int edge_number);
    foreach (clear_on[i])
      if (edge_number > clear_on[i] && edge_number <= clear_off[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // a window of known CLOCK_FORCE copy around each tracked clear that set it
  function automatic bit force_known(int edge_number, output bit value);
    value = 1'b0;
    foreach (clear_on[i])
      if (clear_force[i] && edge_number > clear_on[i] - 4 && (clear_off[i] == NEVER || edge_number <= clear_off[i] + 4)) begin
        value = edge_number > clear_on[i] && edge_number <= clear_off[i];
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // A flag is 1 after an edge if an error set it at an edge since the last core reset and no clear
  // acted at that edge or later. A clear and a set at one edge leave the flag 0.
  function automatic bit flag_after(int edge_number, bit pair_length);
    int sets[$];
    sets = pair_length ? length_edges : overrun_edges;
    foreach (sets[k]) begin
      bit cleared = 1'b0;
      if (sets[k] <= flags_reset_edge || sets[k] > edge_number)
        continue;
      foreach (clear_on[i])
        if ((clear_on[i] + 1 > sets[k] ? clear_on[i] + 1 : sets[k]) <= (clear_off[i] < edge_number ? clear_off[i] : edge_number))
          cleared = 1'b1;
      if (!cleared)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // STATUS flags read in a transfer: any value the core held between the edge that took the
  // address and two fabric edges before the end
  function automatic void check_flags(logic [31:0] value, int low, int high, string where);
    for (int f = 0; f < 2; f++) begin
      bit possible[2] = '{1'b0, 1'b0};
      logic bit_read = value[f == 0 ? STATUS_CREDIT_OVERRUN : STATUS_PAIR_LENGTH];
      for (int e = low; e <= high; e++)
        possible[flag_after(e, f[0])] = 1'b1;
      if (bit_read === 1'b1 ? !possible[1] : !possible[0])
        fail($sformatf("%s: STATUS.%s read %b, the reference model holds %0d", where,
                       f == 0 ? "CREDIT_OVERRUN" : "PAIR_LENGTH", bit_read, flag_after(high, f[0])));
    end
  endfunction

  // ERROR_CLEAR TRACKING
  // A clear sets ENABLE to 0 with it, so cmd_ready shows where the copy changes.
  always @(negedge core_clk) begin : clear_tracker
    if (clear_expect == 1 && cmd_ready === 1'b0) begin
      clear_on.push_back(cycle - CMD_READY_LAG);
      clear_off.push_back(NEVER);
      clear_expect = 0;
    end
    else if (clear_expect == 2 && cmd_ready === 1'b1) begin
      clear_off[clear_off.size() - 1] = cycle - CMD_READY_LAG;
      clear_expect = 0;
    end
  end

  // COMMAND DRIVER
  always @(negedge core_clk) begin : command_port
    command_item item;
    if (checks_on && core_rst_n && cmd_ready === 1'b1 && cmd_ready_forbidden)
      fail("cmd_ready high while it must stay low");
    if (command_queue.size() > 0 && cycle >= command_queue[0].not_before) begin
      item = command_queue[0];
      cmd_valid = 1'b1;
      cmd_order = item.order;
      if (cmd_ready === 1'b1) begin
        void'(command_queue.pop_front());
        command_pair.push_back(item.pair);
        command_accept.push_back(cycle + 1);
        command_first.push_back(-1);
        command_last.push_back(-1);
        command_beats.push_back(model.beats_of(item.order));
        command_exact.push_back(item.exact);
        command_named.push_back(item.named);
        command_reported.push_back(1'b0);
        commands_total++;
        model.push_command(item.order);
      end
    end
    else begin
      cmd_valid = 1'b0;
      if (link_junk)
        cmd_order = 1'(plan_random.below(2));
    end
  end

  // SCOREBOARD
  function automatic string describe_half(logic [HALF_BITS-1:0] value, int operand, int half, panel_pair pair);
    if (pair == null || failures > MESSAGE_LIMIT)
      return "";
    for (int row = 0; row < ROWS; row++)
      if (pair.rows[operand][row][HALF_BITS*half +: HALF_BITS] === value)
        return $sformatf(" (holds row %0d of that pair)", row);
    for (int row = 0; row < ROWS; row++)
      for (int h = 0; h < 2; h++)
        if (pair.rows[operand][row][HALF_BITS*h +: HALF_BITS] === value)
          return $sformatf(" (holds half %0d of row %0d of that pair)", h, row);
    return "";
  endfunction

  function automatic void compare_beat(expect_t beat);
    panel_pair pair = (beat.command < command_pair.size()) ? command_pair[beat.command] : null;
    bit named = (beat.command < command_named.size()) && command_named[beat.command];
    beat_t golden;
    string where;
    where = $sformatf("command %0d beat %0d (A row %0d, B row %0d)", beat.command, beat.index, beat.a_row, beat.b_row);
    if (beat.undefined) begin
      beats_unchecked++;
      return;
    end
    // rows that dropped lines would have written keep older data, which the reference model keeps too
    if (beat.holes)
      beats_with_holes++;
    if (pair != null && (!beat.holes || named)) begin
      golden = broadcast(pair.rows[OPERAND_A][beat.a_row], pair.rows[OPERAND_B][beat.b_row]);
      if (golden !== beat.data)
        fail({"reference model disagrees with the pair it was given at ", where});
    end
    for (int q = 0; q < 4; q++) begin
      if (observed_a[q] !== beat.data.a[q]) begin
        fail($sformatf("arr_q%0d_a wrong at %s%s", q, where, describe_half(observed_a[q], OPERAND_A, q / 2, pair)));
      end
      if (observed_b[q] !== beat.data.b[q]) begin
        fail($sformatf("arr_q%0d_b wrong at %s%s", q, where, describe_half(observed_b[q], OPERAND_B, q % 2, pair)));
      end
    end
  endfunction

  function automatic int first_due(int index);
    int due;
    if (index >= command_accept.size() || !command_exact[index])
      return -1;
    due = command_accept[index] + READ_LATENCY;
    if (index > 0) begin
      if (command_first[index-1] < 0)
        return -1;
      if (command_first[index-1] + command_beats[index-1] > due)
        due = command_first[index-1] + command_beats[index-1];
    end
    return due;
  endfunction

  function automatic void flush_state();
    model.reset();
    command_pair.delete();
    command_accept.delete();
    command_first.delete();
    command_last.delete();
    command_beats.delete();
    command_exact.delete();
    command_named.delete();
    command_reported.delete();
    commands_started = 0;
    commands_completed = 0;
    arr_beats = 0;
    lines_accepted = 0;
    stall_estimate = 0;
    last_beat_cycle = -10;
    starve_cycles = 0;
    starve_reported = 1'b0;
    empty_marks.delete();
    no_line_starts = 0;
  endfunction

  // A command on a pair of no line is issued at the edge after its bank is marked full, once it has been accepted
  // and the command before it has issued its last beat. The pairs of no line are marked and read in order, so the
  // k-th such command since the last flush reads the bank of the k-th mark.
  function automatic void check_no_line_start(int index, int first);
    int mark;
    int due;
    if (no_line_starts >= empty_marks.size()) begin
      fail($sformatf("command %0d on a pair of no line: first beat at cycle %0d with no bank marked full for it", index,
                     first));
      no_line_starts++;
      return;
    end
    mark = empty_marks[no_line_starts];
    no_line_starts++;
    due = mark + READ_LATENCY;
    if (command_accept[index] + READ_LATENCY > due)
      due = command_accept[index] + READ_LATENCY;
    if (index > 0 && command_first[index-1] >= 0 && command_first[index-1] + command_beats[index-1] > due)
      due = command_first[index-1] + command_beats[index-1];
    if (index > 0 && command_first[index-1] < 0)
      fail($sformatf("command %0d on a pair of no line started before command %0d", index, index - 1));
    else if (first != due)
      fail($sformatf("command %0d on a pair of no line: first beat at cycle %0d, expected %0d (bank marked full at edge %0d, accepted at %0d, command %0d ended at %0d)",
                     index, first, due, mark, command_accept[index], index - 1,
                     index > 0 ? command_first[index-1] + command_beats[index-1] - 1 : -1));
    no_line_checked++;
    if (due == mark + READ_LATENCY)
      no_line_marked++;
    else begin
      if (due == command_accept[index] + READ_LATENCY)
        no_line_accepted++;
      if (due - (mark + READ_LATENCY) < no_line_wait_least)
        no_line_wait_least = due - (mark + READ_LATENCY);
      if (due - (mark + READ_LATENCY) > no_line_wait_most)
        no_line_wait_most = due - (mark + READ_LATENCY);
    end
  endfunction

  always @(negedge core_clk) begin : scoreboard
    bit beat_now;
    bit in_reset;
    int due;
    int issue_edge;
    int waiting;
    expect_t beat;

    if (flush_pending && cycle >= flush_cycle) begin
      flush_pending = 1'b0;
      flush_state();
    end
    in_reset = !core_rst_n || cycle <= core_rise_cycle + 1;
    beat_now = (arr_valid === 1'b1);

    if (checks_on && core_rst_n && !in_reset) begin
      if ($isunknown(arr_valid))
        fail("arr_valid unknown");
      if ($isunknown(cmd_ready) || $isunknown(fill_ready) || $isunknown(fill_credit))
        fail("cmd_ready, fill_ready or fill_credit unknown");
    end

    // stall estimate: an issue edge with a command waiting and no beat
    issue_edge = cycle - (READ_LATENCY - 1);
    if (!flush_pending && core_rst_n) begin
      waiting = 0;
      foreach (command_accept[i])
        if (command_accept[i] < issue_edge && (command_last[i] < 0 || command_last[i] >= cycle))
          waiting++;
      if (waiting > 0 && !beat_now)
        stall_estimate++;
    end

    // first beats with a known time
    due = first_due(commands_started);
    if (due >= 0 && !command_reported[commands_started] && cycle >= due) begin
      if (!(beat_now && cycle == due && model.expected.size() > 0 && model.expected[0].index == 0)) begin
        fail($sformatf("command %0d: no first beat at cycle %0d (accepted at %0d)", commands_started, due,
                       command_accept[commands_started]));
        command_reported[commands_started] = 1'b1;
      end
    end

    if (beat_now) begin
      if (!checks_on)
        ;
      else if (core_reset_edge_reached(ARR_VALID_RESET_EDGE))
        fail($sformatf("arr_valid high at edge %0d after the core reset pin fell", cycle + 1 - core_fall_cycle));
      else if (model.expected.size() == 0)
        fail("arr_valid high with no beat expected");
      else begin
        beat = model.expected.pop_front();
        compare_beat(beat);
        beats_checked++;
        if (beat.index > 0 && last_beat_cycle != cycle - 1)
          fail($sformatf("command %0d beat %0d came after a gap", beat.command, beat.index));
        if (beat.index == 0 && beat.command < command_first.size()) begin
          command_first[beat.command] = cycle;
          commands_started++;
          if (beat.no_line && fill_watched)
            check_no_line_start(beat.command, cycle);
          if (command_exact[beat.command] && !command_reported[beat.command]) begin
            due = first_due(beat.command);
            if (due >= 0 && cycle != due)
              fail($sformatf("command %0d: first beat at cycle %0d, expected %0d", beat.command, cycle, due));
            command_reported[beat.command] = 1'b1;
          end
        end
        if (beat.index == beat.beats - 1 && beat.command < command_last.size()) begin
          command_last[beat.command] = cycle;
          commands_completed++;
        end
        last_beat_cycle = cycle;
        last_beat_index = beat.index;
        last_beat_total = beat.beats;
        arr_beats++;
      end
      hold_a = observed_a;
      hold_b = observed_b;
      hold_valid = core_rst_n && !flush_pending;
      starve_cycles = 0;
    end
    else begin
      if (checks_on && core_rst_n && last_beat_cycle == cycle - 1 && last_beat_index < last_beat_total - 1)
        fail($sformatf("missing beat: command stopped after beat %0d of %0d", last_beat_index, last_beat_total));
      if (checks_on && core_rst_n && hold_valid && (observed_a !== hold_a || observed_b !== hold_b)) begin
        fail("array outputs changed while arr_valid is low");
        hold_a = observed_a;
        hold_b = observed_b;
      end
      if (model.expected.size() > 0 && core_rst_n && !flush_pending) begin
        starve_cycles++;
        if (starve_cycles > STARVE_LIMIT && !starve_reported) begin
          fail($sformatf("%0d beats expected and none delivered for %0d cycles", model.expected.size(), starve_cycles));
          starve_reported = 1'b1;
        end
      end
      else
        starve_cycles = 0;
    end

    if (beat_now || fill_valid || fill_credit === 1'b1 || model.expected.size() > 0 || command_queue.size() > 0)
      calm_cycles = 0;
    else
      calm_cycles++;
  end

  // RESET PINS
  // The pins are driven only by these tasks, which also keep the bench's own record.
  function automatic void core_pin_fall();
    core_rst_n = 1'b0;
    if (clear_expect != 0 || (clear_off.size() > 0 && clear_off[clear_off.size() - 1] == NEVER))
      fail("bench: core reset with ERROR_CLEAR set");
    link_check.reset();
    flags_reset_edge = NEVER;
    fill_rule_off = 1'b0;
    rogue_count = 0;
    rogue_on_credit = 1'b0;
    core_resets++;
    core_fall_cycle = cycle;
    flush_pending = 1'b1;
    flush_cycle = cycle + FLUSH_GRACE;
    hold_valid = 1'b0;
    clear_traffic();
  endfunction

  function automatic void core_pin_rise();
    core_rst_n = 1'b1;
    flags_reset_edge = cycle;
    line_counted_ns.delete();
    core_rise_cycle = cycle;
  endfunction

  function automatic void fab_pin_fall();
    fab_rst_n = 1'b0;
    fab_fall_cycle = fab_cycle;
  endfunction

  function automatic void fab_pin_rise();
    fab_rst_n = 1'b1;
    fab_rise_cycle = fab_cycle;
  endfunction

  // a pin falls at a random point of a cycle, in 10 ps steps
  task automatic random_phase(real period);
    repeat (int'(period * (0.05 + 0.9 * real'(plan_random.below(1000)) / 1000.0) / 0.01))
      #0.01;
  endtask

  // The bounds count edges after the pin falls. An output seen at a falling edge is the value that the
  // next rising edge samples, so edge n is judged one falling edge ahead of it.
  function automatic bit core_reset_edge_reached(int edge_number);
    return !core_rst_n && cycle + 1 >= core_fall_cycle + edge_number;
  endfunction

  always @(negedge core_clk) begin : core_reset_checks
    if (checks_on) begin
      if (core_reset_edge_reached(READY_RESET_EDGE)) begin
        if (fill_ready !== 1'b0)
          fail($sformatf("fill_ready not low at edge %0d after the core reset pin fell", cycle + 1 - core_fall_cycle));
        if (cmd_ready !== 1'b0)
          fail($sformatf("cmd_ready not low at edge %0d after the core reset pin fell", cycle + 1 - core_fall_cycle));
      end
      if (core_rst_n && cycle > core_rise_cycle && cycle <= core_rise_cycle + 1 && fill_ready !== 1'b0)
        fail("fill_ready high before the reset synchronizer can release");
      if (core_rst_n && cycle <= core_rise_cycle + CONFIG_MIN && cmd_ready !== 1'b0)
        fail("cmd_ready high before the configuration can have arrived");
    end
  end

  always @(negedge fab_clk) begin : fab_reset_checks
    if (checks_on) begin
      if ((!fab_rst_n && fab_cycle >= fab_fall_cycle + 1) || (fab_rst_n && fab_cycle <= fab_rise_cycle + 1))
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("AHB slave not ready with OKAY while the fabric reset is active");
      if (fab_rst_n && fab_cycle > fab_rise_cycle + 1 && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
        fail("HREADYOUT or HRESP unknown");
    end
  end

  // WATCHDOG
  always @(negedge core_clk)
    if (cycle > cycle_limit && !finishing) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_bench();
    end

  // AHB-LITE MASTER
  // Everything is driven at the falling edge, so what is driven now is sampled at the
  // next rising edge, and the bus ready seen now decides that edge.
  always @(negedge fab_clk) begin : ahb_master
    bit ready_now;

    if (ahb_data_valid && !ahb_data.ours && other_waits_left > 0) begin
      other_slave_wait = 1'b1;
      other_waits_left--;
    end
    else
      other_slave_wait = 1'b0;
    ready_now = !other_slave_wait && (ahb_hreadyout === 1'b1);

    if (!fab_rst_n) begin
      if (ahb_data_valid)
        ahb_data.touched = 1'b1;
      if (ahb_address_valid)
        ahb_address.touched = 1'b1;
    end

    // data phase
    if (ahb_data_valid) begin
      if (ahb_data_cycles == 0 && ahb_data.write)
        ahb_hwdata = ahb_data.wdata;
      ahb_data_cycles++;
      if (ahb_data.ours && checks_on && fab_rst_n && !ahb_data.touched) begin
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
          if (ahb_error_first)
            fail("ERROR response longer than two cycles");
          ahb_error_first = 1'b1;
        end
        else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          if (!ahb_error_first)
            fail("ERROR response without its first cycle");
        end
        else if (ahb_error_first)
          fail("ERROR response without its second cycle");
        if (ahb_data.trans != HTRANS_NONSEQ && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
          fail("IDLE or BUSY transfer not answered with zero-wait OKAY");
      end
      if (ready_now || ahb_data_cycles > AHB_LIMIT) begin
        if (!ready_now)
          fail($sformatf("AHB transfer to 0x%03h not finished after %0d cycles", ahb_data.address, AHB_LIMIT));
        ahb_rdata[ahb_data.id] = ahb_hrdata;
        ahb_error[ahb_data.id] = (ahb_hresp === 1'b1);
        ahb_touched[ahb_data.id] = ahb_data.touched || !fab_rst_n;
        ahb_end_ns[ahb_data.id] = $realtime + fab_period_ns / 2.0;
        ahb_done[ahb_data.id] = 1'b1;
        ahb_data_valid = 1'b0;
        ahb_error_first = 1'b0;
      end
    end
    else if (checks_on && fab_rst_n && fab_cycle > fab_rise_cycle + 1 && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
      fail("AHB slave not ready with OKAY outside a data phase");

    // address phase
    if (!ahb_address_valid && ahb_queue.size() > 0 && fab_cycle >= ahb_queue[0].not_before) begin
      ahb_address = ahb_queue.pop_front();
      ahb_address_valid = 1'b1;
    end
    if (ahb_address_valid) begin
      ahb_hsel = ahb_address.ours;
      ahb_htrans = ahb_address.trans;
      ahb_hwrite = ahb_address.write;
      ahb_haddr = ahb_address.address;
      ahb_hsize = ahb_address.size;
      if (ready_now) begin
        ahb_data = ahb_address;
        ahb_taken_ns[ahb_data.id] = $realtime + fab_period_ns / 2.0;
        ahb_data_valid = 1'b1;
        ahb_data_cycles = 0;
        ahb_address_valid = 1'b0;
        if (!ahb_data.ours)
          other_waits_left = ahb_data.waits;
      end
    end
    else begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
    end
  end

  function automatic int ahb_issue(bit ours, logic [1:0] trans, bit write, logic [11:0] address,
                                   logic [2:0] size, logic [31:0] wdata, int waits = 0, int not_before = 0);
    ahb_request_t request;
    request.id = ahb_next_id++;
    request.ours = ours;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.waits = waits;
    request.not_before = not_before;
    request.touched = 1'b0;
    if (ours && write && address == ADDRESS_CTRL && wdata[1])
      clock_force_possible = 1'b1;
    if (ours && write && trans == HTRANS_NONSEQ && size == HSIZE_WORD && address == ADDRESS_CTRL
        && wdata[CTRL_ERROR_CLEAR] && !clear_sequence)
      fail("bench: CTRL.ERROR_CLEAR written outside a tracked clear");
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id, output logic [31:0] rdata, output bit error, output bit touched);
    while (!ahb_done.exists(id))
      @(negedge fab_clk);
    rdata = ahb_rdata[id];
    error = ahb_error[id];
    touched = ahb_touched[id];
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error);
    int id;
    bit touched;
    id = ahb_issue(1'b1, HTRANS_NONSEQ, write, address, size, wdata);
    ahb_wait(id, rdata, error, touched);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_access(1'b0, address, 32'h0, HSIZE_WORD, value, error);
    if (error)
      fail($sformatf("read of 0x%03h answered ERROR", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, address, value, HSIZE_WORD, rdata, error);
    if (error)
      fail($sformatf("write of 0x%03h answered ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] rdata;
    bit error;
    ahb_access(write, address, 32'hFFFF_FFFF, size, rdata, error);
    if (!error)
      fail($sformatf("%s: OKAY where ERROR is due", what));
  endtask

  task automatic decode_expect(logic [11:0] address);
    logic [31:0] value;
    if (address inside {REGISTER_ADDRESSES})
      reg_read(address, value);
    else
      reg_expect_error(1'b0, address, HSIZE_WORD, $sformatf("read of 0x%03h", address));
  endtask

  // STATUS read with the edges between which the core may have taken its value
  task automatic status_read(output logic [31:0] value, output int low, output int high, input string where);
    int id;
    bit error;
    bit touched;
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, ADDRESS_STATUS, HSIZE_WORD, 32'h0);
    ahb_wait(id, value, error, touched);
    if (error)
      fail($sformatf("%s: read of STATUS answered ERROR", where));
    low = edge_at(ahb_taken_ns[id]);
    high = edge_at(ahb_end_ns[id] - 2.0 * fab_period_ns);
    if (high < low)
      high = low;
    if (!error)
      check_occupancy(value[7:4], low, high, where);
  endtask

  task automatic status_expect(logic [10:0] expected, string where);
    logic [31:0] value;
    int low;
    int high;
    status_read(value, low, high, where);
    if (value[10:0] !== expected || value[31:13] !== '0)
      fail($sformatf("%s: read 0x%08h, expected 0x%03h with the flags as the model holds them", where, value, expected));
    check_flags(value, low, high, where);
  endtask

  // both flags as the test meant them, which the model must agree with, then as the design reads them
  task automatic expect_flags(bit overrun, bit length, string where);
    logic [31:0] value;
    int low;
    int high;
    wait_cycles(3);
    if (flag_after(cycle, 1'b0) != overrun || flag_after(cycle, 1'b1) != length)
      fail($sformatf("bench: %s: the reference model holds CREDIT_OVERRUN %0d and PAIR_LENGTH %0d, the case needs %0d and %0d",
                     where, flag_after(cycle, 1'b0), flag_after(cycle, 1'b1), overrun, length));
    status_read(value, low, high, where);
    check_flags(value, low, high, where);
  endtask

  // ERROR_CLEAR set with ENABLE low, so that cmd_ready shows when the core's copy changes
  task automatic clear_begin(bit with_force);
    int start = cycle;
    while ((cmd_ready !== 1'b1 || command_queue.size() > 0) && cycle < start + CLEAR_LIMIT)
      @(negedge core_clk);
    if (cmd_ready !== 1'b1 || command_queue.size() > 0)
      fail("bench: cmd_ready low or commands waiting before a clear");
    clear_sequence = 1'b1;
    clear_expect = 1;
    clear_force.push_back(with_force);
    reg_write(ADDRESS_CTRL, with_force ? 32'h6 : 32'h4);
    reg_expect(ADDRESS_CTRL, with_force ? 32'h6 : 32'h4, "CTRL with ERROR_CLEAR");
    start = cycle;
    while (clear_expect != 0 && cycle < start + CTRL_LIMIT)
      @(negedge core_clk);
    if (clear_expect != 0)
      fail("cmd_ready did not fall after CTRL ENABLE=0 with ERROR_CLEAR");
  endtask

  task automatic clear_end();
    int start;
    clear_expect = 2;
    clear_issue_cycle = cycle;
    reg_write(ADDRESS_CTRL, CTRL_RESET);
    clear_sequence = 1'b0;
    start = cycle;
    while (clear_expect != 0 && cycle < start + CTRL_LIMIT)
      @(negedge core_clk);
    if (clear_expect != 0)
      fail("cmd_ready did not rise after CTRL ENABLE=1 without ERROR_CLEAR");
  endtask

  task automatic error_clear(string where, bit with_force = 1'b0);
    clear_begin(with_force);
    expect_flags(1'b0, 1'b0, {where, ", ERROR_CLEAR held"});
    clear_end();
    expect_flags(1'b0, 1'b0, {where, ", after ERROR_CLEAR"});
  endtask

  // lines without a credit from two cycles from now, back to back
  task automatic rogue_line(bit last = 1'b0, int count = 1);
    int sent = rogue_lines;
    @(negedge core_clk);
    rogue_lasts = last ? count : 0;
    rogue_run = count;
    rogue_cycle = cycle + 2;
    wait_cycles(count + 2);
    if (rogue_sent_cycle != rogue_cycle + count - 1 || rogue_lines != sent + count)
      fail($sformatf("bench: %0d of %0d rogue lines sent", rogue_lines - sent, count));
    rogue_run = 1;
  endtask

  // the SRAM rule of the cell checks starts again with the next fill of each macro
  function automatic void resume_fill_rule();
    fill_rule_off = 1'b0;
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic wait_fab_cycles(int count);
    repeat (count)
      @(negedge fab_clk);
  endtask

  task automatic wait_lines(int total, int limit = 5000);
    int start = cycle;
    while (lines_sent_total < total && cycle < start + limit)
      @(negedge core_clk);
    if (lines_sent_total < total)
      fail($sformatf("link sent %0d lines, %0d awaited", lines_sent_total, total));
  endtask

  task automatic wait_started(int index, int limit = 5000);
    int start = cycle;
    while ((index >= command_first.size() || command_first[index] < 0) && cycle < start + limit)
      @(negedge core_clk);
    if (index >= command_first.size() || command_first[index] < 0)
      fail($sformatf("command %0d never started", index));
  endtask

  task automatic wait_completed(int index, int limit = 5000);
    int start = cycle;
    while ((index >= command_last.size() || command_last[index] < 0) && cycle < start + limit)
      @(negedge core_clk);
    if (index >= command_last.size() || command_last[index] < 0)
      fail($sformatf("command %0d never completed", index));
  endtask

  // quiet: nothing in flight, nothing expected and no credit moving for a while
  task automatic wait_quiet(int limit = 6000);
    int start = cycle;
    while (calm_cycles < 40 && cycle < start + limit)
      @(negedge core_clk);
    if (calm_cycles < 40)
      fail($sformatf("design not quiet after %0d cycles (%0d beats expected, %0d commands queued)", limit,
                     model.expected.size(), command_queue.size()));
  endtask

  task automatic wait_cmd_ready(bit level, int limit, string what);
    int start = cycle;
    while (cmd_ready !== level && cycle < start + limit)
      @(negedge core_clk);
    if (cmd_ready !== level)
      fail($sformatf("%s: cmd_ready not %0d within %0d cycles", what, level, limit));
  endtask

  // STIMULUS
  function automatic panel_pair new_pair(style_t style);
    panel_pair pair = new(next_pair_id, data_random, style);
    next_pair_id++;
    return pair;
  endfunction

  function automatic void send_pair(panel_pair pair);
    if (pair.bad || pair.rows_kept)
      bad_pairs_sent = 1'b1;
    link_pairs.push_back(pair);
  endfunction

  function automatic void queue_command(panel_pair pair, bit order = ORDER_2X2, int not_before = 0, bit exact = 0,
                                       bit named = 0);
    command_item item = new();
    item.order = order;
    item.pair = pair;
    item.not_before = not_before;
    item.exact = exact;
    item.named = named;
    command_queue.push_back(item);
  endfunction

  function automatic void clear_traffic();
    command_queue.delete();
    link_pairs.delete();
    link_position = 0;
  endfunction

  task automatic power_on();
    void'($value$plusargs("latency=%d", link_latency));
    if (link_latency < 1 || link_latency > 5) begin
      fail($sformatf("link latency %0d outside 1 to 5", link_latency));
      link_latency = 4;
    end
    wait_cycles(10);
    checks_on = 1'b1;
    flush_state();
    wait_cycles(10);
    @(negedge fab_clk);
    fab_pin_rise();
    @(negedge core_clk);
    core_pin_rise();
    wait_fab_cycles(3);
  endtask

  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rise_plan = cycle + length;
    random_phase(core_period_ns);
    core_pin_fall();
    wait_cycles(length);
    core_pin_rise();
  endtask

  task automatic fab_reset_fall();
    @(negedge fab_clk);
    random_phase(fab_period_ns);
    fab_pin_fall();
  endtask

  // REGISTER EXPECTATIONS
  function automatic logic [10:0] status_expected();
    logic [10:0] value = '0;
    value[0] = model.full[0];
    value[1] = model.full[1];
    value[2] = model.read_bank[0];
    value[3] = model.fill_bank[0];
    value[7:4] = 4'(model.waiting.size());
    value[9:8] = 2'(model.commands.size());
    value[10] = 1'b0;
    return value;
  endfunction

  task automatic check_quiet_registers(string where);
    logic [31:0] value;
    int low;
    int high;
    int starts = commands_started;
    status_read(value, low, high, {where, ": STATUS"});
    if (value[10:0] !== status_expected() || value[31:13] !== '0)
      fail($sformatf("%s: STATUS read 0x%08h, expected 0x%03h with the flags as the model holds them", where, value,
                     status_expected()));
    check_flags(value, low, high, {where, ": STATUS"});
    reg_expect(ADDRESS_BEATS, 32'(arr_beats), {where, ": BEATS"});
    reg_expect(ADDRESS_LINES, 32'(lines_accepted), {where, ": LINES"});
    reg_read(ADDRESS_STALLS, value);
    if (int'(value) < stall_estimate - starts - 1 || int'(value) > stall_estimate + starts + 1)
      fail($sformatf("%s: STALLS %0d, expected %0d within %0d", where, value, stall_estimate, starts + 1));
    // every line taken returns its credit once written, but a dropped one
    if (credits_since_ready != lines_since_ready - drops_since_ready - model.waiting.size() + FILL_DEPTH)
      fail($sformatf("%s: %0d credits returned for %0d lines with %0d waiting and %0d dropped", where,
                     credits_since_ready, lines_since_ready, model.waiting.size(), drops_since_ready));
    if (fill_buffer.occupancy != model.waiting.size())
      fail($sformatf("bench: %s: the fill buffer holds %0d lines, the reference model %0d", where, fill_buffer.occupancy,
                     model.waiting.size()));
  endtask

  // counters read in traffic, bounded by what the bench saw before and after
  task automatic check_busy_counters(string where);
    logic [31:0] value;
    int low;
    int high;
    int id;
    int resets;
    bit error;
    bit touched;
    low = arr_beats;
    reg_read(ADDRESS_BEATS, value);
    high = arr_beats;
    if (!flush_pending && (int'(value) < low || int'(value) > high + READ_LATENCY))
      fail($sformatf("%s: BEATS %0d outside %0d..%0d", where, value, low, high + READ_LATENCY));

    // The value is the one the core held when the request arrived: not before the edge that took the
    // address, and at least two fabric edges before the end, which the acknowledge needs to cross back.
    resets = core_resets;
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, ADDRESS_LINES, HSIZE_WORD, 32'h0);
    ahb_wait(id, value, error, touched);
    if (error)
      fail($sformatf("%s: read of LINES answered ERROR", where));
    else if (!flush_pending && !touched && core_rst_n && core_resets == resets) begin
      low = lines_counted_by(ahb_taken_ns[id]);
      high = lines_counted_by(ahb_end_ns[id] - 2.0 * fab_period_ns);
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("%s: LINES %0d, the core held %0d..%0d while the request crossed", where, value, low, high));
    end
  endtask

  // the core must end up with the last of several pipelined CTRL writes
  task automatic ctrl_burst(logic [31:0] values[5]);
    int id;
    logic [31:0] rdata;
    bit error;
    bit touched;
    foreach (values[i])
      id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, ADDRESS_CTRL, HSIZE_WORD, values[i]);
    ahb_wait(id, rdata, error, touched);
    wait_cycles(CTRL_LIMIT);
    if (cmd_ready !== values[4][0])
      fail($sformatf("cmd_ready %0d after CTRL writes ending with 0x%0h", cmd_ready, values[4]));
    reg_expect(ADDRESS_CTRL, values[4], "CTRL after back-to-back writes");
  endtask

  task automatic check_id();
    logic [31:0] value;
    reg_read(ADDRESS_ID, value);
    if (value[31:16] !== ID_VERSION_RELEASE)
      fail($sformatf("ID version 0x%04h, expected 0x%04h", value[31:16], ID_VERSION_RELEASE));
    if (value !== {ID_RELEASE[31:16], 8'(reuse_depth), ID_RELEASE[7:0]})
      fail($sformatf("ID 0x%08h, expected 0x%08h with reuse depth %0d", value,
                     {ID_RELEASE[31:16], 8'(reuse_depth), ID_RELEASE[7:0]}, reuse_depth));
    if (value[15:8] !== 8'(REUSE_DEPTH))
      fail($sformatf("ID reuse depth %0d, package says %0d", value[15:8], REUSE_DEPTH));
    if (value[7:0] !== 8'(FILL_DEPTH))
      fail($sformatf("ID fill depth %0d, package says %0d", value[7:0], FILL_DEPTH));
  endtask

  task automatic finish_traffic(int limit = 6000);
    wait_quiet(limit);
    if (model.commands.size() > 0)
      fail($sformatf("%0d accepted commands never had a full pair", model.commands.size()));
  endtask

  task automatic finish_bench();
    finishing = 1'b1;
    foreach (model.faults[i])
      fail({"reference model: ", model.faults[i]});
    foreach (fill_buffer.faults[i])
      fail({"fill buffer: ", fill_buffer.faults[i]});
    foreach (link_check.faults[i])
      fail({"link check: ", link_check.faults[i]});
    // every line taken waits in the buffer for its credit or is counted back after its drop (release 1.4)
    if (link_check.lowest < -3)
      fail($sformatf("reference model: the credit count of the link checks reached %0d, below -3", link_check.lowest));
    if (rogue_lines == 0 && !bad_pairs_sent && (overrun_edges.size() > 0 || length_edges.size() > 0))
      fail($sformatf("bench: the L2 broke the link protocol (%0d overruns, %0d pair lengths) in a run without planned errors",
                     overrun_edges.size(), length_edges.size()));
    if (beats_unchecked > 0)
      note($sformatf("%0d beats of pairs with link errors not compared", beats_unchecked));
    if (fill_drops > 0)
      note($sformatf("%0d lines dropped from a full fill buffer, %0d beats of their pairs compared with older data in their rows",
                     fill_drops, beats_with_holes));
    if (no_line_checked > no_line_marked)
      note($sformatf("%0d commands on pairs of no line started as the interface gives: %0d set by the mark of their bank, %0d by their acceptance and %0d by the command before, %0d to %0d edges after the mark's cycle",
                     no_line_checked, no_line_marked, no_line_accepted, no_line_checked - no_line_marked - no_line_accepted,
                     no_line_wait_least, no_line_wait_most));
    else if (no_line_checked > 0)
      note($sformatf("%0d commands on pairs of no line started as the interface gives, each set by the mark of its bank",
                     no_line_checked));
    note($sformatf("%0d commands accepted, %0d lines sent, %0d beats checked", commands_total, lines_sent_total, beats_checked));
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("%0d checks failed in %s", failures, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // TESTS
  // sustained 2x2 at the full fill rate over seven swaps, after a measured idle start
  task automatic test_workload();
    panel_pair pairs[$];
    int window_start;
    int window_end;
    int valid_cycles;
    int latency;
    int feed;

    link_latency = 4;
    power_on();
    for (int i = 0; i < 9; i++)
      pairs.push_back(new_pair(STYLE_ROW_INTERLEAVED));
    foreach (pairs[i])
      send_pair(pairs[i]);

    // both banks full and the buffer full before the measured command
    wait_lines(2 * PAIR_LINES + FILL_DEPTH);
    wait_cycles(40);
    queue_command(pairs[0], ORDER_2X2, 0, 1'b1);
    for (int i = 1; i < 8; i++)
      queue_command(pairs[i], ORDER_2X2, 0, 1'b1);
    wait_completed(7, 6000);

    latency = command_first[0] - command_accept[0];
    if (latency > LATENCY_LIMIT)
      fail($sformatf("read latency %0d above %0d", latency, LATENCY_LIMIT));
    window_start = command_first[1];
    window_end = command_last[7];
    valid_cycles = 0;
    for (int i = 1; i < 8; i++)
      valid_cycles += command_beats[i];
    feed = (100 * valid_cycles) / (window_end - window_start + 1);
    if (feed < 100)
      fail($sformatf("feed %0d%%: %0d beats in %0d cycles", feed, valid_cycles, window_end - window_start + 1));
    $display("FIGURE read_latency %0d", latency);
    $display("FIGURE feed_pct %0d", feed);
    $display("FIGURE busy_start_ns %0d", int'(window_start * core_period_ns));
    $display("FIGURE busy_end_ns %0d", int'(window_end * core_period_ns));

    finish_traffic();
    check_quiet_registers("after the workload");
  endtask

  // commands waiting from the first cycle after reset, the link starting on its opening credits
  task automatic test_cold_start();
    panel_pair pairs[$];
    logic [31:0] value;
    int low;
    int high;
    int last_line;
    int first;
    int opening_wait;

    link_latency = 1;
    link_stray = 1'b1;
    for (int i = 0; i < 4; i++)
      pairs.push_back(new_pair(STYLE_ROW_SHUFFLED));
    fork
      power_on();
      begin
        wait_cycles(19);
        for (int i = 0; i < 3; i++)
          queue_command(pairs[i], ORDER_2X2, 21);
        foreach (pairs[i])
          send_pair(pairs[i]);
      end
    join

    // two commands queued, the third held while nothing can start
    wait_cycles(120);
    if (command_accept.size() != 2)
      fail($sformatf("%0d commands accepted while no pair is full, queue holds 2", command_accept.size()));
    status_read(value, low, high, "STATUS with two commands waiting");
    if (value[9:8] !== 2'd2 || value[0] !== 1'b0 || value[10] !== 1'b0)
      fail($sformatf("STATUS 0x%03h while two commands wait for the first pair", value));
    check_flags(value, low, high, "STATUS with two commands waiting");

    // A pop returns its credit at the same edge, so no line is written while the opening
    // credits still hold fill_credit. Lines that arrive then wait, and the first pair ends
    // FILL_DEPTH - 3 - link_latency cycles later than a pair filled in steady state.
    wait_started(0, 2000);
    if (first_credit_cycle < 0 || first_line_cycle != first_credit_cycle + 1)
      fail($sformatf("bench: first line at cycle %0d, not one cycle after the first credit at %0d", first_line_cycle,
                     first_credit_cycle));
    last_line = pair_done_cycle.exists(pairs[0].id) ? pair_done_cycle[pairs[0].id] : -1;
    first = command_first[0];
    opening_wait = (FILL_DEPTH - 3 - link_latency > 0) ? FILL_DEPTH - 3 - link_latency : 0;
    if (first < last_line + FILL_TO_BEAT)
      fail($sformatf("first beat at %0d, only %0d cycles after the last line of its pair", first, first - last_line));
    if (first > last_line + FILL_TO_BEAT + opening_wait + FILL_TO_BEAT_SLACK)
      fail($sformatf("first beat at %0d, %0d cycles after the last line of its pair", first, first - last_line));
    note($sformatf("first beat %0d cycles after the last line of the first pair", first - last_line));
    wait_completed(2, 4000);
    finish_traffic();
    check_quiet_registers("after the cold start");
  endtask

  // transposed groups with quarters out of order and operands interleaved, then the dropped pair ends at
  // link latencies 1 to 5 (L2 answer times 0 to 4), or with +drop_case=<name> one dropped-end case alone at
  // the link latency given
  task automatic test_transposed();
    string drop_cases[$] = '{"two_ends", "behind_own_last", "nine_ends", "behind_short_pairs", "fifteen_ends",
                             "short_pair_ahead", "second_overrun", "overrun_at_empty_pair", "lost_end"};
    string single_case;
    int first_latency = 1;
    int last_latency = 5;

    if ($value$plusargs("drop_case=%s", single_case)) begin
      power_on();
      note($sformatf("case %s at link latency %0d", single_case, link_latency));
      drop_cases = '{single_case};
      first_latency = link_latency;
      last_latency = link_latency;
    end
    else
      transposed_fills();
    for (int latency = first_latency; latency <= last_latency; latency++)
      foreach (drop_cases[i])
        dropped_end_case(drop_cases[i], latency);
  endtask

  task automatic transposed_fills();
    panel_pair pairs[$];
    panel_pair filler;
    panel_pair single;
    panel_pair early;
    panel_pair good;
    panel_pair long_pair;
    panel_pair after;
    int sent;
    link_latency = plan_random.range(1, 4);
    note($sformatf("link latency %0d", link_latency));
    power_on();
    for (int i = 0; i < 7; i++)
      pairs.push_back(new_pair((i % 2 == 0) ? STYLE_TRANSPOSED_INTERLEAVED : STYLE_MIXED_SHUFFLED));
    foreach (pairs[i])
      send_pair(pairs[i]);
    for (int i = 0; i < 6; i++)
      queue_command(pairs[i], ORDER_2X2, 0, i >= 2);
    wait_completed(5, 8000);
    finish_traffic();
    check_quiet_registers("after transposed fills");

    // A pair of one line at the head of a full buffer: its pop fills the bank and returns a single
    // credit, which the L2 uses one cycle later. No overrun, and the pair length is reported.
    filler = new_pair(STYLE_ROW_INTERLEAVED);
    single = new_pair(STYLE_ROW_INTERLEAVED);
    single.cut(1);
    early = new_pair(STYLE_ROW_SHUFFLED);
    early.cut(300);
    good = new_pair(STYLE_TRANSPOSED_INTERLEAVED);
    long_pair = new_pair(STYLE_MIXED_SHUFFLED);
    long_pair.extend(plan_random, 20);
    after = new_pair(STYLE_ROW_SHUFFLED);
    link_latency = 1;
    sent = lines_sent_total;
    link_budget = PAIR_LINES + FILL_DEPTH;
    send_pair(filler);
    send_pair(single);
    send_pair(early);
    wait_lines(sent + PAIR_LINES + FILL_DEPTH);
    wait_quiet();
    if (link_credits != 0 || model.waiting.size() != FILL_DEPTH || !model.full[0] || !model.full[1])
      fail("bench: both banks and the buffer not full before the one-line pair");
    credit_log.delete();
    line_log.delete();
    link_log_on = 1'b1;
    link_budget = 1;
    queue_command(pairs[6]);
    wait_lines(sent + PAIR_LINES + FILL_DEPTH + 1);
    wait_cycles(20);
    link_log_on = 1'b0;
    if (credit_log.size() != 1 || line_log.size() != 1 || line_log[0] != credit_log[0] + 1)
      fail("bench: the one-line pair did not return a single credit used one cycle later");
    expect_flags(1'b0, 1'b1, "a one-line pair and a line one cycle after its single credit");
    error_clear("after a one-line pair");

    // fill_last on line 300, then a good pair counted from the line after it
    queue_command(filler);
    queue_command(single);
    link_budget = 300 - FILL_DEPTH;
    wait_lines(sent + PAIR_LINES + 1 + 300);
    expect_flags(1'b0, 1'b1, "fill_last on line 300");
    error_clear("after an early fill_last");
    sent = lines_sent_total;
    link_budget = PAIR_LINES;
    send_pair(good);
    wait_lines(sent + PAIR_LINES, 6000);
    expect_flags(1'b0, 1'b0, "the pair after an early fill_last");
    queue_command(early);
    queue_command(good);

    // a long pair is reported at its 512th line, and not again after a clear
    link_budget = PAIR_LINES + 5;
    send_pair(long_pair);
    wait_lines(sent + 2 * PAIR_LINES + 5, 6000);
    expect_flags(1'b0, 1'b1, "512th line without fill_last");
    error_clear("in a long pair");
    link_budget = 15;
    wait_lines(sent + 2 * PAIR_LINES + 20);
    expect_flags(1'b0, 1'b0, "lines 518 to 532 of a long pair and its fill_last");
    link_budget = -1;
    send_pair(after);
    queue_command(long_pair);
    queue_command(after);
    wait_completed(11, 6000);
    resume_fill_rule();
    wait_completed(12, 3000);
    finish_traffic();
    check_quiet_registers("after pairs of wrong length");
    test_dropped_last();
  endtask

  // A LINE WITH fill_last INTO A FULL BUFFER (release 1.4)
  // A full buffer that no pop leaves sits behind a popped fill_last, so a dropped fill_last always ends a pair
  // early and sets PAIR_LENGTH with CREDIT_OVERRUN. Pairs A and B fill both banks, and lines 0 to 7 of the short
  // pair wait; line 8 carries fill_last without a credit. Line 7 of the short pair, the newest waiting line, takes
  // the dropped end, so the short pair fills one bank with older data in the rows not sent. The issue logic names
  // A, B, the short pair, P and Q, and each is read as named with no reset, P and Q word for word.
  task automatic test_dropped_last();
    panel_pair a_pair;
    panel_pair b_pair;
    panel_pair short_pair;
    panel_pair p_pair;
    panel_pair q_pair;
    int sent;
    int drops;
    int first;

    a_pair = new_pair(STYLE_ROW_SHUFFLED);
    b_pair = new_pair(STYLE_TRANSPOSED_INTERLEAVED);
    short_pair = new_pair(STYLE_ROW_INTERLEAVED);
    p_pair = new_pair(STYLE_MIXED_SHUFFLED);
    q_pair = new_pair(STYLE_ROW_SHUFFLED);
    sent = lines_sent_total;
    link_budget = 2 * PAIR_LINES + FILL_DEPTH;
    send_pair(a_pair);
    send_pair(b_pair);
    send_pair(short_pair);
    send_pair(p_pair);
    send_pair(q_pair);
    wait_lines(sent + 2 * PAIR_LINES + FILL_DEPTH);
    wait_quiet();
    expect_full_buffer("both banks and the buffer full before a line with fill_last");
    drops = fill_drops;
    rogue_line(1'b1);
    expect_flags(1'b1, 1'b1, "a line with fill_last into a full buffer");
    if (fill_drops != drops + 1)
      fail("bench: the line with fill_last into the full buffer was not dropped");
    expect_full_buffer("after a line with fill_last dropped from a full buffer");
    error_clear("after a dropped fill_last");

    link_budget = -1;
    first = command_accept.size() + command_queue.size();
    queue_command(a_pair);
    queue_command(b_pair);
    queue_command(short_pair);
    queue_command(p_pair, ORDER_2X2, 0, 0, 1'b1);
    queue_command(q_pair, ORDER_2X2, 0, 0, 1'b1);
    wait_completed(first + 2, 6000);
    resume_fill_rule();
    wait_completed(first + 4, 6000);
    finish_traffic();
    expect_flags(1'b0, 1'b0, "the pairs after a dropped fill_last");
    check_quiet_registers("after a dropped fill_last, with no reset");
  endtask

  // RUNS OF DROPPED PAIR ENDS
  // Each starts with both banks empty and no traffic, and ends the same way. The cases after the first two only
  // set up their pairs, and the steps below run them from this one place, because the simulator's build copies
  // a task's body into every place that calls it.
  task automatic dropped_end_case(string name, int latency);
    panel_pair pairs[$];
    int ends[2] = '{0, 0};                        // lines with fill_last dropped before and after pair 5 arrives
    int first = 0;                                // first pair read at the end
    int named = 0;                                // first pair compared with its rows
    bit behind = 1'b0;                            // pair 5 waits behind pairs 3 and 4 as pairs of no line
    bit at_edges = 1'b0;                          // overruns at the edges that end those pairs
    bit lost = (name == "lost_end");              // commands from pairs[named] on read the pair after the one named
    int sent;
    int base;                                     // command index of pairs[0]
    int no_line_pairs = model.no_line_pairs;
    int no_line_checks = no_line_checked;

    cycle_limit = cycle + 30000;
    link_latency = latency;
    case (name)
      "two_ends": test_two_ends_dropped(latency);
      "behind_own_last": test_end_behind_own_last(latency);
      "nine_ends": nine_ends_dropped(pairs, ends[0], named);
      "behind_short_pairs": ends_behind_short_pairs(pairs, ends[0], named);
      "fifteen_ends": fifteen_empty_pairs(pairs, ends[0], named);
      "short_pair_ahead": short_pair_ahead(pairs, ends[0], named);
      "second_overrun": second_overrun(pairs, ends[1], named);
      "overrun_at_empty_pair": overrun_at_empty_pair(pairs, named);
      "lost_end": lost_end(pairs, ends[0], named);
      default: fail({"unknown dropped-end case ", name});
    endcase
    if (pairs.size() == 0)
      return;

    // Pairs 0 and 1 fill both banks, the next FILL_DEPTH lines wait, and the L2 is out of credits
    if (name == "second_overrun" || name == "overrun_at_empty_pair") begin
      behind = 1'b1;
      at_edges = (name == "overrun_at_empty_pair");
      pairs[3].cut(1);
      pairs[4].cut(1);
      ends[0] = 3;
      first = at_edges ? 3 : 1;
    end
    sent = lines_sent_total;
    link_budget = 2 * PAIR_LINES + FILL_DEPTH;
    foreach (pairs[i])
      send_pair(pairs[i]);
    wait_lines(sent + 2 * PAIR_LINES + FILL_DEPTH);
    wait_quiet();
    expect_full_buffer({name, ": both banks and the buffer full"});

    for (int round = 0; round < 2; round++) begin
      // Pair 0 is read and pair 2 takes its bank. Eight lines of pair 5 come on the credits of those pops and
      // wait behind pairs 3 and 4, which are pairs of no line.
      if (round == 1 && behind) begin
        sent = lines_sent_total;
        link_budget = FILL_DEPTH;
        queue_command(pairs[0]);
        wait_lines(sent + FILL_DEPTH);
        wait_quiet();
        expect_full_buffer({name, ": eight lines of pair 5 behind two pairs of no line"});
        if (model.empty_pairs != 2)
          fail($sformatf("bench: %s: %0d pairs of no line ahead of pair 5, 2 expected", name, model.empty_pairs));
      end
      if (ends[round] > 0)
        drop_ends(ends[round], $sformatf("%s: %0d lines with fill_last into a full buffer", name, ends[round]));
    end
    if (at_edges)
      overruns_at_empty_pairs(pairs);
    if (lost && (model.lost_ends != 1 || model.waiting_empty[FILL_DEPTH - 1] != 15))
      fail($sformatf("bench: %s: the reference model lost %0d ends and keeps %0d pairs of no line, 1 and 15 expected", name,
                     model.lost_ends, model.waiting_empty[FILL_DEPTH - 1]));

    // commands for pairs[first] on, those from pairs[named] on compared with their rows, or after a lost end with
    // the rows of the pair after the one that they name
    base = command_accept.size() + command_queue.size() - first;
    link_budget = -1;
    for (int i = first; i < pairs.size() - int'(lost); i++)
      queue_command(pairs[(lost && i >= named) ? i + 1 : i], ORDER_2X2, 0, 0, i >= named);
    wait_completed(base + named - 1, 16000);
    resume_fill_rule();
    wait_completed(base + pairs.size() - 1 - int'(lost), 6000);
    if (fill_watched && no_line_checked - no_line_checks != model.no_line_pairs - no_line_pairs)
      fail($sformatf("bench: %s: %0d of %0d commands on pairs of no line had their start judged", name,
                     no_line_checked - no_line_checks, model.no_line_pairs - no_line_pairs));
    if (lost)
      reset_after_lost_end(name);
    else begin
      finish_traffic();
      expect_flags(1'b0, 1'b0, {name, ": the pairs after the drops"});
      check_quiet_registers({name, ": after the drops, with no reset"});
    end
  endtask

  // lines with fill_last and without credits, back to back, each dropped from the full buffer
  task automatic drop_ends(int count, string where);
    int drops = fill_drops;
    rogue_line(1'b1, count);
    expect_flags(1'b1, 1'b1, where);
    for (int i = 0; i < count; i++)
      if (!dropped_at(rogue_cycle + 3 + i))
        fail($sformatf("bench: %s: line %0d of %0d not dropped at edge %0d", where, i, count, rogue_cycle + 3 + i));
    if (fill_drops != drops + count)
      fail($sformatf("bench: %s: %0d of %0d lines dropped", where, fill_drops - drops, count));
    expect_full_buffer({"after ", where});
    error_clear({"after ", where});
  endtask

  // TWO PAIR ENDS DROPPED BEFORE A POP
  // Pairs 0 and 1 fill both banks and lines 0 to 7 of pair 2 wait. Line 8 of pair 2 and the first line of pair 3
  // follow back to back, each with fill_last and without a credit, and both are dropped. Line 7 of pair 2 takes
  // the first end, and pair 3 is a pair of no line behind it: once pair 2 is written, the next free bank is marked
  // full with no write. Pairs 4 to 6 keep their banks and are read as named, word for word.
  task automatic test_two_ends_dropped(int latency);
    panel_pair pairs[$];
    int sent;
    int drops;
    int first;

    cycle_limit = cycle + 16000;
    link_latency = latency;
    for (int i = 0; i < 7; i++)
      pairs.push_back(new_pair(style_t'(i % 4)));
    sent = lines_sent_total;
    link_budget = 2 * PAIR_LINES + FILL_DEPTH;
    foreach (pairs[i])
      send_pair(pairs[i]);
    wait_lines(sent + 2 * PAIR_LINES + FILL_DEPTH);
    wait_quiet();
    expect_full_buffer("both banks and the buffer full before two lines with fill_last");
    drops = fill_drops;
    rogue_line(1'b1, 2);
    expect_flags(1'b1, 1'b1, "two lines with fill_last into a full buffer, back to back");
    if (fill_drops != drops + 2 || !dropped_at(rogue_cycle + 3) || !dropped_at(rogue_cycle + 4))
      fail("bench: the two lines with fill_last were not dropped at consecutive edges");
    expect_full_buffer("after two lines with fill_last dropped from a full buffer");
    error_clear("after two dropped fill_last");

    link_budget = -1;
    first = command_accept.size() + command_queue.size();
    foreach (pairs[i])
      queue_command(pairs[i], ORDER_2X2, 0, 0, i >= 4);
    wait_completed(first + 3, 6000);
    resume_fill_rule();
    wait_completed(first + 6, 6000);
    finish_traffic();
    expect_flags(1'b0, 1'b0, "the pairs after two dropped fill_last");
    check_quiet_registers("after two dropped fill_last, with no reset");
  endtask

  // A PAIR END DROPPED BEHIND A LINE WITH ITS OWN fill_last
  // Pairs 0 and 1 fill both banks, and a one-line pair waits at the head of the buffer ahead of lines 0 to 6 of
  // pair 3. Line 7 of pair 3 carries fill_last without a credit and is dropped. Line 6 of pair 3, the newest
  // waiting line, takes the end, the one-line pair keeps a bank of its own, and pairs 4 and 5 are read as named,
  // word for word.
  task automatic test_end_behind_own_last(int latency);
    panel_pair pairs[$];
    int sent;
    int drops;
    int first;

    cycle_limit = cycle + 16000;
    link_latency = latency;
    for (int i = 0; i < 6; i++)
      pairs.push_back(new_pair(style_t'((i + 1) % 4)));
    pairs[2].cut(1);
    sent = lines_sent_total;
    link_budget = 2 * PAIR_LINES + FILL_DEPTH;
    foreach (pairs[i])
      send_pair(pairs[i]);
    wait_lines(sent + 2 * PAIR_LINES + FILL_DEPTH);
    wait_quiet();
    expect_full_buffer("both banks full, a one-line pair and 7 lines of the next waiting");
    drops = fill_drops;
    rogue_line(1'b1);
    expect_flags(1'b1, 1'b1, "a line with fill_last into a full buffer behind a one-line pair");
    if (fill_drops != drops + 1)
      fail("bench: the line with fill_last behind a one-line pair was not dropped");
    expect_full_buffer("after a line with fill_last dropped behind a one-line pair");
    error_clear("after a dropped fill_last behind a one-line pair");

    link_budget = -1;
    first = command_accept.size() + command_queue.size();
    foreach (pairs[i])
      queue_command(pairs[i], ORDER_2X2, 0, 0, i >= 4);
    wait_completed(first + 3, 6000);
    resume_fill_rule();
    wait_completed(first + 5, 6000);
    finish_traffic();
    expect_flags(1'b0, 1'b0, "the pairs after a one-line pair and a dropped fill_last");
    check_quiet_registers("after a dropped fill_last behind a one-line pair, with no reset");
  endtask

  // NINE PAIR ENDS DROPPED AT ONCE
  // Pairs 0 and 1 fill both banks and lines 0 to 7 of pair 2 wait. Line 8 of pair 2 and the one-line pairs 3 to 10
  // follow back to back, with fill_last and without credits, and all nine are dropped. Line 7 of pair 2 takes the
  // first end, and pairs 3 to 10 are pairs of no line behind it, each taking one bank with older rows. Pairs 11 to
  // 13 come on credits and are read as named, word for word.
  function automatic void nine_ends_dropped(ref panel_pair pairs[$], output int ends, output int named);
    for (int i = 0; i < 14; i++)
      pairs.push_back(new_pair(style_t'(i % 4)));
    for (int i = 3; i <= 10; i++)
      pairs[i].cut(1);
    ends = 9;
    named = 11;
  endfunction

  // PAIRS OF NO LINE BEHIND SHORT PAIRS
  // Pairs 0 and 1 fill both banks, and the waiting lines are the one-line pairs 2, 3 and 5 to 8 and the two lines
  // of pair 4. The one-line pairs 9 to 11 are dropped. Pair 8, the newest waiting line, ends with its own fill_last,
  // so all three are pairs of no line behind it, and every waiting line stays in its own pair. Pairs 12 and 13 are
  // read as named, word for word.
  function automatic void ends_behind_short_pairs(ref panel_pair pairs[$], output int ends, output int named);
    for (int i = 0; i < 14; i++)
      pairs.push_back(new_pair(style_t'((i + 2) % 4)));
    for (int i = 2; i <= 11; i++)
      pairs[i].cut(i == 4 ? 2 : 1);
    ends = 3;
    named = 12;
  endfunction

  // FIFTEEN PAIRS OF NO LINE
  // Pairs 0 and 1 fill both banks, and pair 2 waits, eight lines with fill_last on line 7. The one-line pairs 3 to
  // 17 are dropped, the most pairs of no line that one waiting line keeps. Pair 2 is read with the rows that it
  // sent, and pairs 18 and 19 are read as named, word for word.
  function automatic void fifteen_empty_pairs(ref panel_pair pairs[$], output int ends, output int named);
    for (int i = 0; i < 20; i++)
      pairs.push_back(new_pair(style_t'((i + 3) % 4)));
    pairs[2].cut(FILL_DEPTH, 1'b1);
    for (int i = 3; i <= 17; i++)
      pairs[i].cut(1);
    ends = 15;
    named = 18;
  endfunction

  // A SHORT PAIR AHEAD OF THE DROPPED END
  // Pairs 0 and 1 fill both banks, and pair 2, three lines with fill_last on the third, waits ahead of lines 0 to 4
  // of pair 3. Line 5 of pair 3 carries fill_last without a credit and is dropped, and line 4 of pair 3 takes the
  // end. Pair 2 is written whole into a bank of its own, so the rows that it sent are read as sent and the others
  // hold the rows of pair 0. Pairs 4 and 5 are read as named, word for word.
  function automatic void short_pair_ahead(ref panel_pair pairs[$], output int ends, output int named);
    for (int i = 0; i < 6; i++)
      pairs.push_back(new_pair(style_t'(i % 4)));
    pairs[2].cut(3, 1'b1);
    ends = 1;
    named = 4;
  endfunction

  // A SECOND OVERRUN BEHIND PAIRS OF NO LINE
  // Pairs 0 and 1 fill both banks and lines 0 to 7 of pair 2 wait. Line 8 of pair 2 and the one-line pairs 3 and 4
  // are dropped, so pair 2 ends at its line 7 with pairs 3 and 4 behind it as pairs of no line. Pair 0 is read and
  // eight lines of pair 5 come to wait behind the two pairs of no line. Then line 8 of pair 5 and the one-line pair
  // 6 are dropped: line 7 of pair 5 takes the first end and pair 6 is a pair of no line behind it. The banks take
  // pairs 3, 4, 5 and 6 in that order, and pairs 7 and 8 are read as named, word for word.
  function automatic void second_overrun(ref panel_pair pairs[$], output int ends, output int named);
    for (int i = 0; i < 9; i++)
      pairs.push_back(new_pair(style_t'((i + 1) % 4)));
    pairs[6].cut(1);
    ends = 2;
    named = 7;
  endfunction

  // OVERRUNS AT THE EDGE OF A PAIR OF NO LINE
  // The same start as the second overrun, with eight lines of pair 5 behind pairs 3 and 4. The reads of pairs 1
  // and 2 free their banks in turn. Each bank is marked full for a pair of no line at the edge at which a pop
  // would otherwise be issued, edge 503 after the first beat of the read. A line without a credit is driven to
  // reach the full buffer at each of these edges, line 8 of pair 5 at the first and line 9 with fill_last at the
  // second. Both are dropped with the fill bank free, and the occupancy stays 8. Line 7 of pair 5 takes the end,
  // and pairs 6 and 7 are read as named, word for word.
  function automatic void overrun_at_empty_pair(ref panel_pair pairs[$], output int named);
    for (int i = 0; i < 8; i++)
      pairs.push_back(new_pair(style_t'((i + 2) % 4)));
    named = 6;
  endfunction

  task automatic overruns_at_empty_pairs(ref panel_pair pairs[$]);
    int index;
    int edge_number;
    for (int k = 1; k <= 2; k++) begin
      index = command_accept.size() + command_queue.size();
      queue_command(pairs[k]);
      wait_started(index, 3000);
      edge_number = command_first[index] + 503;
      rogue_lasts = k - 1;
      rogue_cycle = edge_number - 3;
      while (cycle <= edge_number)
        @(negedge core_clk);
      if (rogue_sent_cycle != rogue_cycle || rogue_push_cycle != edge_number || rogue_push_before != FILL_DEPTH
          || rogue_push_popped || !rogue_push_dropped || (fill_watched && !free_bank_drops.exists(edge_number)))
        fail($sformatf("bench: no line dropped with the fill bank free at edge %0d (push at %0d, %0d lines, pop %b, dropped %b, bank free %0d)",
                       edge_number, rogue_push_cycle, rogue_push_before, rogue_push_popped, rogue_push_dropped,
                       free_bank_drops.exists(edge_number)));
      else if (fill_watched)
        note($sformatf("line dropped at edge %0d, at which the free fill bank is marked full for pair %0d", edge_number,
                       k + 2));
      wait_completed(index, 3000);
      wait_quiet();
      expect_flags(1'b1, k == 2, "a line into the full buffer at the edge of a pair of no line");
      expect_full_buffer("after a line dropped at the edge of a pair of no line");
      error_clear("after a line dropped at the edge of a pair of no line");
    end
  endtask

  // A LOST PAIR END
  // Pairs 0 and 1 fill both banks, and pair 2 waits, eight lines with fill_last on line 7. The one-line pairs 3 to
  // 18 are dropped. Pairs 3 to 17 are the fifteen pairs of no line that one waiting line keeps, and the end of pair
  // 18 is lost. Pairs 19 to 21 come on credits into the banks that pairs 18 to 20 would have taken, so the commands
  // that name pairs 18 to 20 read pairs 19 to 21, word for word, and the command that names pair 21 finds no pair.
  // A core reset ends it, and the pairs sent after the reset are read as named.
  function automatic void lost_end(ref panel_pair pairs[$], output int ends, output int named);
    for (int i = 0; i < 22; i++)
      pairs.push_back(new_pair(style_t'(i % 4)));
    pairs[2].cut(FILL_DEPTH, 1'b1);
    for (int i = 3; i <= 18; i++)
      pairs[i].cut(1);
    ends = 16;
    named = 18;
  endfunction

  // The command that names the last pair sent waits with both banks empty until the core reset discards it. The
  // two pairs sent after the reset are read as named, word for word.
  task automatic reset_after_lost_end(string name);
    panel_pair after[$];
    int index = command_accept.size();

    queue_command(null);
    wait_quiet();
    if (command_accept.size() != index + 1 || model.commands.size() != 1 || model.full[0] || model.full[1])
      fail($sformatf("bench: %s: the command that names the last pair not waiting with both banks empty", name));
    check_quiet_registers({name, ": a command on the pair after the last one sent"});

    core_reset(24);
    wait_cmd_ready(1'b1, 2 * CTRL_LIMIT, {name, ": cmd_ready after the core reset"});
    for (int i = 0; i < 2; i++) begin
      after.push_back(new_pair(style_t'(i + 1)));
      send_pair(after[i]);
      queue_command(after[i], ORDER_2X2, 0, 0, 1'b1);
    end
    wait_completed(1, 4000);
    finish_traffic();
    expect_flags(1'b0, 1'b0, {name, ": the pairs after the core reset"});
    check_quiet_registers({name, ": after a lost end and a core reset"});
  endtask

  // an isolated command, bubbles of set lengths, and a stall on a slow fill
  task automatic test_single_beat();
    panel_pair pairs[$];
    int bubbles[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12};
    int index;
    int previous_last;
    int last_line;
    int first;

    link_latency = 2;
    power_on();
    for (int i = 0; i < 14; i++)
      pairs.push_back(new_pair(STYLE_ROW_SHUFFLED));
    foreach (pairs[i])
      send_pair(pairs[i]);

    // isolated command on an idle pipeline
    wait_lines(2 * PAIR_LINES + FILL_DEPTH);
    wait_cycles(30);
    queue_command(pairs[0], ORDER_2X2, 0, 1'b1);
    wait_completed(0);
    wait_cycles(40);

    // commands timed to leave a bubble of the given length before their first beat
    index = 1;
    queue_command(pairs[index], ORDER_2X2, 0, 1'b1);
    foreach (bubbles[i]) begin
      wait_started(index);
      previous_last = command_first[index] + command_beats[index] - 1;
      index++;
      queue_command(pairs[index], ORDER_2X2, previous_last + bubbles[i] - READ_LATENCY, 1'b1);
    end
    wait_completed(index, 2000);

    // the pair after next fills through a throttled link, so its command waits
    link_gap_percent = 60;
    queue_command(pairs[index + 1]);
    queue_command(pairs[index + 2]);
    index += 2;
    wait_started(index, 6000);
    link_gap_percent = 0;
    last_line = pair_done_cycle.exists(pairs[index].id) ? pair_done_cycle[pairs[index].id] : -1;
    first = command_first[index];
    if (first < last_line + FILL_TO_BEAT || first > last_line + FILL_TO_BEAT + FILL_TO_BEAT_SLACK)
      fail($sformatf("stalled command started %0d cycles after the last line of its pair", first - last_line));
    finish_traffic();
    check_quiet_registers("after bubbles and stalls");
  endtask

  // CORE RESETS ACROSS CORE-SIDE READS
  localparam real SWEEP_START_NS = 0.05;
  localparam real SWEEP_STEP_NS = 0.15;           // no divisor of either clock period, so the phases drift
  localparam int SWEEP_RESET_MIN = 16;
  localparam int SWEEP_TRAFFIC_GRACE = 8;         // core cycles into the reset before the next traffic is queued
  localparam logic [11:0] CORE_REGISTERS[4] = '{ADDRESS_STATUS, ADDRESS_BEATS, ADDRESS_LINES, ADDRESS_STALLS};
  localparam string CORE_NAMES[4] = '{"STATUS", "BEATS", "LINES", "STALLS"};

  // what the bench knows of the core at one moment
  typedef struct {
    real time_ns;
    int edge_number;
    int beats;
    int lines;
    int stalls;
    int starts;
  } core_view_t;

  function automatic core_view_t core_view(real time_ns);
    core_view_t view;
    view.time_ns = time_ns;
    view.edge_number = edge_at(time_ns);
    view.beats = arr_beats;
    view.lines = lines_counted_by(time_ns);
    view.stalls = stall_estimate;
    view.starts = commands_started;
    return view;
  endfunction

  // A core-side value read while one command runs from bank `bank` and the next pair fills the other
  // bank: a value that the core held between the two views
  function automatic void check_running_value(int index, logic [31:0] value, core_view_t first, core_view_t last,
                                              int bank, string where);
    logic [31:0] held;
    string reset_note;
    reset_note = value === (index == 0 ? 32'h0000_0400 : 32'h0) ? ", a value of the core reset" : "";
    case (index)
      0: begin
        held = 32'h0000_0500 | (32'h1 << bank) | (32'(bank) << 2) | (32'(bank ^ 1) << 3);
        if ((value & ~32'h0000_18F0) !== held)
          fail($sformatf("%s: STATUS 0x%08h, the core held 0x%08h with the occupancy in [7:4]%s", where, value, held,
                         reset_note));
        check_occupancy(value[7:4], first.edge_number, last.edge_number, where);
        check_flags(value, first.edge_number, last.edge_number, where);
      end
      1: if (int'(value) < first.beats || int'(value) > last.beats + READ_LATENCY)
           fail($sformatf("%s: BEATS %0d, the core held %0d..%0d%s", where, value, first.beats,
                          last.beats + READ_LATENCY, reset_note));
      2: if (int'(value) < first.lines || int'(value) > last.lines)
           fail($sformatf("%s: LINES %0d, the core held %0d..%0d%s", where, value, first.lines, last.lines, reset_note));
      default: if (int'(value) < first.stalls - last.starts - 1 || int'(value) > last.stalls + last.starts + 1)
           fail($sformatf("%s: STALLS %0d, the core held %0d..%0d%s", where, value, first.stalls - last.starts - 1,
                          last.stalls + last.starts + 1, reset_note));
    endcase
  endfunction

  // every register during the command of a sweep point
  task automatic check_running_registers(int bank, string where);
    core_view_t first;
    core_view_t last;
    logic [31:0] value;
    bit error;
    bit touched;
    int id;
    check_id();
    reg_expect(ADDRESS_CTRL, CTRL_RESET, {where, ": CTRL"});
    foreach (CORE_REGISTERS[i]) begin
      first = core_view($realtime);
      id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, CORE_REGISTERS[i], HSIZE_WORD, 32'h0);
      ahb_wait(id, value, error, touched);
      last = core_view(ahb_end_ns[id] - 2.0 * fab_period_ns);
      if (error)
        fail($sformatf("%s: read of %s answered ERROR", where, CORE_NAMES[i]));
      else
        check_running_value(i, value, first, last, bank, where);
    end
  endtask

  // two pairs, and a command on the first that waits for the pin to rise
  function automatic void sweep_traffic(int not_before, output int running, output int bank, ref panel_pair pairs[$]);
    pairs.delete();
    pairs.push_back(new_pair(STYLE_ROW_SHUFFLED));
    pairs.push_back(new_pair(STYLE_MIXED_SHUFFLED));
    running = command_accept.size();
    bank = model.read_bank;
    if (model.fill_bank != bank || model.full[0] || model.full[1] || model.waiting.size() > 0)
      fail("bench: sweep traffic queued into a buffer that is not empty");
    send_pair(pairs[0]);
    send_pair(pairs[1]);
    queue_command(pairs[0], ORDER_2X2, not_before);
  endfunction

  // core_rst_n falls at every offset from the edge that takes the address phase to past the end of the
  // data phase, for each core-side register in turn, with a command running
  task automatic reset_read_sweep();
    panel_pair pairs[$];
    core_view_t taken;
    core_view_t fall;
    logic [31:0] value;
    bit error;
    bit touched;
    bit answered;
    int okay[4] = '{0, 0, 0, 0};
    int okay_late[4] = '{0, 0, 0, 0};
    int errors[4] = '{0, 0, 0, 0};
    int wrong[4] = '{0, 0, 0, 0};
    int before_reset[4] = '{0, 0, 0, 0};
    real last_error[4] = '{-1.0, -1.0, -1.0, -1.0};
    real first_late[4] = '{-1.0, -1.0, -1.0, -1.0};
    real longest = 0.0;
    int phases[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int offsets;
    int points;
    int index;
    int running;
    int bank;
    int point_bank;
    int length;
    int id;
    int failures_before;
    int moved = 0;
    real offset;
    real start_ns;
    real step = SWEEP_STEP_NS;
    string where;

    void'($value$plusargs("sweep_step_ns=%f", step));
    offsets = int'($floor((7.0 * fab_period_ns + core_period_ns - SWEEP_START_NS) / step)) + 1;
    points = 4 * offsets;
    cycle_limit = cycle + (points + 2) * 1500;
    start_ns = $realtime;
    sweep_traffic(0, running, bank, pairs);

    for (int p = 0; p <= points; p++) begin
      wait_started(running, 3000);
      wait_cycles(plan_random.range(2, 40));
      if (p > 0)
        check_running_registers(bank, $sformatf("after sweep reset %0d", p));
      if (p == points)
        break;
      // a read right behind the last one waits for its handshake to close
      wait_cycles(plan_random.range(0, 16));

      index = p % 4;
      offset = SWEEP_START_NS + real'(p / 4) * step;
      length = plan_random.range(SWEEP_RESET_MIN, SWEEP_RESET_MIN + 8);
      where = $sformatf("%s read, core reset %0.2f ns after its address phase", CORE_NAMES[index], offset);
      point_bank = bank;
      id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, CORE_REGISTERS[index], HSIZE_WORD, 32'h0);
      forever begin
        @(posedge fab_clk);
        if (ahb_taken_ns.exists(id) && ahb_taken_ns[id] < $realtime + 0.01)
          break;
      end
      taken = core_view($realtime);
      phases[int'($floor(8.0 * (taken.time_ns - edge_ns[taken.edge_number]) / core_period_ns)) % 8]++;
      fork
        begin
          /* verilator lint_off ZERODLY */
          #(offset);
          // A pin that falls in the timestep of a core edge races the bench's count of edges after it
          if ($realtime - edge_ns[cycle] < 0.01 || edge_ns[cycle] + core_period_ns - $realtime < 0.01) begin
            moved++;
            #0.02;
          end
          /* verilator lint_on ZERODLY */
          if (command_last[running] >= 0 || pair_done_cycle.exists(pairs[1].id))
            fail($sformatf("bench: %s: the command or the second pair ended before the reset", where));
          fall = core_view($realtime);
          core_pin_fall();
          @(negedge core_clk);
          core_rise_plan = cycle + length;
          wait_cycles(SWEEP_TRAFFIC_GRACE);
          sweep_traffic(core_rise_plan, running, bank, pairs);
          wait_cycles(length - SWEEP_TRAFFIC_GRACE);
          core_pin_rise();
        end
        ahb_wait(id, value, error, touched);
      join

      offset = fall.time_ns - taken.time_ns;
      where = $sformatf("%s read, core reset %0.2f ns after its address phase", CORE_NAMES[index], offset);

      // the request crosses two core flops, so the core answers at its second edge after the address phase
      // at the earliest
      answered = fall.time_ns > edge_ns[taken.edge_number + 2];
      if (ahb_end_ns[id] <= fall.time_ns) begin
        before_reset[index]++;
        if (ahb_end_ns[id] - taken.time_ns > longest)
          longest = ahb_end_ns[id] - taken.time_ns;
      end
      if (error) begin
        errors[index]++;
        last_error[index] = offset;
        if (ahb_end_ns[id] <= fall.time_ns)
          fail($sformatf("%s: ERROR, and the read had ended before the reset", where));
      end
      else begin
        okay[index]++;
        if (ahb_end_ns[id] > fall.time_ns) begin
          okay_late[index]++;
          if (first_late[index] < 0.0)
            first_late[index] = offset;
        end
        failures_before = failures;
        if (!answered)
          fail($sformatf("%s: OKAY with 0x%08h, before the core can have answered", where, value));
        check_running_value(index, value, taken, fall, point_bank, where);
        if (failures > failures_before)
          wrong[index]++;
      end
    end

    foreach (CORE_REGISTERS[i]) begin
      note({$sformatf("%s reads across a core reset: %0d OKAY (%0d with the reset falling in the data phase, from %0.2f ns, ",
                      CORE_NAMES[i], okay[i], okay_late[i], first_late[i]),
            $sformatf("%0d with a wrong value), %0d ERROR (up to %0.2f ns), %0d ended before the reset", wrong[i], errors[i],
                      last_error[i], before_reset[i])});
      if (okay_late[i] == 0 || errors[i] == 0)
        fail($sformatf("%s reads across a core reset: %0d OKAY in the data phase and %0d ERROR, the sweep must see both",
                       CORE_NAMES[i], okay_late[i], errors[i]));
      if (before_reset[i] == 0)
        fail($sformatf("%s reads across a core reset: no read ended before its reset, the sweep stops short",
                       CORE_NAMES[i]));
    end
    note($sformatf("reset sweep: %0d points in %0.2f ns steps, %0d falls moved off a core edge, %0d cycles, longest read %0.2f ns",
                   points, step, moved, edge_at($realtime) - edge_at(start_ns), longest));
    note($sformatf("address phases per eighth of a core cycle after its edge: %p", phases));
    if (longest >= SWEEP_START_NS + real'(offsets - 1) * step)
      fail($sformatf("bench: a read took %0.2f ns, past the last offset of the sweep", longest));

    // the last point's traffic runs out
    wait_completed(running, 3000);
    queue_command(pairs[1]);
    wait_completed(running + 1, 3000);
    finish_traffic();
    check_quiet_registers("after the reset sweep");
  endtask

  // core reset alone in mid-traffic, then with both banks full
  task automatic test_core_reset();
    panel_pair pairs[$];
    panel_pair after_pairs[$];
    logic [31:0] value;
    bit error;
    bit touched;
    int id;
    int rise;
    int checks_done;
    int beats;

    link_latency = plan_random.range(2, 4);
    link_stray = 1'b1;
    note($sformatf("link latency %0d", link_latency));
    power_on();
    for (int i = 0; i < 4; i++)
      pairs.push_back(new_pair(STYLE_MIXED_SHUFFLED));
    foreach (pairs[i])
      send_pair(pairs[i]);
    for (int i = 0; i < 4; i++)
      queue_command(pairs[i]);
    wait_started(1);
    wait_cycles(plan_random.range(60, 400));
    check_busy_counters("before the first core reset");

    // reset in mid-command with lines and beats in flight, then a stray line and a
    // command on the ports in the first cycle after the pin rises
    fork
      core_reset(24);
      begin
        wait_cycles(10);
        rise = core_rise_plan;
        for (int i = 0; i < 4; i++)
          after_pairs.push_back(new_pair(STYLE_TRANSPOSED_INTERLEAVED));
        stray_cycle = rise;
        queue_command(after_pairs[0], ORDER_2X2, rise);
        foreach (after_pairs[i])
          send_pair(after_pairs[i]);
      end
    join
    if (core_rise_cycle != rise)
      fail($sformatf("bench timing: pin rose at %0d, planned %0d", core_rise_cycle, rise));
    wait_completed(0, 3000);
    if (command_accept.size() > 0 && command_accept[0] > rise + CTRL_LIMIT)
      fail($sformatf("first command after the reset accepted %0d cycles after the pin rose", command_accept[0] - rise));

    // both banks full and lines waiting, all dropped by the next reset
    wait_quiet();
    check_quiet_registers("before the second core reset");
    beats = arr_beats;
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, ADDRESS_BEATS, HSIZE_WORD, 32'h0);
    wait_fab_cycles(1);
    fork
      core_reset(100);
      begin
        ahb_wait(id, value, error, touched);
        if (!error && value !== 32'(beats))
          fail($sformatf("BEATS read across the second core reset: OKAY with %0d, the core held %0d", value, beats));
        wait_fab_cycles(6);
        reg_expect_error(1'b0, ADDRESS_STATUS, HSIZE_WORD, "STATUS during core reset");
        reg_expect_error(1'b0, ADDRESS_BEATS, HSIZE_WORD, "BEATS during core reset");
        reg_expect_error(1'b0, ADDRESS_LINES, HSIZE_WORD, "LINES during core reset");
        reg_expect_error(1'b0, ADDRESS_STALLS, HSIZE_WORD, "STALLS during core reset");
        check_id();
        reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL during core reset");
        reg_write(ADDRESS_CTRL, CTRL_RESET);
        checks_done = cycle;
        after_pairs.delete();
        for (int i = 0; i < 3; i++)
          after_pairs.push_back(new_pair(STYLE_MIXED_SHUFFLED));
        queue_command(after_pairs[0], ORDER_2X2, core_rise_plan);
        queue_command(after_pairs[1], ORDER_2X2, core_rise_plan);
        foreach (after_pairs[i])
          send_pair(after_pairs[i]);
      end
    join
    if (checks_done > core_rise_cycle - 2)
      fail("bench timing: register checks ran past the core reset");
    wait_completed(1, 3000);
    finish_traffic();
    check_quiet_registers("after the second core reset");

    // an empty buffer: a line in the cycle of the first opening credit, which the L2 cannot yet use
    fork
      core_reset(24);
      begin
        wait_cycles(10);
        after_pairs.delete();
        for (int i = 0; i < 3; i++)
          after_pairs.push_back(new_pair(STYLE_ROW_SHUFFLED));
        rogue_on_credit = 1'b1;
        queue_command(after_pairs[0], ORDER_2X2, core_rise_plan);
        queue_command(after_pairs[1], ORDER_2X2, core_rise_plan);
        send_pair(after_pairs[0]);
        send_pair(after_pairs[1]);
      end
    join
    wait_cycles(40);
    if (rogue_on_credit || rogue_sent_cycle != first_credit_cycle)
      fail("bench: no line in the cycle of the first opening credit");
    expect_flags(1'b1, 1'b0, "a line in the cycle of the first opening credit");
    wait_completed(0, 3000);
    resume_fill_rule();
    wait_completed(1, 3000);
    finish_traffic();
    check_quiet_registers("after an overrun into an empty buffer");

    // the core reset clears the flag
    core_reset(24);
    wait_cmd_ready(1'b1, 2 * CTRL_LIMIT, "cmd_ready after the core reset");
    expect_flags(1'b0, 1'b0, "after a core reset");
    queue_command(after_pairs[2]);
    send_pair(after_pairs[2]);
    wait_completed(0, 3000);
    finish_traffic();
    check_quiet_registers("after the flag was cleared by a core reset");

    reset_read_sweep();
  endtask

  // fabric reset alone during core traffic and in a core-side read
  task automatic test_fab_reset();
    panel_pair pairs[$];
    logic [31:0] value;
    bit error;
    bit touched;
    int id;
    int first_write;
    int read;
    int rise;
    int accepted;
    int reset_error;
    int late_error;
    int rise_edge;
    int start;

    link_latency = 3;
    power_on();
    for (int i = 0; i < 7; i++)
      pairs.push_back(new_pair(STYLE_ROW_SHUFFLED));
    foreach (pairs[i])
      send_pair(pairs[i]);

    // one command in the design at a time, so cmd_ready follows CTRL.ENABLE alone
    fork
      for (int i = 0; i < 6; i++) begin
        queue_command(pairs[i]);
        wait_completed(i, 8000);
      end
    join_none
    wait_started(1);
    check_busy_counters("before the fabric reset");

    // the core keeps ENABLE=0 through the fabric reset, then takes the reset value
    reg_write(ADDRESS_CTRL, 32'h0);
    wait_cmd_ready(1'b0, CTRL_LIMIT, "CTRL.ENABLE=0");
    cmd_ready_forbidden = 1'b1;
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, ADDRESS_STATUS, HSIZE_WORD, 32'h0);
    wait_fab_cycles(2);
    fab_reset_fall();
    wait_fab_cycles(20);
    ahb_wait(id, value, error, touched);

    // writes in the first two cycles after the pin rises meet the unreleased synchronizer,
    // and the read behind them is the first transfer the slave takes
    rise = fab_cycle + 1;
    first_write = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, ADDRESS_CTRL, HSIZE_WORD, 32'h0, 0, rise);
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, ADDRESS_CTRL, HSIZE_WORD, 32'h0, 0, rise);
    read = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, ADDRESS_CTRL, HSIZE_WORD, 32'h0, 0, rise);
    @(negedge fab_clk);
    fab_pin_rise();
    cmd_ready_forbidden = 1'b0;
    ahb_wait(first_write, value, error, touched);
    if (error)
      fail("write in the first cycle after the fabric reset answered ERROR");
    ahb_wait(id, value, error, touched);
    if (error)
      fail("write in the second cycle after the fabric reset answered ERROR");
    ahb_wait(read, value, error, touched);
    if (error || value !== CTRL_RESET)
      fail($sformatf("CTRL read in the third cycle after the fabric reset: 0x%08h%s", value, error ? " with ERROR" : ""));
    wait_cmd_ready(1'b1, 3 * CTRL_LIMIT, "CTRL reset value after the fabric reset");
    reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after writes during the synchronizer release");

    // core-side read and CTRL changes right after the reset
    check_id();
    check_busy_counters("after the fabric reset");
    reg_write(ADDRESS_CTRL, 32'h0);
    wait_cmd_ready(1'b0, CTRL_LIMIT, "CTRL.ENABLE=0 after the fabric reset");
    reg_write(ADDRESS_CTRL, CTRL_RESET);
    wait_cmd_ready(1'b1, CTRL_LIMIT, "CTRL.ENABLE=1 after the fabric reset");

    // a second fabric reset right behind a CTRL write
    reg_write(ADDRESS_CTRL, 32'h2);
    fab_reset_fall();
    wait_fab_cycles(12);
    @(negedge fab_clk);
    fab_pin_rise();
    wait_fab_cycles(8);
    reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after the second fabric reset");
    wait_cmd_ready(1'b1, 3 * CTRL_LIMIT, "cmd_ready after the second fabric reset");

    // a long fabric reset over a command boundary: the core keeps taking commands
    accepted = commands_total;
    fab_reset_fall();
    wait_fab_cycles(700);
    if (commands_total == accepted)
      fail("no command accepted during a long fabric reset with ENABLE=1");
    @(negedge fab_clk);
    fab_pin_rise();
    wait_fab_cycles(8);
    reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after the long fabric reset");

    wait_completed(5, 8000);
    finish_traffic();
    check_quiet_registers("after fabric resets");

    // ERROR FLAGS OVER A FABRIC RESET
    // Each error is a one-line pair, a line with fill_last sent while the L2 holds credits, so it
    // sets PAIR_LENGTH alone. The pairs fill both banks and wait in the buffer until read.
    for (int i = 0; i < 5; i++)
      pairs.push_back(new_pair(STYLE_ROW_SHUFFLED));
    link_budget = 0;
    for (int i = 7; i < 11; i++)
      send_pair(pairs[i]);
    rogue_line(1'b1);
    expect_flags(1'b0, 1'b1, "a one-line pair before a fabric reset");
    fab_reset_fall();
    wait_fab_cycles(20);
    @(negedge fab_clk);
    fab_pin_rise();
    wait_fab_cycles(3);
    expect_flags(1'b0, 1'b1, "first STATUS read after a fabric reset");
    wait_cycles(3 * CTRL_LIMIT);
    expect_flags(1'b0, 1'b1, "after the CTRL reset value has reached the core");
    error_clear("after a fabric reset");

    // The core keeps ERROR_CLEAR = 1 through the reset and until the CTRL reset value arrives,
    // which also sets ENABLE, so the rise of cmd_ready ends the clear.
    clear_begin(1'b0);
    fab_reset_fall();
    wait_fab_cycles(6);
    rogue_line(1'b1);
    reset_error = length_edges[length_edges.size() - 1];
    wait_fab_cycles(10);
    @(negedge fab_clk);
    fab_pin_rise();
    rise_edge = cycle;
    clear_sequence = 1'b0;
    clear_expect = 2;
    rogue_line(1'b1);
    late_error = length_edges[length_edges.size() - 1];
    start = cycle;
    while (clear_expect != 0 && cycle < start + 3 * CTRL_LIMIT)
      @(negedge core_clk);
    if (clear_expect != 0)
      fail("cmd_ready did not rise after the CTRL reset value with ENABLE");
    note($sformatf("errors at edges %0d and %0d, ERROR_CLEAR held in the core from edge %0d to %0d", reset_error,
                   late_error, clear_on[clear_on.size() - 1], clear_off[clear_off.size() - 1]));
    if (reset_error <= clear_on[clear_on.size() - 1] || late_error > clear_off[clear_off.size() - 1]
        || late_error <= rise_edge)
      fail("bench: the errors did not fall in the fabric reset and before the CTRL reset value arrived");
    reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after a fabric reset with ERROR_CLEAR");
    expect_flags(1'b0, 1'b0, "errors while the core kept ERROR_CLEAR over a fabric reset");
    rogue_line(1'b1);
    expect_flags(1'b0, 1'b1, "an error after the CTRL reset value arrived");

    // the spoiled pairs are read, then a good one
    link_budget = -1;
    send_pair(pairs[11]);
    for (int i = 6; i < 12; i++)
      queue_command(pairs[i]);
    wait_completed(10, 8000);
    resume_fill_rule();
    wait_completed(11, 3000);
    finish_traffic();
    check_quiet_registers("after errors over fabric resets");
  endtask

  // register map, responses and bus handshakes
  task automatic test_ahb();
    panel_pair pairs[$];
    panel_pair stream[$];
    logic [31:0] value;
    logic [31:0] beats;
    bit error;
    bit touched;
    int id;
    int low;
    int high;

    link_latency = 2;
    power_on();
    check_id();
    reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL reset value");
    status_expect(11'h0, "STATUS after reset");
    reg_expect(ADDRESS_BEATS, 32'h0, "BEATS after reset");
    reg_expect(ADDRESS_LINES, 32'h0, "LINES after reset");
    reg_expect(ADDRESS_STALLS, 32'h0, "STALLS after reset");

    // CTRL fields, reserved bits read as zero
    reg_write(ADDRESS_CTRL, 32'h3);
    reg_expect(ADDRESS_CTRL, 32'h3, "CTRL after writing 3");
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFF8);
    reg_expect(ADDRESS_CTRL, 32'h0, "CTRL after writing reserved bits only");
    wait_cmd_ready(1'b0, CTRL_LIMIT, "CTRL.ENABLE=0");
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFF9);
    reg_expect(ADDRESS_CTRL, 32'h1, "CTRL after writing ENABLE with reserved bits");
    wait_cmd_ready(1'b1, CTRL_LIMIT, "CTRL.ENABLE=1");

    // ERROR_CLEAR reads back, and clears flags that are 0 without effect
    error_clear("ERROR_CLEAR with no error");

    // back-to-back CTRL writes while earlier values are still crossing
    ctrl_burst('{32'h0, 32'h1, 32'h0, 32'h1, 32'h0});
    ctrl_burst('{32'h1, 32'h0, 32'h3, 32'h0, 32'h1});

    // error responses
    reg_expect_error(1'b0, ADDRESS_ID, HSIZE_BYTE, "byte read of ID");
    reg_expect_error(1'b0, ADDRESS_CTRL, HSIZE_HALF, "halfword read of CTRL");
    reg_expect_error(1'b1, ADDRESS_CTRL, HSIZE_HALF, "halfword write of CTRL");
    reg_expect_error(1'b1, ADDRESS_CTRL, HSIZE_DOUBLE, "doubleword write of CTRL");
    reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after refused writes");
    reg_expect_error(1'b0, 12'h018, HSIZE_WORD, "read of 0x018");
    reg_expect_error(1'b0, 12'h800, HSIZE_WORD, "read of 0x800");
    reg_expect_error(1'b0, 12'hFFC, HSIZE_WORD, "read of 0xFFC");
    reg_expect_error(1'b0, 12'h006, HSIZE_WORD, "unaligned read of 0x006");
    reg_expect_error(1'b1, 12'h018, HSIZE_WORD, "write of 0x018");
    reg_expect_error(1'b1, ADDRESS_ID, HSIZE_WORD, "write of ID");
    reg_expect_error(1'b1, ADDRESS_STATUS, HSIZE_WORD, "write of STATUS");
    reg_expect_error(1'b1, ADDRESS_BEATS, HSIZE_WORD, "write of BEATS");
    reg_expect_error(1'b1, ADDRESS_LINES, HSIZE_WORD, "write of LINES");
    reg_expect_error(1'b1, ADDRESS_STALLS, HSIZE_WORD, "write of STALLS");
    check_id();
    reg_expect(ADDRESS_BEATS, 32'h0, "BEATS after refused writes");

    // address decode: the six registers answer OKAY, and every other address in the first 64 bytes, and every
    // address one bit away from a register, answers ERROR
    for (int address = 0; address < 64; address++)
      decode_expect(12'(address));
    foreach (REGISTER_ADDRESSES[i])
      for (int bit_index = 0; bit_index < 12; bit_index++)
        decode_expect(REGISTER_ADDRESSES[i] ^ (12'h1 << bit_index));
    for (int bit_index = 0; bit_index < 12; bit_index++)
      reg_expect_error(1'b1, ADDRESS_CTRL ^ (12'h1 << bit_index), HSIZE_WORD,
                       $sformatf("write of 0x%03h", ADDRESS_CTRL ^ (12'h1 << bit_index)));
    reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after writes next to its address");
    reg_expect(ADDRESS_BEATS, 32'h0, "BEATS after the decode sweep");

    // IDLE and BUSY transfers and transfers to another slave change nothing
    id = ahb_issue(1'b1, HTRANS_IDLE, 1'b1, ADDRESS_CTRL, HSIZE_WORD, 32'h0);
    ahb_wait(id, value, error, touched);
    id = ahb_issue(1'b1, HTRANS_BUSY, 1'b1, ADDRESS_CTRL, HSIZE_WORD, 32'h0);
    ahb_wait(id, value, error, touched);
    id = ahb_issue(1'b0, HTRANS_NONSEQ, 1'b1, ADDRESS_CTRL, HSIZE_WORD, 32'h0, 3);
    ahb_wait(id, value, error, touched);
    reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after IDLE, BUSY and unselected writes");

    // pipelined: an address phase held by another slave's wait states, then back to back
    void'(ahb_issue(1'b0, HTRANS_NONSEQ, 1'b0, 12'h040, HSIZE_WORD, 32'h0, 5));
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, ADDRESS_CTRL, HSIZE_WORD, 32'h3);
    void'(ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, ADDRESS_CTRL, HSIZE_WORD, 32'h0));
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, ADDRESS_ID, HSIZE_WORD, 32'h0);
    ahb_wait(id, value, error, touched);
    if (ahb_rdata[id - 1] !== 32'h3)
      fail($sformatf("CTRL read right behind a write returned 0x%08h", ahb_rdata[id - 1]));
    if (value[31:16] !== ID_VERSION_RELEASE)
      fail("ID read in a back-to-back sequence");
    reg_write(ADDRESS_CTRL, CTRL_RESET);

    // a pair, its STATUS, and counters
    for (int i = 0; i < 4; i++)
      pairs.push_back(new_pair(STYLE_ROW_INTERLEAVED));
    send_pair(pairs[0]);
    wait_lines(PAIR_LINES);
    wait_quiet();
    check_quiet_registers("one pair loaded");
    send_pair(pairs[1]);
    send_pair(pairs[2]);
    link_budget = PAIR_LINES + 5;
    wait_lines(2 * PAIR_LINES + 5);
    wait_quiet();
    check_quiet_registers("two pairs loaded and five lines waiting");
    link_budget = -1;
    queue_command(pairs[0]);
    wait_started(0);
    status_read(value, low, high, "STATUS during a command");
    if (value[10] !== 1'b1)
      fail($sformatf("STATUS 0x%03h: read pipeline busy bit low during a command", value));
    check_flags(value, low, high, "STATUS during a command");
    check_busy_counters("during a command");
    queue_command(pairs[1]);
    queue_command(pairs[2]);
    send_pair(pairs[3]);
    wait_completed(2);
    finish_traffic();
    check_quiet_registers("after three commands");

    // Pair 3 waits in pong. The next pair fills ping, which leaves the fill pointer on pong, the bank
    // still to be read, and the buffer then fills with lines of the pair after, A row 0 first.
    cycle_limit = cycle + (CARRY_PAIRS + 12) * PAIR_LINES;
    stream.push_back(new_pair(STYLE_TRANSPOSED_INTERLEAVED));
    stream.push_back(new_pair(STYLE_ROW_INTERLEAVED));
    stream.push_back(new_pair(STYLE_ROW_SHUFFLED));
    stream.push_back(new_pair(STYLE_MIXED_SHUFFLED));
    for (int i = 0; i < CARRY_PAIRS; i++)
      send_pair(stream[i % 4]);
    link_budget = PAIR_LINES + FILL_DEPTH;
    wait_lines(lines_sent_total + PAIR_LINES + FILL_DEPTH);
    wait_quiet();
    if (model.fill_bank != 1 || model.read_bank != 1 || !model.full[0] || !model.full[1])
      fail("bench: both banks full with the fill pointer on pong was not reached");
    check_quiet_registers("both banks full, the fill pointer on pong and the buffer full");

    // LINES and BEATS past the carry out of their low halves (2^16), at full rate, read on the way
    link_budget = -1;
    queue_command(pairs[3]);
    for (int i = 0; i < CARRY_PAIRS - 1; i++)
      queue_command(stream[i % 4]);
    while (commands_completed < CARRY_PAIRS + 3) begin
      wait_cycles(1500);
      check_busy_counters("streaming past the counters' carry");
    end
    finish_traffic();
    if (lines_accepted <= (1 << 16) || arr_beats <= (1 << 16))
      fail($sformatf("only %0d lines and %0d beats streamed", lines_accepted, arr_beats));
    check_quiet_registers("after the counters' carry");

    // during a core reset: core-side registers answer ERROR, ID and CTRL answer OKAY
    fork
      core_reset(60);
      begin
        wait_fab_cycles(6);
        reg_expect_error(1'b0, ADDRESS_STATUS, HSIZE_WORD, "STATUS during core reset");
        reg_expect_error(1'b0, ADDRESS_BEATS, HSIZE_WORD, "BEATS during core reset");
        reg_expect_error(1'b0, ADDRESS_LINES, HSIZE_WORD, "LINES during core reset");
        reg_expect_error(1'b0, ADDRESS_STALLS, HSIZE_WORD, "STALLS during core reset");
        reg_expect_error(1'b1, ADDRESS_BEATS, HSIZE_WORD, "write of BEATS during core reset");
        check_id();
        reg_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL during core reset");
      end
    join
    wait_cmd_ready(1'b1, 2 * CTRL_LIMIT, "cmd_ready after core reset");
    wait_cycles(10);
    reg_expect(ADDRESS_BEATS, 32'h0, "BEATS after core reset");
    reg_expect(ADDRESS_LINES, 32'h0, "LINES after core reset");
    status_expect(11'h0, "STATUS after core reset");
  endtask

  // 3x3 order, or its absence
  task automatic test_order3x3();
    panel_pair pairs[$];
    bit orders[$];

    link_latency = 2;
    power_on();
    check_id();
    if (REUSE_DEPTH == 6) begin
      note("REUSE_DEPTH is 6: checking the 3x3 order");
      orders = '{1, 1, 0, 1, 0, 0, 1};
    end
    else begin
      note($sformatf("REUSE_DEPTH is %0d: the 3x3 order is unavailable, cmd_order=1 must be served as 2x2", REUSE_DEPTH));
      orders = '{1, 1, 0, 1, 1};
    end
    for (int i = 0; i <= orders.size(); i++)
      pairs.push_back(new_pair(STYLE_MIXED_SHUFFLED));
    foreach (pairs[i])
      send_pair(pairs[i]);
    foreach (orders[i])
      queue_command(pairs[i], orders[i]);
    wait_completed(orders.size() - 1, 9000);
    foreach (orders[i])
      if (command_beats[i] != ((orders[i] && REUSE_DEPTH == 6) ? 9 * K_3X3 : 4 * K_2X2))
        fail($sformatf("command %0d expected with %0d beats", i, command_beats[i]));
    finish_traffic();
    check_quiet_registers("after mixed orders");

    // the queue takes a command at the edge at which the running one leaves it, both ways round
    for (int i = 0; i < 3; i++) begin
      pairs.push_back(new_pair(STYLE_MIXED_SHUFFLED));
      send_pair(pairs[pairs.size() - 1]);
    end
    queue_command(pairs[orders.size()], ORDER_2X2);
    command_at_last_issue(pairs[orders.size() + 1], ORDER_3X3);
    command_at_last_issue(pairs[orders.size() + 2], ORDER_2X2);
    finish_traffic();
    check_quiet_registers("after commands taken at the last issue");
  endtask

  // A command leaves the queue at the edge that issues its last beat, READ_LATENCY - 1 edges before that
  // beat is on arr_valid. The next command is offered for exactly that edge while the queue holds only
  // the running command, so one edge both drops a command and takes the next.
  task automatic command_at_last_issue(panel_pair pair, bit order);
    int index = command_accept.size() + command_queue.size() - 1;
    int last_issue;
    if (command_queue.size() > 1 || commands_completed != index)
      fail("bench: a command at the last issue needs the command before it to run alone");
    wait_started(index, 3000);
    last_issue = command_first[index] - (READ_LATENCY - 1) + command_beats[index] - 1;
    queue_command(pair, order, last_issue - 1);
    wait_completed(index, 3000);
    if (command_accept.size() <= index + 1 || command_accept[index + 1] != last_issue)
      fail($sformatf("bench: command %0d not accepted at edge %0d, which issues the last beat of command %0d",
                     index + 1, last_issue, index));
  endtask

  // both banks and the fill buffer full, with the L2 out of credits
  task automatic expect_full_buffer(string where);
    if (link_credits != 0 || model.waiting.size() != FILL_DEPTH || !model.full[0] || !model.full[1])
      fail($sformatf("bench: %s: both banks and the buffer not full with the L2 out of credits", where));
    check_quiet_registers(where);
  endtask

  // quiet windows for power: both banks full, first with an empty buffer, then a full one
  task automatic test_idle();
    panel_pair pairs[$];
    int start;

    link_latency = 3;
    power_on();
    for (int i = 0; i < 4; i++)
      pairs.push_back(new_pair(STYLE_ROW_INTERLEAVED));
    foreach (pairs[i])
      send_pair(pairs[i]);
    link_budget = 2 * PAIR_LINES;
    wait_lines(2 * PAIR_LINES);
    wait_quiet();
    check_quiet_registers("both banks full");

    start = cycle;
    $display("FIGURE quiet_start_ns %0d", int'($realtime));
    wait_cycles(1000);
    $display("FIGURE quiet_end_ns %0d", int'($realtime));
    if (credits_seen_total != lines_sent_total + FILL_DEPTH)
      fail($sformatf("%0d credits for %0d lines with the buffer empty", credits_seen_total, lines_sent_total));

    link_budget = FILL_DEPTH;
    wait_lines(2 * PAIR_LINES + FILL_DEPTH);
    wait_quiet();
    check_quiet_registers("both banks and the fill buffer full");
    start = credits_seen_total;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_cycles(1000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if (credits_seen_total != start)
      fail("credit returned while both banks are full");

    // The L2 has used every credit. A command frees a bank, and the pop returns the only credit.
    // A line one cycle after that credit is legal.
    if (link_credits != 0 || model.waiting.size() != FILL_DEPTH)
      fail("bench: the L2 holds credits with both banks and the buffer full");
    link_latency = 1;
    link_budget = PAIR_LINES;
    link_log_on = 1'b1;
    queue_command(pairs[0]);
    wait_lines(lines_sent_total + 2);
    link_log_on = 1'b0;
    if (credit_log.size() == 0 || line_log.size() == 0 || line_log[0] != credit_log[0] + 1)
      fail("bench: the first line after the pop did not follow the only credit by one cycle");
    expect_flags(1'b0, 1'b0, "a line one cycle after the only credit");

    // the same state again, and a line in the credit's own cycle with seven lines waiting
    wait_lines(2 * PAIR_LINES + FILL_DEPTH + PAIR_LINES);
    wait_quiet();
    if (link_credits != 0 || model.waiting.size() != FILL_DEPTH || !model.full[0] || !model.full[1])
      fail("bench: both banks and the buffer not full again");
    credit_log.delete();
    link_log_on = 1'b1;
    rogue_on_credit = 1'b1;
    queue_command(pairs[1]);
    start = cycle;
    while (rogue_on_credit && cycle < start + 2000)
      @(negedge core_clk);
    link_log_on = 1'b0;
    if (rogue_on_credit || credit_log.size() == 0 || rogue_sent_cycle != credit_log[0])
      fail("bench: no line in the cycle of the first credit after the pop");
    expect_flags(1'b1, 1'b0, "a line in the cycle in which the only credit returns");

    link_budget = -1;
    pairs.push_back(new_pair(STYLE_ROW_INTERLEAVED));
    send_pair(pairs[4]);
    for (int i = 2; i < 5; i++)
      queue_command(pairs[i]);
    wait_completed(3, 4000);
    resume_fill_rule();
    wait_completed(4, 3000);
    finish_traffic();
    check_quiet_registers("after the idle windows and an overrun");
    test_drops(pairs);
  endtask

  // OVERRUNS INTO A FULL FILL BUFFER (release 1.4)
  // Pairs 5 and 6 fill both banks and lines 0 to 7 of pair 7 wait, the L2 out of credits. Lines 8 to 13
  // of pair 7 come without credits and are dropped, first one, then five in a row. Pair 7 is read word
  // for word, its rows 4 to 6 holding the rows of pair 5 that the bank held before. The count of the
  // link checks must then be exact both ways: a line one cycle after the only credit is legal, and a
  // line at the edge of the first pop from the full buffer, which that line enters, is an overrun.
  // The pairs after them stream at full rate with no reset and are checked word for word.
  task automatic test_drops(ref panel_pair pairs[$]);
    int sent;
    int drops;
    int beats;
    int feed;

    cycle_limit = cycle + 16000;
    for (int i = 5; i < 15; i++)
      pairs.push_back(new_pair(i == 7 ? STYLE_ROW_INTERLEAVED : STYLE_MIXED_SHUFFLED));
    for (int i = 5; i < 15; i++)
      send_pair(pairs[i]);
    link_latency = 1;
    sent = lines_sent_total;
    link_budget = 2 * PAIR_LINES + FILL_DEPTH;
    wait_lines(sent + 2 * PAIR_LINES + FILL_DEPTH);
    wait_quiet();
    expect_full_buffer("both banks and the buffer full before the drops");

    // one line into the full buffer, which is dropped
    drops = fill_drops;
    rogue_line();
    expect_flags(1'b1, 1'b0, "a line into a full buffer");
    if (fill_drops != drops + 1 || !rogue_push_dropped)
      fail("bench: the line into the full buffer was not dropped");
    expect_full_buffer("after a line dropped from a full buffer");
    error_clear("after a dropped line");

    // five in a row
    rogue_count = 5;
    wait_cycles(12);
    expect_flags(1'b1, 1'b0, "five lines in a row into a full buffer");
    if (fill_drops != drops + 6)
      fail($sformatf("bench: %0d of six lines into the full buffer dropped", fill_drops - drops));
    expect_full_buffer("after six dropped lines");
    error_clear("after six dropped lines");

    // The command for pair 5 frees its bank, and the first pop returns the only credit. The L2 sends one cycle
    // after it, which is legal only if the six dropped lines were counted back. Pair 7 completes and
    // eight lines of pair 8 wait.
    credit_log.delete();
    line_log.delete();
    sent = lines_sent_total;
    link_budget = PAIR_LINES - 14 + FILL_DEPTH;
    link_log_on = 1'b1;
    queue_command(pairs[5]);
    wait_lines(sent + 2);
    link_log_on = 1'b0;
    if (credit_log.size() == 0 || line_log.size() == 0 || line_log[0] != credit_log[0] + 1)
      fail("bench: the first line after the drops did not follow the only credit by one cycle");
    expect_flags(1'b0, 1'b0, "a line one cycle after the only credit, after six dropped lines");
    wait_lines(sent + PAIR_LINES - 14 + FILL_DEPTH);
    wait_quiet();
    expect_full_buffer("pair 7 complete without its dropped lines, eight lines of pair 8 waiting");

    // The command for pair 6 frees its bank. Its first pop is issued two edges after the last SRAM read is issued
    // (edge I+510), which is edge 503 after its first beat reached the array port. A line without a
    // credit is driven to enter the full buffer at exactly that edge.
    link_latency = 4;
    link_budget = -1;
    queue_command(pairs[6]);
    wait_started(6);
    rogue_cycle = command_first[6] + 503 - 3;
    while (cycle <= rogue_cycle + 3)
      @(negedge core_clk);
    if (rogue_sent_cycle != rogue_cycle || rogue_push_cycle != rogue_cycle + 3 || rogue_push_before != FILL_DEPTH
        || !rogue_push_popped || rogue_push_dropped)
      fail($sformatf("bench: the line did not enter a full buffer at the edge of a pop (edge %0d, %0d lines, pop %b, dropped %b)",
                     rogue_push_cycle, rogue_push_before, rogue_push_popped, rogue_push_dropped));
    expect_flags(1'b1, 1'b0, "a line into the full buffer at the edge of its first pop");
    error_clear("after a line taken into a full buffer at the edge of a pop");

    // pair 7 with older rows, pair 8 undefined, then six well-formed pairs at full rate, with no reset
    for (int i = 7; i < 15; i++)
      queue_command(pairs[i]);
    wait_completed(8, 4000);
    resume_fill_rule();
    wait_completed(14, 6000);
    beats = 0;
    for (int i = 10; i <= 14; i++)
      beats += command_beats[i];
    feed = (100 * beats) / (command_last[14] - command_first[10] + 1);
    note($sformatf("feed %0d%% over commands 10 to 14 after the drops: %0d beats in %0d cycles", feed, beats,
                   command_last[14] - command_first[10] + 1));
    if (feed < 100)
      fail($sformatf("feed %0d%% after the drops: %0d beats in %0d cycles", feed, beats,
                     command_last[14] - command_first[10] + 1));
    finish_traffic();
    check_quiet_registers("after the drops and six pairs at full rate");
  endtask

  // CTRL as the core uses it across core-only resets
  task automatic test_ctrl_reset();
    panel_pair pairs[$];
    int sent;
    int drops;
    int delay;
    int target;
    int offset;
    bit hit[2];
    int id;
    logic [31:0] value;
    bit error;
    bit touched;
    int low;
    int high;
    int ended;
    int set;
    int within_window;
    int after_window;

    link_latency = 2;
    link_stray = 1'b1;
    power_on();
    for (int i = 0; i < 8; i++)
      pairs.push_back(new_pair(STYLE_MIXED_SHUFFLED));
    send_pair(pairs[0]);
    wait_lines(PAIR_LINES);

    // ENABLE=0 and CLOCK_FORCE=1 written before the reset stay in force after it
    reg_write(ADDRESS_CTRL, 32'h2);
    wait_cmd_ready(1'b0, CTRL_LIMIT, "CTRL 0x2");
    cmd_ready_forbidden = 1'b1;
    core_reset(20);
    clear_traffic();
    queue_command(pairs[1]);
    send_pair(pairs[1]);
    send_pair(pairs[2]);
    wait_cycles(300);
    reg_expect(ADDRESS_CTRL, 32'h2, "CTRL after a core reset");
    wait_cycles(100);
    cmd_ready_forbidden = 1'b0;
    if (command_accept.size() != 0)
      fail("command accepted with ENABLE=0 kept over a core reset");

    // a CTRL write during the reset reaches the core when it leaves reset
    fork
      core_reset(40);
      begin
        wait_fab_cycles(4);
        reg_write(ADDRESS_CTRL, 32'h3);
      end
    join
    clear_traffic();
    queue_command(pairs[3], ORDER_2X2, cycle);
    queue_command(pairs[4], ORDER_2X2, cycle);
    send_pair(pairs[3]);
    send_pair(pairs[4]);
    send_pair(pairs[5]);
    wait_cmd_ready(1'b1, 2 * CTRL_LIMIT, "CTRL 0x3 written during core reset");
    reg_expect(ADDRESS_CTRL, 32'h3, "CTRL written during core reset");
    wait_completed(1, 3000);

    // default CTRL again, and a last reset with traffic behind it
    reg_write(ADDRESS_CTRL, CTRL_RESET);
    wait_quiet();
    core_reset(20);
    clear_traffic();
    queue_command(pairs[6], ORDER_2X2, cycle);
    send_pair(pairs[6]);
    send_pair(pairs[7]);
    wait_completed(0, 3000);
    finish_traffic();
    check_quiet_registers("after CTRL resets");

    // both banks and the buffer full, so no credit comes back, then lines without credits
    for (int i = 0; i < 4; i++)
      pairs.push_back(new_pair(STYLE_ROW_SHUFFLED));
    link_budget = (2 - model.full[0] - model.full[1]) * PAIR_LINES + FILL_DEPTH;
    sent = lines_sent_total;
    send_pair(pairs[8]);
    send_pair(pairs[9]);
    send_pair(pairs[10]);
    wait_lines(sent + link_budget);
    wait_quiet();
    if (model.waiting.size() != FILL_DEPTH || !model.full[0] || !model.full[1])
      fail("bench: both banks and the buffer not full");
    check_quiet_registers("both banks and the buffer full");
    drops = fill_drops;
    rogue_line();
    expect_flags(1'b1, 1'b0, "a line without a credit into a full buffer");
    if (fill_drops != drops + 1)
      fail("bench: the line into the full buffer was not dropped");
    check_quiet_registers("after a line dropped from a full buffer");
    error_clear("after an overrun into a full buffer", 1'b1);
    rogue_line(1'b1);
    expect_flags(1'b1, 1'b1, "an overrun and an early fill_last on one line");

    // 20 more in a row, each dropped and counted back two edges later (release 1.4), so the count
    // no longer reaches its floor and the buffer stays at 8
    rogue_count = 20;
    wait_cycles(24);
    expect_flags(1'b1, 1'b1, "20 lines without credits");
    if (fill_drops != drops + 22)
      fail($sformatf("bench: %0d of 22 lines into the full buffer dropped", fill_drops - drops));
    check_quiet_registers("after 22 lines dropped from a full buffer");
    clear_begin(1'b1);
    expect_flags(1'b0, 1'b0, "ERROR_CLEAR held");
    rogue_line();
    if (overrun_edges[overrun_edges.size() - 1] <= clear_on[clear_on.size() - 1])
      fail("bench: the overrun did not fall in the clear");
    clear_end();
    expect_flags(1'b0, 1'b0, "an overrun while ERROR_CLEAR is held");
    rogue_line();
    expect_flags(1'b1, 1'b0, "an overrun after the clear");

    // An error set at the last edge of a clear is lost, and one at the first edge after it is
    // recorded. The clear ends a few cycles after the write, so the line is placed from the delay
    // of the clear before and the try is repeated until both edges have been hit.
    delay = clear_off[clear_off.size() - 1] - clear_issue_cycle;
    hit = '{1'b0, 1'b0};
    for (int attempt = 0; attempt < 12 && !(hit[0] && hit[1]); attempt++) begin
      clear_begin(1'b1);
      @(negedge core_clk);
      target = cycle + delay + (hit[0] ? 1 : 0);
      rogue_cycle = target - 2;
      clear_end();
      while (cycle <= target + 1)
        @(negedge core_clk);
      if (rogue_sent_cycle != target - 2)
        fail("bench: the rogue line was not sent");
      offset = target - clear_off[clear_off.size() - 1];
      delay = clear_off[clear_off.size() - 1] - clear_issue_cycle;
      note($sformatf("overrun set at edge %0d, the last edge of the clear is %0d", target, clear_off[clear_off.size() - 1]));
      if (offset == 0 || offset == 1) begin
        hit[offset] = 1'b1;
        expect_flags(offset[0], 1'b0, offset == 0 ? "an overrun at the last edge of a clear"
                                                  : "an overrun at the first edge after a clear");
      end
    end
    if (!(hit[0] && hit[1]))
      fail("bench: the last edge of a clear and the edge after it were not both hit in 12 tries");

    // An overrun during a STATUS read, moved by one cycle per try across the whole transfer. The
    // core takes the value at an edge between the one that took the address and two fabric edges
    // before the end, so a flag set inside that window may read either way, and one set after it
    // must read 0 though the read is still waiting. The next read must return it.
    within_window = 0;
    after_window = 0;
    for (int step = 0; step < 14; step++) begin
      if (flag_after(cycle, 1'b0) || flag_after(cycle, 1'b1)) begin
        clear_begin(1'b0);
        clear_end();
      end
      id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, ADDRESS_STATUS, HSIZE_WORD, 32'h0);
      while (!ahb_taken_ns.exists(id))
        @(negedge core_clk);
      rogue_cycle = cycle + 1 + step;
      ahb_wait(id, value, error, touched);
      while (cycle <= rogue_cycle + 2)
        @(negedge core_clk);
      if (error)
        fail("read of STATUS during an overrun answered ERROR");
      set = rogue_cycle + 2;
      if (rogue_sent_cycle != rogue_cycle || overrun_edges[overrun_edges.size() - 1] != set)
        fail("bench: the overrun during the STATUS read was not sent");
      low = edge_at(ahb_taken_ns[id]);
      high = edge_at(ahb_end_ns[id] - 2.0 * fab_period_ns);
      ended = edge_at(ahb_end_ns[id]);
      note($sformatf("overrun set at edge %0d, read took the address at edge %0d, value due by edge %0d, ended at edge %0d, read %b",
                     set, low, high, ended, value[STATUS_CREDIT_OVERRUN]));
      if (set > low && set <= high)
        within_window++;
      else if (set > high && set <= ended)
        after_window++;
      check_flags(value, low, high, "STATUS read with an overrun in flight");
      expect_flags(1'b1, 1'b0, "the read after an overrun during a STATUS read");
    end
    if (within_window == 0 || after_window == 0)
      fail($sformatf("bench: %0d overruns inside the window of a STATUS read and %0d after it, at least one of each needed",
                     within_window, after_window));

    // both flags, then a core reset
    rogue_line(1'b1);
    expect_flags(1'b1, 1'b1, "both flags before a core reset");
    core_reset(20);
    wait_cmd_ready(1'b1, 2 * CTRL_LIMIT, "cmd_ready after the core reset");
    expect_flags(1'b0, 1'b0, "after a core reset");
    link_budget = -1;
    queue_command(pairs[11]);
    send_pair(pairs[11]);
    wait_completed(0, 3000);
    finish_traffic();
    check_quiet_registers("after link errors and a core reset");
  endtask

  // random traffic: link latency, throttling, layouts, command gaps, orders, CLOCK_FORCE, register reads
  task automatic test_random();
    panel_pair pairs[$];
    int count;
    int gap;
    int not_before;

    link_latency = plan_random.range(1, 4);
    link_junk = 1'b1;
    link_stray = 1'b1;
    note($sformatf("seed %0d, link latency %0d", seed, link_latency));
    power_on();
    count = plan_random.range(5, 7);
    for (int i = 0; i <= count; i++)
      pairs.push_back(new_pair(style_t'(plan_random.below(4))));
    foreach (pairs[i])
      send_pair(pairs[i]);
    not_before = 0;
    for (int i = 0; i < count; i++) begin
      gap = plan_random.below(4) == 0 ? plan_random.range(0, 700) : 0;
      not_before += gap;
      queue_command(pairs[i], 1'(plan_random.below(2)), not_before);
    end
    while (commands_completed < count && cycle < cycle_limit - 2000) begin
      link_gap_percent = plan_random.below(3) == 0 ? plan_random.range(5, 60) : 0;
      case (plan_random.below(5))
        0: check_busy_counters("random traffic");
        1: reg_write(ADDRESS_CTRL, {30'h0, 1'(plan_random.below(2)), 1'b1});
        2: for (int i = 0; i < 4; i++)
             void'(ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, ADDRESS_CTRL, HSIZE_WORD, {30'h0, 2'(plan_random.below(4))}));
        default: wait_cycles(plan_random.range(20, 300));
      endcase
    end
    link_gap_percent = 0;
    reg_write(ADDRESS_CTRL, CTRL_RESET);
    finish_traffic();
    check_quiet_registers("after random traffic");
  endtask

  // RUN SELECTION
  // Each run starts from an initial block of its own, so that the simulator builds each run as a function of its
  // own. One function for all of them took the C++ compiler over ten minutes.
  bit set_up = 1'b0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reuse_depth=%d", reuse_depth));
    data_random = new(longint'(seed) * 3 + 1);
    link_random = new(longint'(seed) * 5 + 2);
    plan_random = new(longint'(seed) * 7 + 3);
    model = new();
    link_check = new();
    fill_buffer = new();
    for (int i = 0; i < 8; i++) begin
      ready_seen[i] = 1'b0;
      credit_seen[i] = 1'b0;
    end
    set_up = 1'b1;
    if (REUSE_DEPTH != reuse_depth) begin
      fail($sformatf("the design is built with REUSE_DEPTH %0d and the run expects %0d", REUSE_DEPTH, reuse_depth));
      finish_bench();
    end
    if (!(test_name inside {"workload", "cold_start", "transposed", "single_beat", "core_reset", "fab_reset", "ahb", "order3x3", "idle", "ctrl_reset", "random"})) begin
      fail({"unknown test ", test_name});
      finish_bench();
    end
  end

  initial begin : run_workload
    wait (set_up);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin : run_cold_start
    wait (set_up);
    if (test_name == "cold_start") begin
      test_cold_start();
      finish_bench();
    end
  end

  initial begin : run_transposed
    wait (set_up);
    if (test_name == "transposed") begin
      test_transposed();
      finish_bench();
    end
  end

  initial begin : run_single_beat
    wait (set_up);
    if (test_name == "single_beat") begin
      test_single_beat();
      finish_bench();
    end
  end

  initial begin : run_core_reset
    wait (set_up);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_bench();
    end
  end

  initial begin : run_fab_reset
    wait (set_up);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      finish_bench();
    end
  end

  initial begin : run_ahb
    wait (set_up);
    if (test_name == "ahb") begin
      test_ahb();
      finish_bench();
    end
  end

  initial begin : run_order3x3
    wait (set_up);
    if (test_name == "order3x3") begin
      test_order3x3();
      finish_bench();
    end
  end

  initial begin : run_idle
    wait (set_up);
    if (test_name == "idle") begin
      test_idle();
      finish_bench();
    end
  end

  initial begin : run_ctrl_reset
    wait (set_up);
    if (test_name == "ctrl_reset") begin
      test_ctrl_reset();
      finish_bench();
    end
  end

  initial begin : run_random
    wait (set_up);
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end

endmodule
