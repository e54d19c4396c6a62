// Bank input queue

module l2s_bank_input_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             allow_next,
  input  logic             block_marked,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_mark,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic             head_mark,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [1:0]       entry_valid;
  logic [1:0]       entry_mark;
  logic             head_index;
  logic             tail_index;
  logic             push;
  logic [1:0]       write_entry;
  logic [1:0]       valid_next;
  logic [1:0]       mark_next;
  logic [1:0]       gated_clk;
  logic [WIDTH-1:0] entry_data [2];

  assign push = in_valid && in_ready;

  // Write the tail entry
  always_comb begin
    write_entry = '0;
    write_entry[tail_index] = push;
  end

  // Track valid entries
  always_comb begin
    valid_next = entry_valid;
    mark_next  = entry_mark;
    if (pop)
      valid_next[head_index] = 1'b0;
    if (push) begin
      valid_next[tail_index] = 1'b1;
      mark_next[tail_index]  = in_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_mark  <= '0;
      head_index  <= 1'b0;
      tail_index  <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      entry_mark  <= mark_next;
      if (pop)
        head_index <= !head_index;
      if (push)
        tail_index <= !tail_index;
      in_ready <= allow_next && !(&valid_next) && !(block_marked && |(valid_next & mark_next));
    end
  end

  // Store the payload under gated clocks
  for (genvar i = 0; i < 2; i++) begin : g_entry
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

  assign head_valid = entry_valid[head_index];
  assign head_mark  = entry_mark[head_index];
  assign head_data  = entry_data[head_index];

endmodule
