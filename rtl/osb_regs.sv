// AHB-Lite register block on the fabric clock with held-data crossings to the core clock.
module osb_regs
  import osb_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are treated alike, and CTRL has three bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic [1:0]  bank_full,
  input  logic        read_bank,
  input  logic        fill_bank,
  input  logic [3:0]  fill_occupancy,
  input  logic [1:0]  cmd_occupancy,
  input  logic        pipe_busy,
  input  logic [31:0] beat_count,
  input  logic [31:0] line_count,
  input  logic [31:0] stall_count,
  input  logic        credit_overrun,
  input  logic        pair_length,
  output logic        ctrl_enable,
  output logic        clock_force,
  output logic        error_clear,
  output logic        config_valid
);

  localparam logic [31:0] ID_VALUE = {ID_VERSION, 8'(REUSE_DEPTH), 8'(FILL_DEPTH)};

  logic        core_running_fab;    // core reset released, seen on fab_clk
  logic        fab_running_core;    // fabric reset released, seen on core_clk

  logic        transfer;
  logic        word_size;
  logic        addr_id;
  logic        addr_ctrl;
  logic        addr_core;
  logic        bad_access;
  logic        error_first;
  logic        error_second;
  logic        wait_core;
  logic        read_id;
  logic        read_ctrl;
  logic        read_core;
  logic        write_ctrl;
  logic [2:0]  ctrl_fab;

  logic        config_pending;
  logic        config_start;
  logic        config_req;
  logic [2:0]  config_hold;
  logic        config_req_core;
  logic        config_ack_core;
  logic        config_ack_fab;

  logic        read_req;
  logic [1:0]  read_select;
  logic        read_req_core;
  logic        read_ack_core;
  logic        read_ack_fab;
  logic        read_done;
  logic [31:0] read_data_core;
  logic [31:0] read_data_fab;
  logic [31:0] status;
  logic [31:0] core_value;

  // RESET CROSSINGS
  osb_sync u_sync_core_reset (
    .clk (fab_clk),
    .d   (core_rst_n),
    .q   (core_running_fab)
  );

  osb_sync u_sync_fab_reset (
    .clk (core_clk),
    .d   (fab_rst_n),
    .q   (fab_running_core)
  );

  // ADDRESS PHASE DECODE
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_size = ahb_hsize == 3'b010;
  assign addr_id = ahb_haddr == REG_ID;
  assign addr_ctrl = ahb_haddr == REG_CTRL;
  assign addr_core = (ahb_haddr == REG_STATUS) | (ahb_haddr == REG_BEATS) | (ahb_haddr == REG_LINES) | (ahb_haddr == REG_STALLS);
  assign bad_access = ~word_size | ~(addr_id | addr_ctrl | addr_core) | (ahb_hwrite & ~addr_ctrl) | (addr_core & ~core_running_fab);

  // RESPONSE
  assign read_done = read_req & read_ack_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
      wait_core <= 1'b0;
      read_id <= 1'b0;
      read_ctrl <= 1'b0;
      read_core <= 1'b0;
      write_ctrl <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
      error_second <= 1'b1;
    end else if (wait_core) begin
      if (!core_running_fab) begin
        wait_core <= 1'b0;
        error_first <= 1'b1;
      end else if (read_done) begin
        wait_core <= 1'b0;
        read_core <= 1'b1;
      end
    end else begin
      error_first <= transfer & bad_access;
      error_second <= 1'b0;
      wait_core <= transfer & ~bad_access & addr_core;
      read_id <= transfer & ~bad_access & addr_id;
      read_ctrl <= transfer & ~bad_access & addr_ctrl & ~ahb_hwrite;
      read_core <= 1'b0;
      write_ctrl <= transfer & ~bad_access & ahb_hwrite;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (transfer & ~error_first & ~wait_core) begin
      read_select <= {ahb_haddr[4], ahb_haddr[2]};
    end
  end

  always_ff @(posedge fab_clk) begin
    if (wait_core & read_done) begin
      read_data_fab <= read_data_core;
    end
  end

  assign ahb_hreadyout = ~(error_first | wait_core);
  assign ahb_hresp = error_first | error_second;
  assign ahb_hrdata = ({32{read_id}} & ID_VALUE) | ({32{read_ctrl}} & {29'd0, ctrl_fab}) | ({32{read_core}} & read_data_fab);

  // CONTROL REGISTER
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl_fab <= 3'b001;
    end else if (write_ctrl) begin
      ctrl_fab <= ahb_hwdata[2:0];
    end
  end

  // CONTROL TRANSFER TO THE CORE
  // A core reset or a write leaves a transfer pending, sent once the previous handshake has closed
  assign config_start = config_pending & ~config_req & ~config_ack_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      config_pending <= 1'b1;
      config_req <= 1'b0;
    end else if (!core_running_fab) begin
      config_pending <= 1'b1;
      config_req <= 1'b0;
    end else begin
      config_pending <= write_ctrl | (config_pending & ~config_start);
      config_req <= config_start | (config_req & ~config_ack_fab);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (config_start) begin
      config_hold <= ctrl_fab;
    end
  end

  osb_sync u_sync_config_req (
    .clk (core_clk),
    .d   (config_req),
    .q   (config_req_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !fab_running_core) begin
      config_ack_core <= 1'b0;
    end else begin
      config_ack_core <= config_req_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl_enable <= 1'b0;
      clock_force <= 1'b0;
      error_clear <= 1'b0;
      config_valid <= 1'b0;
    end else if (fab_running_core & config_req_core & ~config_ack_core) begin
      ctrl_enable <= config_hold[0];
      clock_force <= config_hold[1];
      error_clear <= config_hold[2];
      config_valid <= 1'b1;
    end
  end

  osb_sync u_sync_config_ack (
    .clk (fab_clk),
    .d   (config_ack_core),
    .q   (config_ack_fab)
  );

  // CORE REGISTER READS
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_req <= 1'b0;
    end else if (!core_running_fab) begin
      read_req <= 1'b0;
    end else if (read_done) begin
      read_req <= 1'b0;
    end else if (wait_core & ~read_ack_fab) begin
      read_req <= 1'b1;
    end
  end

  osb_sync u_sync_read_req (
    .clk (core_clk),
    .d   (read_req),
    .q   (read_req_core)
  );

  assign status = {19'd0, pair_length, credit_overrun, pipe_busy, cmd_occupancy, fill_occupancy, fill_bank, read_bank, bank_full};

  always_comb begin
    case (read_select)
      2'd0: core_value = status;
      2'd1: core_value = beat_count;
      2'd2: core_value = line_count;
      default: core_value = stall_count;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !fab_running_core) begin
      read_ack_core <= 1'b0;
    end else begin
      read_ack_core <= read_req_core;
    end
  end

  // The value is taken only at the edge that raises the acknowledge. A reset of either domain clears the
  // acknowledge while the request is still high, and a capture then would load a value from inside the reset.
  always_ff @(posedge core_clk) begin
    if (core_rst_n & fab_running_core & read_req_core & ~read_ack_core) begin
      read_data_core <= core_value;
    end
  end

  osb_sync u_sync_read_ack (
    .clk (fab_clk),
    .d   (read_ack_core),
    .q   (read_ack_fab)
  );

endmodule
