// Status snapshot between core and fabric clocks

module l2s_status_sync #(
  parameter int WIDTH       = 32,
  parameter int ERROR_FLAGS = 1
) (
  input  logic                   scan_en,

  // Core side
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [WIDTH-1:0]       core_status,
  input  logic                   core_active,
  output logic                   core_count_enable,
  output logic                   core_clear,
  output logic [ERROR_FLAGS-1:0] core_clear_mask,

  // Fabric side
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  output logic [WIDTH-1:0]       fabric_status,
  input  logic                   fabric_count_enable,
  input  logic [ERROR_FLAGS-1:0] fabric_clear,
  output logic                   fabric_clear_taken
);

  // Four-phase handshake. The fabric side raises request with the clear mask,
  // the core side clears the flags, captures the next cycle and raises
  // acknowledge. Each side's reset leaves the other side able to finish.
  logic                   request;
  logic                   request_core;
  logic                   acknowledge;
  logic                   acknowledge_fabric;
  logic                   clearing;
  logic [ERROR_FLAGS-1:0] clear_mask;
  logic [WIDTH-1:0]       holding;

  // Synchronize the request into the core
  l2s_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Synchronize count enable inverted, so that a core reset leaves counting on
  logic count_disable;

  l2s_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (~fabric_count_enable),
    .q     (count_disable)
  );

  assign core_count_enable = ~count_disable;

  // Clear, then capture, then acknowledge
  assign core_clear      = request_core & ~acknowledge & ~clearing;
  assign core_clear_mask = clear_mask;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clearing    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      clearing <= core_clear;
      if (clearing)
        acknowledge <= 1'b1;
      else if (!request_core)
        acknowledge <= 1'b0;
    end
  end

  logic holding_clk;

  l2s_clock_gate u_holding_gate (
    .clk         (core_clk),
    .enable      (clearing),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= core_status;
  end

  // Synchronize the acknowledge into the fabric
  l2s_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_fabric)
  );

  // Raise the request with the clears collected so far
  logic raise;
  logic take;

  assign raise              = ~request & ~acknowledge_fabric;
  assign take               = request & acknowledge_fabric;
  assign fabric_clear_taken = raise;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request    <= 1'b0;
      clear_mask <= '0;
    end else begin
      if (raise)
        request <= 1'b1;
      else if (take)
        request <= 1'b0;
      if (raise)
        clear_mask <= fabric_clear;
    end
  end

  // Follow mem_active on the fabric side, so the snapshot reads 0 from a
  // few fabric cycles after a core reset until mem_active has risen
  logic active_fabric;
  logic [WIDTH-1:0] copy;

  l2s_sync #(.WIDTH(1)) u_active_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_active),
    .q     (active_fabric)
  );

  // Copy the stable holding register
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      copy <= '0;
    else if (!active_fabric)
      copy <= '0;
    else if (take)
      copy <= holding;
  end

  assign fabric_status = copy;

endmodule
