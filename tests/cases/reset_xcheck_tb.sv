`timescale 1ns/1ps

package reset_xcheck_pkg;
  event report;
  int passed = 0;
  int failed = 0;
endpackage

// Samples one signal in the high phase of every clock once its domain has left reset, and
// reports whether any sample was unknown.
module reset_probe #(
  parameter string NAME = "",
  parameter string PIN = ""                         // with no NAME: the pin on the parent instance
) (
  input logic clk,
  input logic armed,
  input logic value
);

  int samples = 0;
  int unknown = 0;
  realtime first_unknown = 0.0;
  logic last_value;

  always @(posedge clk) begin
    #0.2;
    if (armed) begin
      samples++;
      if ($isunknown(value) && unknown++ == 0) begin
        first_unknown = $realtime;
      end
      last_value = value;
    end
  end

  initial begin
    string name;
    name = NAME;
    if (name == "") begin
      name = $sformatf("%m");
      for (int index = name.len() - 1; index > 0; index--) begin
        if (name[index] == ".") begin
          name = {name.substr(0, index), PIN};
          break;
        end
      end
      name = name.substr(20, name.len() - 1);     // without "reset_xcheck_tb.dut."
    end
    @(reset_xcheck_pkg::report);
    if (samples > 0 && unknown == 0) begin
      reset_xcheck_pkg::passed++;
      $display("PASS %s: known in %0d samples after reset, last %b", name, samples, last_value);
    end else begin
      reset_xcheck_pkg::failed++;
      $display("FAIL %s: unknown in %0d of %0d samples after reset, first at %0.3f ns", name, unknown,
               samples, first_unknown);
    end
  end

endmodule

// Every macro's chip enable and gated clock
bind fakeram_256x128 reset_probe #(.PIN("ce_in")) u_ce_probe (
  .clk   (reset_xcheck_tb.core_clk),
  .armed (reset_xcheck_tb.core_armed),
  .value (ce_in)
);

bind fakeram_256x128 reset_probe #(.PIN("clk")) u_clk_probe (
  .clk   (reset_xcheck_tb.core_clk),
  .armed (reset_xcheck_tb.core_armed),
  .value (clk)
);

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.889;
  localparam realtime FAB_PERIOD = 1.666;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;                  // core cycles after the core reset ends

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic core_armed = 1'b0;
  logic fab_armed = 1'b0;

  logic         cmd_ready;
  logic         fill_credit;
  logic         fill_ready;
  logic         arr_valid;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [255:0] arr_q0_a;
  logic [255:0] arr_q1_a;
  logic [255:0] arr_q2_a;
  logic [255:0] arr_q3_a;
  logic [255:0] arr_q0_b;
  logic [255:0] arr_q1_b;
  logic [255:0] arr_q2_b;
  logic [255:0] arr_q3_b;
  logic [31:0]  ahb_hrdata;
  logic [19:0]  scan_out;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  status;

  // Control inputs idle, data inputs and scan inputs unknown
  osb_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out),
    .cmd_valid     (1'b0),
    .cmd_order     (1'bx),
    .cmd_ready     (cmd_ready),
    .fill_valid    (1'b0),
    .fill_data     ('x),
    .fill_operand  (1'bx),
    .fill_layout   (1'bx),
    .fill_row      ('x),
    .fill_quarter  ('x),
    .fill_last     (1'bx),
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
    .ahb_hwdata    ('x),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  // TOP CONTROL OUTPUTS
  // The data outputs (arr_q*, ahb_hrdata) and scan_out may stay unknown.
  reset_probe #("cmd_ready") u_cmd_ready (core_clk, core_armed, cmd_ready);
  reset_probe #("fill_ready") u_fill_ready (core_clk, core_armed, fill_ready);
  reset_probe #("fill_credit") u_fill_credit (core_clk, core_armed, fill_credit);
  reset_probe #("arr_valid") u_arr_valid (core_clk, core_armed, arr_valid);
  reset_probe #("ahb_hreadyout") u_ahb_hreadyout (fab_clk, fab_armed, ahb_hreadyout);
  reset_probe #("ahb_hresp") u_ahb_hresp (fab_clk, fab_armed, ahb_hresp);

  // PARTITION CONTROL PINS
  // Gated clocks, resets and stage valids; the fields that a valid qualifies may stay unknown.
  reset_probe #("u_slice0.core_clk") u_slice0_clk (core_clk, core_armed, dut.u_slice0.core_clk);
  reset_probe #("u_slice0.core_rst_n") u_slice0_rst (core_clk, core_armed, dut.u_slice0.core_rst_n);
  reset_probe #("u_slice0.rd_valid") u_slice0_rd (core_clk, core_armed, dut.u_slice0.rd_valid);
  reset_probe #("u_slice0.fill_push") u_slice0_push (core_clk, core_armed, dut.u_slice0.fill_push);
  reset_probe #("u_slice0.fill_pop") u_slice0_pop (core_clk, core_armed, dut.u_slice0.fill_pop);
  reset_probe #("u_slice1.core_clk") u_slice1_clk (core_clk, core_armed, dut.u_slice1.core_clk);
  reset_probe #("u_slice1.core_rst_n") u_slice1_rst (core_clk, core_armed, dut.u_slice1.core_rst_n);
  reset_probe #("u_slice1.rd_valid") u_slice1_rd (core_clk, core_armed, dut.u_slice1.rd_valid);
  reset_probe #("u_slice1.fill_push") u_slice1_push (core_clk, core_armed, dut.u_slice1.fill_push);
  reset_probe #("u_slice1.fill_pop") u_slice1_pop (core_clk, core_armed, dut.u_slice1.fill_pop);
  reset_probe #("u_slice2.core_clk") u_slice2_clk (core_clk, core_armed, dut.u_slice2.core_clk);
  reset_probe #("u_slice2.core_rst_n") u_slice2_rst (core_clk, core_armed, dut.u_slice2.core_rst_n);
  reset_probe #("u_slice2.rd_valid") u_slice2_rd (core_clk, core_armed, dut.u_slice2.rd_valid);
  reset_probe #("u_slice2.fill_push") u_slice2_push (core_clk, core_armed, dut.u_slice2.fill_push);
  reset_probe #("u_slice2.fill_pop") u_slice2_pop (core_clk, core_armed, dut.u_slice2.fill_pop);
  reset_probe #("u_slice3.core_clk") u_slice3_clk (core_clk, core_armed, dut.u_slice3.core_clk);
  reset_probe #("u_slice3.core_rst_n") u_slice3_rst (core_clk, core_armed, dut.u_slice3.core_rst_n);
  reset_probe #("u_slice3.rd_valid") u_slice3_rd (core_clk, core_armed, dut.u_slice3.rd_valid);
  reset_probe #("u_slice3.fill_push") u_slice3_push (core_clk, core_armed, dut.u_slice3.fill_push);
  reset_probe #("u_slice3.fill_pop") u_slice3_pop (core_clk, core_armed, dut.u_slice3.fill_pop);
  reset_probe #("u_xbar.core_clk") u_xbar_clk (core_clk, core_armed, dut.u_xbar.core_clk);
  reset_probe #("u_xbar.core_rst_n") u_xbar_rst (core_clk, core_armed, dut.u_xbar.core_rst_n);
  reset_probe #("u_xbar.in_valid") u_xbar_valid (core_clk, core_armed, dut.u_xbar.in_valid);

  // STATUS READ
  // One word read of STATUS through the AHB port. The data phase ends at the first fabric edge with
  // ahb_hreadyout high, and the read data are taken in that cycle.
  task automatic read_status(output logic [31:0] value, output logic error);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h008;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    value = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // RESET
  // Each pin is held low for 16 cycles of its own clock and released at a falling edge. A probe
  // samples from the first rising edge after the release.
  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #0.1;
    $display("at start: cmd_ready %b, fill_ready %b, fill_credit %b, arr_valid %b, ahb_hreadyout %b, ahb_hresp %b",
             cmd_ready, fill_ready, fill_credit, arr_valid, ahb_hreadyout, ahb_hresp);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_armed = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        fab_armed = 1'b1;
      end
    join_none
    wait (core_armed);
    repeat (RUN_CYCLES) @(posedge core_clk);
    #0.5;

    // Both link error flags of STATUS are known, and clear, after the reset
    begin
      logic error;
      read_status(status, error);
      if (error === 1'b0 && status[12:11] === 2'b00) begin
        reset_xcheck_pkg::passed++;
        $display("PASS STATUS error flags: %b after reset", status[12:11]);
      end else begin
        reset_xcheck_pkg::failed++;
        $display("FAIL STATUS error flags: %b after reset, response %b", status[12:11], error);
      end
    end

    -> reset_xcheck_pkg::report;
    #0.1;
    $display("%0d passed, %0d failed", reset_xcheck_pkg::passed, reset_xcheck_pkg::failed);
    if (reset_xcheck_pkg::failed > 0) begin
      $error("reset check failed");
    end
    $finish;
  end

endmodule
