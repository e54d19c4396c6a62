// Upstream port driver
module l2s_tb_client #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [47:0]  req_addr,
  output logic [1:0]   req_opcode,
  output logic [7:0]   req_id,
  output logic [255:0] req_data,
  output logic [31:0]  req_mask,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [1:0]   rsp_opcode,
  input  logic [7:0]   rsp_id,
  input  logic [255:0] rsp_data
);

  import l2s_tb_pkg::*;

  request_record current;

  initial begin
    req_valid = 0;
    req_addr = '0;
    req_opcode = '0;
    req_id = '0;
    req_data = '0;
    req_mask = '0;
    rsp_ready = 0;
    current = null;
  end

  // Resets never change on a rising edge in the active region (see the
  // bench's reset drivers), so rst_n here is the level that the edge saw.
  // A transfer at an edge with rst_n low is complete, and its request is lost.
  always @(posedge clk) begin
    // Count the throughput window
    if (cycle >= window_first && cycle < window_end) begin
      if (req_valid && req_ready === 1'b1 && rst_n === 1'b1) begin
        window_transfers[PORT]++;
      end else if (req_valid) begin
        window_stalls[PORT]++;
        window_stall_cycles[PORT].push_back(cycle);
      end else begin
        window_gaps[PORT]++;
      end
      if (rsp_ready && rsp_valid === 1'b1 && rst_n === 1'b1)
        window_responses[PORT]++;
    end

    // Take the response
    if (judging && rsp_ready && rsp_valid === 1'b1)
      scoreboard::respond(PORT, rsp_opcode, rsp_id, rsp_data, rst_n !== 1'b1);
    else if (judging && rst_n === 1'b1 && $isunknown(rsp_valid) && req_ready === 1'b1)
      fail($sformatf("port %0d rsp_valid is unknown", PORT));

    // Hand over the request
    if (req_valid && req_ready === 1'b1) begin
      if (rst_n === 1'b1)
        scoreboard::accept(current);
      else
        scoreboard::lose(current);
      current = null;
    end

    // Present the next request
    if (current == null && send_queue[PORT].size() > 0 && !chance(client_gap_percent[PORT])) begin
      current = send_queue[PORT].pop_front();
      current.present_cycle = cycle + 1;
      req_valid <= 1;
      req_addr <= {current.sector, 5'(PORT * 7)};
      req_opcode <= current.opcode;
      req_id <= current.id;
      req_data <= current.data;
      req_mask <= current.mask;
    end else if (current == null) begin
      req_valid <= 0;
      req_data <= random_sector_data();
      req_mask <= $urandom;
    end

    // Pace the response side
    rsp_ready <= cycle >= client_hold_ready_until[PORT] && chance(client_ready_percent[PORT]);
  end

endmodule
