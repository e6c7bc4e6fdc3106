// Command queue of two entries between the issue logic and the read sequencer.
module osb_cmd
  import osb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cmd_valid,
  // Without the 3x3 order every command is taken as 2x2
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       cmd_order,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       cmd_ready,
  input  logic       accept_enable,   // configuration received and ENABLE set
  input  logic       pop,             // last beat of the head command issued
  output logic       head_valid,
  output logic       head_order,
  output logic [1:0] occupancy
);

  logic       accept;
  logic [1:0] occupancy_next;

  assign accept = cmd_valid & cmd_ready;

  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, pop};

  assign head_valid = occupancy != 2'd0;

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
      cmd_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      cmd_ready <= accept_enable & (occupancy_next != 2'd2);
    end
  end

  // TILE ORDERS
  if (HAS_3X3) begin : g_order
    logic second_order;
    logic write_head;
    logic write_second;
    logic shift;

    assign write_head = accept & ((occupancy == 2'd0) | ((occupancy == 2'd1) & pop));
    assign write_second = accept & (occupancy == 2'd1) & ~pop;
    assign shift = pop & (occupancy == 2'd2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_order <= ORDER_2X2;
        second_order <= ORDER_2X2;
      end else begin
        if (write_head) begin
          head_order <= cmd_order;
        end else if (shift) begin
          head_order <= second_order;
        end
        if (write_second) begin
          second_order <= cmd_order;
        end
      end
    end
  end else begin : g_no_order
    assign head_order = ORDER_2X2;
  end

endmodule
