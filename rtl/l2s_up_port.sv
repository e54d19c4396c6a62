// Upstream port registers

module l2s_up_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,

  // Client request pins
  input  logic         up_req_valid,
  output logic         up_req_ready,
  input  logic [47:0]  up_req_addr,
  input  logic [1:0]   up_req_opcode,
  input  logic [7:0]   up_req_id,
  input  logic [255:0] up_req_data,
  input  logic [31:0]  up_req_mask,

  // Client response pins
  output logic         up_rsp_valid,
  input  logic         up_rsp_ready,
  output logic [1:0]   up_rsp_opcode,
  output logic [7:0]   up_rsp_id,
  output logic [255:0] up_rsp_data,

  // Request head toward the crossbar
  output logic         head_valid,
  output logic [1:0]   head_bank,
  output logic [7:0]   head_id,
  output logic         head_write,
  output logic [42:0]  head_addr,
  output logic [255:0] head_data,
  output logic [31:0]  head_mask,
  input  logic         head_taken,

  // Error answers toward the response crossbar
  output logic         error_valid,
  output logic [7:0]   error_id,
  input  logic         error_taken,

  // Responses from the response crossbar
  input  logic         in_valid,
  input  logic [1:0]   in_opcode,
  input  logic [7:0]   in_id,
  input  logic [255:0] in_data,
  output logic         in_ready,

  // Events
  output logic         request_event,
  output logic         illegal_event,
  output logic         ready_state
);

  // Input register at the pins, loaded whenever ready is high. The ready rule
  // below frees it by every edge that can bring a transfer, so no logic sits
  // between the pins and its flops.
  logic         ready_q;
  logic         arrive_valid;
  logic         arrive_open;
  logic         first_hold;
  logic         first_valid;
  logic         first_clk;
  logic [42:0]  first_addr;
  logic [1:0]   first_opcode;
  logic [7:0]   first_id;
  logic [255:0] first_data;
  logic [31:0]  first_mask;

  l2s_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_addr   <= up_req_addr[47:5];
    first_opcode <= up_req_opcode;
    first_id     <= up_req_id;
    first_data   <= up_req_data;
    first_mask   <= up_req_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      arrive_open  <= 1'b0;
    end else begin
      arrive_valid <= up_req_valid;
      arrive_open  <= ready_q;
    end
  end

  assign first_valid = first_hold | (arrive_valid & arrive_open);

  // Skid register behind the input register, holding the older request
  logic         second_valid;
  logic         second_clk;
  logic [42:0]  second_addr;
  logic [1:0]   second_opcode;
  logic [7:0]   second_id;
  logic [255:0] second_data;
  logic [31:0]  second_mask;
  logic         move;

  l2s_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_addr   <= first_addr;
    second_opcode <= first_opcode;
    second_id     <= first_id;
    second_data   <= first_data;
    second_mask   <= first_mask;
  end

  // Present the older request
  logic         head_present;
  logic         head_illegal;
  logic [1:0]   head_opcode;
  logic         illegal_pop;
  logic         pop;
  logic         pop_second;
  logic         pop_first;
  logic         second_keep;
  logic         second_next;
  logic         hold_next;

  assign head_present = second_valid | first_valid;
  assign head_opcode  = second_valid ? second_opcode : first_opcode;
  assign head_illegal = head_opcode[1];
  assign head_valid   = head_present & ~head_illegal;
  assign head_addr    = second_valid ? second_addr : first_addr;
  assign head_bank    = head_addr[3:2];
  assign head_id      = second_valid ? second_id : first_id;
  assign head_write   = head_opcode[0];
  assign head_data    = second_valid ? second_data : first_data;
  assign head_mask    = second_valid ? second_mask : first_mask;

  // Move an illegal request to the error register
  assign illegal_pop = head_present & head_illegal & (~error_valid | error_taken);
  assign pop         = (head_valid & head_taken) | illegal_pop;
  assign pop_second  = pop & second_valid;
  assign pop_first   = pop & ~second_valid;

  // Move the input register behind whenever the skid register is free
  assign second_keep = second_valid & ~pop_second;
  assign move        = first_valid & ~pop_first & ~second_keep;
  assign second_next = second_keep | move;
  assign hold_next   = first_valid & ~pop_first & ~move;

  // Raise ready only if the input register is sure to be free at the next
  // edge, counting a transfer at this edge whenever ready is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      first_hold   <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      second_valid <= second_next;
      first_hold   <= hold_next;
      ready_q      <= open & ~(second_next & (hold_next | ready_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_valid <= 1'b0;
    else if (illegal_pop)
      error_valid <= 1'b1;
    else if (error_taken)
      error_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (illegal_pop)
      error_id <= head_id;
  end

  // Count accepted requests and illegal opcodes
  assign request_event = arrive_valid & arrive_open;
  assign illegal_event = illegal_pop;

  assign up_req_ready = ready_q;
  assign ready_state  = ready_q;

  // Output register with a skid register behind it
  logic         out_valid;
  logic [1:0]   out_opcode;
  logic [7:0]   out_id;
  logic [255:0] out_data;
  logic         skid_valid;
  logic [1:0]   skid_opcode;
  logic [7:0]   skid_id;
  logic [255:0] skid_data;
  logic         take_in;
  logic         drain;
  logic         out_load;
  logic         out_clk;
  logic         skid_clk;

  assign in_ready = ~skid_valid;
  assign take_in  = in_valid & ~skid_valid;
  assign drain    = out_valid & up_rsp_ready;
  assign out_load = (~out_valid | drain) & (skid_valid | take_in);

  l2s_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  l2s_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take_in),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_id   <= skid_id;
      out_data <= skid_data;
    end else begin
      out_id   <= in_id;
      out_data <= in_data;
    end
  end

  // Reset the opcode so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_opcode <= 2'd0;
    else if (out_load)
      out_opcode <= skid_valid ? skid_opcode : in_opcode;
  end

  always_ff @(posedge skid_clk) begin
    skid_opcode <= in_opcode;
    skid_id     <= in_id;
    skid_data   <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= (out_valid & ~drain) | skid_valid | take_in;
      skid_valid <= skid_valid ? (out_valid & ~drain) : (take_in & out_valid & ~drain);
    end
  end

  assign up_rsp_valid  = out_valid;
  assign up_rsp_opcode = out_opcode;
  assign up_rsp_id     = out_id;
  assign up_rsp_data   = out_data;

endmodule
