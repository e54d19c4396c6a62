// Probe record

module l2s_bank_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        load_inval,
  input  logic [40:0] load_line,
  input  logic [3:0]  load_sectors,
  input  logic [7:0]  load_id,
  output logic        busy,
  output logic        todo_left,
  output logic        issue_valid,
  output logic [1:0]  issue_sector,
  output logic [40:0] line,
  output logic        inval,
  input  logic        issue,
  input  logic        result_valid,
  input  logic [1:0]  result_sector,
  input  logic [2:0]  result_state,
  input  logic        result_data,
  input  logic        data_accepted,
  input  logic        slot_free_valid,
  input  logic [1:0]  slot_free_index,
  output logic        rsp_prb_valid,
  input  logic        rsp_prb_ready,
  output logic [7:0]  rsp_prb_id,
  output logic [11:0] rsp_prb_state,
  output logic [3:0]  rsp_prb_data
);

  logic [3:0]  todo;
  logic [1:0]  in_flight;
  logic [2:0]  data_pending;
  logic        answered;
  logic [11:0] state_result;
  logic [3:0]  data_result;
  logic [3:0]  slot_free;
  logic [7:0]  id;
  logic        answer_ready;

  // Take the lowest sector still to issue
  always_comb begin
    issue_sector = '0;
    for (int s = 3; s >= 0; s--) begin
      if (todo[s])
        issue_sector = 2'(s);
    end
  end

  assign todo_left    = |todo;
  assign issue_valid  = busy && (|todo) && slot_free[issue_sector];
  assign answer_ready = busy && !(|todo) && (in_flight == 2'd0) && !answered && !rsp_prb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      todo          <= '0;
      in_flight     <= '0;
      data_pending  <= '0;
      answered      <= 1'b0;
      state_result  <= '0;
      data_result   <= '0;
      slot_free     <= '1;
      rsp_prb_valid <= 1'b0;
      line          <= '0;
      inval         <= 1'b0;
      id            <= '0;
    end else begin
      // Start a probe
      if (load) begin
        busy         <= 1'b1;
        todo         <= load_sectors;
        answered     <= 1'b0;
        state_result <= '0;
        data_result  <= '0;
        line         <= load_line;
        inval        <= load_inval;
        id           <= load_id;
      end

      // Count sector operations in the pipeline
      if (issue)
        todo[issue_sector] <= 1'b0;
      in_flight <= in_flight + 2'(issue) - 2'(result_valid);

      // Collect the sector results
      if (result_valid) begin
        for (int s = 0; s < 4; s++) begin
          if (result_sector == 2'(s))
            state_result[3*s +: 3] <= result_state;
        end
        data_result[result_sector] <= result_data;
      end
      data_pending <= data_pending + 3'(result_valid && result_data) - 3'(data_accepted);

      // Hold each probe slot until it drains
      if (result_valid && result_data)
        slot_free[result_sector] <= 1'b0;
      if (slot_free_valid)
        slot_free[slot_free_index] <= 1'b1;

      // Answer after the last sector
      if (answer_ready)
        rsp_prb_valid <= 1'b1;
      else if (rsp_prb_ready) begin
        rsp_prb_valid <= 1'b0;
        if (rsp_prb_valid)
          answered <= 1'b1;
      end

      if (busy && answered && data_pending == 3'd0 && !load)
        busy <= 1'b0;
    end
  end

  assign rsp_prb_id    = id;
  assign rsp_prb_state = state_result;
  assign rsp_prb_data  = data_result;

endmodule
