// Data channel of two way macros

module l2s_bank_channel (
  input  logic         clk,
  input  logic         access_b3,
  input  logic         write_b3,
  input  logic         select_b3,
  input  logic [7:0]   address_b3,
  input  logic [127:0] data_b3,
  input  logic         merge_b4,
  input  logic         select_b4,
  input  logic [7:0]   address_b4,
  input  logic [127:0] data_b4,
  input  logic [15:0]  mask_b4,
  output logic [127:0] read_data
);

  logic         select_read;
  logic [127:0] macro_rdata [2];
  logic [127:0] byte_mask;
  logic [127:0] merged;
  logic [1:0]   macro_ce;
  logic         macro_we;
  logic [7:0]   macro_address;
  logic [127:0] macro_wdata;

  // Remember the way of the last read
  always_ff @(posedge clk) begin
    if (access_b3 && !write_b3)
      select_read <= select_b3;
  end

  assign read_data = macro_rdata[select_read];

  // Merge the partial sector
  for (genvar k = 0; k < 16; k++) begin : g_mask
    assign byte_mask[8*k +: 8] = {8{mask_b4[k]}};
  end

  assign merged = (read_data & ~byte_mask) | (data_b4 & byte_mask);

  // Give the B4 merge write priority over B3
  always_comb begin
    if (merge_b4) begin
      macro_ce      = {select_b4, !select_b4};
      macro_we      = 1'b1;
      macro_address = address_b4;
      macro_wdata   = merged;
    end else begin
      macro_ce      = {access_b3 && select_b3, access_b3 && !select_b3};
      macro_we      = write_b3;
      macro_address = address_b3;
      macro_wdata   = data_b3;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    l2s_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we),
      .addr  (macro_address),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );
  end

endmodule
