// Bank stand-in for the top's scan test

// Chain c passes through c + 1 plain flops, so that a chain wired to the
// wrong bank pin arrives at the wrong time. Every other output is held at 0.
module l2s_bank (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_port,
  input  logic [7:0]   req_id,
  input  logic         req_write,
  input  logic [42:0]  req_addr,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_mask,
  input  logic         home_valid,
  output logic         home_ready,
  input  logic         home_probe,
  input  logic [4:0]   home_txn,
  input  logic [1:0]   home_sector,
  input  logic [2:0]   home_state,
  input  logic [31:0]  home_mask,
  input  logic [255:0] home_data,
  input  logic         home_prb_inval,
  input  logic [40:0]  home_prb_addr,
  input  logic [3:0]   home_prb_sectors,
  input  logic [7:0]   home_prb_id,
  input  logic         home_slot_free,
  input  logic [4:0]   home_slot_index,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_port,
  output logic [7:0]   rsp_id,
  output logic         rsp_write,
  output logic [255:0] rsp_data,
  output logic         rsp_buf_valid,
  input  logic         rsp_buf_ready,
  output logic         rsp_buf_wb,
  output logic [4:0]   rsp_buf_index,
  output logic [31:0]  rsp_buf_mask,
  output logic [255:0] rsp_buf_data,
  output logic         rsp_prb_valid,
  input  logic         rsp_prb_ready,
  output logic [7:0]   rsp_prb_id,
  output logic [11:0]  rsp_prb_state,
  output logic [3:0]   rsp_prb_data,
  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [2:0]   mreq_opcode,
  output logic [40:0]  mreq_addr,
  output logic [1:0]   mreq_sector,
  output logic [4:0]   mreq_buf,
  output logic [4:0]   mreq_txn
);

  // Chains of 1 to 16 flops
  for (genvar c = 0; c < 16; c++) begin : g_chain
    logic [c:0]   stages;
    logic [c+1:0] shifted;

    assign shifted = {stages, scan_in[c]};

    always_ff @(posedge core_clk) begin
      stages <= shifted[c:0];
    end

    assign scan_out[c] = stages[c];
  end

  // Quiet outputs
  assign req_ready = 1'b0;
  assign home_ready = 1'b0;
  assign rsp_valid = 1'b0;
  assign rsp_port = '0;
  assign rsp_id = '0;
  assign rsp_write = 1'b0;
  assign rsp_data = '0;
  assign rsp_buf_valid = 1'b0;
  assign rsp_buf_wb = 1'b0;
  assign rsp_buf_index = '0;
  assign rsp_buf_mask = '0;
  assign rsp_buf_data = '0;
  assign rsp_prb_valid = 1'b0;
  assign rsp_prb_id = '0;
  assign rsp_prb_state = '0;
  assign rsp_prb_data = '0;
  assign mreq_valid = 1'b0;
  assign mreq_opcode = '0;
  assign mreq_addr = '0;
  assign mreq_sector = '0;
  assign mreq_buf = '0;
  assign mreq_txn = '0;

endmodule
