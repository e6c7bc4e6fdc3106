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
  localparam int FLUSH_GRACE = 4;                 // cycles in which beats may still leave after the core reset pin falls
  localparam int STARVE_LIMIT = 64;               // cycles with beats due and none delivered
  localparam int AHB_LIMIT = 200;                 // fabric cycles for one data phase
  localparam int CTRL_LIMIT = 80;                 // core cycles for a CTRL write to reach cmd_ready
  localparam int MESSAGE_LIMIT = 40;
  localparam int PAIR_LINES = 2 * ROWS;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_HALF = 3'b001;
  localparam logic [2:0] HSIZE_WORD = 3'b010;
  localparam logic [2:0] HSIZE_DOUBLE = 3'b011;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;

  // CLOCKS
  real core_period_ns = 0.889;
  real fab_period_ns = 1.666;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  int cycle = 0;
  int fab_cycle = 0;

  always @(posedge core_clk)
    cycle = cycle + 1;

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
  int cycle_limit = 20000;
  int failures = 0;
  bit checks_on = 1'b0;
  bit finishing = 1'b0;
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
  endclass

  command_item command_queue[$];
  panel_pair command_pair[$];                     // per accepted command since the last flush
  int command_accept[$];
  int command_first[$];
  int command_last[$];
  int command_beats[$];
  bit command_exact[$];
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
    fill_line line;

    ready_now = (fill_ready === 1'b1);
    credit_now = (fill_credit === 1'b1);
    for (int i = 7; i > 0; i--) begin
      ready_seen[i] = ready_seen[i-1];
      credit_seen[i] = credit_seen[i-1];
    end
    ready_seen[0] = ready_now;
    credit_seen[0] = credit_now;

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
      end
      if (ready_now && credit_now) begin
        if (cycle == ready_rise_cycle)
          fail("credit returned in the cycle in which fill_ready rises");
        credits_since_ready++;
        credits_seen_total++;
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
    else if (ready_view && link_credits > 0 && link_pairs.size() > 0 && link_budget != 0
             && !(link_gap_percent > 0 && link_random.below(100) < link_gap_percent)) begin
      line = link_pairs[0].lines[link_position];
      fill_valid = 1'b1;
      fill_data = line.data;
      fill_operand = line.operand;
      fill_layout = line.layout;
      fill_row = line.row;
      fill_quarter = line.quarter;
      fill_last = line.last;
      link_credits--;
      lines_sent_total++;
      if (link_budget > 0)
        link_budget--;
      if (ready_now) begin
        model.push_line(line);
        lines_accepted++;
        lines_since_ready++;
        if (line.last)
          pair_done_cycle[link_pairs[0].id] = cycle;
      end
      link_position++;
      if (link_position == link_pairs[0].lines.size()) begin
        void'(link_pairs.pop_front());
        link_position = 0;
      end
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
    beat_t golden;
    string where;
    where = $sformatf("command %0d beat %0d (A row %0d, B row %0d)", beat.command, beat.index, beat.a_row, beat.b_row);
    if (pair != null) begin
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
    command_reported.delete();
    commands_started = 0;
    commands_completed = 0;
    arr_beats = 0;
    lines_accepted = 0;
    stall_estimate = 0;
    last_beat_cycle = -10;
    starve_cycles = 0;
    starve_reported = 1'b0;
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
      else if (!core_rst_n && cycle > core_fall_cycle + FLUSH_GRACE)
        fail("arr_valid high during core reset");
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
    core_fall_cycle = cycle;
    flush_pending = 1'b1;
    flush_cycle = cycle + FLUSH_GRACE;
    hold_valid = 1'b0;
    clear_traffic();
  endfunction

  function automatic void core_pin_rise();
    core_rst_n = 1'b1;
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

  always @(negedge core_clk) begin : core_reset_checks
    if (checks_on) begin
      if (!core_rst_n && cycle >= core_fall_cycle + 2) begin
        if (fill_ready !== 1'b0)
          fail("fill_ready not low during core reset");
        if (cmd_ready !== 1'b0)
          fail("cmd_ready not low during core reset");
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
    link_pairs.push_back(pair);
  endfunction

  function automatic void queue_command(panel_pair pair, bit order = ORDER_2X2, int not_before = 0, bit exact = 0);
    command_item item = new();
    item.order = order;
    item.pair = pair;
    item.not_before = not_before;
    item.exact = exact;
    command_queue.push_back(item);
  endfunction

  function automatic void clear_traffic();
    command_queue.delete();
    link_pairs.delete();
    link_position = 0;
  endfunction

  task automatic power_on();
    void'($value$plusargs("latency=%d", link_latency));
    if (link_latency < 1 || link_latency > 4) begin
      fail($sformatf("link latency %0d outside 1 to 4", link_latency));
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
  function automatic logic [31:0] status_expected();
    logic [31:0] value = '0;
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
    int starts = commands_started;
    reg_expect(REG_STATUS, status_expected(), {where, ": STATUS"});
    reg_expect(REG_BEATS, 32'(arr_beats), {where, ": BEATS"});
    reg_expect(REG_LINES, 32'(lines_accepted), {where, ": LINES"});
    reg_read(REG_STALLS, value);
    if (int'(value) < stall_estimate - starts - 1 || int'(value) > stall_estimate + starts + 1)
      fail($sformatf("%s: STALLS %0d, expected %0d within %0d", where, value, stall_estimate, starts + 1));
    if (credits_since_ready != lines_since_ready - model.waiting.size() + FILL_DEPTH)
      fail($sformatf("%s: %0d credits returned for %0d lines with %0d waiting", where, credits_since_ready,
                     lines_since_ready, model.waiting.size()));
  endtask

  // counters read in traffic, bounded by what the bench saw before and after
  task automatic check_busy_counters(string where);
    logic [31:0] value;
    int low;
    int high;
    low = arr_beats;
    reg_read(REG_BEATS, value);
    high = arr_beats;
    if (!flush_pending && (int'(value) < low || int'(value) > high + READ_LATENCY))
      fail($sformatf("%s: BEATS %0d outside %0d..%0d", where, value, low, high + READ_LATENCY));
    low = lines_accepted;
    reg_read(REG_LINES, value);
    high = lines_accepted;
    if (!flush_pending && (int'(value) < low - 4 || int'(value) > high))
      fail($sformatf("%s: LINES %0d outside %0d..%0d", where, value, low - 4, high));
  endtask

  // the core must end up with the last of several pipelined CTRL writes
  task automatic ctrl_burst(logic [31:0] values[5]);
    int id;
    logic [31:0] rdata;
    bit error;
    bit touched;
    foreach (values[i])
      id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, values[i]);
    ahb_wait(id, rdata, error, touched);
    wait_cycles(CTRL_LIMIT);
    if (cmd_ready !== values[4][0])
      fail($sformatf("cmd_ready %0d after CTRL writes ending with 0x%0h", cmd_ready, values[4]));
    reg_expect(REG_CTRL, values[4], "CTRL after back-to-back writes");
  endtask

  task automatic check_id();
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (value[31:16] !== ID_VERSION)
      fail($sformatf("ID version 0x%04h, expected 0x%04h", value[31:16], ID_VERSION));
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
    reg_read(REG_STATUS, value);
    if (value[9:8] !== 2'd2 || value[0] !== 1'b0 || value[10] !== 1'b0)
      fail($sformatf("STATUS 0x%03h while two commands wait for the first pair", value));

    // A pop returns its credit at the same edge, so no line is written while the opening
    // credits still hold fill_credit. Lines that arrive then wait, and the first pair ends
    // FILL_DEPTH - 3 - link_latency cycles later than a pair filled in steady state.
    wait_started(0, 2000);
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

  // transposed groups with quarters out of order and operands interleaved
  task automatic test_transposed();
    panel_pair pairs[$];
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
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, REG_BEATS, HSIZE_WORD, 32'h0);
    wait_fab_cycles(1);
    fork
      core_reset(100);
      begin
        ahb_wait(id, value, error, touched);
        wait_fab_cycles(6);
        reg_expect_error(1'b0, REG_STATUS, HSIZE_WORD, "STATUS during core reset");
        reg_expect_error(1'b0, REG_BEATS, HSIZE_WORD, "BEATS during core reset");
        reg_expect_error(1'b0, REG_LINES, HSIZE_WORD, "LINES during core reset");
        reg_expect_error(1'b0, REG_STALLS, HSIZE_WORD, "STALLS during core reset");
        check_id();
        reg_expect(REG_CTRL, CTRL_RESET, "CTRL during core reset");
        reg_write(REG_CTRL, CTRL_RESET);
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
    reg_write(REG_CTRL, 32'h0);
    wait_cmd_ready(1'b0, CTRL_LIMIT, "CTRL.ENABLE=0");
    cmd_ready_forbidden = 1'b1;
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_WORD, 32'h0);
    wait_fab_cycles(2);
    fab_reset_fall();
    wait_fab_cycles(20);
    ahb_wait(id, value, error, touched);

    // writes in the first two cycles after the pin rises meet the unreleased synchronizer,
    // and the read behind them is the first transfer the slave takes
    rise = fab_cycle + 1;
    first_write = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, 32'h0, 0, rise);
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, 32'h0, 0, rise);
    read = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, REG_CTRL, HSIZE_WORD, 32'h0, 0, rise);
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
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after writes during the synchronizer release");

    // core-side read and CTRL changes right after the reset
    check_id();
    check_busy_counters("after the fabric reset");
    reg_write(REG_CTRL, 32'h0);
    wait_cmd_ready(1'b0, CTRL_LIMIT, "CTRL.ENABLE=0 after the fabric reset");
    reg_write(REG_CTRL, CTRL_RESET);
    wait_cmd_ready(1'b1, CTRL_LIMIT, "CTRL.ENABLE=1 after the fabric reset");

    // a second fabric reset right behind a CTRL write
    reg_write(REG_CTRL, 32'h2);
    fab_reset_fall();
    wait_fab_cycles(12);
    @(negedge fab_clk);
    fab_pin_rise();
    wait_fab_cycles(8);
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the second fabric reset");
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
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the long fabric reset");

    wait_completed(5, 8000);
    finish_traffic();
    check_quiet_registers("after fabric resets");
  endtask

  // register map, responses and bus handshakes
  task automatic test_ahb();
    panel_pair pairs[$];
    logic [31:0] value;
    logic [31:0] beats;
    bit error;
    bit touched;
    int id;

    link_latency = 2;
    power_on();
    check_id();
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_BEATS, 32'h0, "BEATS after reset");
    reg_expect(REG_LINES, 32'h0, "LINES after reset");
    reg_expect(REG_STALLS, 32'h0, "STALLS after reset");

    // CTRL fields, reserved bits read as zero
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h3, "CTRL after writing 3");
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing reserved bits only");
    wait_cmd_ready(1'b0, CTRL_LIMIT, "CTRL.ENABLE=0");
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing ENABLE with reserved bits");
    wait_cmd_ready(1'b1, CTRL_LIMIT, "CTRL.ENABLE=1");

    // back-to-back CTRL writes while earlier values are still crossing
    ctrl_burst('{32'h0, 32'h1, 32'h0, 32'h1, 32'h0});
    ctrl_burst('{32'h1, 32'h0, 32'h3, 32'h0, 32'h1});

    // error responses
    reg_expect_error(1'b0, REG_ID, HSIZE_BYTE, "byte read of ID");
    reg_expect_error(1'b0, REG_CTRL, HSIZE_HALF, "halfword read of CTRL");
    reg_expect_error(1'b1, REG_CTRL, HSIZE_HALF, "halfword write of CTRL");
    reg_expect_error(1'b1, REG_CTRL, HSIZE_DOUBLE, "doubleword write of CTRL");
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after refused writes");
    reg_expect_error(1'b0, 12'h018, HSIZE_WORD, "read of 0x018");
    reg_expect_error(1'b0, 12'h800, HSIZE_WORD, "read of 0x800");
    reg_expect_error(1'b0, 12'hFFC, HSIZE_WORD, "read of 0xFFC");
    reg_expect_error(1'b0, 12'h006, HSIZE_WORD, "unaligned read of 0x006");
    reg_expect_error(1'b1, 12'h018, HSIZE_WORD, "write of 0x018");
    reg_expect_error(1'b1, REG_ID, HSIZE_WORD, "write of ID");
    reg_expect_error(1'b1, REG_STATUS, HSIZE_WORD, "write of STATUS");
    reg_expect_error(1'b1, REG_BEATS, HSIZE_WORD, "write of BEATS");
    reg_expect_error(1'b1, REG_LINES, HSIZE_WORD, "write of LINES");
    reg_expect_error(1'b1, REG_STALLS, HSIZE_WORD, "write of STALLS");
    check_id();
    reg_expect(REG_BEATS, 32'h0, "BEATS after refused writes");

    // IDLE and BUSY transfers and transfers to another slave change nothing
    id = ahb_issue(1'b1, HTRANS_IDLE, 1'b1, REG_CTRL, HSIZE_WORD, 32'h0);
    ahb_wait(id, value, error, touched);
    id = ahb_issue(1'b1, HTRANS_BUSY, 1'b1, REG_CTRL, HSIZE_WORD, 32'h0);
    ahb_wait(id, value, error, touched);
    id = ahb_issue(1'b0, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, 32'h0, 3);
    ahb_wait(id, value, error, touched);
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after IDLE, BUSY and unselected writes");

    // pipelined: an address phase held by another slave's wait states, then back to back
    void'(ahb_issue(1'b0, HTRANS_NONSEQ, 1'b0, 12'h040, HSIZE_WORD, 32'h0, 5));
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, 32'h3);
    void'(ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, REG_CTRL, HSIZE_WORD, 32'h0));
    id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, HSIZE_WORD, 32'h0);
    ahb_wait(id, value, error, touched);
    if (ahb_rdata[id - 1] !== 32'h3)
      fail($sformatf("CTRL read right behind a write returned 0x%08h", ahb_rdata[id - 1]));
    if (value[31:16] !== ID_VERSION)
      fail("ID read in a back-to-back sequence");
    reg_write(REG_CTRL, CTRL_RESET);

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
    reg_read(REG_STATUS, value);
    if (value[10] !== 1'b1)
      fail($sformatf("STATUS 0x%03h: read pipeline busy bit low during a command", value));
    check_busy_counters("during a command");
    queue_command(pairs[1]);
    queue_command(pairs[2]);
    send_pair(pairs[3]);
    wait_completed(2);
    finish_traffic();
    check_quiet_registers("after three commands");

    // during a core reset: core-side registers answer ERROR, ID and CTRL answer OKAY
    fork
      core_reset(60);
      begin
        wait_fab_cycles(6);
        reg_expect_error(1'b0, REG_STATUS, HSIZE_WORD, "STATUS during core reset");
        reg_expect_error(1'b0, REG_BEATS, HSIZE_WORD, "BEATS during core reset");
        reg_expect_error(1'b0, REG_LINES, HSIZE_WORD, "LINES during core reset");
        reg_expect_error(1'b0, REG_STALLS, HSIZE_WORD, "STALLS during core reset");
        reg_expect_error(1'b1, REG_BEATS, HSIZE_WORD, "write of BEATS during core reset");
        check_id();
        reg_expect(REG_CTRL, CTRL_RESET, "CTRL during core reset");
      end
    join
    wait_cmd_ready(1'b1, 2 * CTRL_LIMIT, "cmd_ready after core reset");
    wait_cycles(10);
    reg_expect(REG_BEATS, 32'h0, "BEATS after core reset");
    reg_expect(REG_LINES, 32'h0, "LINES after core reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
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

    link_budget = -1;
    for (int i = 0; i < 3; i++)
      queue_command(pairs[i]);
    wait_completed(2, 4000);
    finish_traffic();
    check_quiet_registers("after the idle windows");
  endtask

  // CTRL as the core uses it across core-only resets
  task automatic test_ctrl_reset();
    panel_pair pairs[$];

    link_latency = 2;
    link_stray = 1'b1;
    power_on();
    for (int i = 0; i < 8; i++)
      pairs.push_back(new_pair(STYLE_MIXED_SHUFFLED));
    send_pair(pairs[0]);
    wait_lines(PAIR_LINES);

    // ENABLE=0 and CLOCK_FORCE=1 written before the reset stay in force after it
    reg_write(REG_CTRL, 32'h2);
    wait_cmd_ready(1'b0, CTRL_LIMIT, "CTRL 0x2");
    cmd_ready_forbidden = 1'b1;
    core_reset(20);
    clear_traffic();
    queue_command(pairs[1]);
    send_pair(pairs[1]);
    send_pair(pairs[2]);
    wait_cycles(300);
    reg_expect(REG_CTRL, 32'h2, "CTRL after a core reset");
    wait_cycles(100);
    cmd_ready_forbidden = 1'b0;
    if (command_accept.size() != 0)
      fail("command accepted with ENABLE=0 kept over a core reset");

    // a CTRL write during the reset reaches the core when it leaves reset
    fork
      core_reset(40);
      begin
        wait_fab_cycles(4);
        reg_write(REG_CTRL, 32'h3);
      end
    join
    clear_traffic();
    queue_command(pairs[3], ORDER_2X2, cycle);
    queue_command(pairs[4], ORDER_2X2, cycle);
    send_pair(pairs[3]);
    send_pair(pairs[4]);
    send_pair(pairs[5]);
    wait_cmd_ready(1'b1, 2 * CTRL_LIMIT, "CTRL 0x3 written during core reset");
    reg_expect(REG_CTRL, 32'h3, "CTRL written during core reset");
    wait_completed(1, 3000);

    // default CTRL again, and a last reset with traffic behind it
    reg_write(REG_CTRL, CTRL_RESET);
    wait_quiet();
    core_reset(20);
    clear_traffic();
    queue_command(pairs[6], ORDER_2X2, cycle);
    send_pair(pairs[6]);
    send_pair(pairs[7]);
    wait_completed(0, 3000);
    finish_traffic();
    check_quiet_registers("after CTRL resets");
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
        1: reg_write(REG_CTRL, {30'h0, 1'(plan_random.below(2)), 1'b1});
        2: for (int i = 0; i < 4; i++)
             void'(ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, {30'h0, 2'(plan_random.below(4))}));
        default: wait_cycles(plan_random.range(20, 300));
      endcase
    end
    link_gap_percent = 0;
    reg_write(REG_CTRL, CTRL_RESET);
    finish_traffic();
    check_quiet_registers("after random traffic");
  endtask

  // RUN SELECTION
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_random = new(longint'(seed) * 3 + 1);
    link_random = new(longint'(seed) * 5 + 2);
    plan_random = new(longint'(seed) * 7 + 3);
    model = new();
    for (int i = 0; i < 8; i++) begin
      ready_seen[i] = 1'b0;
      credit_seen[i] = 1'b0;
    end

    case (test_name)
      "workload": test_workload();
      "cold_start": test_cold_start();
      "transposed": test_transposed();
      "single_beat": test_single_beat();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "ahb": test_ahb();
      "order3x3": test_order3x3();
      "idle": test_idle();
      "ctrl_reset": test_ctrl_reset();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
