// Request crossbar register of one bank

module l2s_req_xbar #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Port heads, each requesting this bank from a flop
  input  logic [3:0]   head_request,
  input  logic [7:0]   head_id    [4],
  input  logic         head_write [4],
  input  logic [42:0]  head_addr  [4],
  input  logic [255:0] head_data  [4],
  input  logic [31:0]  head_mask  [4],
  output logic [3:0]   head_grant,

  // Bank request input
  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_port,
  output logic [7:0]   req_id,
  output logic         req_write,
  output logic [42:0]  req_addr,
  output logic [255:0] req_data,
  output logic [31:0]  req_mask
);

  // Register fields in the order of the bank's pins: low data and mask,
  // control, high data and mask. The bank bits of the address are left out.
  localparam int WIDTH = 338;

  // Five arbiter copies, one per group of about 70 pins, so that no grant
  // drives the select gates of the whole pin edge. The copies see the same
  // requests and advance together, so they always grant alike.
  localparam int COPIES = 5;
  localparam int BOUNDS [COPIES+1] = '{0, 72, 144, 194, 266, WIDTH};
  localparam int CONTROL = 2;

  logic             space;
  logic             load;
  logic             load_clk;
  logic [WIDTH-1:0] head_word [4];
  logic [WIDTH-1:0] select_word;
  logic [3:0]       grant [COPIES];

  // Take a new request when the register empties this cycle
  assign space      = ~req_valid | req_ready;
  assign head_grant = grant[CONTROL] & {4{space}};
  assign load       = space & (|head_request);

  // Pack each head in pin order
  for (genvar p = 0; p < 4; p++) begin : g_word
    assign head_word[p] = {head_mask[p][31:16], head_data[p][255:128], head_id[p], head_write[p],
                           head_addr[p][42:4], head_addr[p][1:0], head_mask[p][15:0], head_data[p][127:0]};
  end

  // Select each group with its own arbiter copy through an AND-OR multiplexer
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    localparam int LOW  = BOUNDS[c];
    localparam int HIGH = BOUNDS[c+1] - 1;

    logic [HIGH-LOW:0] group_select;

    l2s_rr_arbiter #(.N(4)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (head_request),
      .advance (load),
      .grant   (grant[c])
    );

    always_comb begin
      group_select = '0;
      for (int p = 0; p < 4; p++)
        group_select = group_select | (head_word[p][HIGH:LOW] & {(HIGH-LOW+1){grant[c][p]}});
    end

    assign select_word[HIGH:LOW] = group_select;
  end

  l2s_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else if (space)
      req_valid <= |head_request;
  end

  // Encode the granted port
  logic [1:0] select_port;

  assign select_port = {grant[CONTROL][3] | grant[CONTROL][2], grant[CONTROL][3] | grant[CONTROL][1]};

  // Drive the bank bits of the address as the constant they are
  logic [40:0] addr_q;

  always_ff @(posedge load_clk) begin
    req_port           <= select_port;
    req_data[127:0]    <= select_word[127:0];
    req_mask[15:0]     <= select_word[143:128];
    addr_q             <= select_word[184:144];
    req_write          <= select_word[185];
    req_id             <= select_word[193:186];
    req_data[255:128]  <= select_word[321:194];
    req_mask[31:16]    <= select_word[337:322];
  end

  assign req_addr = {addr_q[40:2], 2'(BANK), addr_q[1:0]};

endmodule
