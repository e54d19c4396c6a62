// Two-entry arrival buffer

module l2s_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // From the sender, ready from a flop
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Toward the receiver
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;

  assign push       = in_valid & in_ready;
  assign pop        = out_valid & out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Write the arriving word straight into the free entry
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign entry_data[i] = data_q;
  end

  // Keep room for a transfer at the next edge whenever ready is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      in_ready      <= (count_next != 2'd2);
    end
  end

  assign out_valid = (count != 2'd0);
  assign out_data  = entry_data[read_pointer];

endmodule
