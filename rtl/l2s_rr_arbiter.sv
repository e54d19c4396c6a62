// Round-robin arbiter

module l2s_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked;
  logic [N-1:0] candidates;

  // Prefer requesters after the last winner
  assign masked     = request & priority_mask;
  assign candidates = (|masked) ? masked : request;
  assign grant      = candidates & (~candidates + 1'b1);

  // Move past the winner once its grant is used
  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '0;
    else if (advance)
      priority_mask <= ~(grant | (grant - 1'b1));
  end

endmodule
