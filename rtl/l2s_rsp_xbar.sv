// Response crossbar and buffer write steering

module l2s_rsp_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Client responses of the banks
  input  logic [3:0]   bank_rsp_valid,
  output logic [3:0]   bank_rsp_ready,
  input  logic [1:0]   bank_rsp_port  [4],
  input  logic [7:0]   bank_rsp_id    [4],
  input  logic [3:0]   bank_rsp_write,
  input  logic [255:0] bank_rsp_data  [4],

  // Error answers of the ports
  input  logic [3:0]   error_valid,
  input  logic [7:0]   error_id [4],
  output logic [3:0]   error_taken,

  // Responses toward the ports
  output logic [3:0]   port_valid,
  output logic [1:0]   port_opcode [4],
  output logic [7:0]   port_id     [4],
  output logic [255:0] port_data   [4],
  input  logic [3:0]   port_ready,

  // Buffer data of the banks
  input  logic [3:0]   bank_buf_valid,
  output logic [3:0]   bank_buf_ready,
  input  logic [3:0]   bank_buf_wb,
  input  logic [4:0]   bank_buf_index [4],
  input  logic [31:0]  bank_buf_mask  [4],
  input  logic [255:0] bank_buf_data  [4],

  // Merge buffer write register
  output logic         merge_valid,
  output logic [4:0]   merge_entry,
  output logic [1:0]   merge_sector,
  output logic [31:0]  merge_mask,
  output logic [255:0] merge_data,
  input  logic         merge_done,

  // Writeback buffer write register
  output logic         wb_valid,
  output logic [6:0]   wb_slot,
  output logic [255:0] wb_data,

  // Client responses taken from each bank
  output logic [3:0]   response_event
);

  // Port response registers
  logic [4:0] port_grant [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [4:0]   request;
    logic [4:0]   grant;
    logic         space;
    logic         load;
    logic         load_clk;
    logic [1:0]   select_opcode;
    logic [7:0]   select_id;
    logic [255:0] select_data;

    // Four banks and the port's own error answer
    for (genvar b = 0; b < 4; b++) begin : g_request
      assign request[b] = bank_rsp_valid[b] & (bank_rsp_port[b] == 2'(p));
    end
    assign request[4] = error_valid[p];

    assign space         = ~port_valid[p] | port_ready[p];
    assign load          = space & (|request);
    assign port_grant[p] = grant & {5{space}};

    l2s_rr_arbiter #(.N(5)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .advance (load),
      .grant   (grant)
    );

    // Acknowledges and errors carry zero data
    always_comb begin
      select_opcode = grant[4] ? 2'd2 : 2'd0;
      select_id     = error_id[p] & {8{grant[4]}};
      select_data   = '0;
      for (int b = 0; b < 4; b++) begin
        select_opcode = select_opcode | ({1'b0, bank_rsp_write[b]} & {2{grant[b]}});
        select_id     = select_id | (bank_rsp_id[b] & {8{grant[b]}});
        select_data   = select_data | (bank_rsp_data[b] & {256{grant[b] & ~bank_rsp_write[b]}});
      end
    end

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    logic valid_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else if (space)
        valid_q <= |request;
    end

    assign port_valid[p] = valid_q;

    logic [1:0]   opcode_q;
    logic [7:0]   id_q;
    logic [255:0] data_q;

    always_ff @(posedge load_clk) begin
      opcode_q <= select_opcode;
      id_q     <= select_id;
      data_q   <= select_data;
    end

    assign port_opcode[p] = opcode_q;
    assign port_id[p]     = id_q;
    assign port_data[p]   = data_q;

    assign error_taken[p] = port_grant[p][4];
  end

  // Only the port that a bank names can grant it
  for (genvar b = 0; b < 4; b++) begin : g_bank_ready
    assign bank_rsp_ready[b] = port_grant[0][b] | port_grant[1][b] | port_grant[2][b] | port_grant[3][b];
  end

  assign response_event = bank_rsp_valid & bank_rsp_ready;

  // Merge buffer write register
  logic [3:0]   merge_request;
  logic [3:0]   merge_grant;
  logic         merge_space;
  logic         merge_load;
  logic         merge_clk;
  logic [4:0]   merge_select_entry;
  logic [1:0]   merge_select_sector;
  logic [31:0]  merge_select_mask;
  logic [255:0] merge_select_data;

  assign merge_request = bank_buf_valid & ~bank_buf_wb;
  assign merge_space   = ~merge_valid | merge_done;
  assign merge_load    = merge_space & (|merge_request);

  l2s_rr_arbiter #(.N(4)) u_merge_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (merge_request),
    .advance (merge_load),
    .grant   (merge_grant)
  );

  always_comb begin
    merge_select_entry  = '0;
    merge_select_sector = '0;
    merge_select_mask   = '0;
    merge_select_data   = '0;
    for (int b = 0; b < 4; b++) begin
      merge_select_entry  = merge_select_entry | ({2'(b), bank_buf_index[b][4:2]} & {5{merge_grant[b]}});
      merge_select_sector = merge_select_sector | (bank_buf_index[b][1:0] & {2{merge_grant[b]}});
      merge_select_mask   = merge_select_mask | (bank_buf_mask[b] & {32{merge_grant[b]}});
      merge_select_data   = merge_select_data | (bank_buf_data[b] & {256{merge_grant[b]}});
    end
  end

  l2s_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else if (merge_space)
      merge_valid <= |merge_request;
  end

  always_ff @(posedge merge_clk) begin
    merge_entry  <= merge_select_entry;
    merge_sector <= merge_select_sector;
    merge_mask   <= merge_select_mask;
    merge_data   <= merge_select_data;
  end

  // Writeback buffer write register, written every cycle that it is valid
  logic [3:0]   wb_request;
  logic [3:0]   wb_grant;
  logic         wb_load;
  logic         wb_clk;
  logic [6:0]   wb_select_slot;
  logic [255:0] wb_select_data;

  assign wb_request = bank_buf_valid & bank_buf_wb;
  assign wb_load    = |wb_request;

  l2s_rr_arbiter #(.N(4)) u_wb_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (wb_request),
    .advance (wb_load),
    .grant   (wb_grant)
  );

  always_comb begin
    wb_select_slot = '0;
    wb_select_data = '0;
    for (int b = 0; b < 4; b++) begin
      wb_select_slot = wb_select_slot | ({2'(b), bank_buf_index[b]} & {7{wb_grant[b]}});
      wb_select_data = wb_select_data | (bank_buf_data[b] & {256{wb_grant[b]}});
    end
  end

  l2s_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_load),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_valid <= 1'b0;
    else
      wb_valid <= wb_load;
  end

  always_ff @(posedge wb_clk) begin
    wb_slot <= wb_select_slot;
    wb_data <= wb_select_data;
  end

  assign bank_buf_ready = (merge_grant & {4{merge_space}}) | wb_grant;

endmodule
