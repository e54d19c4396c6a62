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
  logic [4:0]  slot_credit;
  logic        eviction_slot_freed;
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

  assign slot_any            = |slot_free;
  assign eviction_slot_freed = slot_free_valid && (slot_free_index < 5'd28);
  assign slot_ok             = (6'(slot_credit) - 6'(slot_promise)) >= 6'd4;
  assign release_resource    = merge_free_valid || eviction_slot_freed;
  assign rsp_credit_ok       = rsp_credit != 3'd0;
  assign buf_credit_ok       = buf_credit != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_free  <= '1;
      slot_free   <= '1;
      slot_credit <= 5'd28;
      rsp_credit  <= 3'(RSP_CREDITS);
      buf_credit  <= 3'(BUF_CREDITS);
    end else begin
      if (merge_alloc_valid)
        merge_free[merge_alloc_index] <= 1'b0;
      if (merge_free_valid)
        merge_free[merge_free_index] <= 1'b1;

      if (slot_take)
        slot_free[slot_pick] <= 1'b0;
      if (eviction_slot_freed)
        slot_free[slot_free_index] <= 1'b1;
      slot_credit <= slot_credit - 5'(slot_promise) + 5'(eviction_slot_freed);

      rsp_credit <= rsp_credit - 3'(rsp_reserve) + 3'(rsp_return) + 3'(rsp_depart);
      buf_credit <= buf_credit - 3'(buf_reserve) + 3'(buf_return) + 3'(buf_depart);
    end
  end

  // Check the allocation invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (merge_alloc_valid)
        assert (merge_free[merge_alloc_index]);
      if (slot_take)
        assert (slot_any);
    end
  end

endmodule
