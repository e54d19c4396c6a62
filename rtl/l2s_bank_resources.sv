// Merge entries, writeback slots and output credits

module l2s_bank_resources #(
  parameter int RSP_CREDITS = 5,
  parameter int BUF_CREDITS = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       merge_alloc_valid,
  input  logic [2:0] merge_alloc_index,
  input  logic       merge_free_valid,
  input  logic [2:0] merge_free_index,
  output logic       merge_ok,
  output logic [2:0] merge_pick,
  input  logic       slot_take,
  output logic       slot_any,
  output logic [4:0] slot_pick,
  input  logic       slot_free_valid,
  input  logic [4:0] slot_free_index,
  input  logic       slot_sent_valid,
  input  logic [4:0] slot_sent_index,
  input  logic [2:0] slot_promise,
  output logic       slot_ok,
  output logic       release_resource,
  input  logic       rsp_reserve,
  input  logic       rsp_return,
  input  logic       rsp_depart,
  output logic       rsp_credit_ok,
  input  logic       buf_reserve,
  input  logic       buf_return,
  input  logic       buf_depart,
  output logic       buf_credit_ok
);

  logic [7:0]  merge_free;
  logic [7:0]  merge_open;
  logic [27:0] slot_free;
  logic [27:0] slot_drained;
  logic [27:0] slot_sent;
  logic [27:0] drained_next;
  logic [27:0] sent_next;
  logic [31:0] drained_padded;
  logic [31:0] sent_padded;
  logic [4:0]  slot_credit;
  logic        eviction_slot_freed;
  logic        drain_completes;
  logic        send_completes;
  logic [2:0]  rsp_credit;
  logic [2:0]  buf_credit;

  // Offer a merge entry that B3 is not taking
  always_comb begin
    merge_open = merge_free;
    if (merge_alloc_valid)
      merge_open[merge_alloc_index] = 1'b0;
  end

  always_comb begin
    merge_pick = '0;
    for (int e = 7; e >= 0; e--) begin
      if (merge_open[e])
        merge_pick = 3'(e);
    end
  end

  assign merge_ok = |merge_open;

  // Offer the lowest free eviction slot
  always_comb begin
    slot_pick = '0;
    for (int s = 27; s >= 0; s--) begin
      if (slot_free[s])
        slot_pick = 5'(s);
    end
  end

  // Free a slot once it has drained and its WriteBack has been sent
  assign eviction_slot_freed = slot_free_valid && (slot_free_index < 5'd28);

  always_comb begin
    drained_next = slot_drained;
    sent_next    = slot_sent;
    if (eviction_slot_freed)
      drained_next[slot_free_index] = 1'b1;
    if (slot_sent_valid)
      sent_next[slot_sent_index] = 1'b1;
  end

  // Pad to the index range so that a probe slot number reads as zero
  assign sent_padded    = {4'b0000, sent_next};
  assign drained_padded = {4'b0000, drained_next};

  assign drain_completes = eviction_slot_freed && sent_padded[slot_free_index];
  assign send_completes  = slot_sent_valid && drained_padded[slot_sent_index]
                        && !(drain_completes && slot_sent_index == slot_free_index);

  assign slot_any         = |slot_free;
  assign slot_ok          = (6'(slot_credit) - 6'(slot_promise)) >= 6'd4;
  assign release_resource = merge_free_valid || drain_completes || send_completes;
  assign rsp_credit_ok       = rsp_credit != 3'd0;
  assign buf_credit_ok       = buf_credit != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_free   <= '1;
      slot_free    <= '1;
      slot_drained <= '0;
      slot_sent    <= '0;
      slot_credit <= 5'd28;
      rsp_credit  <= 3'(RSP_CREDITS);
      buf_credit  <= 3'(BUF_CREDITS);
    end else begin
      if (merge_alloc_valid)
        merge_free[merge_alloc_index] <= 1'b0;
      if (merge_free_valid)
        merge_free[merge_free_index] <= 1'b1;

      slot_drained <= drained_next;
      slot_sent    <= sent_next;
      if (drain_completes) begin
        slot_free[slot_free_index]    <= 1'b1;
        slot_drained[slot_free_index] <= 1'b0;
        slot_sent[slot_free_index]    <= 1'b0;
      end
      if (send_completes) begin
        slot_free[slot_sent_index]    <= 1'b1;
        slot_drained[slot_sent_index] <= 1'b0;
        slot_sent[slot_sent_index]    <= 1'b0;
      end
      if (slot_take)
        slot_free[slot_pick] <= 1'b0;
      slot_credit <= slot_credit - 5'(slot_promise) + 5'(drain_completes) + 5'(send_completes);

      rsp_credit <= rsp_credit - 3'(rsp_reserve) + 3'(rsp_return) + 3'(rsp_depart);
      buf_credit <= buf_credit - 3'(buf_reserve) + 3'(buf_return) + 3'(buf_depart);
    end
  end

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

  // Check the allocation invariants
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (merge_alloc_valid)
        assert (merge_free[merge_alloc_index]);
      if (slot_take)
        assert (slot_any);
    end
  end
`endif

endmodule
