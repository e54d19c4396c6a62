// Bank development testbench

module l2s_bank_tb;

  parameter int TXN_DEPTH = 16;
  localparam logic [1:0] BANK = 2'd1;
  localparam int TIMEOUT = 200000;

  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_S = 3'd1;
  localparam logic [2:0] STATE_E = 3'd2;
  localparam logic [2:0] STATE_O = 3'd3;
  localparam logic [2:0] STATE_M = 3'd4;

  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_UPGRADE     = 3'd2;
  localparam logic [2:0] OP_WRITE_BACK  = 3'd3;
  localparam logic [2:0] OP_CLEAN_EVICT = 3'd4;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Bank ports
  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_port;
  logic [7:0]   req_id;
  logic         req_write;
  logic [42:0]  req_addr;
  logic [255:0] req_data;
  logic [31:0]  req_mask;
  logic         home_valid;
  logic         home_ready;
  logic         home_probe;
  logic [4:0]   home_txn;
  logic [1:0]   home_sector;
  logic [2:0]   home_state;
  logic [31:0]  home_mask;
  logic [255:0] home_data;
  logic         home_prb_inval;
  logic [40:0]  home_prb_addr;
  logic [3:0]   home_prb_sectors;
  logic [7:0]   home_prb_id;
  logic         home_slot_free;
  logic [4:0]   home_slot_index;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [1:0]   rsp_port;
  logic [7:0]   rsp_id;
  logic         rsp_write;
  logic [255:0] rsp_data;
  logic         rsp_buf_valid;
  logic         rsp_buf_ready;
  logic         rsp_buf_wb;
  logic [4:0]   rsp_buf_index;
  logic [31:0]  rsp_buf_mask;
  logic [255:0] rsp_buf_data;
  logic         rsp_prb_valid;
  logic         rsp_prb_ready;
  logic [7:0]   rsp_prb_id;
  logic [11:0]  rsp_prb_state;
  logic [3:0]   rsp_prb_data;
  logic         mreq_valid;
  logic         mreq_ready;
  logic [2:0]   mreq_opcode;
  logic [40:0]  mreq_addr;
  logic [1:0]   mreq_sector;
  logic [4:0]   mreq_buf;
  logic [4:0]   mreq_txn;
  logic [15:0]  scan_out;

  l2s_bank #(
    .TXN_DEPTH (TXN_DEPTH)
  ) dut (
    .core_clk         (clk),
    .core_rst_n       (rst_n),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_port         (req_port),
    .req_id           (req_id),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_mask         (req_mask),
    .home_valid       (home_valid),
    .home_ready       (home_ready),
    .home_probe       (home_probe),
    .home_txn         (home_txn),
    .home_sector      (home_sector),
    .home_state       (home_state),
    .home_mask        (home_mask),
    .home_data        (home_data),
    .home_prb_inval   (home_prb_inval),
    .home_prb_addr    (home_prb_addr),
    .home_prb_sectors (home_prb_sectors),
    .home_prb_id      (home_prb_id),
    .home_slot_free   (home_slot_free),
    .home_slot_index  (home_slot_index),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_port         (rsp_port),
    .rsp_id           (rsp_id),
    .rsp_write        (rsp_write),
    .rsp_data         (rsp_data),
    .rsp_buf_valid    (rsp_buf_valid),
    .rsp_buf_ready    (rsp_buf_ready),
    .rsp_buf_wb       (rsp_buf_wb),
    .rsp_buf_index    (rsp_buf_index),
    .rsp_buf_mask     (rsp_buf_mask),
    .rsp_buf_data     (rsp_buf_data),
    .rsp_prb_valid    (rsp_prb_valid),
    .rsp_prb_ready    (rsp_prb_ready),
    .rsp_prb_id       (rsp_prb_id),
    .rsp_prb_state    (rsp_prb_state),
    .rsp_prb_data     (rsp_prb_data),
    .mreq_valid       (mreq_valid),
    .mreq_ready       (mreq_ready),
    .mreq_opcode      (mreq_opcode),
    .mreq_addr        (mreq_addr),
    .mreq_sector      (mreq_sector),
    .mreq_buf         (mreq_buf),
    .mreq_txn         (mreq_txn)
  );

  // Test settings
  string  test_name;
  int     errors = 0;
  int     fill_delay_min = 4;
  int     fill_delay_max = 12;
  int     drain_delay = 6;
  int     grant_exclusive_percent = 50;
  int     rsp_ready_percent = 100;
  int     buf_ready_percent = 100;
  int     prb_ready_percent = 100;
  int     mreq_ready_percent = 100;
  bit     mreq_stop = 1'b0;
  bit     fill_hold = 1'b0;

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  // Build addresses
  function automatic logic [42:0] sector_address(logic [32:0] tag, logic [5:0] set, logic [1:0] sector);
    return {tag, set, BANK, sector};
  endfunction

  function automatic logic [255:0] initial_data(logic [42:0] address);
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = address[31:0] * 32'h9E3779B1 + 32'(k) * 32'h85EBCA77 + {21'd0, address[42:32]};
    return value;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [255:0] expand_mask(logic [31:0] mask);
    logic [255:0] bits;
    for (int k = 0; k < 32; k++)
      bits[8*k +: 8] = {8{mask[k]}};
    return bits;
  endfunction

  // Client model and scoreboard
  typedef struct {
    logic [1:0]   port;
    logic         write;
    logic [42:0]  address;
    logic [255:0] data;
    logic [31:0]  mask;
  } request_t;

  typedef struct {
    logic         write;
    logic [255:0] data;
    logic [42:0]  address;
    longint       accepted;
  } expect_t;

  request_t     request_queue [$];
  expect_t      expected [logic [9:0]];
  logic [255:0] shadow [logic [42:0]];
  logic [7:0]   next_id [4];
  int           outstanding = 0;
  int           responses = 0;
  longint       last_latency = 0;

  function automatic logic [255:0] shadow_value(logic [42:0] address);
    if (shadow.exists(address))
      return shadow[address];
    return initial_data(address);
  endfunction

  task automatic send(logic [1:0] port, logic write, logic [42:0] address, logic [255:0] data, logic [31:0] mask);
    request_t request;
    request.port    = port;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.mask    = mask;
    request_queue.push_back(request);
  endtask

  task automatic read(logic [1:0] port, logic [42:0] address);
    send(port, 1'b0, address, '0, '0);
  endtask

  task automatic write(logic [1:0] port, logic [42:0] address, logic [255:0] data, logic [31:0] mask);
    send(port, 1'b1, address, data, mask);
  endtask

  // Drive requests and record them at acceptance
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      for (int p = 0; p < 4; p++)
        next_id[p] = 8'(p * 17);
    end else begin
      if (req_valid && req_ready) begin
        expect_t entry;
        entry.write    = req_write;
        entry.address  = req_addr;
        entry.accepted = cycle;
        if (req_write) begin
          shadow[req_addr] = (shadow_value(req_addr) & ~expand_mask(req_mask)) | (req_data & expand_mask(req_mask));
          entry.data = '0;
        end else begin
          entry.data = shadow_value(req_addr);
        end
        if (expected.exists({req_port, req_id}))
          fail($sformatf("id %0d of port %0d reused while outstanding", req_id, req_port));
        expected[{req_port, req_id}] = entry;
        outstanding++;
        void'(request_queue.pop_front());
      end
      if (request_queue.size() > 0) begin
        request_t head;
        head = request_queue[0];
        if (!(req_valid && !req_ready)) begin
          while (expected.exists({head.port, next_id[head.port]}))
            next_id[head.port] = next_id[head.port] + 8'd1;
          req_id         <= next_id[head.port];
          next_id[head.port] = next_id[head.port] + 8'd1;
        end
        req_valid <= 1'b1;
        req_port  <= head.port;
        req_write <= head.write;
        req_addr  <= head.address;
        req_data  <= head.data;
        req_mask  <= head.mask;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // Check client responses
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b1;
    end else begin
      if (rsp_valid && rsp_ready) begin
        if (!expected.exists({rsp_port, rsp_id})) begin
          fail($sformatf("response for port %0d id %0d that is not outstanding", rsp_port, rsp_id));
        end else begin
          expect_t entry;
          entry = expected[{rsp_port, rsp_id}];
          if (entry.write != rsp_write)
            fail($sformatf("port %0d id %0d: response kind %0d, expected %0d", rsp_port, rsp_id, rsp_write, entry.write));
          else if (!rsp_write && rsp_data != entry.data)
            fail($sformatf("port %0d id %0d: read of %h returned %h, expected %h", rsp_port, rsp_id, entry.address, rsp_data, entry.data));
          last_latency = cycle - entry.accepted;
          expected.delete({rsp_port, rsp_id});
          outstanding--;
          responses++;
        end
      end
      rsp_ready <= ($urandom_range(99) < rsp_ready_percent);
    end
  end

  // Home agent model
  typedef struct {
    bit           probe;
    logic [4:0]   txn;
    logic [2:0]   opcode;
    logic [40:0]  line;
    logic [1:0]   sector;
    logic [2:0]   merge;
    longint       due;
    bit           inval;
    logic [3:0]   sectors;
    logic [7:0]   id;
  } home_message_t;

  typedef struct {
    longint     due;
    logic [4:0] slot;
  } slot_release_t;

  logic [255:0]  memory [logic [42:0]];
  logic [255:0]  merge_data [logic [4:0]];
  logic [31:0]   merge_mask [logic [4:0]];
  bit            merge_valid [logic [4:0]];
  logic [255:0]  slot_data [logic [4:0]];
  bit            slot_full [logic [4:0]];
  bit            slice_holds [logic [42:0]];
  home_message_t pending_fills [$];
  home_message_t home_queue [$];
  slot_release_t slot_releases [$];
  int            probes_open = 0;
  home_message_t open_probes [$];
  logic [40:0]   probe_line_open;
  logic [3:0]    probe_sectors_open;
  logic [3:0]    probe_beats_seen = '0;
  logic [3:0]    probe_beats_named;
  bit            probe_answered = 1'b0;
  bit            probe_slot_busy [4];
  int            probe_answers = 0;
  logic [11:0]   last_probe_state;
  logic [11:0]   probe_after;
  logic [3:0]    last_probe_data;
  int            memory_requests [8];
  logic [7:0]    probe_counter = 8'd0;

  function automatic logic [255:0] memory_value(logic [42:0] address);
    if (memory.exists(address))
      return memory[address];
    return initial_data(address);
  endfunction

  // Close a probe once its answer and all its beats are in
  function automatic void close_probe();
    if (probe_answered && probe_beats_seen == probe_beats_named) begin
      probes_open--;
      probe_answered   = 1'b0;
      probe_beats_seen = '0;
      void'(open_probes.pop_front());
      if (open_probes.size() > 0) begin
        probe_line_open    = open_probes[0].line;
        probe_sectors_open = open_probes[0].sectors;
      end
    end
  endfunction

  task automatic probe(logic [40:0] line, logic [3:0] sectors, bit inval);
    home_message_t message;
    message.probe   = 1'b1;
    message.line    = line;
    message.sectors = sectors;
    message.inval   = inval;
    message.id      = probe_counter;
    message.due     = 0;
    probe_counter   = probe_counter + 8'd1;
    home_queue.push_back(message);
  endtask

  // Take memory requests
  always @(posedge clk) begin
    if (!rst_n) begin
      mreq_ready <= 1'b0;
    end else begin
      if (mreq_valid && mreq_ready) begin
        logic [42:0] address;
        address = {mreq_addr, mreq_sector};
        memory_requests[mreq_opcode]++;
        case (mreq_opcode)
          OP_READ_SHARED, OP_READ_UNIQUE, OP_UPGRADE: begin
            home_message_t message;
            message.probe  = 1'b0;
            message.txn    = mreq_txn;
            message.opcode = mreq_opcode;
            message.line   = mreq_addr;
            message.sector = mreq_sector;
            message.merge  = mreq_buf[2:0];
            message.due    = cycle + longint'($urandom_range(fill_delay_max, fill_delay_min));
            if (mreq_opcode != OP_READ_SHARED && !merge_valid.exists({mreq_buf[2:0], mreq_sector}))
              fail($sformatf("request %0d for %h sent before its write data", mreq_opcode, address));
            if (mreq_opcode != OP_UPGRADE && slice_holds.exists(address))
              fail($sformatf("request %0d for %h, which the bank holds without a WriteBack or CleanEvict", mreq_opcode, address));
            pending_fills.push_back(message);
          end
          OP_WRITE_BACK: begin
            if (!slot_full.exists(mreq_buf)) begin
              fail($sformatf("WriteBack of %h names slot %0d without data", address, mreq_buf));
            end else begin
              memory[address] = slot_data[mreq_buf];
              slot_full.delete(mreq_buf);
            end
            slice_holds.delete(address);
          end
          OP_CLEAN_EVICT: begin
            slice_holds.delete(address);
          end
          default: fail($sformatf("illegal memory opcode %0d", mreq_opcode));
        endcase
        if (mreq_addr[1:0] != BANK)
          fail("memory request for another bank");
      end
      mreq_ready <= !mreq_stop && ($urandom_range(99) < mreq_ready_percent);
    end
  end

  // Take buffer beats
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_buf_ready  <= 1'b0;
      home_slot_free <= 1'b0;
    end else begin
      if (rsp_buf_valid && rsp_buf_ready) begin
        if (!rsp_buf_wb) begin
          merge_data[rsp_buf_index]  = rsp_buf_data;
          merge_mask[rsp_buf_index]  = rsp_buf_mask;
          merge_valid[rsp_buf_index] = 1'b1;
        end else if (rsp_buf_index >= 5'd28) begin
          logic [1:0] sector;
          sector = rsp_buf_index[1:0];
          if (probes_open == 0 || !probe_sectors_open[sector])
            fail($sformatf("probe beat for slot %0d without a probe", rsp_buf_index));
          memory[{probe_line_open, sector}] = rsp_buf_data;
          if (probe_slot_busy[sector])
            fail($sformatf("probe slot %0d written before it drained", rsp_buf_index));
          probe_slot_busy[sector]  = 1'b1;
          probe_beats_seen[sector] = 1'b1;
          close_probe();
          slot_releases.push_back('{cycle + drain_delay, rsp_buf_index});
        end else begin
          if (slot_full.exists(rsp_buf_index))
            fail($sformatf("slot %0d written twice", rsp_buf_index));
          slot_data[rsp_buf_index] = rsp_buf_data;
          slot_full[rsp_buf_index] = 1'b1;
          slot_releases.push_back('{cycle + drain_delay, rsp_buf_index});
        end
      end
      rsp_buf_ready <= ($urandom_range(99) < buf_ready_percent);

      // Drain slots
      home_slot_free <= 1'b0;
      if (slot_releases.size() > 0 && slot_releases[0].due <= cycle) begin
        home_slot_free  <= 1'b1;
        home_slot_index <= slot_releases[0].slot;
        if (slot_releases[0].slot >= 5'd28)
          probe_slot_busy[slot_releases[0].slot[1:0]] = 1'b0;
        void'(slot_releases.pop_front());
      end
    end
  end

  // Take probe answers
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_prb_ready <= 1'b0;
    end else begin
      if (rsp_prb_valid && rsp_prb_ready) begin
        if (probes_open == 0)
          fail("probe answer without a probe");
        // Derive each sector's state after the probe from the state it found
        for (int s = 0; s < 4; s++) begin
          logic [2:0] found;
          found = rsp_prb_state[3*s +: 3];
          probe_after[3*s +: 3] = STATE_I;
          if (!open_probes[0].inval && (found == STATE_M || found == STATE_O))
            probe_after[3*s +: 3] = STATE_O;
          if (!open_probes[0].inval && (found == STATE_E || found == STATE_S))
            probe_after[3*s +: 3] = STATE_S;
          if (probe_sectors_open[s] && probe_after[3*s +: 3] == STATE_I)
            slice_holds.delete({probe_line_open, 2'(s)});
          if (!probe_sectors_open[s] && (found != STATE_I || rsp_prb_data[s]))
            fail("probe answer names a sector that was not probed");
          if (rsp_prb_data[s] != (found == STATE_M || found == STATE_O))
            fail("probe data does not follow the state found");
        end
        last_probe_state  = probe_after;
        last_probe_data   = rsp_prb_data;
        probe_beats_named = rsp_prb_data;
        probe_answered    = 1'b1;
        probe_answers++;
        close_probe();
      end
      rsp_prb_ready <= ($urandom_range(99) < prb_ready_percent);
    end
  end

  // Move due fills into the home queue in order
  always @(posedge clk) begin
    if (rst_n && !fill_hold) begin
      for (int i = 0; i < pending_fills.size(); i++) begin
        if (pending_fills[i].due <= cycle) begin
          home_queue.push_back(pending_fills[i]);
          pending_fills.delete(i);
          break;
        end
      end
    end
  end

  // Send fills and probes on home_
  always @(posedge clk) begin
    if (!rst_n) begin
      home_valid <= 1'b0;
    end else begin
      if (home_valid && home_ready) begin
        home_message_t sent;
        sent = home_queue.pop_front();
        if (sent.probe) begin
          probes_open++;
          open_probes.push_back(sent);
          probe_line_open    = open_probes[0].line;
          probe_sectors_open = open_probes[0].sectors;
        end else begin
          slice_holds[{sent.line, sent.sector}] = 1'b1;
          merge_valid.delete({sent.merge, sent.sector});
        end
      end
      home_valid <= 1'b0;
      if (home_queue.size() > 0) begin
        home_message_t head;
        head = home_queue[0];
        // Hold fills behind a probe whose data has not arrived
        if (head.probe || probes_open == 0) begin
          home_valid       <= 1'b1;
          home_probe       <= head.probe;
          home_txn         <= head.txn;
          home_sector      <= head.sector;
          home_prb_inval   <= head.inval;
          home_prb_addr    <= head.line;
          home_prb_sectors <= head.sectors;
          home_prb_id      <= head.id;
          if (!head.probe) begin
            logic [42:0]  address;
            logic [255:0] stored;
            logic [255:0] stored_bits;
            address     = {head.line, head.sector};
            stored      = merge_data.exists({head.merge, head.sector}) ? merge_data[{head.merge, head.sector}] : '0;
            stored_bits = (head.opcode != OP_READ_SHARED) ? expand_mask(merge_mask[{head.merge, head.sector}]) : '0;
            home_mask   <= '1;
            home_data   <= (memory_value(address) & ~stored_bits) | (stored & stored_bits);
            case (head.opcode)
              OP_READ_SHARED: home_state <= ($urandom_range(99) < grant_exclusive_percent) ? STATE_E : STATE_S;
              OP_READ_UNIQUE: home_state <= STATE_M;
              default: begin
                home_state <= STATE_M;
                // Send the grant without data while the bank still holds the sector
                if (slice_holds.exists(address)) begin
                  home_mask <= merge_mask[{head.merge, head.sector}];
                  home_data <= stored;
                end
              end
            endcase
          end
        end
      end
    end
  end

  // Count parks, and parks that meet a release in the same cycle
  int parks = 0;
  int parks_at_release = 0;

  always @(posedge clk) begin
    if (rst_n && dut.b1_valid && dut.b2_park) begin
      parks++;
      if (dut.release_entry || dut.release_resource)
        parks_at_release++;
    end
  end

  // Wait helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = TIMEOUT);
    longint start;
    start = cycle;
    while ((request_queue.size() > 0 || outstanding > 0 || probes_open > 0 || home_queue.size() > 0 ||
            pending_fills.size() > 0) && cycle - start < limit)
      @(posedge clk);
    if (cycle - start >= limit)
      fail($sformatf("no progress: %0d requests queued, %0d outstanding, %0d fills, %0d probes open",
                     request_queue.size(), outstanding, pending_fills.size(), probes_open));
    wait_cycles(20);
  endtask

  task automatic reset_bank();
    rst_n = 1'b0;
    wait_cycles(16);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!req_ready && cycle - start < 200)
      @(posedge clk);
    if (!req_ready)
      fail("req_ready did not rise after reset");
    $display("[%0d] ready %0d cycles after reset", cycle, cycle - start);
  endtask

  // Read back every sector the test touched
  task automatic read_back();
    logic [42:0] address;
    int count;
    count = 0;
    if (shadow.first(address)) begin
      do begin
        read(2'(count % 4), address);
        count++;
      end while (shadow.next(address));
    end
    wait_idle();
    $display("[%0d] read back %0d sectors", cycle, count);
  endtask

  // Directed tests
  task automatic test_hit_latency();
    logic [42:0] address;
    address = sector_address(33'h1234, 6'd5, 2'd2);
    read(0, address);
    wait_idle();
    read(1, address);
    wait_idle();
    if (last_latency != 5)
      fail($sformatf("read hit took %0d cycles from acceptance to rsp_valid, expected 5", last_latency));
    $display("[%0d] read hit latency %0d cycles", cycle, last_latency);
    for (int i = 0; i < 64; i++)
      read(2'(i % 4), address);
    wait_idle();
  endtask

  task automatic test_same_set_misses();
    for (int t = 0; t < 8; t++)
      read(2'(t % 4), sector_address(33'(t + 100), 6'd9, 2'(t % 4)));
    for (int t = 0; t < 8; t++)
      write(2'(t % 4), sector_address(33'(t + 200), 6'd9, 2'd1), random_data(), 32'hffffffff);
    wait_idle();
    read_back();
  endtask

  task automatic test_four_sectors();
    for (int s = 0; s < 4; s++)
      read(2'(s), sector_address(33'h77, 6'd3, 2'(s)));
    for (int s = 0; s < 4; s++)
      write(0, sector_address(33'h78, 6'd4, 2'(s)), random_data(), 32'h0000ffff);
    wait_idle();
    read_back();
  endtask

  task automatic test_write_then_read();
    for (int i = 0; i < 6; i++) begin
      write(2'(i % 4), sector_address(33'(300 + i), 6'd12, 2'(i % 4)), random_data(), $urandom);
      read(2'(i % 4), sector_address(33'(300 + i), 6'd12, 2'(i % 4)));
    end
    wait_idle();
    read_back();
  endtask

  task automatic test_five_misses_slow();
    fill_delay_min = 150;
    fill_delay_max = 250;
    for (int t = 0; t < 5; t++)
      read(2'(t % 4), sector_address(33'(400 + t), 6'd20, 2'd0));
    wait_idle();
    fill_delay_min = 4;
    fill_delay_max = 12;
    for (int t = 0; t < 5; t++)
      write(2'(t % 4), sector_address(33'(400 + t), 6'd20, 2'd0), random_data(), 32'hf0f0f0f0);
    wait_idle();
    read_back();
  endtask

  task automatic test_partial_writes();
    logic [42:0] address;
    address = sector_address(33'h500, 6'd30, 2'd1);
    read(0, address);
    read(0, sector_address(33'h501, 6'd30, 2'd1));
    wait_idle();
    write(0, address, random_data(), 32'h000000ff);
    write(1, address, random_data(), 32'h0000ff00);
    write(2, sector_address(33'h501, 6'd30, 2'd1), random_data(), 32'h00ff0000);
    write(3, address, random_data(), 32'hff000000);
    read(0, address);
    write(1, address, random_data(), 32'h0f0f0f0f);
    read(2, address);
    wait_idle();
    read_back();
  endtask

  task automatic test_full_table();
    fill_delay_min = 300;
    fill_delay_max = 400;
    for (int i = 0; i < 3 * TXN_DEPTH; i++)
      send(2'(i % 4), 1'(i % 3 == 0), sector_address(33'(600 + i), 6'(i % 64), 2'(i % 4)), random_data(), $urandom);
    wait_idle();
    fill_delay_min = 4;
    fill_delay_max = 12;
    read_back();
  endtask

  task automatic test_mreq_stall();
    mreq_stop = 1'b1;
    for (int i = 0; i < 24; i++)
      send(2'(i % 4), 1'(i % 2), sector_address(33'(700 + i % 6), 6'(i % 3), 2'(i % 4)), random_data(), $urandom);
    wait_cycles(400);
    mreq_stop = 1'b0;
    wait_idle();
    read_back();
  endtask

  // Hold client responses while misses wait, then offer their fills: every
  // fill and a later probe must be taken although no response can leave
  task automatic test_fills_while_held();
    logic [42:0] hit_address;
    longint      start;
    hit_address = sector_address(33'h900, 6'd50, 2'd0);
    read(0, hit_address);
    wait_idle();
    rsp_ready_percent = 0;
    fill_hold = 1'b1;
    for (int t = 0; t < 8; t++)
      read(1, sector_address(33'(910 + t), 6'(51 + t % 4), 2'(t % 4)));
    wait_cycles(60);
    for (int t = 0; t < 12; t++)
      read(0, hit_address);
    wait_cycles(100);
    fill_hold = 1'b0;
    start = cycle;
    while ((pending_fills.size() > 0 || home_queue.size() > 0) && cycle - start < 300)
      @(posedge clk);
    if (pending_fills.size() > 0 || home_queue.size() > 0)
      fail($sformatf("%0d fills not taken %0d cycles after they were offered while responses are held",
                     pending_fills.size() + home_queue.size(), cycle - start));
    else
      $display("[%0d] eight fills taken in %0d cycles with responses held", cycle, cycle - start);
    probe(hit_address[42:2], 4'b0001, 1'b0);
    start = cycle;
    while ((home_queue.size() > 0 || probes_open > 0) && cycle - start < 300)
      @(posedge clk);
    if (home_queue.size() > 0 || probes_open > 0)
      fail("a probe was not answered while responses are held");
    else
      $display("[%0d] probe answered in %0d cycles with responses held", cycle, cycle - start);
    rsp_ready_percent = 100;
    wait_idle();
    read_back();
  endtask

  task automatic test_dirty_eviction();
    for (int t = 0; t < 6; t++)
      for (int s = 0; s < 4; s++)
        write(2'(s), sector_address(33'(800 + t), 6'd40, 2'(s)), random_data(), (t % 2 == 0) ? 32'hffffffff : 32'h00ff00ff);
    wait_idle();
    read_back();
    if (memory_requests[OP_WRITE_BACK] < 4)
      fail($sformatf("expected WriteBacks of four dirty sectors, saw %0d", memory_requests[OP_WRITE_BACK]));
  endtask

  task automatic test_wakeup();
    // Sweep the read of a line across the cycles around its fill
    for (int offset = 0; offset < 12; offset++) begin
      logic [42:0] address;
      address = sector_address(33'(900 + offset), 6'(offset), 2'd0);
      fill_hold = 1'b1;
      read(0, address);
      wait_cycles(30);
      fill_hold = 1'b0;
      wait_cycles(offset);
      read(1, address);
      read(2, sector_address(33'(900 + offset), 6'(offset), 2'd3));
      wait_idle(2000);
    end
  endtask

  task automatic test_wakeup_eviction();
    // Sweep a read of a line being evicted across the cycle in which its
    // CleanEvict ends the eviction entry. A ReadShared of another set sits
    // in the mreq_ register first, and every fill is held, so that no
    // later release can cover a lost wake-up.
    for (int offset = 0; offset < 16; offset++) begin
      logic [5:0] set;
      set = 6'(offset + 20);
      for (int t = 0; t < 4; t++)
        read(0, sector_address(33'(1200 + t), set, 2'd0));
      wait_idle();
      fill_hold = 1'b1;
      mreq_stop = 1'b1;
      read(3, sector_address(33'h1280, 6'(offset + 40), 2'd0));
      wait_cycles(10);
      read(1, sector_address(33'h1300, set, 2'd0));
      wait_cycles(40);
      for (int t = 0; t < 4; t++)
        read(2, sector_address(33'(1200 + t), set, 2'd0));
      wait_cycles(offset);
      mreq_stop = 1'b0;
      wait_cycles(150);
      if (dut.u_replay.entry_valid != 4'd0)
        fail($sformatf("offset %0d: parked request missed the end of its eviction", offset));
      fill_hold = 1'b0;
      wait_idle(3000);
    end
  endtask

  task automatic test_evict_then_read();
    // Fill a set with one dirty line, used first, and three clean ones, then
    // read a new line and the dirty line back to back. The dirty line is the
    // victim and its read meets the eviction in B3; the way it would take
    // next holds a clean line, whose CleanEvict is ready at once, so only
    // the B3 match keeps its ReadShared behind its own WriteBack.
    for (int round = 0; round < 8; round++) begin
      logic [5:0] set;
      set = 6'(round + 30);
      write(0, sector_address(33'h1700, set, 2'd0), random_data(), 32'hffffffff);
      wait_idle();
      for (int t = 1; t < 4; t++)
        read(1, sector_address(33'(32'h1700 + t), set, 2'd0));
      wait_idle();
      read(1, sector_address(33'h1780, set, 2'd0));
      read(2, sector_address(33'h1700, set, 2'd0));
      wait_idle();
    end
    read_back();
  endtask

  task automatic test_slot_reuse();
    // Evict four dirty lines of one set while mreq_ is stopped and the
    // slots drain quickly: no slot may carry a second beat before the
    // WriteBack that names it has been taken
    for (int t = 0; t < 4; t++)
      write(0, sector_address(33'(1800 + t), 6'd44, 2'd0), random_data(), 32'hffffffff);
    wait_idle();
    drain_delay = 2;
    mreq_stop   = 1'b1;
    for (int t = 0; t < 4; t++) begin
      read(1, sector_address(33'(1810 + t), 6'd44, 2'd0));
      wait_cycles(20);
    end
    wait_cycles(100);
    mreq_stop   = 1'b0;
    wait_idle();
    drain_delay = 6;
    read_back();
  endtask

  task automatic test_invalid_victim();
    // Invalidate the least recently used line of a full set by a probe, so
    // that its way stays valid with every sector I, then read a new line
    // and the invalidated one back to back: the second must see the new tag
    for (int round = 0; round < 4; round++) begin
      logic [5:0] set;
      set = 6'(round + 56);
      for (int t = 0; t < 4; t++)
        write(0, sector_address(33'(1900 + t), set, 2'd0), random_data(), 32'hffffffff);
      wait_idle();
      probe({33'd1900, set, BANK}, 4'b1111, 1'b1);
      wait_idle();
      write(1, sector_address(33'h1980, set, 2'd0), random_data(), 32'hffffffff);
      read(2, sector_address(33'd1900, set, 2'd0));
      wait_idle();
    end
    read_back();
  endtask

  task automatic test_replay_order();
    logic [42:0] address;
    // Park a write for lack of a merge entry, park a read of the same line
    // behind it, and wake both with a slot release that frees no merge
    // entry: the read must not be served before the write
    grant_exclusive_percent = 0;
    address = sector_address(33'h1400, 6'd1, 2'd0);
    read(0, address);
    for (int t = 0; t < 4; t++)
      write(1, sector_address(33'(1500 + t), 6'd2, 2'd0), random_data(), 32'hffffffff);
    wait_idle();
    drain_delay = 200;
    fill_hold   = 1'b1;
    read(1, sector_address(33'h1504, 6'd2, 2'd0));
    for (int i = 0; i < 7; i++)
      read(2, sector_address(33'(1600 + i), 6'(10 + i), 2'd0));
    wait_cycles(40);
    write(0, address, random_data(), 32'hffffffff);
    read(0, address);
    wait_cycles(300);
    if (memory_requests[OP_UPGRADE] != 0)
      fail("the write found a merge entry, so the test missed its case");
    fill_hold   = 1'b0;
    drain_delay = 6;
    wait_idle();
    grant_exclusive_percent = 50;
    read_back();
  endtask

  task automatic test_probe_races();
    logic [42:0] address;
    // Probe a sector whose ReadShared has no fill yet
    address = sector_address(33'hA00, 6'd50, 2'd1);
    fill_hold = 1'b1;
    read(0, address);
    wait_cycles(40);
    probe(address[42:2], 4'b0010, 1'b1);
    wait_cycles(40);
    if (last_probe_state[5:3] != STATE_I || last_probe_data != 4'b0000)
      fail($sformatf("probe of a pending ReadShared answered %h data %b", last_probe_state, last_probe_data));
    fill_hold = 1'b0;
    wait_idle();

    // Probe a sector with an Upgrade pending
    grant_exclusive_percent = 0;
    address = sector_address(33'hA01, 6'd51, 2'd2);
    read(0, address);
    wait_idle();
    fill_hold = 1'b1;
    write(1, address, random_data(), 32'h00000f0f);
    wait_cycles(40);
    probe(address[42:2], 4'b0100, 1'b1);
    wait_cycles(40);
    if (last_probe_state[8:6] != STATE_I)
      fail($sformatf("probe of a pending Upgrade answered %h", last_probe_state));
    fill_hold = 1'b0;
    wait_idle();
    read(2, address);
    wait_idle();

    // Probe a dirty line whose WriteBack waits for mreq_ready
    for (int s = 0; s < 4; s++)
      write(0, sector_address(33'hB00, 6'd52, 2'(s)), random_data(), 32'hffffffff);
    wait_idle();
    mreq_stop = 1'b1;
    for (int t = 1; t < 5; t++)
      read(1, sector_address(33'(32'hB00 + t), 6'd52, 2'd0));
    wait_cycles(60);
    probe({33'hB00, 6'd52, BANK}, 4'b1111, 1'b1);
    wait_cycles(60);
    if (last_probe_state != 12'd0 || last_probe_data != 4'b0000)
      fail($sformatf("probe of a line being evicted answered %h data %b", last_probe_state, last_probe_data));
    mreq_stop = 1'b0;
    wait_idle();

    // Probe dirty and clean sectors, shared then invalidate
    write(0, sector_address(33'hC00, 6'd53, 2'd0), random_data(), 32'hffffffff);
    read(1, sector_address(33'hC00, 6'd53, 2'd1));
    wait_idle();
    probe({33'hC00, 6'd53, BANK}, 4'b0011, 1'b0);
    wait_idle();
    if (last_probe_state[2:0] != STATE_O || last_probe_data != 4'b0001)
      fail($sformatf("probe shared of M answered %h data %b", last_probe_state, last_probe_data));
    probe({33'hC00, 6'd53, BANK}, 4'b1111, 1'b1);
    wait_idle();
    if (last_probe_state != 12'd0 || last_probe_data != 4'b0001)
      fail($sformatf("probe invalidate of O answered %h data %b", last_probe_state, last_probe_data));

    // Probe a dirty sector twice back to back while its probe slot drains
    // slowly: the second beat must wait for the first to drain
    write(0, sector_address(33'hC80, 6'd53, 2'd2), random_data(), 32'hffffffff);
    wait_idle();
    drain_delay = 60;
    probe({33'hC80, 6'd53, BANK}, 4'b0100, 1'b0);
    probe({33'hC80, 6'd53, BANK}, 4'b0100, 1'b1);
    wait_idle();
    drain_delay = 6;
    if (last_probe_state != 12'd0 || last_probe_data != 4'b0100)
      fail($sformatf("second probe of an O sector answered %h data %b", last_probe_state, last_probe_data));

    // Send a fill and then a probe of the same sector one cycle apart
    grant_exclusive_percent = 100;
    address = sector_address(33'hD00, 6'd54, 2'd0);
    fill_hold = 1'b1;
    write(0, address, random_data(), 32'h0000ffff);
    wait_cycles(40);
    fill_hold = 1'b0;
    wait_cycles(1);
    probe(address[42:2], 4'b0001, 1'b1);
    wait_idle();
    if (last_probe_state[2:0] != STATE_I || last_probe_data != 4'b0001)
      fail($sformatf("probe behind a fill answered %h data %b", last_probe_state, last_probe_data));
    grant_exclusive_percent = 50;
    read_back();
  endtask

  task automatic test_random(int count);
    rsp_ready_percent  = 70;
    buf_ready_percent  = 60;
    prb_ready_percent  = 70;
    mreq_ready_percent = 60;
    fill_delay_min     = 2;
    fill_delay_max     = 60;
    for (int i = 0; i < count; i++) begin
      logic [42:0] address;
      int choice;
      address = sector_address(33'($urandom_range(7) + 1000), 6'($urandom_range(3)), 2'($urandom_range(3)));
      choice  = $urandom_range(99);
      if (choice < 45)
        read(2'($urandom_range(3)), address);
      else if (choice < 90)
        write(2'($urandom_range(3)), address, random_data(), ($urandom_range(1) == 1) ? 32'hffffffff : $urandom);
      else
        probe(address[42:2], 4'($urandom_range(15, 1)), 1'($urandom_range(1)));
      if ($urandom_range(9) == 0)
        wait_cycles($urandom_range(20));
      while (request_queue.size() > 8)
        @(posedge clk);
    end
    wait_idle();
    rsp_ready_percent  = 100;
    buf_ready_percent  = 100;
    prb_ready_percent  = 100;
    mreq_ready_percent = 100;
    read_back();
  endtask

  task automatic test_throughput();
    longint start;
    int count;
    count = 256;
    for (int i = 0; i < 16; i++)
      read(0, sector_address(33'(1100 + i / 4), 6'(i), 2'(i % 4)));
    wait_idle();
    start = cycle;
    for (int i = 0; i < count; i++)
      read(2'(i % 4), sector_address(33'(1100 + (i % 16) / 4), 6'(i % 16), 2'((i % 16) % 4)));
    wait_idle();
    $display("[%0d] %0d read hits in %0d cycles", cycle, count, cycle - start - 20);
    if (cycle - start - 20 > count + 12)
      fail("read hits did not run at one a cycle");
  endtask

  // Run the chosen test
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int i = 0; i < 8; i++)
      memory_requests[i] = 0;
    for (int i = 0; i < 4; i++)
      probe_slot_busy[i] = 1'b0;
    home_slot_index = '0;
    req_id = '0;
    $display("[%0d] test %s", cycle, test_name);
    reset_bank();
    wait_ready();
    case (test_name)
      "hit_latency":      test_hit_latency();
      "same_set_misses":  test_same_set_misses();
      "four_sectors":     test_four_sectors();
      "write_then_read":  test_write_then_read();
      "five_misses_slow": test_five_misses_slow();
      "partial_writes":   test_partial_writes();
      "full_table":       test_full_table();
      "mreq_stall":       test_mreq_stall();
      "fills_while_held": test_fills_while_held();
      "dirty_eviction":   test_dirty_eviction();
      "wakeup":           test_wakeup();
      "wakeup_eviction":  test_wakeup_eviction();
      "replay_order":     test_replay_order();
      "evict_then_read":  test_evict_then_read();
      "slot_reuse":       test_slot_reuse();
      "invalid_victim":   test_invalid_victim();
      "probe_races":      test_probe_races();
      "throughput":       test_throughput();
      "random":           test_random(3000);
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    $display("[%0d] %0d parks, %0d of them in a release cycle", cycle, parks, parks_at_release);
    $display("[%0d] %0d responses, memory requests RS %0d RU %0d UP %0d WB %0d CE %0d, %0d probes",
             cycle, responses, memory_requests[0], memory_requests[1], memory_requests[2],
             memory_requests[3], memory_requests[4], probe_answers);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(10 * 4 * TIMEOUT);
    $display("FAIL %s: simulation time limit", test_name);
    $finish;
  end

endmodule
