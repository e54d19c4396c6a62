// Reset synchronizer

module l2s_reset_sync #(
  parameter bit READY_OUTPUT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_sync,
  output logic rst_n_early,
  output logic ready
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

  assign rst_n_sync  = settle[1];
  assign rst_n_early = settle[0];

  // Drive a ready pin that must fall at the assertion and rise with rst_n_sync
  // A chain of its own, cleared by the reset pin, so that each first stage feeds one flop;
  // it follows the synchronizer's second stage and rises on the same edge as rst_n_sync.
  if (READY_OUTPUT) begin : g_ready
    logic [1:0] ready_stage;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in)
        ready_stage <= 2'b00;
      else
        ready_stage <= {ready_stage[0], meta[1]};
    end

    assign ready = ready_stage[1];
  end else begin : g_no_ready
    assign ready = 1'b0;
  end

endmodule
