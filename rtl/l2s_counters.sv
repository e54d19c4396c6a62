// Event counters and error flags

module l2s_counters #(
  parameter int ERROR_FLAGS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   count_enable,

  // Events
  input  logic [3:0]             request_event,
  input  logic [3:0]             response_event,
  input  logic                   miss_event,
  input  logic                   memreq_event,
  input  logic                   fill_event,
  input  logic                   probe_event,
  input  logic [ERROR_FLAGS-1:0] error_event,

  // Error flag clear
  input  logic                   clear,
  input  logic [ERROR_FLAGS-1:0] clear_mask,

  // Values
  output logic [31:0]            requests,
  output logic [31:0]            hits,
  output logic [31:0]            memreqs,
  output logic [31:0]            fills,
  output logic [31:0]            probes,
  output logic [ERROR_FLAGS-1:0] errors
);

  // Register the events
  logic [3:0]             request_q;
  logic [3:0]             response_q;
  logic                   miss_q;
  logic                   memreq_q;
  logic                   fill_q;
  logic                   probe_q;
  logic [ERROR_FLAGS-1:0] error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q  <= '0;
      response_q <= '0;
      miss_q     <= 1'b0;
      memreq_q   <= 1'b0;
      fill_q     <= 1'b0;
      probe_q    <= 1'b0;
      error_q    <= '0;
    end else begin
      request_q  <= request_event;
      response_q <= response_event;
      miss_q     <= miss_event;
      memreq_q   <= memreq_event;
      fill_q     <= fill_event;
      probe_q    <= probe_event;
      error_q    <= error_event;
    end
  end

  // Count the ports' events
  logic [2:0] request_count;
  logic [2:0] response_count;

  always_comb begin
    request_count  = '0;
    response_count = '0;
    for (int p = 0; p < 4; p++) begin
      request_count  = request_count + {2'd0, request_q[p]};
      response_count = response_count + {2'd0, response_q[p]};
    end
  end

  // A bank response is a hit unless it answers an outstanding miss request.
  // Pairing is by count only, so HITS is exact once the slice is idle.
  logic [6:0] outstanding;
  logic [6:0] miss_total;
  logic [2:0] matched;

  assign miss_total = outstanding + {6'd0, miss_q};
  assign matched    = ({4'd0, response_count} > miss_total) ? miss_total[2:0] : response_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= miss_total - {4'd0, matched};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests <= '0;
      hits     <= '0;
      memreqs  <= '0;
      fills    <= '0;
      probes   <= '0;
    end else if (count_enable) begin
      requests <= requests + {29'd0, request_count};
      hits     <= hits + {29'd0, response_count - matched};
      memreqs  <= memreqs + {31'd0, memreq_q};
      fills    <= fills + {31'd0, fill_q};
      probes   <= probes + {31'd0, probe_q};
    end
  end

  // Sticky error flags, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n)
      errors <= '0;
    else
      errors <= (errors & ~(clear_mask & {ERROR_FLAGS{clear}})) | error_q;
  end

endmodule
