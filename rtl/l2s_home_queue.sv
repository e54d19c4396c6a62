// Ordered queue of fills and probes for one bank

module l2s_home_queue #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_older,
  input  logic [WIDTH-1:0] data_older,
  input  logic             push_younger,
  input  logic [WIDTH-1:0] data_younger,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam int SLOTS = 2 ** PW;

  logic [WIDTH-1:0] slots [DEPTH];
  logic [WIDTH-1:0] slot_view [SLOTS];
  logic [PW-1:0]    head;
  logic [PW-1:0]    tail;
  logic [PW-1:0]    tail_after;
  logic [CW-1:0]    count;

  function automatic logic [PW-1:0] step(input logic [PW-1:0] position);
    return (position == PW'(DEPTH - 1)) ? '0 : position + 1'b1;
  endfunction

  assign tail_after = step(tail);
  assign head_valid = (count != '0);
  assign head_data  = slot_view[head];

  // Read past the last slot as zero
  // The head never leaves 0 to DEPTH-1 after reset, but an unguarded read of
  // the spare indices would give x in simulation and any value in the netlist.
  for (genvar i = 0; i < SLOTS; i++) begin : g_view
    if (i < DEPTH) begin : g_slot
      assign slot_view[i] = slots[i];
    end else begin : g_spare
      assign slot_view[i] = '0;
    end
  end

  // Write the older message first when both arrive together
  always_ff @(posedge clk) begin
    if (push_older)
      slots[tail] <= data_older;
    if (push_younger)
      slots[push_older ? tail_after : tail] <= data_younger;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (pop)
        head <= step(head);
      if (push_older && push_younger)
        tail <= step(tail_after);
      else if (push_older || push_younger)
        tail <= tail_after;
      count <= count + CW'(push_older) + CW'(push_younger) - CW'(pop);
    end
  end

endmodule
