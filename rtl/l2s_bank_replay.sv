// Replay buffer of parked requests

module l2s_bank_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         release_other,
  input  logic         park_valid,
  input  logic         park_new,
  input  logic [1:0]   park_index,
  input  logic [1:0]   park_port,
  input  logic [7:0]   park_id,
  input  logic         park_write,
  input  logic [40:0]  park_line,
  input  logic [1:0]   park_sector,
  input  logic [255:0] park_data,
  input  logic [31:0]  park_mask,
  input  logic         done_valid,
  input  logic [1:0]   done_index,
  input  logic [40:0]  query_line,
  input  logic         query_new,
  input  logic [1:0]   query_index,
  output logic         query_conflict,
  output logic [2:0]   free_count,
  input  logic         issue,
  output logic         candidate_valid,
  output logic [1:0]   candidate_index,
  output logic [1:0]   candidate_port,
  output logic [7:0]   candidate_id,
  output logic         candidate_write,
  output logic [40:0]  candidate_line,
  output logic [1:0]   candidate_sector,
  output logic [255:0] candidate_data,
  output logic [31:0]  candidate_mask
);

  localparam int PAYLOAD = 2 + 8 + 1 + 41 + 2 + 256 + 32;

  logic [3:0]         entry_valid;
  logic [3:0]         entry_in_flight;
  logic [3:0]         entry_retry;
  logic [3:0]         older [4];
  logic [3:0]         free_onehot;
  logic [1:0]         new_index;
  logic [1:0]         write_index;
  logic [3:0]         write_entry;
  logic [3:0]         blocker;
  logic [3:0]         eligible;
  logic [3:0]         oldest;
  logic               release_any;
  logic [3:0]         gated_clk;
  logic [PAYLOAD-1:0] entry_payload [4];
  logic [PAYLOAD-1:0] park_payload;

  // Pick the lowest free entry for a new park
  always_comb begin
    new_index = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!entry_valid[i])
        new_index = 2'(i);
    end
  end

  assign free_onehot = ~entry_valid;
  assign free_count  = 3'(free_onehot[0]) + 3'(free_onehot[1]) + 3'(free_onehot[2]) + 3'(free_onehot[3]);
  assign write_index = park_new ? new_index : park_index;

  always_comb begin
    write_entry = '0;
    write_entry[write_index] = park_valid && park_new;
  end

  assign release_any = release_other || done_valid;

  // Update entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_in_flight <= '0;
      entry_retry     <= '0;
      for (int i = 0; i < 4; i++)
        older[i] <= '0;
    end else begin
      if (issue) begin
        entry_in_flight[candidate_index] <= 1'b1;
        entry_retry[candidate_index]     <= 1'b0;
      end

      if (park_valid) begin
        entry_valid[write_index]     <= 1'b1;
        entry_in_flight[write_index] <= 1'b0;
        if (park_new)
          entry_retry[write_index] <= 1'b0;
      end

      if (done_valid) begin
        entry_valid[done_index]     <= 1'b0;
        entry_in_flight[done_index] <= 1'b0;
      end

      // Wake every parked request, one parked in this cycle too
      if (release_any) begin
        for (int i = 0; i < 4; i++) begin
          if (entry_valid[i] || (park_valid && write_index == 2'(i)))
            entry_retry[i] <= 1'b1;
        end
      end

      // Make a new entry the youngest
      if (park_valid && park_new) begin
        for (int i = 0; i < 4; i++) begin
          older[i][new_index] <= entry_valid[i] && (2'(i) != new_index);
          older[new_index][i] <= 1'b0;
        end
      end
    end
  end

  // Store the request under gated clocks
  assign park_payload = {park_port, park_id, park_write, park_line, park_sector, park_data, park_mask};

  for (genvar i = 0; i < 4; i++) begin : g_entry
    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[i])
    );

    logic [PAYLOAD-1:0] stored;

    always_ff @(posedge gated_clk[i]) begin
      stored <= park_payload;
    end

    assign entry_payload[i] = stored;

    // Match older requests to the same line
    assign blocker[i] = entry_valid[i] && (entry_payload[i][PAYLOAD-12 -: 41] == query_line) && (query_new || older[i][query_index]);
  end

  assign query_conflict = |blocker;

  // Replay the oldest woken request
  assign eligible = entry_valid & ~entry_in_flight & entry_retry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < 4; j++) begin
        if (eligible[j] && older[j][i])
          oldest[i] = 1'b0;
      end
    end
  end

  always_comb begin
    candidate_index = '0;
    for (int i = 3; i >= 0; i--) begin
      if (oldest[i])
        candidate_index = 2'(i);
    end
  end

  assign candidate_valid = |eligible;
  assign {candidate_port, candidate_id, candidate_write, candidate_line, candidate_sector, candidate_data, candidate_mask} = entry_payload[candidate_index];

`ifndef SYNTHESIS
  // Judge only cycles after a reset. A random start state can hold rst_n
  // high before the reset has reached the flops, so rst_n alone is no guard.
  // verilator lint_off PROCASSINIT
  bit reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Check that a new park always finds room
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && park_valid && park_new)
      assert (!entry_valid[new_index]);
  end
`endif

endmodule
