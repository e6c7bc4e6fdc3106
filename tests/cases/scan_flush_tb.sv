`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 20;
  localparam int CHAIN_LIMIT = 1500;
  localparam int GAP = 1600;                        // longer than any legal chain
  localparam int PATTERN_BITS = 1600;
  localparam int STREAM = 2 * GAP + PATTERN_BITS + GAP;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [STREAM+1];
  logic [CHAINS-1:0] response [STREAM+1];

  int passed = 0;
  int failed = 0;

  // Shift mode: both clocks at the shift period, functional inputs idle
  osb_top dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (shift_clk),
    .fab_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (1'b0),
    .cmd_order     (1'b0),
    .cmd_ready     (),
    .fill_valid    (1'b0),
    .fill_data     ('0),
    .fill_operand  (1'b0),
    .fill_layout   (1'b0),
    .fill_row      ('0),
    .fill_quarter  ('0),
    .fill_last     (1'b0),
    .fill_credit   (),
    .fill_ready    (),
    .arr_q0_a      (),
    .arr_q1_a      (),
    .arr_q2_a      (),
    .arr_q3_a      (),
    .arr_q0_b      (),
    .arr_q1_b      (),
    .arr_q2_b      (),
    .arr_q3_b      (),
    .arr_valid     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     ()
  );

  always #5 shift_clk = ~shift_clk;

  // STIMULUS
  // Zeros, a single one at a time that differs per chain, zeros, then 0011 repeated with a phase
  // that differs per chain, then zeros until every bit has left the longest chain. The per-chain
  // offsets catch two chains of equal length that are swapped at the ports.
  function automatic logic stimulus_bit(int chain, int index);
    if (index == GAP + chain) begin
      return 1'b1;
    end
    if (index >= 2 * GAP && index < 2 * GAP + PATTERN_BITS) begin
      return ((index + chain) % 4) >= 2;
    end
    return 1'b0;
  endfunction

  // Cycles from the single one entering scan_in to its arrival at scan_out, or -1 if it never
  // arrives
  function automatic int measured_length(int chain);
    int start = GAP + chain;
    for (int index = start + 1; index <= STREAM; index++) begin
      if (response[index][chain] !== response[start][chain]) begin
        return index - start;
      end
    end
    return -1;
  endfunction

  // SHIFT
  // stimulus[t] is captured at edge t + 1 and response[t] is sampled after edge t, so a chain of
  // n inverting flops gives response[t] = stimulus[t - n] ^ n[0].
  initial begin
    for (int index = 0; index <= STREAM; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[index][chain] = stimulus_bit(chain, index);
      end
    end
    scan_in = stimulus[0];
    for (int index = 1; index <= STREAM; index++) begin
      @(negedge shift_clk);
      response[index] = scan_out;
      scan_in = stimulus[index];
    end

    // CHECK EACH CHAIN
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected;
      int length;
      int wrong;
      int first_wrong;
      string owner;
      string problem;

      wrong = 0;
      first_wrong = -1;
      owner = "?";
      problem = "";

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected)) begin
        expected = -1;
      end
      void'($value$plusargs($sformatf("owner%0d=%%s", chain), owner));
      length = measured_length(chain);

      if (expected > 0) begin
        for (int index = expected; index <= STREAM; index++) begin
          if (response[index][chain] !== (stimulus[index - expected][chain] ^ expected[0])) begin
            wrong++;
            if (first_wrong < 0) begin
              first_wrong = index;
            end
          end
        end
      end

      if (expected <= 0) begin
        problem = ", no expected length";
      end else if (expected > CHAIN_LIMIT) begin
        problem = $sformatf(", over the limit of %0d", CHAIN_LIMIT);
      end
      if (length != expected) begin
        problem = {problem, ", length differs"};
      end
      if (wrong > 0) begin
        problem = {problem, $sformatf(", %0d bits wrong from cycle %0d", wrong, first_wrong)};
      end

      if (problem == "") begin
        passed++;
        $display("PASS chain %0d (%s): length %0d, expected %0d, %s", chain, owner, length, expected,
                 expected[0] ? "inverted" : "not inverted");
      end else begin
        failed++;
        $display("FAIL chain %0d (%s): length %0d, expected %0d%s", chain, owner, length, expected, problem);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
