// Bank output register and queue

module l2s_bank_output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int SLOTS      = 2 ** INDEX_BITS;

  logic [DEPTH-1:0]      entry_valid;
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] tail_index;
  logic                  queue_empty;
  logic                  out_free;
  logic                  bypass;
  logic                  refill;
  logic                  push;
  logic                  load_out;
  logic [DEPTH-1:0]      write_entry;
  logic [DEPTH-1:0]      gated_clk;
  logic                  out_gated_clk;
  logic [WIDTH-1:0]      entry_data [SLOTS];

  assign queue_empty = !(|entry_valid);
  assign out_free    = !out_valid || out_ready;
  assign bypass      = in_valid && queue_empty && out_free;
  assign refill      = !queue_empty && out_free;
  assign push        = in_valid && !bypass;
  assign load_out    = bypass || refill;

  always_comb begin
    write_entry = '0;
    write_entry[tail_index] = push;
  end

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_index  <= '0;
      tail_index  <= '0;
      out_valid   <= 1'b0;
    end else begin
      if (refill) begin
        entry_valid[head_index] <= 1'b0;
        head_index <= (head_index == INDEX_BITS'(DEPTH - 1)) ? '0 : head_index + 1'b1;
      end
      if (push) begin
        entry_valid[tail_index] <= 1'b1;
        tail_index <= (tail_index == INDEX_BITS'(DEPTH - 1)) ? '0 : tail_index + 1'b1;
      end
      if (load_out)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
  end

  // Store queued payloads under gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge gated_clk[i]) begin
      stored <= in_data;
    end

    assign entry_data[i] = stored;
  end

  // Read past the last entry as zero
  // The head never leaves 0 to DEPTH-1 after reset, but an unguarded read of
  // the spare indices would give x in simulation and any value in the netlist.
  for (genvar i = DEPTH; i < SLOTS; i++) begin : g_spare
    assign entry_data[i] = '0;
  end

  // Load the output register
  l2s_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    out_data <= bypass ? in_data : entry_data[head_index];
  end

`ifndef SYNTHESIS
  // Judge only cycles after a reset. A random start state can hold rst_n
  // high before the reset has reached the flops, so rst_n alone is no guard.
  // verilator lint_off PROCASSINIT
  bit reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Check that reservations keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && push)
      assert (!entry_valid[tail_index]);
  end
`endif

endmodule
