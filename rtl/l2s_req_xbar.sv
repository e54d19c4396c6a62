// Request crossbar register of one bank

module l2s_req_xbar #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Port heads that name this bank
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

  logic       space;
  logic [3:0] grant;
  logic       load;
  logic       load_clk;

  // Take a new request when the register empties this cycle
  assign space      = ~req_valid | req_ready;
  assign head_grant = grant & {4{space}};
  assign load       = space & (|head_request);

  l2s_rr_arbiter #(.N(4)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_request),
    .advance (load),
    .grant   (grant)
  );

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

  // Select the granted head through an AND-OR multiplexer
  logic [1:0]   select_port;
  logic [7:0]   select_id;
  logic         select_write;
  logic [42:0]  select_addr;
  logic [255:0] select_data;
  logic [31:0]  select_mask;

  always_comb begin
    select_port  = '0;
    select_id    = '0;
    select_write = 1'b0;
    select_addr  = '0;
    select_data  = '0;
    select_mask  = '0;
    for (int p = 0; p < 4; p++) begin
      select_port  = select_port  | (2'(p) & {2{grant[p]}});
      select_id    = select_id    | (head_id[p] & {8{grant[p]}});
      select_write = select_write | (head_write[p] & grant[p]);
      select_addr  = select_addr  | (head_addr[p] & {43{grant[p]}});
      select_data  = select_data  | (head_data[p] & {256{grant[p]}});
      select_mask  = select_mask  | (head_mask[p] & {32{grant[p]}});
    end
  end

  // Drive the bank bits of the address as the constant they are
  logic [40:0] addr_q;

  always_ff @(posedge load_clk) begin
    req_port  <= select_port;
    req_id    <= select_id;
    req_write <= select_write;
    addr_q    <= {select_addr[42:4], select_addr[1:0]};
    req_data  <= select_data;
    req_mask  <= select_mask;
  end

  assign req_addr = {addr_q[40:2], 2'(BANK), addr_q[1:0]};

endmodule
