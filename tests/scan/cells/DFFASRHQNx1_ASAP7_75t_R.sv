// Flop with asynchronous reset and set for Verilator

// The kit's model takes its data through the delayed nets of its specify
// block, which are left undriven in Verilator, so this model replaces it.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
  end

endmodule
