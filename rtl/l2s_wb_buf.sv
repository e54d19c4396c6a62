// Writeback buffer

module l2s_wb_buf (
  input  logic         clk,
  input  logic         rst_n,

  // Write register from the response crossbar
  input  logic         wb_valid,
  input  logic [6:0]   wb_slot,
  input  logic [255:0] wb_data,

  // Drain toward mem_wb
  input  logic         credit_ok,
  output logic         issue,
  output logic         beat_valid,
  output logic [6:0]   beat_slot,
  output logic [255:0] beat_data,

  // Messages that name a slot, registered after they left
  input  logic         writeback_sent,
  input  logic [6:0]   writeback_slot,
  input  logic         answer_sent,
  input  logic [1:0]   answer_bank,
  input  logic [3:0]   answer_data,

  // Slot release to the banks
  output logic [3:0]   slot_free,
  output logic [4:0]   slot_index [4]
);

  // Slots written and not yet drained
  logic [127:0] slot_full;
  logic [4:0]   bank_pick  [4];
  logic [3:0]   bank_any;
  logic [3:0]   bank_grant;
  logic [4:0]   pointer    [4];
  logic [6:0]   issue_slot;

  // Pick the next full slot of each bank, going round from its pointer
  for (genvar b = 0; b < 4; b++) begin : g_pick
    logic [31:0] full;
    logic [31:0] after;
    logic [31:0] ahead;
    logic [31:0] first;

    assign full  = slot_full[32*b +: 32];
    assign after = full & ~((32'd1 << pointer[b]) - 32'd1);
    assign ahead = (|after) ? after : full;
    assign first = ahead & (~ahead + 32'd1);

    always_comb begin
      bank_pick[b] = '0;
      for (int i = 0; i < 32; i++) begin
        if (first[i])
          bank_pick[b] = 5'(i);
      end
    end

    assign bank_any[b] = |full;
  end

  l2s_rr_arbiter #(.N(4)) u_bank_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_any),
    .advance (issue),
    .grant   (bank_grant)
  );

  assign issue = credit_ok & (|bank_any);

  always_comb begin
    issue_slot = '0;
    for (int b = 0; b < 4; b++)
      issue_slot = issue_slot | ({2'(b), bank_pick[b]} & {7{bank_grant[b]}});
  end

  // Set a slot when written, clear it when its read issues
  logic [127:0] slot_set;
  logic [127:0] slot_clear;

  for (genvar i = 0; i < 128; i++) begin : g_slot
    assign slot_set[i]   = wb_valid & (wb_slot == 7'(i));
    assign slot_clear[i] = issue & (issue_slot == 7'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_full <= '0;
    else
      slot_full <= (slot_full & ~slot_clear) | slot_set;
  end

  for (genvar b = 0; b < 4; b++) begin : g_pointer
    logic [4:0] pointer_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        pointer_q <= '0;
      else if (issue && bank_grant[b])
        pointer_q <= bank_pick[b] + 5'd1;
    end

    assign pointer[b] = pointer_q;
  end

  // Buffer macros
  for (genvar m = 0; m < 4; m++) begin : g_sram
    l2s_sram_128x64 u_wb_sram (
      .clk   (clk),
      .ren   (issue),
      .raddr (issue_slot),
      .rdata (beat_data[64*m +: 64]),
      .wen   (wb_valid),
      .waddr (wb_slot),
      .wdata (wb_data[64*m +: 64]),
      .wmask ('1)
    );
  end

  // Beat follows the read by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue)
      beat_slot <= issue_slot;
  end

  // Free a slot to its bank only once its beat has drained and the message
  // that names it has left: the WriteBack on mem_req for slots 0 to 27, the
  // probe answer on mem_prs for probe slots 28 to 31. The bank reuses a
  // freed slot at once, so freeing it on the drain alone could put a second
  // beat on mem_wb ahead of the first beat's WriteBack or answer.
  for (genvar b = 0; b < 4; b++) begin : g_free
    logic        drain_q;
    logic [4:0]  drain_index_q;
    logic [31:0] drained;
    logic [31:0] sent;
    logic [31:0] drained_set;
    logic [31:0] sent_set;
    logic [31:0] ready;
    logic [3:0]  group_any;
    logic [1:0]  group_pick;
    logic [2:0]  member_pick [4];
    logic [4:0]  release_index;
    logic [31:0] release_slot;
    logic        free_q;
    logic [4:0]  index_q;

    // Register the drained slot of this bank
    always_ff @(posedge clk) begin
      if (!rst_n)
        drain_q <= 1'b0;
      else
        drain_q <= issue & bank_grant[b];
    end

    always_ff @(posedge clk) begin
      if (issue && bank_grant[b])
        drain_index_q <= bank_pick[b];
    end

    assign drained_set = {32{drain_q}} & (32'd1 << drain_index_q);

    for (genvar i = 0; i < 28; i++) begin : g_writeback
      assign sent_set[i] = writeback_sent & (writeback_slot == 7'(32 * b + i));
    end

    for (genvar s = 0; s < 4; s++) begin : g_answer
      assign sent_set[28+s] = answer_sent & (answer_bank == 2'(b)) & answer_data[s];
    end

    // Release one ready slot a cycle, picked in groups of eight to keep the
    // logic shallow
    assign ready = drained & sent;

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign group_any[g] = |ready[8*g +: 8];

      always_comb begin
        member_pick[g] = '0;
        for (int m = 7; m >= 0; m--) begin
          if (ready[8*g+m])
            member_pick[g] = 3'(m);
        end
      end
    end

    always_comb begin
      group_pick = '0;
      for (int g = 3; g >= 0; g--) begin
        if (group_any[g])
          group_pick = 2'(g);
      end
    end

    assign release_index = {group_pick, member_pick[group_pick]};
    assign release_slot  = {32{|group_any}} & (32'd1 << release_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drained <= '0;
        sent    <= '0;
        free_q  <= 1'b0;
      end else begin
        drained <= (drained & ~release_slot) | drained_set;
        sent    <= (sent & ~release_slot) | sent_set;
        free_q  <= |group_any;
      end
    end

    always_ff @(posedge clk) begin
      if (|group_any)
        index_q <= release_index;
    end

    assign slot_free[b]  = free_q;
    assign slot_index[b] = index_q;
  end

endmodule
