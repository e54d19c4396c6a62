// B2 state loop

module l2s_bank_state_loop (
  input  logic         op_client,
  input  logic         op_fill,
  input  logic         op_probe,
  input  logic         op_write,
  input  logic         op_partial,
  input  logic [40:0]  op_line,
  input  logic [1:0]   op_sector,
  input  logic [1:0]   op_way,
  input  logic [2:0]   op_fill_state,
  input  logic         op_inval,

  input  logic [255:0] tag_rdata,
  input  logic [63:0]  state_rdata,
  input  logic         b3_word_valid,
  input  logic [5:0]   b3_set,
  input  logic [63:0]  b3_state,
  input  logic [131:0] b3_tags,
  input  logic         b4_word_valid,
  input  logic [5:0]   b4_set,
  input  logic [63:0]  b4_state,
  input  logic [131:0] b4_tags,

  input  logic         conflict,
  input  logic [3:0]   busy_ways,
  input  logic         free_one,
  input  logic         free_two,
  input  logic         merge_ok,
  input  logic         slot_ok,

  output logic         park,
  output logic [1:0]   way,
  output logic [63:0]  state_next,
  output logic [131:0] tags_next,
  output logic         tag_write,
  output logic         alloc,
  output logic         alloc_upgrade,
  output logic         evict,
  output logic [32:0]  victim_tag,
  output logic [3:0]   victim_dirty,
  output logic [3:0]   victim_clean,
  output logic         data_read,
  output logic         data_write,
  output logic         merge,
  output logic         rsp_client,
  output logic         rsp_macro,
  output logic         buf_out,
  output logic         buf_macro,
  output logic [2:0]   probe_state,
  output logic         probe_data
);

  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_S = 3'd1;
  localparam logic [2:0] STATE_E = 3'd2;
  localparam logic [2:0] STATE_O = 3'd3;
  localparam logic [2:0] STATE_M = 3'd4;

  logic [2:0] probe_next;

  logic [5:0]   op_set;
  logic [32:0]  op_tag;
  logic         bypass_b3;
  logic         bypass_b4;
  logic [63:0]  state_word;
  logic [32:0]  tag [4];
  logic [3:0]   way_valid;
  logic [2:0]   sector_state [4][4];
  logic [3:0]   tag_equal;
  logic [3:0]   line_hit;
  logic         present;
  logic [1:0]   hit_way;
  logic [2:0]   old_state;
  logic         state_valid;
  logic         state_writable;
  logic         read_hit;
  logic         write_hit;
  logic         upgrade;
  logic         miss;
  logic         need_entry;
  logic         blocked;
  logic [3:0]   free_ways;
  logic [3:0]   invalid_free;
  logic         right_half;
  logic [1:0]   victim;
  logic [1:0]   touch_way;
  logic         touch;

  assign op_set = op_line[7:2];
  assign op_tag = op_line[40:8];

  // Take the youngest copy of the set
  assign bypass_b3 = b3_word_valid && (b3_set == op_set);
  assign bypass_b4 = b4_word_valid && (b4_set == op_set);

  always_comb begin
    if (bypass_b3)
      state_word = b3_state;
    else if (bypass_b4)
      state_word = b4_state;
    else
      state_word = state_rdata;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    always_comb begin
      if (bypass_b3)
        tag[w] = b3_tags[33*w +: 33];
      else if (bypass_b4)
        tag[w] = b4_tags[33*w +: 33];
      else
        tag[w] = tag_rdata[64*w +: 33];
    end

    assign way_valid[w] = state_word[13*w + 12];
    for (genvar s = 0; s < 4; s++) begin : g_sector
      assign sector_state[w][s] = state_word[13*w + 3*s +: 3];
    end

    // Compare every copy of the tag and then select, to keep the bypass
    // multiplexer off the path from the tag macro
    always_comb begin
      if (bypass_b3)
        tag_equal[w] = b3_tags[33*w +: 33] == op_tag;
      else if (bypass_b4)
        tag_equal[w] = b4_tags[33*w +: 33] == op_tag;
      else
        tag_equal[w] = tag_rdata[64*w +: 33] == op_tag;
    end

    assign line_hit[w] = way_valid[w] && tag_equal[w];
  end

  assign present = |line_hit;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < 4; w++) begin
      if (line_hit[w])
        hit_way = 2'(w);
    end
  end

  // Decode the sector state
  always_comb begin
    old_state = STATE_I;
    for (int w = 0; w < 4; w++) begin
      if (line_hit[w])
        old_state = old_state | sector_state[w][op_sector];
    end
  end

  assign state_valid    = old_state != STATE_I;
  assign state_writable = (old_state == STATE_E) || (old_state == STATE_M);
  assign read_hit       = present && state_valid && !op_write;
  assign write_hit      = present && state_writable && op_write;
  assign upgrade        = present && state_valid && !state_writable && op_write;
  assign miss           = !present || !state_valid;

  // Choose a victim among the free ways
  assign free_ways    = ~busy_ways;
  assign invalid_free = free_ways & ~way_valid;
  assign right_half   = state_word[52] ? (free_ways[2] || free_ways[3]) : !(free_ways[0] || free_ways[1]);

  always_comb begin
    if (|invalid_free) begin
      victim = '0;
      for (int w = 3; w >= 0; w--) begin
        if (invalid_free[w])
          victim = 2'(w);
      end
    end else if (right_half) begin
      victim = state_word[54] ? {1'b1, free_ways[3]} : {1'b1, !free_ways[2]};
    end else begin
      victim = state_word[53] ? {1'b0, free_ways[1]} : {1'b0, !free_ways[0]};
    end
  end

  assign victim_tag = tag[victim];

  for (genvar s = 0; s < 4; s++) begin : g_victim
    assign victim_dirty[s] = way_valid[victim] && ((sector_state[victim][s] == STATE_M) || (sector_state[victim][s] == STATE_O));
    assign victim_clean[s] = way_valid[victim] && ((sector_state[victim][s] == STATE_E) || (sector_state[victim][s] == STATE_S));
  end

  // Park a request that cannot be served now
  assign need_entry = miss || upgrade;
  assign blocked    = conflict
                   || (need_entry && !merge_ok)
                   || (need_entry && present && !free_one)
                   || (!present && (!free_two || (&busy_ways) || !slot_ok));
  assign park       = op_client && blocked;

  // Allocate on a miss or an upgrade
  assign alloc         = op_client && !blocked && need_entry;
  assign alloc_upgrade = upgrade;
  assign tag_write     = op_client && !blocked && !present;
  assign evict         = tag_write && (|(victim_dirty | victim_clean));

  // Answer the probe with the state it found
  assign probe_state = present ? old_state : STATE_I;

  always_comb begin
    probe_next = STATE_I;
    probe_data = 1'b0;
    if (present) begin
      case (old_state)
        STATE_M, STATE_O: begin
          probe_next = op_inval ? STATE_I : STATE_O;
          probe_data = 1'b1;
        end
        STATE_E, STATE_S: probe_next = op_inval ? STATE_I : STATE_S;
        default:          probe_next = STATE_I;
      endcase
    end
  end

  // Pick the way of the data access
  always_comb begin
    if (op_fill)
      way = op_way;
    else if (present)
      way = hit_way;
    else
      way = victim;
  end

  // Build the next state word
  assign touch     = op_client && !blocked;
  assign touch_way = present ? hit_way : victim;

  always_comb begin
    state_next = state_word;
    if (touch) begin
      state_next[52] = !touch_way[1];
      if (touch_way[1])
        state_next[54] = !touch_way[0];
      else
        state_next[53] = !touch_way[0];
    end

    // Decode the way and sector rather than write at a variable offset.
    // Yosys reads such a write as a shift by a negative amount, and the
    // mutant check's simulation of that netlist gets its result wrong.
    for (int w = 0; w < 4; w++) begin
      if (tag_write && victim == 2'(w))
        state_next[13*w +: 13] = {1'b1, 12'd0};
      for (int s = 0; s < 4; s++) begin
        if (touch && write_hit && hit_way == 2'(w) && op_sector == 2'(s))
          state_next[13*w + 3*s +: 3] = STATE_M;
        if (op_fill && op_way == 2'(w) && op_sector == 2'(s))
          state_next[13*w + 3*s +: 3] = op_fill_state;
        if (op_probe && present && hit_way == 2'(w) && op_sector == 2'(s))
          state_next[13*w + 3*s +: 3] = probe_next;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (tag_write && victim == 2'(w))
        tags_next[33*w +: 33] = op_tag;
      else
        tags_next[33*w +: 33] = tag[w];
    end
  end

  // Plan the data macro access and the outputs
  assign data_read  = (op_client && !blocked && (read_hit || (write_hit && op_partial)))
                   || (op_fill && op_partial)
                   || (op_probe && probe_data);
  assign data_write = (op_client && !blocked && write_hit && !op_partial)
                   || (op_fill && !op_partial);
  assign merge      = (op_client && !blocked && write_hit && op_partial)
                   || (op_fill && op_partial);
  assign rsp_client = (op_client && !blocked && (read_hit || write_hit)) || op_fill;
  assign rsp_macro  = op_client && read_hit;
  assign buf_out    = (alloc && op_write) || (op_probe && probe_data);
  assign buf_macro  = op_probe;

endmodule
