// Memory-side port

module l2s_mem_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Memory-side pins
  output logic         mem_active,
  output logic         mem_req_valid,
  input  logic         mem_req_credit,
  output logic [2:0]   mem_req_opcode,
  output logic [40:0]  mem_req_addr,
  output logic [1:0]   mem_req_sector,
  output logic [6:0]   mem_req_buf,
  output logic         mem_wb_valid,
  input  logic         mem_wb_credit,
  output logic [6:0]   mem_wb_slot,
  output logic [255:0] mem_wb_data,
  input  logic         mem_fill_valid,
  output logic         mem_fill_credit,
  input  logic [4:0]   mem_fill_entry,
  input  logic [1:0]   mem_fill_sector,
  input  logic [2:0]   mem_fill_state,
  input  logic         mem_fill_has_data,
  input  logic [255:0] mem_fill_data,
  input  logic         mem_prb_valid,
  output logic         mem_prb_credit,
  input  logic         mem_prb_inval,
  input  logic [40:0]  mem_prb_addr,
  input  logic [3:0]   mem_prb_sectors,
  input  logic [7:0]   mem_prb_id,
  output logic         mem_prs_valid,
  input  logic         mem_prs_credit,
  output logic [7:0]   mem_prs_id,
  output logic [11:0]  mem_prs_state,
  output logic [3:0]   mem_prs_data,
  output logic [6:0]   mem_prs_slot,

  // Memory requests of the banks
  input  logic [3:0]   bank_mreq_valid,
  output logic [3:0]   bank_mreq_ready,
  input  logic [2:0]   bank_mreq_opcode [4],
  input  logic [40:0]  bank_mreq_addr   [4],
  input  logic [1:0]   bank_mreq_sector [4],
  input  logic [4:0]   bank_mreq_buf    [4],
  input  logic [4:0]   bank_mreq_txn    [4],
  input  logic [3:0]   bank_mreq_hold,
  input  logic [3:0]   offer_valid,
  input  logic [3:0]   offer_ready,

  // Probe answers of the banks
  input  logic [3:0]   bank_prb_valid,
  output logic [3:0]   bank_prb_ready,
  input  logic [7:0]   bank_prb_id    [4],
  input  logic [11:0]  bank_prb_state [4],
  input  logic [3:0]   bank_prb_data  [4],

  // End of each bank's clearing
  input  logic [3:0]   bank_home_ready,

  // Merge entry set-up
  output logic         setup_valid,
  output logic [4:0]   setup_entry,
  output logic [4:0]   setup_txn,
  output logic [1:0]   setup_sector,
  output logic         setup_clear_mask,

  // Fill and probe intake
  output logic         fill_valid,
  output logic [4:0]   fill_entry,
  output logic [1:0]   fill_sector,
  output logic [2:0]   fill_state,
  output logic         fill_has_data,
  output logic [255:0] fill_data,
  output logic         probe_valid,
  output logic         probe_inval,
  output logic [40:0]  probe_addr,
  output logic [3:0]   probe_sectors,
  output logic [7:0]   probe_id,

  // Credits that the merge buffer gives back
  input  logic [4:0]   fill_return,
  input  logic [3:0]   probe_return,
  input  logic         fill_credit_hold,

  // Writeback drain
  output logic         wb_credit_ok,
  input  logic         wb_issue,
  input  logic         wb_beat_valid,
  input  logic [6:0]   wb_beat_slot,
  input  logic [255:0] wb_beat_data,

  // Messages that name a slot, registered after they left
  output logic         writeback_sent,
  output logic [6:0]   writeback_slot,
  output logic         answer_sent,
  output logic [1:0]   answer_bank,
  output logic [3:0]   answer_data,

  // State and events
  output logic         active,
  output logic         opening,
  output logic         memreq_event,
  output logic         miss_event,
  output logic         fill_event,
  output logic         probe_event
);

  // Bank clearing flags
  logic [3:0] bank_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_clear <= '0;
      active     <= 1'b0;
    end else begin
      bank_clear <= bank_clear | bank_home_ready;
      active     <= opening;
    end
  end

  assign opening = &bank_clear;

  assign mem_active = active;

  // Register the credit pulses of the home agent
  logic req_credit_q;
  logic wb_credit_q;
  logic prs_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit_q <= 1'b0;
      wb_credit_q  <= 1'b0;
      prs_credit_q <= 1'b0;
    end else begin
      req_credit_q <= mem_req_credit;
      wb_credit_q  <= mem_wb_credit;
      prs_credit_q <= mem_prs_credit;
    end
  end

  // Memory request arbitration
  logic [3:0] req_credits;
  logic [3:0] mreq_request;
  logic [3:0] mreq_grant;
  logic       req_load;
  logic       req_clk;
  logic [2:0] select_opcode;
  logic [40:0] select_addr;
  logic [1:0] select_sector;
  logic [6:0] select_buf;
  logic [4:0] select_txn;
  logic [4:0] select_entry;
  logic [3:0] probe_hold;

  assign mreq_request    = bank_mreq_valid & ~bank_mreq_hold & ~probe_hold;
  assign req_load        = active & (req_credits != 4'd0) & (|mreq_request);
  assign bank_mreq_ready = mreq_grant & {4{req_load}};

  l2s_rr_arbiter #(.N(4)) u_req_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (mreq_request),
    .advance (req_load),
    .grant   (mreq_grant)
  );

  // Turn the bank's entry or slot into the slice number
  always_comb begin
    select_opcode = '0;
    select_addr   = '0;
    select_sector = '0;
    select_buf    = '0;
    select_txn    = '0;
    select_entry  = '0;
    for (int b = 0; b < 4; b++) begin
      select_opcode = select_opcode | (bank_mreq_opcode[b] & {3{mreq_grant[b]}});
      select_addr   = select_addr | (bank_mreq_addr[b] & {41{mreq_grant[b]}});
      select_sector = select_sector | (bank_mreq_sector[b] & {2{mreq_grant[b]}});
      select_txn    = select_txn | (bank_mreq_txn[b] & {5{mreq_grant[b]}});
      select_entry  = select_entry | ({2'(b), bank_mreq_buf[b][2:0]} & {5{mreq_grant[b]}});
      if (bank_mreq_opcode[b] == 3'd3)
        select_buf = select_buf | ({2'(b), bank_mreq_buf[b]} & {7{mreq_grant[b]}});
      else if (bank_mreq_opcode[b] <= 3'd2)
        select_buf = select_buf | ({2'd0, 2'(b), bank_mreq_buf[b][2:0]} & {7{mreq_grant[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_credits <= 4'd8;
    else if (!active)
      req_credits <= 4'd8;
    else
      req_credits <= req_credits - {3'd0, req_load} + {3'd0, req_credit_q};
  end

  l2s_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (req_load),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  logic mem_req_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mem_req_valid_q <= 1'b0;
    else
      mem_req_valid_q <= req_load;
  end

  // Reset the opcode so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      mem_req_opcode <= 3'd0;
    else if (req_load)
      mem_req_opcode <= select_opcode;
  end

  always_ff @(posedge req_clk) begin
    mem_req_addr   <= select_addr;
    mem_req_sector <= select_sector;
    mem_req_buf    <= select_buf;
  end

  assign mem_req_valid = mem_req_valid_q;

  // Merge entry set-up for ReadShared, ReadUnique and Upgrade
  assign setup_valid      = req_load & (select_opcode <= 3'd2);
  assign setup_entry      = select_entry;
  assign setup_txn        = select_txn;
  assign setup_sector     = select_sector;
  assign setup_clear_mask = (select_opcode == 3'd0);

  // Probe answer arbitration
  logic [2:0] prs_credits;
  logic [3:0] prs_grant;
  logic       prs_load;
  logic       prs_clk;
  logic [7:0] prs_select_id;
  logic [11:0] prs_select_state;
  logic [3:0] prs_select_data;
  logic [1:0] prs_select_bank;

  assign prs_load       = active & (prs_credits != 3'd0) & (|bank_prb_valid);
  assign bank_prb_ready = prs_grant & {4{prs_load}};

  l2s_rr_arbiter #(.N(4)) u_prs_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_prb_valid),
    .advance (prs_load),
    .grant   (prs_grant)
  );

  always_comb begin
    prs_select_id    = '0;
    prs_select_state = '0;
    prs_select_data  = '0;
    prs_select_bank  = '0;
    for (int b = 0; b < 4; b++) begin
      prs_select_id    = prs_select_id | (bank_prb_id[b] & {8{prs_grant[b]}});
      prs_select_state = prs_select_state | (bank_prb_state[b] & {12{prs_grant[b]}});
      prs_select_data  = prs_select_data | (bank_prb_data[b] & {4{prs_grant[b]}});
      prs_select_bank  = prs_select_bank | (2'(b) & {2{prs_grant[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      prs_credits <= 3'd4;
    else if (!active)
      prs_credits <= 3'd4;
    else
      prs_credits <= prs_credits - {2'd0, prs_load} + {2'd0, prs_credit_q};
  end

  l2s_clock_gate u_prs_gate (
    .clk         (clk),
    .enable      (prs_load),
    .test_enable (scan_en),
    .gated_clk   (prs_clk)
  );

  logic mem_prs_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mem_prs_valid_q <= 1'b0;
    else
      mem_prs_valid_q <= prs_load;
  end

  always_ff @(posedge prs_clk) begin
    mem_prs_id    <= prs_select_id;
    mem_prs_state <= prs_select_state;
    mem_prs_data  <= prs_select_data;
    mem_prs_slot  <= {prs_select_bank, 5'd28};
  end

  assign mem_prs_valid = mem_prs_valid_q;

  // Register the WriteBack and probe answer that left, for the slot release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_sent <= 1'b0;
      answer_sent    <= 1'b0;
    end else begin
      writeback_sent <= req_load & (select_opcode == 3'd3);
      answer_sent    <= prs_load;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load)
      writeback_slot <= select_buf;
    if (prs_load) begin
      answer_bank <= prs_select_bank;
      answer_data <= prs_select_data;
    end
  end

  // Hold a bank's request until the answers of the probes that the bank had
  // taken when it offered the request have left on mem_prs. The bank answers
  // a probe only after its last sector, so a request that an earlier
  // sector's new state caused could otherwise reach the home agent first;
  // such a request is offered after its probe was taken. A probe taken later
  // never holds it.
  //
  // open_count counts the probes handed to the bank's home_ port whose answers
  // have not left. When the bank offers a request on its mreq_ port
  // (offer_valid, before the arrival buffer), the request owes that many
  // answers; the count travels with it into the two-entry arrival buffer and
  // falls with each answer of the bank that leaves. The bank serves its
  // probes one at a time and answers them in the order it took them, so the
  // answers that leave first are those of the probes that the request owes.
  // open_count stays within six: two probes in the bank's two-entry home_
  // queue, one in its probe record, two answers in the arrival buffer and
  // one leaving.
  for (genvar b = 0; b < 4; b++) begin : g_probe_hold
    logic [2:0] open_count;
    logic       answer_left;
    logic       offer_waiting;
    logic [2:0] offer_owed;
    logic [2:0] offer_owed_now;
    logic [2:0] entry_owed [2];
    logic       write_pointer;
    logic       read_pointer;
    logic       push;
    logic       pop;

    assign answer_left    = answer_sent & (answer_bank == 2'(b));
    assign offer_owed_now = offer_waiting ? offer_owed : open_count;
    assign push           = offer_valid[b] & offer_ready[b];
    assign pop            = bank_mreq_valid[b] & bank_mreq_ready[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_count    <= '0;
        offer_waiting <= 1'b0;
        offer_owed    <= '0;
        entry_owed[0] <= '0;
        entry_owed[1] <= '0;
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
      end else begin
        open_count    <= open_count + 3'(probe_return[b]) - 3'(answer_left);
        offer_waiting <= offer_valid[b] & ~offer_ready[b];
        offer_owed    <= offer_owed_now - 3'(answer_left & (offer_owed_now != 3'd0));
        for (int i = 0; i < 2; i++) begin
          if (push && write_pointer == 1'(i))
            entry_owed[i] <= offer_owed_now - 3'(answer_left & (offer_owed_now != 3'd0));
          else
            entry_owed[i] <= entry_owed[i] - 3'(answer_left & (entry_owed[i] != 3'd0));
        end
        write_pointer <= write_pointer ^ push;
        read_pointer  <= read_pointer ^ pop;
      end
    end

    assign probe_hold[b] = (entry_owed[read_pointer] != 3'd0);

`ifndef SYNTHESIS
    // Judge only cycles after a reset, as in the bank
    // verilator lint_off PROCASSINIT
    bit reset_seen = 1'b0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk) begin
      if (!rst_n)
        reset_seen <= 1'b1;
    end

    // Check that the count of open probes does not wrap
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && probe_return[b] && !answer_left)
        assert (open_count != 3'd7);
    end
`endif
  end

  // Writeback credits and the data beat register
  logic [3:0] wb_credits;
  logic       wb_clk;
  logic       mem_wb_valid_q;

  assign wb_credit_ok = active & (wb_credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_credits <= 4'd8;
    else if (!active)
      wb_credits <= 4'd8;
    else
      wb_credits <= wb_credits - {3'd0, wb_issue} + {3'd0, wb_credit_q};
  end

  l2s_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_beat_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      mem_wb_valid_q <= 1'b0;
    else
      mem_wb_valid_q <= wb_beat_valid;
  end

  always_ff @(posedge wb_clk) begin
    mem_wb_slot <= wb_beat_slot;
    mem_wb_data <= wb_beat_data;
  end

  assign mem_wb_valid = mem_wb_valid_q;

  // Fill input register
  logic fill_clk;
  logic fill_valid_q;

  l2s_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (mem_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid_q <= 1'b0;
    else
      fill_valid_q <= mem_fill_valid;
  end

  always_ff @(posedge fill_clk) begin
    fill_entry    <= mem_fill_entry;
    fill_sector   <= mem_fill_sector;
    fill_state    <= mem_fill_state;
    fill_has_data <= mem_fill_has_data;
    fill_data     <= mem_fill_data;
  end

  assign fill_valid = fill_valid_q & active;

  // Probe input register
  logic probe_clk;
  logic probe_valid_q;

  l2s_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (mem_prb_valid),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_valid_q <= 1'b0;
    else
      probe_valid_q <= mem_prb_valid;
  end

  always_ff @(posedge probe_clk) begin
    probe_inval   <= mem_prb_inval;
    probe_addr    <= mem_prb_addr;
    probe_sectors <= mem_prb_sectors;
    probe_id      <= mem_prb_id;
  end

  assign probe_valid = probe_valid_q & active;

  // Give back fill and probe credits one pulse a cycle. Fill credits pause
  // while a merge write waits for the buffer's write port, which fills with
  // data take first: the home agent then runs out of fill credits within
  // eight fills, and the merge write gets the first cycle without one.
  logic [3:0] fill_owed;
  logic [2:0] probe_owed;
  logic [2:0] fill_return_count;
  logic [2:0] probe_return_count;
  logic       fill_credit_q;
  logic       probe_credit_q;

  always_comb begin
    fill_return_count  = '0;
    probe_return_count = '0;
    for (int i = 0; i < 5; i++)
      fill_return_count = fill_return_count + {2'd0, fill_return[i]};
    for (int i = 0; i < 4; i++)
      probe_return_count = probe_return_count + {2'd0, probe_return[i]};
  end

  logic       fill_credit_send;

  assign fill_credit_send = (fill_owed != 4'd0) & ~fill_credit_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_owed      <= '0;
      probe_owed     <= '0;
      fill_credit_q  <= 1'b0;
      probe_credit_q <= 1'b0;
    end else if (!active) begin
      fill_owed      <= '0;
      probe_owed     <= '0;
      fill_credit_q  <= 1'b0;
      probe_credit_q <= 1'b0;
    end else begin
      fill_owed      <= fill_owed + {1'b0, fill_return_count} - {3'd0, fill_credit_send};
      probe_owed     <= probe_owed + probe_return_count - {2'd0, probe_owed != 3'd0};
      fill_credit_q  <= fill_credit_send;
      probe_credit_q <= (probe_owed != 3'd0);
    end
  end

  assign mem_fill_credit = fill_credit_q;
  assign mem_prb_credit  = probe_credit_q;

  // Events for the counters
  assign memreq_event = mem_req_valid_q;
  assign miss_event   = setup_valid;
  assign fill_event   = fill_valid;
  assign probe_event  = probe_valid;

endmodule
