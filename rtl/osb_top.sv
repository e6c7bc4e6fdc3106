// Top level of the operand staging buffer with its control units, clock gates and partitions.
module osb_top
  import osb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   scan_en,
  // Top chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   cmd_valid,
  input  logic                   cmd_order,
  output logic                   cmd_ready,
  input  logic                   fill_valid,
  input  logic [LINE_BITS-1:0]   fill_data,
  input  logic                   fill_operand,
  input  logic                   fill_layout,
  input  logic [ADDR_BITS-1:0]   fill_row,
  input  logic [1:0]             fill_quarter,
  input  logic                   fill_last,
  output logic                   fill_credit,
  output logic                   fill_ready,
  output logic [HALF_BITS-1:0]   arr_q0_a,
  output logic [HALF_BITS-1:0]   arr_q1_a,
  output logic [HALF_BITS-1:0]   arr_q2_a,
  output logic [HALF_BITS-1:0]   arr_q3_a,
  output logic [HALF_BITS-1:0]   arr_q0_b,
  output logic [HALF_BITS-1:0]   arr_q1_b,
  output logic [HALF_BITS-1:0]   arr_q2_b,
  output logic [HALF_BITS-1:0]   arr_q3_b,
  output logic                   arr_valid,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp
);

  // Delay from the beat registers to the crossbar input, equal to the slice pipeline
  localparam int SLICE_STAGES = 4;

  logic                                core_reset_n;
  logic                                fab_reset_n;

  logic                                ctrl_enable;
  logic                                clock_force;
  logic                                error_clear;
  logic                                config_valid;
  logic                                gate_force;

  logic                                head_valid;
  logic                                head_order;
  logic [1:0]                          cmd_occupancy;
  logic                                cmd_pop;

  logic [1:0]                          bank_full;
  logic                                fill_bank;
  logic [1:0]                          bank_full_next;
  logic                                fill_bank_next;
  logic                                read_bank;
  logic                                set_full;
  logic                                release_read;

  logic                                issue;
  logic                                running;
  logic                                rd_valid;
  logic                                rd_bank;
  logic                                rd_fetch;
  logic [ADDR_BITS-1:0]                rd_a_addr;
  logic [ADDR_BITS-1:0]                rd_b_addr;
  logic [ENTRY_BITS-1:0]               rd_a_entry;
  logic [ENTRY_BITS-1:0]               rd_b_entry;
  logic [31:0]                         beat_count;
  logic [31:0]                         stall_count;

  logic                                line_captured;
  logic                                line_last;
  logic                                credit_overrun;
  logic                                pair_length;
  logic                                pop_request;
  logic                                push_kept;
  logic                                drop;
  logic                                push_operand;
  logic [SLICES-1:0][QUARTER_BITS-1:0] push_chunk;
  logic [SLICES-1:0][ADDR_BITS-1:0]    push_addr;
  logic                                pop;
  logic                                pop_bank;
  logic [3:0]                          fill_occupancy;
  logic [31:0]                         line_count;

  logic [6:1]                          valid_line;    // beat valid after each edge past issue
  logic [SLICE_STAGES:1][1:0]          rot_a_line;
  logic [SLICE_STAGES:1][1:0]          rot_b_line;
  logic                                pipe_busy;

  logic                                slice_enable;
  logic                                xbar_enable;
  logic [SLICES-1:0]                   slice_clk;
  logic                                xbar_clk;

  logic [QUARTER_BITS-1:0]             slice0_a;
  logic [QUARTER_BITS-1:0]             slice1_a;
  logic [QUARTER_BITS-1:0]             slice2_a;
  logic [QUARTER_BITS-1:0]             slice3_a;
  logic [QUARTER_BITS-1:0]             slice0_b;
  logic [QUARTER_BITS-1:0]             slice1_b;
  logic [QUARTER_BITS-1:0]             slice2_b;
  logic [QUARTER_BITS-1:0]             slice3_b;

  // Partition chains are joined to the top ports after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES*SLICE_CHAINS-1:0]      slice_scan_out;
  logic [XBAR_CHAINS-1:0]              xbar_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // RESETS
  osb_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  osb_rst_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_reset_n)
  );

  // REGISTERS
  osb_regs u_regs (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .bank_full      (bank_full),
    .read_bank      (read_bank),
    .fill_bank      (fill_bank),
    .fill_occupancy (fill_occupancy),
    .cmd_occupancy  (cmd_occupancy),
    .pipe_busy      (pipe_busy),
    .beat_count     (beat_count),
    .line_count     (line_count),
    .stall_count    (stall_count),
    .credit_overrun (credit_overrun),
    .pair_length    (pair_length),
    .ctrl_enable    (ctrl_enable),
    .clock_force    (clock_force),
    .error_clear    (error_clear),
    .config_valid   (config_valid)
  );

  assign gate_force = clock_force | ~core_reset_n;

  // COMMANDS
  osb_cmd u_cmd (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .cmd_valid     (cmd_valid),
    .cmd_order     (cmd_order),
    .cmd_ready     (cmd_ready),
    .accept_enable (config_valid & ctrl_enable),
    .pop           (cmd_pop),
    .head_valid    (head_valid),
    .head_order    (head_order),
    .occupancy     (cmd_occupancy)
  );

  // BANKS
  osb_swap u_swap (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .set_full       (set_full),
    .release_read   (release_read),
    .full           (bank_full),
    .fill_bank      (fill_bank),
    .read_bank      (read_bank),
    .full_next      (bank_full_next),
    .fill_bank_next (fill_bank_next)
  );

  // SEQUENCER
  osb_seq u_seq (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .head_valid   (head_valid),
    .head_order   (head_order),
    .cmd_pop      (cmd_pop),
    .bank_full    (bank_full),
    .read_bank    (read_bank),
    .release_read (release_read),
    .issue        (issue),
    .running      (running),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_fetch     (rd_fetch),
    .rd_a_addr    (rd_a_addr),
    .rd_b_addr    (rd_b_addr),
    .rd_a_entry   (rd_a_entry),
    .rd_b_entry   (rd_b_entry),
    .beat_count   (beat_count),
    .stall_count  (stall_count)
  );

  // FILL
  osb_fill u_fill (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .gate_force     (gate_force),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_operand   (fill_operand),
    .fill_layout    (fill_layout),
    .fill_row       (fill_row),
    .fill_quarter   (fill_quarter),
    .fill_last      (fill_last),
    .fill_credit    (fill_credit),
    .fill_ready     (fill_ready),
    .bank_full      (bank_full),
    .fill_bank      (fill_bank),
    .bank_full_next (bank_full_next),
    .fill_bank_next (fill_bank_next),
    .set_full       (set_full),
    .line_captured  (line_captured),
    .line_last      (line_last),
    .pop_request    (pop_request),
    .push_kept      (push_kept),
    .drop           (drop),
    .push_operand   (push_operand),
    .push_chunk     (push_chunk),
    .push_addr      (push_addr),
    .pop            (pop),
    .pop_bank       (pop_bank),
    .occupancy      (fill_occupancy),
    .line_count     (line_count)
  );

  // LINK CHECKS
  osb_link_check u_link_check (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .gate_force     (gate_force),
    .line           (line_captured),
    .line_last      (line_last),
    .drop           (drop),
    .credit         (fill_credit),
    .error_clear    (error_clear),
    .credit_overrun (credit_overrun),
    .pair_length    (pair_length)
  );

  // BEAT DELAY TO THE CROSSBAR
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[5:1], rd_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    rot_a_line <= {rot_a_line[SLICE_STAGES-1:1], rd_a_addr[1:0]};
    rot_b_line <= {rot_b_line[SLICE_STAGES-1:1], rd_b_addr[1:0]};
  end

  assign pipe_busy = running | rd_valid | (|valid_line) | arr_valid;

  // PARTITION CLOCK ENABLES
  // Registered a cycle ahead: slices run edges 1 to 4 of a beat and the two edges of a pop,
  // the crossbar runs edges 5 to 8 so that arr_valid can fall
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slice_enable <= 1'b1;
      xbar_enable <= 1'b1;
    end else begin
      slice_enable <= issue | rd_valid | valid_line[1] | valid_line[2] | line_captured | pop_request | pop | clock_force;
      xbar_enable <= valid_line[3] | valid_line[4] | valid_line[5] | valid_line[6] | clock_force;
    end
  end

  osb_clkgate u_slice0_clkgate (
    .clk         (core_clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[0])
  );

  osb_clkgate u_slice1_clkgate (
    .clk         (core_clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[1])
  );

  osb_clkgate u_slice2_clkgate (
    .clk         (core_clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[2])
  );

  osb_clkgate u_slice3_clkgate (
    .clk         (core_clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[3])
  );

  osb_clkgate u_xbar_clkgate (
    .clk         (core_clk),
    .enable      (xbar_enable),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  // SLICES
  osb_slice u_slice0 (
    .core_clk     (slice_clk[0]),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_a_fetch   (rd_fetch),
    .rd_b_fetch   (rd_fetch),
    .rd_a_addr    (rd_a_addr),
    .rd_b_addr    (rd_b_addr),
    .rd_a_entry   (rd_a_entry),
    .rd_b_entry   (rd_b_entry),
    .fill_push    (push_kept),
    .fill_chunk   (push_chunk[0]),
    .fill_operand (push_operand),
    .fill_addr    (push_addr[0]),
    .fill_pop     (pop),
    .fill_bank    (pop_bank),
    .out_a        (slice0_a),
    .out_b        (slice0_b)
  );

  osb_slice u_slice1 (
    .core_clk     (slice_clk[1]),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_a_fetch   (rd_fetch),
    .rd_b_fetch   (rd_fetch),
    .rd_a_addr    (rd_a_addr),
    .rd_b_addr    (rd_b_addr),
    .rd_a_entry   (rd_a_entry),
    .rd_b_entry   (rd_b_entry),
    .fill_push    (push_kept),
    .fill_chunk   (push_chunk[1]),
    .fill_operand (push_operand),
    .fill_addr    (push_addr[1]),
    .fill_pop     (pop),
    .fill_bank    (pop_bank),
    .out_a        (slice1_a),
    .out_b        (slice1_b)
  );

  osb_slice u_slice2 (
    .core_clk     (slice_clk[2]),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_a_fetch   (rd_fetch),
    .rd_b_fetch   (rd_fetch),
    .rd_a_addr    (rd_a_addr),
    .rd_b_addr    (rd_b_addr),
    .rd_a_entry   (rd_a_entry),
    .rd_b_entry   (rd_b_entry),
    .fill_push    (push_kept),
    .fill_chunk   (push_chunk[2]),
    .fill_operand (push_operand),
    .fill_addr    (push_addr[2]),
    .fill_pop     (pop),
    .fill_bank    (pop_bank),
    .out_a        (slice2_a),
    .out_b        (slice2_b)
  );

  osb_slice u_slice3 (
    .core_clk     (slice_clk[3]),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_a_fetch   (rd_fetch),
    .rd_b_fetch   (rd_fetch),
    .rd_a_addr    (rd_a_addr),
    .rd_b_addr    (rd_b_addr),
    .rd_a_entry   (rd_a_entry),
    .rd_b_entry   (rd_b_entry),
    .fill_push    (push_kept),
    .fill_chunk   (push_chunk[3]),
    .fill_operand (push_operand),
    .fill_addr    (push_addr[3]),
    .fill_pop     (pop),
    .fill_bank    (pop_bank),
    .out_a        (slice3_a),
    .out_b        (slice3_b)
  );

  // CROSSBAR
  osb_xbar u_xbar (
    .core_clk   (xbar_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[SLICES*SLICE_CHAINS +: XBAR_CHAINS]),
    .scan_out   (xbar_scan_out),
    .in_valid   (valid_line[SLICE_STAGES]),
    .in_rot_a   (rot_a_line[SLICE_STAGES]),
    .in_rot_b   (rot_b_line[SLICE_STAGES]),
    .slice0_a   (slice0_a),
    .slice1_a   (slice1_a),
    .slice2_a   (slice2_a),
    .slice3_a   (slice3_a),
    .slice0_b   (slice0_b),
    .slice1_b   (slice1_b),
    .slice2_b   (slice2_b),
    .slice3_b   (slice3_b),
    .arr_q0_a   (arr_q0_a),
    .arr_q1_a   (arr_q1_a),
    .arr_q2_a   (arr_q2_a),
    .arr_q3_a   (arr_q3_a),
    .arr_q0_b   (arr_q0_b),
    .arr_q1_b   (arr_q1_b),
    .arr_q2_b   (arr_q2_b),
    .arr_q3_b   (arr_q3_b),
    .arr_valid  (arr_valid)
  );

endmodule
