// Fill merge buffer and home queues

module l2s_merge_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Merge entry set-up from the memory requests
  input  logic         setup_valid,
  input  logic [4:0]   setup_entry,
  input  logic [4:0]   setup_txn,
  input  logic [1:0]   setup_sector,
  input  logic         setup_clear_mask,

  // Write data of the banks
  input  logic         merge_valid,
  input  logic [4:0]   merge_entry,
  input  logic [1:0]   merge_sector,
  input  logic [31:0]  merge_mask,
  input  logic [255:0] merge_data,
  output logic         merge_done,

  // Fill and probe intake
  input  logic         fill_valid,
  input  logic [4:0]   fill_entry,
  input  logic [1:0]   fill_sector,
  input  logic [2:0]   fill_state,
  input  logic         fill_has_data,
  input  logic [255:0] fill_data,
  input  logic         probe_valid,
  input  logic         probe_inval,
  input  logic [40:0]  probe_addr,
  input  logic [3:0]   probe_sectors,
  input  logic [7:0]   probe_id,

  // Home inputs of the banks
  output logic [3:0]   home_valid,
  input  logic [3:0]   home_ready,
  output logic [3:0]   home_probe,
  output logic [4:0]   home_txn         [4],
  output logic [1:0]   home_sector      [4],
  output logic [2:0]   home_state       [4],
  output logic [31:0]  home_mask        [4],
  output logic [255:0] home_data        [4],
  output logic [3:0]   home_prb_inval,
  output logic [40:0]  home_prb_addr    [4],
  output logic [3:0]   home_prb_sectors [4],
  output logic [7:0]   home_prb_id      [4],

  // Credits to give back, one bit per message
  output logic [4:0]   fill_return,
  output logic [3:0]   probe_return
);

  // Merge entry records
  logic [4:0]  record_txn     [32];
  logic [3:0]  record_pending [32];
  logic [31:0] record_mask    [32];

  // Fill intake
  logic        fill_pending;
  logic        fill_keep;
  logic        fill_drop;
  logic        fill_busy;
  logic [1:0]  fill_bank;

  assign fill_bank    = fill_entry[4:3];
  assign fill_pending = record_pending[fill_entry][fill_sector];
  assign fill_keep    = fill_valid & fill_pending;
  assign fill_drop    = fill_valid & ~fill_pending;

  // A fill with data owns the write port, so a bank's write data waits a cycle
  assign fill_busy  = fill_valid & fill_has_data;
  assign merge_done = merge_valid & ~fill_busy;

  for (genvar e = 0; e < 32; e++) begin : g_record
    logic       setup_here;
    logic       merge_here;
    logic [3:0] set_bits;
    logic [3:0] clear_bits;
    logic       record_clk;

    assign setup_here = setup_valid & (setup_entry == 5'(e));
    assign merge_here = merge_done & (merge_entry == 5'(e));
    assign set_bits   = {4{setup_here}} & (4'b0001 << setup_sector);
    assign clear_bits = {4{fill_keep & (fill_entry == 5'(e))}} & (4'b0001 << fill_sector);

    logic [3:0]  pending_q;
    logic [4:0]  txn_q;
    logic [31:0] mask_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending_q <= '0;
      else
        pending_q <= (pending_q & ~clear_bits) | set_bits;
    end

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (setup_here | merge_here),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    // Keep the write mask of a ReadUnique or Upgrade, clear it for a ReadShared
    always_ff @(posedge record_clk) begin
      if (setup_here)
        txn_q <= setup_txn;
      if (merge_here)
        mask_q <= merge_mask;
      else if (setup_here && setup_clear_mask)
        mask_q <= '0;
    end

    assign record_pending[e] = pending_q;
    assign record_txn[e]     = txn_q;
    assign record_mask[e]    = mask_q;
  end

  // Buffer write port
  logic         write_enable;
  logic [6:0]   write_address;
  logic [255:0] write_data;
  logic [255:0] write_mask;
  logic [31:0]  byte_mask;

  assign write_enable  = (fill_keep & fill_has_data) | merge_done;
  assign write_address = fill_busy ? {fill_entry, fill_sector} : {merge_entry, merge_sector};
  assign write_data    = fill_busy ? fill_data : merge_data;
  assign byte_mask     = fill_busy ? ~record_mask[fill_entry] : merge_mask;

  for (genvar k = 0; k < 32; k++) begin : g_byte_mask
    assign write_mask[8*k +: 8] = {8{byte_mask[k]}};
  end

  // Buffer read port
  logic         read_enable;
  logic [6:0]   read_address;
  logic [255:0] read_data;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    l2s_sram_128x64 u_merge_sram (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_data[64*m +: 64]),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_data[64*m +: 64]),
      .wmask (write_mask[64*m +: 64])
    );
  end

  // Probe store, one slot per probe credit
  logic [3:0]  store_busy;
  logic [1:0]  store_slot;
  logic [3:0]  store_release;
  logic        store_inval   [4];
  logic [40:0] store_addr    [4];
  logic [3:0]  store_sectors [4];
  logic [7:0]  store_id      [4];

  always_comb begin
    store_slot = '0;
    for (int s = 3; s >= 0; s--) begin
      if (!store_busy[s])
        store_slot = 2'(s);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_store
    logic store_clk;

    l2s_clock_gate u_gate (
      .clk         (clk),
      .enable      (probe_valid & (store_slot == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    logic        busy_q;
    logic        inval_q;
    logic [40:0] addr_q;
    logic [3:0]  sectors_q;
    logic [7:0]  id_q;

    always_ff @(posedge store_clk) begin
      inval_q   <= probe_inval;
      addr_q    <= probe_addr;
      sectors_q <= probe_sectors;
      id_q      <= probe_id;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        busy_q <= 1'b0;
      else if (probe_valid && store_slot == 2'(s))
        busy_q <= 1'b1;
      else if (store_release[s])
        busy_q <= 1'b0;
    end

    assign store_busy[s]    = busy_q;
    assign store_inval[s]   = inval_q;
    assign store_addr[s]    = addr_q;
    assign store_sectors[s] = sectors_q;
    assign store_id[s]      = id_q;
  end

  // Queue layout: [9] probe, [8:6] entry, [5:4] sector, [3:1] state, [0] data
  // flag; a probe keeps its store slot in [1:0].
  logic [3:0] head_valid;
  logic [9:0] head_data [4];
  logic [3:0] queue_pop;
  logic [1:0] probe_bank;

  assign probe_bank = probe_addr[1:0];

  for (genvar b = 0; b < 4; b++) begin : g_queue
    l2s_home_queue #(.DEPTH(12), .WIDTH(10)) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .push_older   (fill_keep & (fill_bank == 2'(b))),
      .data_older   ({1'b0, fill_entry[2:0], fill_sector, fill_state, fill_has_data}),
      .push_younger (probe_valid & (probe_bank == 2'(b))),
      .data_younger ({1'b1, 7'd0, store_slot}),
      .pop          (queue_pop[b]),
      .head_valid   (head_valid[b]),
      .head_data    (head_data[b])
    );
  end

  // Read pipe: a fill read in one cycle lands in the home register in the next
  logic        pipe_valid;
  logic [1:0]  pipe_bank;
  logic [4:0]  pipe_txn;
  logic [1:0]  pipe_sector;
  logic [2:0]  pipe_state;
  logic [31:0] pipe_mask;

  // Issue the queue heads into empty home registers, so that home_ready
  // reaches only the valid flops and the credit returns
  logic [3:0] can_load;
  logic [3:0] probe_load;
  logic [3:0] read_request;
  logic [3:0] read_grant;
  logic [4:0] read_entry;
  logic [1:0] read_sector;
  logic [2:0] read_state;
  logic       read_has_data;
  logic [1:0] read_bank;

  for (genvar b = 0; b < 4; b++) begin : g_issue
    assign can_load[b]     = ~(pipe_valid & (pipe_bank == 2'(b))) & ~home_valid[b];
    assign probe_load[b]   = head_valid[b] & head_data[b][9] & can_load[b];
    assign read_request[b] = head_valid[b] & ~head_data[b][9] & can_load[b];
    assign queue_pop[b]    = probe_load[b] | read_grant[b];
  end

  l2s_rr_arbiter #(.N(4)) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request),
    .advance (|read_request),
    .grant   (read_grant)
  );

  always_comb begin
    read_entry    = '0;
    read_sector   = '0;
    read_state    = '0;
    read_has_data = 1'b0;
    read_bank     = '0;
    for (int b = 0; b < 4; b++) begin
      read_entry    = read_entry | ({2'(b), head_data[b][8:6]} & {5{read_grant[b]}});
      read_sector   = read_sector | (head_data[b][5:4] & {2{read_grant[b]}});
      read_state    = read_state | (head_data[b][3:1] & {3{read_grant[b]}});
      read_has_data = read_has_data | (head_data[b][0] & read_grant[b]);
      read_bank     = read_bank | (2'(b) & {2{read_grant[b]}});
    end
  end

  assign read_enable  = |read_request;
  assign read_address = {read_entry, read_sector};

  logic pipe_clk;

  l2s_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pipe_valid <= 1'b0;
    else
      pipe_valid <= read_enable;
  end

  // A grant without data installs only the stored write bytes
  always_ff @(posedge pipe_clk) begin
    pipe_bank   <= read_bank;
    pipe_txn    <= record_txn[read_entry];
    pipe_sector <= read_sector;
    pipe_state  <= read_state;
    pipe_mask   <= read_has_data ? '1 : record_mask[read_entry];
  end

  // Home registers. A probe's fields share the low bits of the fill data
  // register, which the bank reads only for a fill.
  for (genvar b = 0; b < 4; b++) begin : g_home
    logic fill_land;
    logic fill_clk;
    logic low_clk;
    logic [1:0] slot;

    assign fill_land = pipe_valid & (pipe_bank == 2'(b));
    assign slot      = head_data[b][1:0];

    logic         valid_q;
    logic         probe_q;
    logic [4:0]   txn_q;
    logic [1:0]   sector_q;
    logic [2:0]   state_q;
    logic [31:0]  mask_q;
    logic [255:54] high_q;
    logic [53:0]  low_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        probe_q <= 1'b0;
      end else begin
        valid_q <= (valid_q & ~home_ready[b]) | fill_land | probe_load[b];
        if (fill_land)
          probe_q <= 1'b0;
        else if (probe_load[b])
          probe_q <= 1'b1;
      end
    end

    l2s_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_land),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    l2s_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (fill_land | probe_load[b]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge fill_clk) begin
      txn_q    <= pipe_txn;
      sector_q <= pipe_sector;
      state_q  <= pipe_state;
      mask_q   <= pipe_mask;
      high_q   <= read_data[255:54];
    end

    always_ff @(posedge low_clk) begin
      if (fill_land)
        low_q <= read_data[53:0];
      else
        low_q <= {store_inval[slot], store_addr[slot], store_sectors[slot], store_id[slot]};
    end

    assign home_valid[b]       = valid_q;
    assign home_probe[b]       = probe_q;
    assign home_txn[b]         = txn_q;
    assign home_sector[b]      = sector_q;
    assign home_state[b]       = state_q;
    assign home_mask[b]        = mask_q;
    assign home_data[b]        = {high_q, low_q};
    assign home_prb_inval[b]   = low_q[53];
    assign home_prb_addr[b]    = low_q[52:12];
    assign home_prb_sectors[b] = low_q[11:8];
    assign home_prb_id[b]      = low_q[7:0];

    assign fill_return[b]  = home_valid[b] & home_ready[b] & ~home_probe[b];
    assign probe_return[b] = home_valid[b] & home_ready[b] & home_probe[b];
  end

  assign fill_return[4] = fill_drop;

  // Free a store slot once its probe is in a home register
  always_comb begin
    store_release = '0;
    for (int b = 0; b < 4; b++) begin
      if (probe_load[b])
        store_release[head_data[b][1:0]] = 1'b1;
    end
  end

endmodule
