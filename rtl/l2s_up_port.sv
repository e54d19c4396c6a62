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

  // Request queue of two entries, written straight from the pins
  logic [42:0]  entry_addr  [2];
  logic [1:0]   entry_opcode[2];
  logic [7:0]   entry_id    [2];
  logic [255:0] entry_data  [2];
  logic [31:0]  entry_mask  [2];
  logic [1:0]   count;
  logic         write_pointer;
  logic         read_pointer;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         head_present;
  logic         head_illegal;
  logic         illegal_pop;
  logic [1:0]   count_next;

  assign push = up_req_valid & up_req_ready;

  // Capture the pins into the free entry
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [42:0]  addr_q;
    logic [1:0]   opcode_q;
    logic [7:0]   id_q;
    logic [255:0] data_q;
    logic [31:0]  mask_q;

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q   <= up_req_addr[47:5];
      opcode_q <= up_req_opcode;
      id_q     <= up_req_id;
      data_q   <= up_req_data;
      mask_q   <= up_req_mask;
    end

    assign entry_addr[i]   = addr_q;
    assign entry_opcode[i] = opcode_q;
    assign entry_id[i]     = id_q;
    assign entry_data[i]   = data_q;
    assign entry_mask[i]   = mask_q;
  end

  // Present the oldest entry
  assign head_present = (count != 2'd0);
  assign head_illegal = entry_opcode[read_pointer][1];
  assign head_valid   = head_present & ~head_illegal;
  assign head_addr    = entry_addr[read_pointer];
  assign head_bank    = entry_addr[read_pointer][3:2];
  assign head_id      = entry_id[read_pointer];
  assign head_write   = entry_opcode[read_pointer][0];
  assign head_data    = entry_data[read_pointer];
  assign head_mask    = entry_mask[read_pointer];

  // Move an illegal request to the error register
  assign illegal_pop = head_present & head_illegal & (~error_valid | error_taken);
  assign pop         = (head_valid & head_taken) | illegal_pop;
  assign count_next  = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      ready_q       <= open & (count_next != 2'd2);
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
      error_id <= entry_id[read_pointer];
  end

  // Count accepted requests and illegal opcodes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_event <= 1'b0;
      illegal_event <= 1'b0;
    end else begin
      request_event <= push;
      illegal_event <= illegal_pop;
    end
  end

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
      out_opcode <= skid_opcode;
      out_id     <= skid_id;
      out_data   <= skid_data;
    end else begin
      out_opcode <= in_opcode;
      out_id     <= in_id;
      out_data   <= in_data;
    end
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
