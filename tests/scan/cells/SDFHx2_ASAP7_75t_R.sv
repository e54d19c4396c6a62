// Scan flop SDFHx2 for Verilator

// The kit's model takes its data through the delayed nets of its specify
// block, which are left undriven in Verilator, so this model replaces it.
module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
