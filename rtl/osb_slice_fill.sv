// Fill buffer of one slice, a FIFO of chunks waiting for an SRAM write slot.
module osb_slice_fill
  import osb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [QUARTER_BITS-1:0] push_chunk,
  input  logic                    push_operand,
  input  logic [ADDR_BITS-1:0]    push_addr,
  input  logic                    pop,
  output logic [QUARTER_BITS-1:0] head_chunk,
  output logic                    head_operand,
  output logic [ADDR_BITS-1:0]    head_addr
);

  logic [FILL_PTR_BITS-1:0] tail;
  logic [FILL_PTR_BITS-1:0] head;
  logic [FILL_PTR_BITS-1:0] head_next;
  logic                     head_operand_q;
  logic [QUARTER_BITS-1:0]  entry_chunk [FILL_DEPTH];
  logic                     entry_operand [FILL_DEPTH];
  logic [ADDR_BITS-1:0]     entry_addr [FILL_DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end
    else if (push) begin
      tail <= tail + 1'b1;
    end
  end

  assign head_next = pop ? head + 1'b1 : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end
    else begin
      head <= head_next;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [QUARTER_BITS-1:0] chunk;
    logic                    operand;
    logic [ADDR_BITS-1:0]    addr;

    osb_clkgate u_clkgate (
      .clk(clk),
      .enable((push && tail == FILL_PTR_BITS'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      chunk <= push_chunk;
      operand <= push_operand;
      addr <= push_addr;
    end

    assign entry_chunk[i] = chunk;
    assign entry_operand[i] = operand;
    assign entry_addr[i] = addr;
  end

  // HEAD ENTRY
  // The operand of the head entry is kept in its own register, so the SRAM chip enables and their clock gates
  // do not wait for the wide head select.
  always_ff @(posedge clk) begin
    if (push && tail == head_next) begin
      head_operand_q <= push_operand;
    end
    else begin
      head_operand_q <= entry_operand[head_next];
    end
  end

  assign head_chunk = entry_chunk[head];
  assign head_operand = head_operand_q;
  assign head_addr = entry_addr[head];

endmodule
