// Gorget-L2S bank partition

module l2s_bank #(
  parameter int TXN_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_port,
  input  logic [7:0]   req_id,
  input  logic         req_write,
  input  logic [42:0]  req_addr,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_mask,

  input  logic         home_valid,
  output logic         home_ready,
  input  logic         home_probe,
  input  logic [4:0]   home_txn,
  input  logic [1:0]   home_sector,
  input  logic [2:0]   home_state,
  input  logic [31:0]  home_mask,
  input  logic [255:0] home_data,
  input  logic         home_prb_inval,
  input  logic [40:0]  home_prb_addr,
  input  logic [3:0]   home_prb_sectors,
  input  logic [7:0]   home_prb_id,
  input  logic         home_slot_free,
  input  logic [4:0]   home_slot_index,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_port,
  output logic [7:0]   rsp_id,
  output logic         rsp_write,
  output logic [255:0] rsp_data,

  output logic         rsp_buf_valid,
  input  logic         rsp_buf_ready,
  output logic         rsp_buf_wb,
  output logic [4:0]   rsp_buf_index,
  output logic [31:0]  rsp_buf_mask,
  output logic [255:0] rsp_buf_data,

  output logic         rsp_prb_valid,
  input  logic         rsp_prb_ready,
  output logic [7:0]   rsp_prb_id,
  output logic [11:0]  rsp_prb_state,
  output logic [3:0]   rsp_prb_data,

  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [2:0]   mreq_opcode,
  output logic [40:0]  mreq_addr,
  output logic [1:0]   mreq_sector,
  output logic [4:0]   mreq_buf,
  output logic [4:0]   mreq_txn
);

  localparam logic [2:0] STATE_M = 3'd4;

  localparam logic [2:0] OP_WRITE_BACK = 3'd3;

  localparam logic [1:0] BUF_WRITE    = 2'd0;
  localparam logic [1:0] BUF_EVICTION = 2'd1;
  localparam logic [1:0] BUF_PROBE    = 2'd2;

  localparam int REQ_WIDTH  = 2 + 8 + 1 + 43 + 256 + 32;
  localparam int HOME_WIDTH = 5 + 2 + 3 + 32 + 256 + 1 + 41 + 4 + 8;
  localparam int RSP_WIDTH  = 2 + 8 + 1 + 256;
  localparam int BUF_WIDTH  = 2 + 5 + 2 + 1 + 5 + 32 + 256;

  logic clk;
  logic rst_n;

  assign clk      = core_clk;
  assign rst_n    = core_rst_n;
  assign scan_out = '0;

  logic       clearing;
  logic [5:0] clear_set;
  logic       allow_next;

  // Write state I to every set after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 6'd1;
      if (clear_set == 6'd63)
        clearing <= 1'b0;
    end
  end

  assign allow_next = !clearing || (clear_set == 6'd63);

  // Queue the inputs at the pin edge
  logic                  req_head_valid;
  logic [REQ_WIDTH-1:0]  req_head;
  logic                  req_pop;
  logic [1:0]            new_port;
  logic [7:0]            new_id;
  logic                  new_write;
  logic [42:0]           new_addr;
  logic [255:0]          new_data;
  logic [31:0]           new_mask;

  l2s_bank_input_queue #(
    .WIDTH (REQ_WIDTH)
  ) u_req_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .allow_next   (allow_next),
    .block_marked (1'b0),
    .in_valid     (req_valid),
    .in_ready     (req_ready),
    .in_mark      (1'b0),
    .in_data      ({req_port, req_id, req_write, req_addr, req_data, req_mask}),
    .head_valid   (req_head_valid),
    .head_mark    (),
    .head_data    (req_head),
    .pop          (req_pop)
  );

  assign {new_port, new_id, new_write, new_addr, new_data, new_mask} = req_head;

  logic                  home_head_valid;
  logic                  home_head_probe;
  logic [HOME_WIDTH-1:0] home_head;
  logic                  home_pop;
  logic [4:0]            fill_txn;
  logic [1:0]            fill_sector;
  logic [2:0]            fill_state;
  logic [31:0]           fill_mask;
  logic [255:0]          fill_data;
  logic                  probe_inval;
  logic [40:0]           probe_addr;
  logic [3:0]            probe_sectors;
  logic [7:0]            probe_id;

  l2s_bank_input_queue #(
    .WIDTH (HOME_WIDTH)
  ) u_home_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .allow_next   (allow_next),
    .block_marked (1'b1),
    .in_valid     (home_valid),
    .in_ready     (home_ready),
    .in_mark      (home_probe),
    .in_data      ({home_txn, home_sector, home_state, home_mask, home_data,
                    home_prb_inval, home_prb_addr, home_prb_sectors, home_prb_id}),
    .head_valid   (home_head_valid),
    .head_mark    (home_head_probe),
    .head_data    (home_head),
    .pop          (home_pop)
  );

  assign {fill_txn, fill_sector, fill_state, fill_mask, fill_data,
          probe_inval, probe_addr, probe_sectors, probe_id} = home_head;

  // Pipeline and unit signals
  logic         b1_valid;
  logic         b1_client;
  logic         b1_fill;
  logic         b1_answer;
  logic         b1_probe;
  logic         b1_evict;
  logic         b1_new;
  logic         b1_partial;
  logic         b1_rsp_reserved;
  logic         b1_buf_reserved;
  logic         b1_write;
  logic [1:0]   b1_replay_index;
  logic [1:0]   b1_port;
  logic [7:0]   b1_id;
  logic [40:0]  b1_line;
  logic [1:0]   b1_sector;
  logic [1:0]   b1_way;
  logic [2:0]   b1_fill_state;
  logic         b1_inval;
  logic [4:0]   b1_txn;
  logic [4:0]   b1_slot;
  logic [255:0] b1_data;
  logic [31:0]  b1_mask;

  logic         b3_valid;
  logic         b3_word_valid;
  logic         b3_tag_write;
  logic         b3_alloc;
  logic         b3_evict;
  logic         b3_data_read;
  logic         b3_data_write;
  logic         b3_merge;
  logic         b3_rsp_client;
  logic         b3_rsp_macro;
  logic         b3_buf_out;
  logic         b3_buf_macro;
  logic         b3_probe;
  logic         b3_rsp_return;
  logic         b3_buf_return;
  logic [5:0]   b3_set;
  logic [63:0]  b3_state;
  logic [131:0] b3_tags;
  logic [1:0]   b3_way;
  logic [1:0]   b3_sector;
  logic [40:0]  b3_line;
  logic [1:0]   b3_port;
  logic [7:0]   b3_id;
  logic         b3_write;
  logic         b3_alloc_upgrade;
  logic [4:0]   b3_alloc_index;
  logic [4:0]   b3_evict_index;
  logic [2:0]   b3_merge_index;
  logic [32:0]  b3_victim_tag;
  logic [3:0]   b3_victim_dirty;
  logic [3:0]   b3_victim_clean;
  logic [2:0]   b3_probe_state;
  logic         b3_probe_data;
  logic         b3_buf_wb;
  logic [4:0]   b3_buf_index;
  logic [1:0]   b3_buf_kind;
  logic [4:0]   b3_txn;
  logic [255:0] b3_data;
  logic [31:0]  b3_mask;

  logic         b4_valid;
  logic         b4_word_valid;
  logic         b4_merge;
  logic         b4_rsp_client;
  logic         b4_rsp_macro;
  logic         b4_buf_out;
  logic         b4_buf_macro;
  logic [5:0]   b4_set;
  logic [63:0]  b4_state;
  logic [131:0] b4_tags;
  logic [1:0]   b4_way;
  logic [1:0]   b4_sector;
  logic [1:0]   b4_port;
  logic [7:0]   b4_id;
  logic         b4_write;
  logic         b4_buf_wb;
  logic [4:0]   b4_buf_index;
  logic [1:0]   b4_buf_kind;
  logic [4:0]   b4_txn;
  logic [255:0] b4_data;
  logic [31:0]  b4_mask;

  logic         table_conflict;
  logic [3:0]   busy_ways;
  logic         free_one;
  logic         free_two;
  logic [4:0]   pick_first;
  logic [4:0]   pick_second;
  logic [40:0]  lookup_line;
  logic [1:0]   lookup_way;
  logic         lookup_write;
  logic [1:0]   lookup_port;
  logic [7:0]   lookup_id;
  logic [2:0]   lookup_merge;
  logic [1:0]   lookup_sector;
  logic [4:0]   lookup_index;
  logic         answer_valid;
  logic [4:0]   answer_index;
  logic         evict_read_valid;
  logic [4:0]   evict_read_index;
  logic [1:0]   evict_read_sector;
  logic [1:0]   evict_read_way;
  logic [40:0]  evict_read_line;
  logic         release_entry;
  logic         release_seen;
  logic         writeback_sent;
  logic [4:0]   writeback_slot;
  logic         buf_accept;
  logic         accepted_valid;
  logic [1:0]   accepted_kind;
  logic [4:0]   accepted_txn;
  logic [1:0]   accepted_sector;
  logic         slot_freed;
  logic [4:0]   slot_freed_index;

  logic         merge_ok;
  logic [2:0]   merge_pick;
  logic         slot_any;
  logic [4:0]   slot_pick;
  logic         slot_ok;
  logic         release_resource;
  logic         rsp_credit_ok;
  logic         buf_credit_ok;
  logic [2:0]   slot_promise;

  logic         replay_conflict;
  logic [2:0]   replay_free;
  logic         replay_valid;
  logic [1:0]   replay_index;
  logic [1:0]   replay_port;
  logic [7:0]   replay_id;
  logic         replay_write;
  logic [40:0]  replay_line;
  logic [1:0]   replay_sector;
  logic [255:0] replay_data;
  logic [31:0]  replay_mask;

  logic         probe_busy;
  logic         probe_todo;
  logic         probe_issue_valid;
  logic [1:0]   probe_issue_sector;
  logic [40:0]  probe_line;
  logic         probe_record_inval;
  logic         probe_load;

  logic [RSP_WIDTH-1:0] rsp_in;
  logic [RSP_WIDTH-1:0] rsp_out;
  logic [BUF_WIDTH-1:0] buf_in;
  logic [BUF_WIDTH-1:0] buf_out;
  logic [1:0]           buf_out_kind;
  logic [4:0]           buf_out_txn;
  logic [1:0]           buf_out_sector;

  logic         tag_bubble;
  logic         merge_bubble;
  logic         issue_open;
  logic         probe_go;
  logic         fill_go;
  logic         fill_head;
  logic         fill_answered;
  logic         answer_go;
  logic         evict_go;
  logic         replay_go;
  logic         new_go;
  logic         select_probe;
  logic         select_fill;
  logic         select_answer;
  logic         select_evict;
  logic         select_replay;
  logic         select_new;
  logic         issue;
  logic         issue_word;
  logic         replay_room;
  logic         fill_partial;
  logic [5:0]   b0_set;

  // Keep the tag port free for a B3 tag write, and the data macros for a merge
  assign tag_bubble   = b3_valid && b3_tag_write;
  assign merge_bubble = b1_valid && b1_partial;
  assign issue_open   = !clearing && !merge_bubble;
  assign replay_room  = replay_free > {2'b00, b1_valid && b1_client && b1_new};
  assign fill_partial = fill_mask != '1;

  // A fill never waits for client response space. Without a free credit it
  // installs its line and keeps its table entry, and an answer operation
  // sends the response later from the data macros.
  assign fill_head = home_head_valid && !home_head_probe;

  assign probe_go  = probe_issue_valid && buf_credit_ok && !tag_bubble;
  assign fill_go   = fill_head && !probe_todo && !tag_bubble;
  assign answer_go = answer_valid && !fill_head && rsp_credit_ok;
  assign evict_go  = evict_read_valid && buf_credit_ok && slot_any;
  assign replay_go = replay_valid && rsp_credit_ok && (!replay_write || buf_credit_ok) && !tag_bubble;
  assign new_go    = req_head_valid && rsp_credit_ok && (!new_write || buf_credit_ok) && replay_room && !tag_bubble;

  // Serve home, then evictions and answers, then parked and new requests
  assign select_probe  = issue_open && probe_go;
  assign select_fill   = issue_open && !probe_go && fill_go;
  assign select_evict  = issue_open && !probe_go && !fill_go && evict_go;
  assign select_answer = issue_open && !probe_go && !fill_go && !evict_go && answer_go;
  assign select_replay = issue_open && !probe_go && !fill_go && !evict_go && !answer_go && replay_go;
  assign select_new    = issue_open && !probe_go && !fill_go && !evict_go && !answer_go && !replay_go && new_go;
  assign issue         = select_probe || select_fill || select_evict || select_answer || select_replay || select_new;
  assign issue_word    = issue && !select_evict && !select_answer;
  assign fill_answered = select_fill && rsp_credit_ok;

  // Read the table entry of the fill at the head of home_, else of the answer
  assign lookup_index = fill_head ? fill_txn : answer_index;

  assign probe_load = home_head_valid && home_head_probe && !probe_busy && !clearing;
  assign home_pop   = select_fill || probe_load;
  assign req_pop    = select_new;

  always_comb begin
    if (select_probe)
      b0_set = probe_line[7:2];
    else if (select_fill)
      b0_set = lookup_line[7:2];
    else if (select_replay)
      b0_set = replay_line[7:2];
    else
      b0_set = new_addr[9:4];
  end

  // Read the tag and state words
  logic [255:0] tag_rdata;
  logic [255:0] tag_wdata;
  logic [63:0]  state_rdata;

  for (genvar w = 0; w < 4; w++) begin : g_tag_word
    assign tag_wdata[64*w +: 64] = {31'd0, b3_tags[33*w +: 33]};
  end

  l2s_sram_64x256 u_tag (
    .clk   (clk),
    .ce    (issue_word || tag_bubble),
    .we    (tag_bubble),
    .addr  (tag_bubble ? b3_set : b0_set),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  l2s_sram_64x64 u_state (
    .clk   (clk),
    .ren   (issue_word),
    .raddr (b0_set),
    .rdata (state_rdata),
    .wen   (clearing || (b3_valid && b3_word_valid)),
    .waddr (clearing ? clear_set : b3_set),
    .wdata (clearing ? 64'd0 : b3_state),
    .wmask ('1)
  );

  // Load the B1 register
  logic b1_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid        <= 1'b0;
      b1_client       <= 1'b0;
      b1_fill         <= 1'b0;
      b1_answer       <= 1'b0;
      b1_probe        <= 1'b0;
      b1_evict        <= 1'b0;
      b1_new          <= 1'b0;
      b1_partial      <= 1'b0;
      b1_rsp_reserved <= 1'b0;
      b1_buf_reserved <= 1'b0;
    end else begin
      b1_valid        <= issue;
      b1_client       <= select_replay || select_new;
      b1_fill         <= select_fill;
      b1_answer       <= select_answer;
      b1_probe        <= select_probe;
      b1_evict        <= select_evict;
      b1_new          <= select_new;
      b1_partial      <= (select_fill && fill_partial)
                      || (select_replay && replay_write && replay_mask != '1)
                      || (select_new && new_write && new_mask != '1);
      b1_rsp_reserved <= fill_answered || select_answer || select_replay || select_new;
      b1_buf_reserved <= select_probe || select_evict || (select_replay && replay_write) || (select_new && new_write);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      b1_replay_index <= replay_index;
      b1_txn          <= (select_fill || select_answer) ? lookup_index : evict_read_index;
      b1_slot         <= slot_pick;
      b1_inval        <= probe_record_inval;
      b1_fill_state   <= lookup_write ? STATE_M : fill_state;
      if (select_probe) begin
        b1_line   <= probe_line;
        b1_sector <= probe_issue_sector;
        b1_write  <= 1'b0;
      end else if (select_fill) begin
        b1_line   <= lookup_line;
        b1_sector <= fill_sector;
        b1_way    <= lookup_way;
        b1_write  <= lookup_write;
        b1_port   <= lookup_port;
        b1_id     <= lookup_id;
      end else if (select_evict) begin
        b1_line   <= evict_read_line;
        b1_sector <= evict_read_sector;
        b1_way    <= evict_read_way;
        b1_write  <= 1'b0;
      end else if (select_answer) begin
        b1_line   <= lookup_line;
        b1_sector <= lookup_sector;
        b1_way    <= lookup_way;
        b1_write  <= lookup_write;
        b1_port   <= lookup_port;
        b1_id     <= lookup_id;
      end else if (select_replay) begin
        b1_line   <= replay_line;
        b1_sector <= replay_sector;
        b1_write  <= replay_write;
        b1_port   <= replay_port;
        b1_id     <= replay_id;
      end else begin
        b1_line   <= new_addr[42:2];
        b1_sector <= new_addr[1:0];
        b1_write  <= new_write;
        b1_port   <= new_port;
        b1_id     <= new_id;
      end
    end
  end

  // Carry write and fill data under a gated clock
  l2s_clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (select_fill || select_replay || select_new),
    .test_enable (scan_en),
    .gated_clk   (b1_gated_clk)
  );

  always_ff @(posedge b1_gated_clk) begin
    if (select_fill) begin
      b1_data <= fill_data;
      b1_mask <= fill_mask;
    end else if (select_replay) begin
      b1_data <= replay_data;
      b1_mask <= replay_mask;
    end else begin
      b1_data <= new_data;
      b1_mask <= new_mask;
    end
  end

  // Decide in B2
  logic         b2_park;
  logic [1:0]   b2_way;
  logic [63:0]  b2_state_next;
  logic [131:0] b2_tags_next;
  logic         b2_tag_write;
  logic         b2_alloc;
  logic         b2_alloc_upgrade;
  logic         b2_evict;
  logic [32:0]  b2_victim_tag;
  logic [3:0]   b2_victim_dirty;
  logic [3:0]   b2_victim_clean;
  logic         b2_data_read;
  logic         b2_data_write;
  logic         b2_merge;
  logic         b2_rsp_client;
  logic         b2_rsp_macro;
  logic         b2_buf_out;
  logic         b2_buf_macro;
  logic [2:0]   b2_probe_state;
  logic         b2_probe_data;
  logic         b2_done;

  l2s_bank_state_loop u_state_loop (
    .op_client     (b1_valid && b1_client),
    .op_fill       (b1_valid && b1_fill),
    .op_probe      (b1_valid && b1_probe),
    .op_write      (b1_write),
    .op_partial    (b1_partial),
    .op_line       (b1_line),
    .op_sector     (b1_sector),
    .op_way        (b1_way),
    .op_fill_state (b1_fill_state),
    .op_inval      (b1_inval),
    .tag_rdata     (tag_rdata),
    .state_rdata   (state_rdata),
    .b3_word_valid (b3_valid && b3_word_valid),
    .b3_set        (b3_set),
    .b3_state      (b3_state),
    .b3_tags       (b3_tags),
    .b4_word_valid (b4_valid && b4_word_valid),
    .b4_set        (b4_set),
    .b4_state      (b4_state),
    .b4_tags       (b4_tags),
    .conflict      (table_conflict || replay_conflict),
    .busy_ways     (busy_ways),
    .free_one      (free_one),
    .free_two      (free_two),
    .merge_ok      (merge_ok),
    .slot_ok       (slot_ok),
    .park          (b2_park),
    .way           (b2_way),
    .state_next    (b2_state_next),
    .tags_next     (b2_tags_next),
    .tag_write     (b2_tag_write),
    .alloc         (b2_alloc),
    .alloc_upgrade (b2_alloc_upgrade),
    .evict         (b2_evict),
    .victim_tag    (b2_victim_tag),
    .victim_dirty  (b2_victim_dirty),
    .victim_clean  (b2_victim_clean),
    .data_read     (b2_data_read),
    .data_write    (b2_data_write),
    .merge         (b2_merge),
    .rsp_client    (b2_rsp_client),
    .rsp_macro     (b2_rsp_macro),
    .buf_out       (b2_buf_out),
    .buf_macro     (b2_buf_macro),
    .probe_state   (b2_probe_state),
    .probe_data    (b2_probe_data)
  );

  assign b2_done = b1_valid && b1_client && !b1_new && !b2_park;

  // Answer a fill now only if it holds a credit, and a deferred one later
  logic b2_respond;

  assign b2_respond = (b2_rsp_client && (!b1_fill || b1_rsp_reserved)) || b1_answer;

  // Load the B3 register
  logic b3_word_gated_clk;
  logic b3_data_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_valid      <= 1'b0;
      b3_word_valid <= 1'b0;
      b3_tag_write  <= 1'b0;
      b3_alloc      <= 1'b0;
      b3_evict      <= 1'b0;
      b3_data_read  <= 1'b0;
      b3_data_write <= 1'b0;
      b3_merge      <= 1'b0;
      b3_rsp_client <= 1'b0;
      b3_rsp_macro  <= 1'b0;
      b3_buf_out    <= 1'b0;
      b3_buf_macro  <= 1'b0;
      b3_probe      <= 1'b0;
      b3_rsp_return <= 1'b0;
      b3_buf_return <= 1'b0;
    end else begin
      b3_valid      <= b1_valid;
      b3_word_valid <= b1_valid && !b1_evict && !b1_answer;
      b3_tag_write  <= b1_valid && b2_tag_write;
      b3_alloc      <= b1_valid && b2_alloc;
      b3_evict      <= b1_valid && b2_evict;
      b3_data_read  <= b1_valid && (b2_data_read || b1_evict || (b1_answer && !b1_write));
      b3_data_write <= b1_valid && b2_data_write;
      b3_merge      <= b1_valid && b2_merge;
      b3_rsp_client <= b1_valid && b2_respond;
      b3_rsp_macro  <= b2_rsp_macro || (b1_answer && !b1_write);
      b3_buf_out    <= b1_valid && (b2_buf_out || b1_evict);
      b3_buf_macro  <= b2_buf_macro || b1_evict;
      b3_probe      <= b1_valid && b1_probe;
      b3_rsp_return <= b1_valid && b1_rsp_reserved && !b2_respond;
      b3_buf_return <= b1_valid && b1_buf_reserved && !(b2_buf_out || b1_evict);
    end
  end

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      b3_set           <= b1_line[7:2];
      b3_way           <= (b1_evict || b1_answer) ? b1_way : b2_way;
      b3_sector        <= b1_sector;
      b3_line          <= b1_line;
      b3_port          <= b1_port;
      b3_id            <= b1_id;
      b3_write         <= b1_write;
      b3_alloc_upgrade <= b2_alloc_upgrade;
      b3_alloc_index   <= pick_first;
      b3_evict_index   <= pick_second;
      b3_merge_index   <= merge_pick;
      b3_victim_tag    <= b2_victim_tag;
      b3_victim_dirty  <= b2_victim_dirty;
      b3_victim_clean  <= b2_victim_clean;
      b3_probe_state   <= b2_probe_state;
      b3_probe_data    <= b2_probe_data;
      b3_buf_wb        <= b1_probe || b1_evict;
      b3_buf_kind      <= b1_probe ? BUF_PROBE : (b1_evict ? BUF_EVICTION : BUF_WRITE);
      b3_txn           <= b1_evict ? b1_txn : pick_first;
      if (b1_probe)
        b3_buf_index <= {3'b111, b1_sector};
      else if (b1_evict)
        b3_buf_index <= b1_slot;
      else
        b3_buf_index <= {merge_pick, b1_sector};
    end
  end

  // Carry the set words for the bypass under a gated clock
  l2s_clock_gate u_b3_word_gate (
    .clk         (clk),
    .enable      (b1_valid && !b1_evict),
    .test_enable (scan_en),
    .gated_clk   (b3_word_gated_clk)
  );

  always_ff @(posedge b3_word_gated_clk) begin
    b3_state <= b2_state_next;
    b3_tags  <= b2_tags_next;
  end

  l2s_clock_gate u_b3_data_gate (
    .clk         (clk),
    .enable      (b1_valid && (b1_client || b1_fill)),
    .test_enable (scan_en),
    .gated_clk   (b3_data_gated_clk)
  );

  always_ff @(posedge b3_data_gated_clk) begin
    b3_data <= b1_data;
    b3_mask <= b1_mask;
  end

  assign slot_promise = (b3_valid && b3_evict)
                      ? 3'(b3_victim_dirty[0]) + 3'(b3_victim_dirty[1]) + 3'(b3_victim_dirty[2]) + 3'(b3_victim_dirty[3])
                      : 3'd0;

  // Load the B4 register
  logic b4_word_gated_clk;
  logic b4_data_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_valid      <= 1'b0;
      b4_word_valid <= 1'b0;
      b4_merge      <= 1'b0;
      b4_rsp_client <= 1'b0;
      b4_rsp_macro  <= 1'b0;
      b4_buf_out    <= 1'b0;
      b4_buf_macro  <= 1'b0;
    end else begin
      b4_valid      <= b3_valid;
      b4_word_valid <= b3_valid && b3_word_valid;
      b4_merge      <= b3_valid && b3_merge;
      b4_rsp_client <= b3_valid && b3_rsp_client;
      b4_rsp_macro  <= b3_rsp_macro;
      b4_buf_out    <= b3_valid && b3_buf_out;
      b4_buf_macro  <= b3_buf_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (b3_valid) begin
      b4_set       <= b3_set;
      b4_way       <= b3_way;
      b4_sector    <= b3_sector;
      b4_port      <= b3_port;
      b4_id        <= b3_id;
      b4_write     <= b3_write;
      b4_buf_wb    <= b3_buf_wb;
      b4_buf_index <= b3_buf_index;
      b4_buf_kind  <= b3_buf_kind;
      b4_txn       <= b3_txn;
    end
  end

  l2s_clock_gate u_b4_word_gate (
    .clk         (clk),
    .enable      (b3_valid && b3_word_valid),
    .test_enable (scan_en),
    .gated_clk   (b4_word_gated_clk)
  );

  always_ff @(posedge b4_word_gated_clk) begin
    b4_state <= b3_state;
    b4_tags  <= b3_tags;
  end

  l2s_clock_gate u_b4_data_gate (
    .clk         (clk),
    .enable      (b3_valid && (b3_merge || (b3_rsp_client && !b3_rsp_macro) || (b3_buf_out && !b3_buf_macro))),
    .test_enable (scan_en),
    .gated_clk   (b4_data_gated_clk)
  );

  always_ff @(posedge b4_data_gated_clk) begin
    b4_data <= b3_data;
    b4_mask <= b3_mask;
  end

  logic         b3_access;
  logic [127:0] channel_rdata [4];
  logic [255:0] macro_rdata;

  assign b3_access = b3_valid && (b3_data_read || b3_data_write);

  // Channels hold (way 0, way 1) low, (way 2, way 3) low, then the high halves
  for (genvar c = 0; c < 4; c++) begin : g_channel
    l2s_bank_channel u_channel (
      .clk        (clk),
      .access_b3  (b3_access && (b3_way[1] == c[0])),
      .write_b3   (b3_data_write),
      .select_b3  (b3_way[0]),
      .address_b3 ({b3_set, b3_sector}),
      .data_b3    (b3_data[128*(c/2) +: 128]),
      .merge_b4   (b4_valid && b4_merge && (b4_way[1] == c[0])),
      .select_b4  (b4_way[0]),
      .address_b4 ({b4_set, b4_sector}),
      .data_b4    (b4_data[128*(c/2) +: 128]),
      .mask_b4    (b4_mask[16*(c/2) +: 16]),
      .read_data  (channel_rdata[c])
    );
  end

  assign macro_rdata = b4_way[1] ? {channel_rdata[3], channel_rdata[1]} : {channel_rdata[2], channel_rdata[0]};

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

  // Check that B0 left the channel free behind a merge
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && b4_valid && b4_merge)
      assert (!(b3_access && b3_way[1] == b4_way[1]));
  end
`endif

  // Queue the responses and buffer beats
  logic         rsp_in_valid;
  logic [255:0] rsp_in_data;
  logic         buf_in_valid;
  logic         buf_out_valid;

  assign rsp_in_valid = b4_valid && b4_rsp_client;
  assign rsp_in_data  = b4_rsp_macro ? macro_rdata : (b4_write ? 256'd0 : b4_data);
  assign rsp_in       = {b4_port, b4_id, b4_write, rsp_in_data};

  l2s_bank_output_queue #(
    .WIDTH (RSP_WIDTH),
    .DEPTH (4)
  ) u_rsp_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsp_in_valid),
    .in_data   (rsp_in),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (rsp_out)
  );

  assign {rsp_port, rsp_id, rsp_write, rsp_data} = rsp_out;

  assign buf_in_valid = b4_valid && b4_buf_out;
  assign buf_in       = {b4_buf_kind, b4_txn, b4_sector, b4_buf_wb, b4_buf_index,
                         b4_buf_macro ? 32'hffff_ffff : b4_mask,
                         b4_buf_macro ? macro_rdata : b4_data};

  l2s_bank_output_queue #(
    .WIDTH (BUF_WIDTH),
    .DEPTH (3)
  ) u_buf_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (buf_in_valid),
    .in_data   (buf_in),
    .out_valid (buf_out_valid),
    .out_ready (rsp_buf_ready),
    .out_data  (buf_out)
  );

  assign {buf_out_kind, buf_out_txn, buf_out_sector, rsp_buf_wb, rsp_buf_index, rsp_buf_mask, rsp_buf_data} = buf_out;
  assign rsp_buf_valid = buf_out_valid;
  assign buf_accept    = buf_out_valid && rsp_buf_ready;

  // Register the events from the pins before they reach the table, slots
  // and retry bits, whose update logic is too deep for the port budget. A
  // release that reaches the replay buffer a cycle late still wakes every
  // request that parked without seeing it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
      slot_freed     <= 1'b0;
      writeback_sent <= 1'b0;
      release_seen   <= 1'b0;
    end else begin
      accepted_valid <= buf_accept;
      slot_freed     <= home_slot_free;
      writeback_sent <= mreq_valid && mreq_ready && (mreq_opcode == OP_WRITE_BACK);
      release_seen   <= release_entry || release_resource;
    end
  end

  always_ff @(posedge clk) begin
    accepted_kind    <= buf_out_kind;
    accepted_txn     <= buf_out_txn;
    accepted_sector  <= buf_out_sector;
    slot_freed_index <= home_slot_index;
    writeback_slot   <= mreq_buf;
  end

  // Track transactions
  l2s_bank_table #(
    .TXN_DEPTH (TXN_DEPTH)
  ) u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .alloc_valid       (b3_valid && b3_alloc),
    .alloc_index       (b3_alloc_index),
    .alloc_upgrade     (b3_alloc_upgrade),
    .alloc_write       (b3_write),
    .alloc_line        (b3_line),
    .alloc_way         (b3_way),
    .alloc_sector      (b3_sector),
    .alloc_port        (b3_port),
    .alloc_id          (b3_id),
    .alloc_merge       (b3_merge_index),
    .evict_valid       (b3_valid && b3_evict),
    .evict_index       (b3_evict_index),
    .evict_line        ({b3_victim_tag, b3_set, b3_line[1:0]}),
    .evict_dirty       (b3_victim_dirty),
    .evict_clean       (b3_victim_clean),
    .end_valid         (b1_valid && ((b1_fill && b1_rsp_reserved) || b1_answer)),
    .defer_valid       (b1_valid && b1_fill && !b1_rsp_reserved),
    .end_index         (b1_txn),
    .query_line        (b1_line),
    .query_sector      (b1_sector),
    .query_conflict    (table_conflict),
    .query_busy_ways   (busy_ways),
    .query_free_one    (free_one),
    .query_free_two    (free_two),
    .query_pick_first  (pick_first),
    .query_pick_second (pick_second),
    .lookup_index      (lookup_index),
    .lookup_line       (lookup_line),
    .lookup_sector     (lookup_sector),
    .lookup_way        (lookup_way),
    .lookup_write      (lookup_write),
    .lookup_port       (lookup_port),
    .lookup_id         (lookup_id),
    .lookup_merge      (lookup_merge),
    .answer_valid      (answer_valid),
    .answer_index      (answer_index),
    .answer_issue      (select_answer),
    .evict_read_valid  (evict_read_valid),
    .evict_read_index  (evict_read_index),
    .evict_read_sector (evict_read_sector),
    .evict_read_way    (evict_read_way),
    .evict_read_line   (evict_read_line),
    .evict_read_issue  (select_evict),
    .evict_read_slot   (slot_pick),
    .accept_valid      (accepted_valid && accepted_kind != BUF_PROBE),
    .accept_evict      (accepted_kind == BUF_EVICTION),
    .accept_index      (accepted_txn),
    .accept_sector     (accepted_sector),
    .release_entry     (release_entry),
    .mreq_valid        (mreq_valid),
    .mreq_ready        (mreq_ready),
    .mreq_opcode       (mreq_opcode),
    .mreq_addr         (mreq_addr),
    .mreq_sector       (mreq_sector),
    .mreq_buf          (mreq_buf),
    .mreq_txn          (mreq_txn)
  );

  // Track merge entries, slots and credits
  l2s_bank_resources #(
    .RSP_CREDITS (5),
    .BUF_CREDITS (4)
  ) u_resources (
    .clk               (clk),
    .rst_n             (rst_n),
    .merge_alloc_valid (b3_valid && b3_alloc),
    .merge_alloc_index (b3_merge_index),
    .merge_free_valid  (select_fill),
    .merge_free_index  (lookup_merge),
    .merge_ok          (merge_ok),
    .merge_pick        (merge_pick),
    .slot_take         (select_evict),
    .slot_any          (slot_any),
    .slot_pick         (slot_pick),
    .slot_free_valid   (slot_freed),
    .slot_free_index   (slot_freed_index),
    .slot_sent_valid   (writeback_sent),
    .slot_sent_index   (writeback_slot),
    .slot_promise      (slot_promise),
    .slot_ok           (slot_ok),
    .release_resource  (release_resource),
    .rsp_reserve       (fill_answered || select_answer || select_replay || select_new),
    .rsp_return        (b3_valid && b3_rsp_return),
    .rsp_depart        (rsp_valid && rsp_ready),
    .rsp_credit_ok     (rsp_credit_ok),
    .buf_reserve       (select_probe || select_evict || (select_replay && replay_write) || (select_new && new_write)),
    .buf_return        (b3_valid && b3_buf_return),
    .buf_depart        (buf_accept),
    .buf_credit_ok     (buf_credit_ok)
  );

  // Park and replay requests
  l2s_bank_replay u_replay (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .release_other    (release_seen),
    .park_valid       (b1_valid && b2_park),
    .park_new         (b1_new),
    .park_index       (b1_replay_index),
    .park_port        (b1_port),
    .park_id          (b1_id),
    .park_write       (b1_write),
    .park_line        (b1_line),
    .park_sector      (b1_sector),
    .park_data        (b1_data),
    .park_mask        (b1_mask),
    .done_valid       (b2_done),
    .done_index       (b1_replay_index),
    .query_line       (b1_line),
    .query_new        (b1_new),
    .query_index      (b1_replay_index),
    .query_conflict   (replay_conflict),
    .free_count       (replay_free),
    .issue            (select_replay),
    .candidate_valid  (replay_valid),
    .candidate_index  (replay_index),
    .candidate_port   (replay_port),
    .candidate_id     (replay_id),
    .candidate_write  (replay_write),
    .candidate_line   (replay_line),
    .candidate_sector (replay_sector),
    .candidate_data   (replay_data),
    .candidate_mask   (replay_mask)
  );

  // Serve one probe at a time
  l2s_bank_probe u_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (probe_load),
    .load_inval      (probe_inval),
    .load_line       (probe_addr),
    .load_sectors    (probe_sectors),
    .load_id         (probe_id),
    .busy            (probe_busy),
    .todo_left       (probe_todo),
    .issue_valid     (probe_issue_valid),
    .issue_sector    (probe_issue_sector),
    .line            (probe_line),
    .inval           (probe_record_inval),
    .issue           (select_probe),
    .result_valid    (b3_valid && b3_probe),
    .result_sector   (b3_sector),
    .result_state    (b3_probe_state),
    .result_data     (b3_probe_data),
    .data_accepted   (accepted_valid && (accepted_kind == BUF_PROBE)),
    .slot_free_valid (slot_freed && (slot_freed_index[4:2] == 3'b111)),
    .slot_free_index (slot_freed_index[1:0]),
    .rsp_prb_valid   (rsp_prb_valid),
    .rsp_prb_ready   (rsp_prb_ready),
    .rsp_prb_id      (rsp_prb_id),
    .rsp_prb_state   (rsp_prb_state),
    .rsp_prb_data    (rsp_prb_data)
  );

endmodule
