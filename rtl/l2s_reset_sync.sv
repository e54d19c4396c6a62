// Reset synchronizer

module l2s_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_async,
  output logic rst_n_sync
);

  logic [1:0] meta;
  logic [1:0] settle;

  // Clear the first two stages asynchronously
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      meta <= 2'b00;
    else
      meta <= {meta[0], 1'b1};
  end

  // Retime through plain flops so that no synchronous reset changes mid-cycle
  always_ff @(posedge clk) begin
    settle <= {settle[0], meta[1]};
  end

  // Take the pin into the early output too. Simulation clears the stages only
  // on an edge, and a reset that is low from power-up gives none.
  assign rst_n_async = meta[1] & rst_n_in;
  assign rst_n_sync  = settle[1];

endmodule
