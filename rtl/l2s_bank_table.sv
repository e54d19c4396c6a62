// Transaction table and memory request queue

module l2s_bank_table #(
  parameter int TXN_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        alloc_valid,
  input  logic [4:0]  alloc_index,
  input  logic        alloc_upgrade,
  input  logic        alloc_write,
  input  logic [40:0] alloc_line,
  input  logic [1:0]  alloc_way,
  input  logic [1:0]  alloc_sector,
  input  logic [1:0]  alloc_port,
  input  logic [7:0]  alloc_id,
  input  logic [2:0]  alloc_merge,
  input  logic        evict_valid,
  input  logic [4:0]  evict_index,
  input  logic [40:0] evict_line,
  input  logic [3:0]  evict_dirty,
  input  logic [3:0]  evict_clean,

  input  logic        end_valid,
  input  logic        defer_valid,
  input  logic [4:0]  end_index,

  input  logic [40:0] query_line,
  input  logic [1:0]  query_sector,
  output logic        query_conflict,
  output logic [3:0]  query_busy_ways,
  output logic        query_free_one,
  output logic        query_free_two,
  output logic [4:0]  query_pick_first,
  output logic [4:0]  query_pick_second,

  input  logic [4:0]  lookup_index,
  output logic [40:0] lookup_line,
  output logic [1:0]  lookup_sector,
  output logic [1:0]  lookup_way,
  output logic        lookup_write,
  output logic [1:0]  lookup_port,
  output logic [7:0]  lookup_id,
  output logic [2:0]  lookup_merge,

  output logic        answer_valid,
  output logic [4:0]  answer_index,
  input  logic        answer_issue,

  output logic        evict_read_valid,
  output logic [4:0]  evict_read_index,
  output logic [1:0]  evict_read_sector,
  output logic [1:0]  evict_read_way,
  output logic [40:0] evict_read_line,
  input  logic        evict_read_issue,
  input  logic [4:0]  evict_read_slot,

  input  logic        accept_valid,
  input  logic        accept_evict,
  input  logic [4:0]  accept_index,
  input  logic [1:0]  accept_sector,

  output logic        release_entry,

  output logic        mreq_valid,
  input  logic        mreq_ready,
  output logic [2:0]  mreq_opcode,
  output logic [40:0] mreq_addr,
  output logic [1:0]  mreq_sector,
  output logic [4:0]  mreq_buf,
  output logic [4:0]  mreq_txn
);

  localparam int INDEX_BITS = $clog2(TXN_DEPTH);

  localparam logic [1:0] KIND_FILL     = 2'd0;
  localparam logic [1:0] KIND_UPGRADE  = 2'd1;
  localparam logic [1:0] KIND_EVICTION = 2'd2;

  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_UPGRADE     = 3'd2;
  localparam logic [2:0] OP_WRITE_BACK  = 3'd3;
  localparam logic [2:0] OP_CLEAN_EVICT = 3'd4;

  // The base design parks on any pending transaction of the line. The
  // sector-granular ECO clears this constant, so that only entries whose
  // pending sectors overlap the request conflict.
  localparam logic LINE_CONFLICT = 1'b1;

  logic [TXN_DEPTH-1:0] entry_valid;
  logic [1:0]           entry_kind      [TXN_DEPTH];
  logic [40:0]          entry_line      [TXN_DEPTH];
  logic [1:0]           entry_way       [TXN_DEPTH];
  logic [3:0]           entry_pending   [TXN_DEPTH];
  logic                 entry_write     [TXN_DEPTH];
  logic [1:0]           entry_sector    [TXN_DEPTH];
  logic [1:0]           entry_port      [TXN_DEPTH];
  logic [7:0]           entry_id        [TXN_DEPTH];
  logic [2:0]           entry_merge     [TXN_DEPTH];
  logic [3:0]           entry_done      [TXN_DEPTH];
  logic                 entry_sent      [TXN_DEPTH];
  logic                 entry_wait      [TXN_DEPTH];
  logic [TXN_DEPTH-1:0] entry_answer;
  logic [INDEX_BITS-1:0] entry_successor [TXN_DEPTH];
  logic [3:0]           entry_dirty     [TXN_DEPTH];
  logic [3:0]           entry_read      [TXN_DEPTH];
  logic [4:0]           entry_slot      [TXN_DEPTH][4];

  logic [INDEX_BITS-1:0] alloc_slot;
  logic [INDEX_BITS-1:0] evict_slot;
  logic [INDEX_BITS-1:0] lookup_slot;
  logic [INDEX_BITS-1:0] first_slot;
  logic [INDEX_BITS-1:0] read_slot;
  logic [INDEX_BITS-1:0] send_slot;
  logic [INDEX_BITS-1:0] successor_slot;
  logic [3:0]           query_sector_onehot;
  logic [TXN_DEPTH-1:0] line_match;
  logic [TXN_DEPTH-1:0] sector_overlap;
  logic [TXN_DEPTH-1:0] entry_conflict;
  logic                 alloc_conflict;
  logic                 evict_conflict;
  logic [TXN_DEPTH-1:0] open_entries;
  logic [TXN_DEPTH-1:0] open_after_first;

  logic [3:0]           ready_sectors   [TXN_DEPTH];
  logic [1:0]           ready_sector    [TXN_DEPTH];
  logic [TXN_DEPTH-1:0] send_candidate;
  logic [TXN_DEPTH-1:0] send_upper;
  logic [4:0]           send_pointer;
  logic [4:0]           send_index;
  logic                 send_any;
  logic                 send_load;
  logic [1:0]           send_count;
  logic [2:0]           send_opcode;
  logic [4:0]           send_buf;
  logic [1:0]           send_request_sector;
  logic [55:0]          mreq_payload;
  logic [1:0]           send_sector;
  logic                 send_last;
  logic [3:0]           unread_sectors  [TXN_DEPTH];
  logic [TXN_DEPTH-1:0] read_candidate;
  logic                 evict_end;

  assign alloc_slot  = INDEX_BITS'(alloc_index);
  assign evict_slot  = INDEX_BITS'(evict_index);
  assign lookup_slot = INDEX_BITS'(lookup_index);
  assign first_slot  = INDEX_BITS'(query_pick_first);
  assign read_slot   = INDEX_BITS'(evict_read_index);
  assign send_slot   = INDEX_BITS'(send_index);

  assign query_sector_onehot = 4'b0001 << query_sector;

  // Match the line against the table and the B3 allocation
  for (genvar i = 0; i < TXN_DEPTH; i++) begin : g_match
    assign line_match[i]     = entry_valid[i] && (entry_line[i] == query_line);
    assign sector_overlap[i] = |(entry_pending[i] & query_sector_onehot);
    assign entry_conflict[i] = line_match[i] && (sector_overlap[i] || LINE_CONFLICT);
  end

  assign alloc_conflict = alloc_valid && (alloc_line == query_line) && ((alloc_sector == query_sector) || LINE_CONFLICT);
  assign evict_conflict = evict_valid && (evict_line == query_line) && (|((evict_dirty | evict_clean) & query_sector_onehot) || LINE_CONFLICT);
  assign query_conflict = (|entry_conflict) || alloc_conflict || evict_conflict;

  // Mark the ways that a transaction of the set holds
  always_comb begin
    query_busy_ways = '0;
    for (int i = 0; i < TXN_DEPTH; i++) begin
      if (entry_valid[i] && entry_line[i][7:2] == query_line[7:2])
        query_busy_ways[entry_way[i]] = 1'b1;
    end
    if (alloc_valid && alloc_line[7:2] == query_line[7:2])
      query_busy_ways[alloc_way] = 1'b1;
  end

  // Offer two free entries that B3 is not taking
  always_comb begin
    open_entries = ~entry_valid;
    if (alloc_valid)
      open_entries[alloc_slot] = 1'b0;
    if (evict_valid)
      open_entries[evict_slot] = 1'b0;
  end

  always_comb begin
    query_pick_first = '0;
    for (int i = TXN_DEPTH - 1; i >= 0; i--) begin
      if (open_entries[i])
        query_pick_first = 5'(i);
    end
  end

  always_comb begin
    open_after_first = open_entries;
    open_after_first[first_slot] = 1'b0;
    query_pick_second = '0;
    for (int i = TXN_DEPTH - 1; i >= 0; i--) begin
      if (open_after_first[i])
        query_pick_second = 5'(i);
    end
  end

  assign query_free_one = |open_entries;
  assign query_free_two = |open_after_first;

  // Look up the entry of a fill
  assign lookup_line  = entry_line[lookup_slot];
  assign lookup_way   = entry_way[lookup_slot];
  assign lookup_write = entry_write[lookup_slot];
  assign lookup_port  = entry_port[lookup_slot];
  assign lookup_id    = entry_id[lookup_slot];
  assign lookup_merge = entry_merge[lookup_slot];
  assign lookup_sector = entry_sector[lookup_slot];

  // Offer the lowest entry whose fill is installed and not yet answered
  always_comb begin
    answer_index = '0;
    for (int i = TXN_DEPTH - 1; i >= 0; i--) begin
      if (entry_answer[i])
        answer_index = 5'(i);
    end
  end

  assign answer_valid = |entry_answer;

  // Choose the next eviction read
  for (genvar i = 0; i < TXN_DEPTH; i++) begin : g_read
    assign unread_sectors[i] = entry_dirty[i] & ~entry_read[i];
    assign read_candidate[i] = entry_valid[i] && (entry_kind[i] == KIND_EVICTION) && (|unread_sectors[i]);
  end

  always_comb begin
    evict_read_index = '0;
    for (int i = TXN_DEPTH - 1; i >= 0; i--) begin
      if (read_candidate[i])
        evict_read_index = 5'(i);
    end
  end

  always_comb begin
    evict_read_sector = '0;
    for (int s = 3; s >= 0; s--) begin
      if (unread_sectors[read_slot][s])
        evict_read_sector = 2'(s);
    end
  end

  assign evict_read_valid = |read_candidate;
  assign evict_read_way   = entry_way[read_slot];
  assign evict_read_line  = entry_line[read_slot];

  // Find the requests that may be sent
  for (genvar i = 0; i < TXN_DEPTH; i++) begin : g_send
    assign ready_sectors[i] = entry_pending[i] & (~entry_dirty[i] | entry_done[i]);

    always_comb begin
      ready_sector[i] = '0;
      for (int s = 3; s >= 0; s--) begin
        if (ready_sectors[i][s])
          ready_sector[i] = 2'(s);
      end
    end

    always_comb begin
      case (entry_kind[i])
        KIND_FILL:     send_candidate[i] = entry_valid[i] && !entry_sent[i] && !entry_wait[i] && entry_done[i][0];
        KIND_UPGRADE:  send_candidate[i] = entry_valid[i] && !entry_sent[i] && entry_done[i][0];
        default:       send_candidate[i] = entry_valid[i] && (|ready_sectors[i]);
      endcase
    end

    assign send_upper[i] = send_candidate[i] && (5'(i) >= send_pointer);
  end

  // Send round-robin from the entry after the last one sent
  always_comb begin
    send_index = '0;
    for (int i = TXN_DEPTH - 1; i >= 0; i--) begin
      if (send_candidate[i])
        send_index = 5'(i);
    end
    if (|send_upper) begin
      for (int i = TXN_DEPTH - 1; i >= 0; i--) begin
        if (send_upper[i])
          send_index = 5'(i);
      end
    end
  end

  assign send_any    = |send_candidate;
  assign send_sector = ready_sector[send_slot];
  assign send_last   = (entry_pending[send_slot] & ~(4'b0001 << send_sector)) == 4'b0000;
  assign evict_end   = send_load && (entry_kind[send_slot] == KIND_EVICTION) && send_last;

  assign release_entry  = end_valid || evict_end;
  assign successor_slot = entry_successor[send_slot];

  // Load a request while the two-entry output has room. The room is counted
  // in a register, so that mreq_ready reaches only the output and not the
  // table updates.
  assign send_load = send_any && (send_count != 2'd2);

  always_comb begin
    case (entry_kind[send_slot])
      KIND_FILL: begin
        send_opcode         = entry_write[send_slot] ? OP_READ_UNIQUE : OP_READ_SHARED;
        send_request_sector = entry_sector[send_slot];
        send_buf            = {2'b00, entry_merge[send_slot]};
      end
      KIND_UPGRADE: begin
        send_opcode         = OP_UPGRADE;
        send_request_sector = entry_sector[send_slot];
        send_buf            = {2'b00, entry_merge[send_slot]};
      end
      default: begin
        send_opcode         = entry_dirty[send_slot][send_sector] ? OP_WRITE_BACK : OP_CLEAN_EVICT;
        send_request_sector = send_sector;
        send_buf            = entry_dirty[send_slot][send_sector] ? entry_slot[send_slot][send_sector] : 5'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_count   <= '0;
      send_pointer <= '0;
    end else begin
      send_count <= send_count + 2'(send_load) - 2'(mreq_valid && mreq_ready);
      if (send_load)
        send_pointer <= (send_index == 5'(TXN_DEPTH - 1)) ? '0 : send_index + 5'd1;
    end
  end

  l2s_bank_output_queue #(
    .WIDTH (56),
    .DEPTH (1)
  ) u_mreq_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (send_load),
    .in_data   ({send_opcode, entry_line[send_slot], send_request_sector, send_buf, send_index}),
    .out_valid (mreq_valid),
    .out_ready (mreq_ready),
    .out_data  (mreq_payload)
  );

  assign {mreq_opcode, mreq_addr, mreq_sector, mreq_buf, mreq_txn} = mreq_payload;

  // Update the entry control
  for (genvar i = 0; i < TXN_DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i]   <= 1'b0;
        entry_kind[i]    <= KIND_FILL;
        entry_pending[i] <= '0;
        entry_done[i]    <= '0;
        entry_sent[i]    <= 1'b0;
        entry_wait[i]    <= 1'b0;
        entry_answer[i]  <= 1'b0;
        entry_dirty[i]   <= '0;
        entry_read[i]    <= '0;
      end else begin
        // Write a new fill or upgrade
        if (alloc_valid && alloc_index == 5'(i)) begin
          entry_valid[i]   <= 1'b1;
          entry_kind[i]    <= alloc_upgrade ? KIND_UPGRADE : KIND_FILL;
          entry_pending[i] <= 4'b0001 << alloc_sector;
          entry_done[i]    <= {3'b000, !alloc_write};
          entry_sent[i]    <= 1'b0;
          entry_wait[i]    <= evict_valid;
          entry_dirty[i]   <= '0;
          entry_read[i]    <= '0;
        end

        // Write a new eviction
        if (evict_valid && evict_index == 5'(i)) begin
          entry_valid[i]   <= 1'b1;
          entry_kind[i]    <= KIND_EVICTION;
          entry_pending[i] <= evict_dirty | evict_clean;
          entry_dirty[i]   <= evict_dirty;
          entry_read[i]    <= '0;
          entry_done[i]    <= '0;
        end

        // End a fill or upgrade in B2, or keep it until its answer
        if (end_valid && end_index == 5'(i)) begin
          entry_valid[i]   <= 1'b0;
          entry_pending[i] <= '0;
        end
        if (defer_valid && end_index == 5'(i))
          entry_answer[i] <= 1'b1;
        if (answer_issue && answer_index == 5'(i))
          entry_answer[i] <= 1'b0;

        // Record an issued eviction read
        if (evict_read_issue && evict_read_index == 5'(i))
          entry_read[i][evict_read_sector] <= 1'b1;

        // Record an accepted buffer beat
        if (accept_valid && accept_index == 5'(i)) begin
          if (accept_evict)
            entry_done[i][accept_sector] <= 1'b1;
          else
            entry_done[i][0] <= 1'b1;
        end

        // Record a sent request
        if (send_load && send_index == 5'(i)) begin
          if (entry_kind[i] == KIND_EVICTION) begin
            entry_pending[i][send_sector] <= 1'b0;
            if (send_last)
              entry_valid[i] <= 1'b0;
          end else begin
            entry_sent[i] <= 1'b1;
          end
        end

        // Release the fill that waited for this eviction
        if (evict_end && successor_slot == INDEX_BITS'(i))
          entry_wait[i] <= 1'b0;
      end
    end

    // Store the entry payload
    always_ff @(posedge clk) begin
      if (alloc_valid && alloc_index == 5'(i)) begin
        entry_line[i]   <= alloc_line;
        entry_way[i]    <= alloc_way;
        entry_write[i]  <= alloc_write;
        entry_sector[i] <= alloc_sector;
        entry_port[i]   <= alloc_port;
        entry_id[i]     <= alloc_id;
        entry_merge[i]  <= alloc_merge;
      end
      if (evict_valid && evict_index == 5'(i)) begin
        entry_line[i]      <= evict_line;
        entry_way[i]       <= alloc_way;
        entry_successor[i] <= alloc_slot;
      end
      if (evict_read_issue && evict_read_index == 5'(i))
        entry_slot[i][evict_read_sector] <= evict_read_slot;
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

  // Check that fills name live entries
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && (end_valid || defer_valid))
      assert (entry_valid[INDEX_BITS'(end_index)] && entry_kind[INDEX_BITS'(end_index)] != KIND_EVICTION);
  end
`endif

endmodule
