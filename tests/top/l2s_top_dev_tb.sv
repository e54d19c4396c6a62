// Slice top development bench

module l2s_top_dev_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #0.588 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  bit started = 1'b0;

  // Pins
  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [47:0]  req_addr   [4];
  logic [1:0]   req_opcode [4];
  logic [7:0]   req_id     [4];
  logic [255:0] req_data   [4];
  logic [31:0]  req_mask   [4];
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [1:0]   rsp_opcode [4];
  logic [7:0]   rsp_id     [4];
  logic [255:0] rsp_data   [4];

  logic         mem_active;
  logic         mem_req_valid;
  logic         mem_req_credit;
  logic [2:0]   mem_req_opcode;
  logic [40:0]  mem_req_addr;
  logic [1:0]   mem_req_sector;
  logic [6:0]   mem_req_buf;
  logic         mem_wb_valid;
  logic         mem_wb_credit;
  logic [6:0]   mem_wb_slot;
  logic [255:0] mem_wb_data;
  logic         mem_fill_valid;
  logic         mem_fill_credit;
  logic [4:0]   mem_fill_entry;
  logic [1:0]   mem_fill_sector;
  logic [2:0]   mem_fill_state;
  logic         mem_fill_has_data;
  logic [255:0] mem_fill_data;
  logic         mem_prb_valid;
  logic         mem_prb_credit;
  logic         mem_prb_inval;
  logic [40:0]  mem_prb_addr;
  logic [3:0]   mem_prb_sectors;
  logic [7:0]   mem_prb_id;
  logic         mem_prs_valid;
  logic         mem_prs_credit;
  logic [7:0]   mem_prs_id;
  logic [11:0]  mem_prs_state;
  logic [3:0]   mem_prs_data;
  logic [6:0]   mem_prs_slot;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [95:0]  scan_out;

  l2s_slice dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .up0_req_valid     (req_valid[0]),
    .up0_req_ready     (req_ready[0]),
    .up0_req_addr      (req_addr[0]),
    .up0_req_opcode    (req_opcode[0]),
    .up0_req_id        (req_id[0]),
    .up0_req_data      (req_data[0]),
    .up0_req_mask      (req_mask[0]),
    .up0_rsp_valid     (rsp_valid[0]),
    .up0_rsp_ready     (rsp_ready[0]),
    .up0_rsp_opcode    (rsp_opcode[0]),
    .up0_rsp_id        (rsp_id[0]),
    .up0_rsp_data      (rsp_data[0]),
    .up1_req_valid     (req_valid[1]),
    .up1_req_ready     (req_ready[1]),
    .up1_req_addr      (req_addr[1]),
    .up1_req_opcode    (req_opcode[1]),
    .up1_req_id        (req_id[1]),
    .up1_req_data      (req_data[1]),
    .up1_req_mask      (req_mask[1]),
    .up1_rsp_valid     (rsp_valid[1]),
    .up1_rsp_ready     (rsp_ready[1]),
    .up1_rsp_opcode    (rsp_opcode[1]),
    .up1_rsp_id        (rsp_id[1]),
    .up1_rsp_data      (rsp_data[1]),
    .up2_req_valid     (req_valid[2]),
    .up2_req_ready     (req_ready[2]),
    .up2_req_addr      (req_addr[2]),
    .up2_req_opcode    (req_opcode[2]),
    .up2_req_id        (req_id[2]),
    .up2_req_data      (req_data[2]),
    .up2_req_mask      (req_mask[2]),
    .up2_rsp_valid     (rsp_valid[2]),
    .up2_rsp_ready     (rsp_ready[2]),
    .up2_rsp_opcode    (rsp_opcode[2]),
    .up2_rsp_id        (rsp_id[2]),
    .up2_rsp_data      (rsp_data[2]),
    .up3_req_valid     (req_valid[3]),
    .up3_req_ready     (req_ready[3]),
    .up3_req_addr      (req_addr[3]),
    .up3_req_opcode    (req_opcode[3]),
    .up3_req_id        (req_id[3]),
    .up3_req_data      (req_data[3]),
    .up3_req_mask      (req_mask[3]),
    .up3_rsp_valid     (rsp_valid[3]),
    .up3_rsp_ready     (rsp_ready[3]),
    .up3_rsp_opcode    (rsp_opcode[3]),
    .up3_rsp_id        (rsp_id[3]),
    .up3_rsp_data      (rsp_data[3]),
    .mem_active        (mem_active),
    .mem_req_valid     (mem_req_valid),
    .mem_req_credit    (mem_req_credit),
    .mem_req_opcode    (mem_req_opcode),
    .mem_req_addr      (mem_req_addr),
    .mem_req_sector    (mem_req_sector),
    .mem_req_buf       (mem_req_buf),
    .mem_wb_valid      (mem_wb_valid),
    .mem_wb_credit     (mem_wb_credit),
    .mem_wb_slot       (mem_wb_slot),
    .mem_wb_data       (mem_wb_data),
    .mem_fill_valid    (mem_fill_valid),
    .mem_fill_credit   (mem_fill_credit),
    .mem_fill_entry    (mem_fill_entry),
    .mem_fill_sector   (mem_fill_sector),
    .mem_fill_state    (mem_fill_state),
    .mem_fill_has_data (mem_fill_has_data),
    .mem_fill_data     (mem_fill_data),
    .mem_prb_valid     (mem_prb_valid),
    .mem_prb_credit    (mem_prb_credit),
    .mem_prb_inval     (mem_prb_inval),
    .mem_prb_addr      (mem_prb_addr),
    .mem_prb_sectors   (mem_prb_sectors),
    .mem_prb_id        (mem_prb_id),
    .mem_prs_valid     (mem_prs_valid),
    .mem_prs_credit    (mem_prs_credit),
    .mem_prs_id        (mem_prs_id),
    .mem_prs_state     (mem_prs_state),
    .mem_prs_data      (mem_prs_data),
    .mem_prs_slot      (mem_prs_slot),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // Bookkeeping
  int unsigned cycle = 0;
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(posedge fabric_clk) begin
    if (trace && (ahb_hsel || dut.u_regs.selected))
      $display("trace %t: ahb sel %0d addr %x ready %0d selected %0d word %0d rdata %x", $time, ahb_hsel, ahb_haddr,
               ahb_hreadyout, dut.u_regs.selected, dut.u_regs.word, ahb_hrdata);
  end

  always @(posedge core_clk) begin
    if (trace && req_valid[0])
      $display("trace %t: port 0 valid ready %0d", $time, req_ready[0]);
    if (trace) begin
      for (int b = 0; b < 4; b++) begin
        if (dut.bank_mreq_valid[b] && dut.bank_mreq_ready[b])
          $display("trace %0d: bank %0d mreq op %0d addr %x sector %0d buf %0d txn %0d", cycle, b,
                   dut.bank_mreq_opcode[b], dut.bank_mreq_addr[b], dut.bank_mreq_sector[b],
                   dut.bank_mreq_buf[b], dut.bank_mreq_txn[b]);
        if (dut.home_valid[b] && dut.home_ready[b])
          $display("trace %0d: bank %0d home probe %0d txn %0d sector %0d state %0d mask %x", cycle, b,
                   dut.home_probe[b], dut.home_txn[b], dut.home_sector[b], dut.home_state[b], dut.home_mask[b]);
        if (dut.bank_buf_valid[b] && dut.bank_buf_ready[b])
          $display("trace %0d: bank %0d buf wb %0d index %0d mask %x", cycle, b, dut.bank_buf_wb[b],
                   dut.bank_buf_index[b], dut.bank_buf_mask[b]);
        if (dut.bank_req_valid[b] && dut.bank_req_ready[b])
          $display("trace %0d: bank %0d req port %0d id %0d write %0d addr %x", cycle, b, dut.bank_req_port[b],
                   dut.bank_req_id[b], dut.bank_req_write[b], dut.bank_req_addr[b]);
        if (dut.bank_rsp_valid[b] && dut.bank_rsp_ready[b])
          $display("trace %0d: bank %0d rsp port %0d id %0d", cycle, b, dut.bank_rsp_port[b], dut.bank_rsp_id[b]);
      end
      for (int b = 0; b < 4; b++)
        if (dut.u_merge_buf.head_valid[b])
          $display("trace %0d: queue %0d head %x pipe %0d", cycle, b, dut.u_merge_buf.head_data[b], dut.u_merge_buf.pipe_valid);
      if (dut.u_merge_buf.fill_valid || dut.u_merge_buf.probe_valid)
        $display("trace %0d: intake fill %0d keep %0d probe %0d", cycle, dut.u_merge_buf.fill_valid, dut.u_merge_buf.fill_keep, dut.u_merge_buf.probe_valid);
      if (mem_fill_valid)
        $display("trace %0d: fill entry %0d sector %0d state %0d data %0d", cycle, mem_fill_entry, mem_fill_sector,
                 mem_fill_state, mem_fill_has_data);
    end
  end
  int          failures = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Memory image: one 256-bit word per sector
  logic [255:0] memory [logic [42:0]];

  function automatic logic [255:0] initial_word(input logic [42:0] sector_address);
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = {sector_address[26:0], 5'(i)} ^ 32'h5A5A_0000;
    return word;
  endfunction

  function automatic logic [255:0] memory_word(input logic [42:0] sector_address);
    if (memory.exists(sector_address))
      return memory[sector_address];
    return initial_word(sector_address);
  endfunction

  // Home agent
  typedef struct {
    int unsigned  due;
    logic [4:0]   entry;
    logic [1:0]   sector;
    logic [2:0]   state;
    logic         has_data;
    logic [255:0] data;
  } fill_t;

  fill_t        fill_queue[$];
  int           fill_credits = 0;
  int           probe_credits = 0;
  int           req_credit_owed = 0;
  int           wb_credit_owed = 0;
  int           prs_credit_owed = 0;
  int           fill_delay = 6;
  bit           grant_shared = 1'b0;
  logic [42:0]  slot_address [128];
  logic         slot_known [128];
  logic [255:0] slot_data [128];
  logic         slot_has_data [128];
  int           memreq_seen = 0;
  int           writebacks_seen = 0;
  int           wb_beats_seen = 0;
  int           prs_seen = 0;
  logic [11:0]  last_prs_state;
  logic [3:0]   last_prs_data;
  logic         last_active = 1'b0;
  logic [40:0]  probe_line [256];

  // Merge a written-back sector into memory once both halves are there
  task automatic join_slot(input int slot);
    if (slot_known[slot] && slot_has_data[slot]) begin
      memory[slot_address[slot]] = slot_data[slot];
      slot_known[slot] = 1'b0;
      slot_has_data[slot] = 1'b0;
    end
  endtask

  initial begin
    for (int s = 0; s < 128; s++) begin
      slot_known[s] = 1'b0;
      slot_has_data[s] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    mem_req_credit <= 1'b0;
    mem_wb_credit  <= 1'b0;
    mem_prs_credit <= 1'b0;
    mem_fill_valid <= 1'b0;

    if (started && mem_active && !last_active) begin
      fill_credits  = 8;
      probe_credits = 4;
    end
    if (!mem_active && last_active) begin
      fill_queue.delete();
      req_credit_owed = 0;
      wb_credit_owed  = 0;
      prs_credit_owed = 0;
    end
    last_active <= mem_active;

    if (started && mem_req_valid && mem_active) begin
      logic [42:0] sector_address;
      fill_t fill;
      sector_address = {mem_req_addr, mem_req_sector};
      memreq_seen++;
      req_credit_owed++;
      case (mem_req_opcode)
        3'd0, 3'd1, 3'd2: begin
          fill.due      = cycle + fill_delay;
          fill.entry    = mem_req_buf[4:0];
          fill.sector   = mem_req_sector;
          fill.state    = (mem_req_opcode != 3'd0) ? 3'd4 : grant_shared ? 3'd1 : 3'd2;
          fill.has_data = (mem_req_opcode != 3'd2);
          fill.data     = memory_word(sector_address);
          fill_queue.push_back(fill);
        end
        3'd3: begin
          writebacks_seen++;
          slot_address[mem_req_buf] = sector_address;
          slot_known[mem_req_buf] = 1'b1;
          join_slot(mem_req_buf);
        end
        default: ;
      endcase
    end

    if (started && mem_wb_valid && mem_active) begin
      wb_beats_seen++;
      wb_credit_owed++;
      slot_data[mem_wb_slot] = mem_wb_data;
      slot_has_data[mem_wb_slot] = 1'b1;
      join_slot(mem_wb_slot);
    end

    if (started && mem_prs_valid && mem_active) begin
      prs_seen++;
      prs_credit_owed++;
      last_prs_state = mem_prs_state;
      last_prs_data  = mem_prs_data;
      for (int s = 0; s < 4; s++) begin
        if (mem_prs_data[s]) begin
          slot_address[mem_prs_slot + s] = {probe_line[mem_prs_id], 2'(s)};
          slot_known[mem_prs_slot + s] = 1'b1;
          join_slot(mem_prs_slot + s);
        end
      end
    end

    if (started && mem_fill_credit)
      fill_credits++;
    if (started && mem_prb_credit)
      probe_credits++;

    if (fill_queue.size() > 0 && fill_queue[0].due <= cycle && fill_credits > 0) begin
      fill_t fill;
      fill = fill_queue.pop_front();
      fill_credits--;
      mem_fill_valid    <= 1'b1;
      mem_fill_entry    <= fill.entry;
      mem_fill_sector   <= fill.sector;
      mem_fill_state    <= fill.state;
      mem_fill_has_data <= fill.has_data;
      mem_fill_data     <= fill.data;
    end

    if (req_credit_owed > 0) begin
      mem_req_credit <= 1'b1;
      req_credit_owed--;
    end
    if (wb_credit_owed > 0) begin
      mem_wb_credit <= 1'b1;
      wb_credit_owed--;
    end
    if (prs_credit_owed > 0) begin
      mem_prs_credit <= 1'b1;
      prs_credit_owed--;
    end
  end

  // Send one probe
  task automatic send_probe(input logic [40:0] line, input logic [3:0] sectors, input logic inval,
                            input logic [7:0] id);
    wait (probe_credits > 0);
    @(negedge core_clk);
    probe_credits--;
    probe_line[id]  = line;
    mem_prb_valid   = 1'b1;
    mem_prb_addr    = line;
    mem_prb_sectors = sectors;
    mem_prb_inval   = inval;
    mem_prb_id      = id;
    @(negedge core_clk);
    mem_prb_valid = 1'b0;
  endtask

  // Clients
  logic [255:0] answer_data [4][256];
  logic [1:0]   answer_opcode [4][256];
  int unsigned  answer_cycle [4][256];
  logic         answered [4][256];

  int unsigned request_cycle [4][256];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (req_valid[p] && req_ready[p])
        request_cycle[p][req_id[p]] = cycle;
      if (started && rsp_valid[p] && rsp_ready[p]) begin
        if (answered[p][rsp_id[p]])
          fail($sformatf("port %0d id %0d answered twice", p, rsp_id[p]));
        answered[p][rsp_id[p]]      = 1'b1;
        answer_data[p][rsp_id[p]]   = rsp_data[p];
        answer_opcode[p][rsp_id[p]] = rsp_opcode[p];
        answer_cycle[p][rsp_id[p]]  = cycle;
      end
    end
  end

  // Drive on the falling edge, sample on the rising edge
  task automatic send(input int port, input logic [1:0] opcode, input logic [47:0] addr,
                      input logic [7:0] id, input logic [255:0] data, input logic [31:0] mask,
                      output int unsigned sent_cycle);
    answered[port][id] = 1'b0;
    @(negedge core_clk);
    req_valid[port]  = 1'b1;
    req_opcode[port] = opcode;
    req_addr[port]   = addr;
    req_id[port]     = id;
    req_data[port]   = data;
    req_mask[port]   = mask;
    do
      @(posedge core_clk);
    while (!req_ready[port]);
    sent_cycle = cycle;
    @(negedge core_clk);
    req_valid[port] = 1'b0;
  endtask

  task automatic wait_answer(input int port, input logic [7:0] id);
    int unsigned limit;
    limit = cycle + 2000;
    while (!answered[port][id] && cycle < limit)
      @(posedge core_clk);
    if (!answered[port][id])
      fail($sformatf("port %0d id %0d never answered", port, id));
  endtask

  function automatic logic [255:0] merge_bytes(input logic [255:0] old_word, input logic [255:0] new_word,
                                               input logic [31:0] mask);
    logic [255:0] word;
    for (int k = 0; k < 32; k++)
      word[8*k +: 8] = mask[k] ? new_word[8*k +: 8] : old_word[8*k +: 8];
    return word;
  endfunction

  // AHB master
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge fabric_clk);
    while (!ahb_hreadyout)
      @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    ahb_haddr  = address;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    @(posedge fabric_clk);
    value = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge fabric_clk);
    while (!ahb_hreadyout)
      @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_haddr  = address;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = value;
    @(negedge fabric_clk);
  endtask

  function automatic logic [47:0] address_of(input int bank, input int set, input int tag, input int sector);
    return {15'(tag), 6'(set), 2'(bank), 2'(sector), 5'd0};
  endfunction

  // Directed sequence
  int unsigned sent;
  logic [31:0] value;
  logic [255:0] expected;
  logic [47:0] address;
  int latency;

  initial begin
    req_valid = '0;
    rsp_ready = '1;
    for (int p = 0; p < 4; p++) begin
      req_addr[p] = '0;
      req_opcode[p] = '0;
      req_id[p] = '0;
      req_data[p] = '0;
      req_mask[p] = '0;
    end
    mem_req_credit = 1'b0;
    mem_wb_credit = 1'b0;
    mem_prs_credit = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_entry = '0;
    mem_fill_sector = '0;
    mem_fill_state = '0;
    mem_fill_has_data = 1'b0;
    mem_fill_data = '0;
    mem_prb_valid = 1'b0;
    mem_prb_inval = 1'b0;
    mem_prb_addr = '0;
    mem_prb_sectors = '0;
    mem_prb_id = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;

    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++)
        answered[p][i] = 1'b0;

    // Reset and wait for the banks to clear
    repeat (20) @(posedge core_clk);
    started = 1'b1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    begin
      int unsigned start;
      start = cycle;
      while (!mem_active && cycle < start + 200)
        @(posedge core_clk);
      $display("progress: mem_active after %0d core cycles", cycle - start);
      if (!mem_active || cycle - start > 80)
        fail("mem_active late");
      if (req_ready != 4'hF)
        fail("ports not ready with mem_active");
    end

    // Identification and control
    ahb_read(12'h000, value);
    if (value != 32'h4C32_5301)
      fail($sformatf("ID reads %08x", value));
    ahb_read(12'h004, value);
    if (value != 32'h1)
      fail($sformatf("CTRL reads %08x", value));

    // Read miss then read hit on every port and bank
    for (int p = 0; p < 4; p++) begin
      address = address_of(p, 5, 100 + p, 1);
      send(p, 2'd0, address, 8'd1, '0, '0, sent);
      wait_answer(p, 8'd1);
      expected = initial_word(address[47:5]);
      if (answer_data[p][1] !== expected || answer_opcode[p][1] != 2'd0)
        fail($sformatf("port %0d read miss data", p));
      send(p, 2'd0, address, 8'd2, '0, '0, sent);
      wait_answer(p, 8'd2);
      latency = answer_cycle[p][2] - request_cycle[p][2];
      $display("progress: port %0d read hit in %0d cycles", p, latency);
      if (latency > 10)
        fail("read hit latency over 10");
      if (answer_data[p][2] !== expected)
        fail($sformatf("port %0d read hit data", p));
    end

    // Partial write hit in E, then read it back from another port
    address = address_of(2, 5, 102, 1);
    send(0, 2'd1, address, 8'd3, {8{32'hDEAD_BEEF}}, 32'h0000_00F0, sent);
    wait_answer(0, 8'd3);
    if (answer_opcode[0][3] != 2'd1 || answer_data[0][3] != '0)
      fail("write acknowledge");
    send(1, 2'd0, address, 8'd4, '0, '0, sent);
    wait_answer(1, 8'd4);
    expected = merge_bytes(initial_word(address[47:5]), {8{32'hDEAD_BEEF}}, 32'h0000_00F0);
    if (answer_data[1][4] !== expected)
      fail("read after partial write hit");

    // Write miss (ReadUnique with merge), then read
    address = address_of(3, 9, 7, 2);
    send(3, 2'd1, address, 8'd5, {8{32'h1234_5678}}, 32'hFF00_000F, sent);
    wait_answer(3, 8'd5);
    send(3, 2'd0, address, 8'd6, '0, '0, sent);
    wait_answer(3, 8'd6);
    expected = merge_bytes(initial_word(address[47:5]), {8{32'h1234_5678}}, 32'hFF00_000F);
    if (answer_data[3][6] !== expected)
      fail("read after write miss");

    // Illegal opcode
    send(2, 2'd3, address_of(0, 1, 1, 0), 8'd7, '0, '0, sent);
    wait_answer(2, 8'd7);
    if (answer_opcode[2][7] != 2'd2)
      fail("illegal opcode not answered with an error");
    repeat (60) @(posedge core_clk);
    ahb_read(12'h00C, value);
    if (value != 32'h1)
      fail($sformatf("ERROR reads %08x after an illegal opcode", value));
    ahb_write(12'h00C, 32'h1);
    repeat (32) @(posedge fabric_clk);
    ahb_read(12'h00C, value);
    if (value != 32'h0)
      fail($sformatf("ERROR reads %08x 32 fabric cycles after the clear", value));

    // Probe invalidate of the dirty line from the write miss
    send_probe(address[47:7], 4'b0100, 1'b1, 8'd9);
    begin
      int unsigned start;
      start = cycle;
      while (prs_seen == 0 && cycle < start + 500)
        @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    if (prs_seen != 1 || last_prs_state[8:6] != 3'd4 || last_prs_data != 4'b0100)
      fail($sformatf("probe answer state %03x data %b", last_prs_state, last_prs_data));
    if (memory_word(address[47:5]) !== expected)
      fail("probe data did not reach memory");

    // Read after the probe misses again and sees the probed data
    send(3, 2'd0, address, 8'd10, '0, '0, sent);
    wait_answer(3, 8'd10);
    if (answer_data[3][10] !== expected)
      fail("read after probe");

    // Evictions: five dirty lines in one set of bank 1
    for (int t = 0; t < 5; t++) begin
      address = address_of(1, 20, 200 + t, 0);
      send(1, 2'd1, address, 8'(20 + t), {8{32'(t)}}, 32'hFFFF_FFFF, sent);
      wait_answer(1, 8'(20 + t));
    end
    address = address_of(1, 20, 200, 0);
    send(1, 2'd0, address, 8'd30, '0, '0, sent);
    wait_answer(1, 8'd30);
    if (answer_data[1][30] !== {8{32'd0}})
      fail("read of an evicted dirty line");
    $display("progress: %0d WriteBacks, %0d data beats", writebacks_seen, wb_beats_seen);

    // Sustained read hits, one stream per bank
    begin
      int unsigned start;
      int unsigned total;
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          send(p, 2'd0, address_of(p, 30, 50, s), 8'(40 + s), '0, '0, sent);
          wait_answer(p, 8'(40 + s));
        end
      end
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 256; i++)
          answered[p][i] = 1'b0;
      start = cycle;
      begin
        int issued [4];
        for (int p = 0; p < 4; p++)
          issued[p] = 0;
        @(negedge core_clk);
        for (int p = 0; p < 4; p++) begin
          req_valid[p]  = 1'b1;
          req_opcode[p] = 2'd0;
          req_addr[p]   = address_of(p, 30, 50, 0);
          req_id[p]     = 8'd0;
        end
        while (issued[0] < 200 || issued[1] < 200 || issued[2] < 200 || issued[3] < 200) begin
          logic [3:0] taken;
          @(posedge core_clk);
          taken = req_valid & req_ready;
          @(negedge core_clk);
          for (int p = 0; p < 4; p++) begin
            if (taken[p]) begin
              issued[p]++;
              if (issued[p] == 200) begin
                req_valid[p] = 1'b0;
              end else begin
                req_addr[p] = address_of(p, 30, 50, issued[p] % 4);
                req_id[p]   = 8'(issued[p]);
              end
            end
          end
        end
      end
      repeat (30) @(posedge core_clk);
      total = 0;
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 200; i++)
          total += answered[p][i];
      $display("progress: %0d read hits in %0d cycles, %0.2f sectors a cycle", total, cycle - start - 30,
               real'(total) / real'(cycle - start - 30));
      if (total != 800)
        fail("responses lost in the read stream");
    end

    // Upgrade grant without data: a partial write to a line held in S
    grant_shared = 1'b1;
    address = address_of(2, 40, 9, 3);
    send(2, 2'd0, address, 8'd60, '0, '0, sent);
    wait_answer(2, 8'd60);
    grant_shared = 1'b0;
    begin
      int requests_before;
      requests_before = memreq_seen;
      send(2, 2'd1, address, 8'd61, {8{32'hCAFE_F00D}}, 32'h0F0F_0000, sent);
      wait_answer(2, 8'd61);
      if (memreq_seen != requests_before + 1)
        fail("partial write to S did not send one Upgrade");
    end
    send(0, 2'd0, address, 8'd62, '0, '0, sent);
    wait_answer(0, 8'd62);
    expected = merge_bytes(initial_word(address[47:5]), {8{32'hCAFE_F00D}}, 32'h0F0F_0000);
    if (answer_data[0][62] !== expected)
      fail("read after an Upgrade grant without data");

    // A fill for an entry that has nothing pending is dropped
    begin
      int credits_before;
      wait (fill_credits == 8);
      credits_before = fill_credits;
      @(negedge core_clk);
      fill_credits--;
      mem_fill_valid    = 1'b1;
      mem_fill_entry    = 5'd13;
      mem_fill_sector   = 2'd2;
      mem_fill_state    = 3'd4;
      mem_fill_has_data = 1'b1;
      mem_fill_data     = '1;
      @(negedge core_clk);
      mem_fill_valid = 1'b0;
      repeat (10) @(posedge core_clk);
      if (fill_credits != credits_before)
        fail("credit of a dropped fill not given back");
    end

    // Counters
    repeat (100) @(posedge core_clk);
    ahb_read(12'h010, value);
    $display("progress: REQS %0d", value);
    begin
      logic [31:0] requests;
      logic [31:0] hits;
      logic [31:0] memreqs;
      requests = value;
      ahb_read(12'h014, hits);
      ahb_read(12'h018, memreqs);
      $display("progress: HITS %0d MEMREQS %0d seen %0d", hits, memreqs, memreq_seen);
      if (memreqs != 32'(memreq_seen))
        fail("MEMREQS differs from the requests seen");
    end

    // Core reset in the middle of a read stream
    begin
      int unsigned start;
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        req_valid[p]  = 1'b1;
        req_opcode[p] = 2'd0;
        req_addr[p]   = address_of(p, 33, 60 + p, 0);
        req_id[p]     = 8'd99;
      end
      repeat (7) @(negedge core_clk);
      #0.2;
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      #0.05;
      if (mem_active || req_ready != 4'h0 || rsp_valid != 4'h0 || mem_req_valid)
        fail("outputs not low within 4 core cycles of the core reset");
      for (int p = 0; p < 4; p++)
        req_valid[p] = 1'b0;
      repeat (12) @(negedge core_clk);
      ahb_read(12'h008, value);
      if (value != 32'h0)
        fail($sformatf("STATUS reads %0d during the core reset", value));
      core_rst_n = 1'b1;
      start = cycle;
      while (!mem_active && cycle < start + 200)
        @(posedge core_clk);
      $display("progress: mem_active %0d core cycles after the core reset", cycle - start);
      if (cycle - start > 80)
        fail("mem_active late after the core reset");
      repeat (80) @(posedge core_clk);
      ahb_read(12'h010, value);
      if (value != 32'h0)
        fail($sformatf("REQS reads %0d after the core reset", value));
      address = address_of(1, 5, 101, 1);
      send(1, 2'd0, address, 8'd70, '0, '0, sent);
      wait_answer(1, 8'd70);
      if (answer_data[1][70] !== initial_word(address[47:5]))
        fail("read after the core reset");
    end

    // Fabric reset while the core serves traffic; CTRL returns to 1 within a
    // few cycles of the assertion, so requests 70, 71 and 72 are all counted
    begin
      ahb_write(12'h004, 32'h0);
      @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      #0.05;
      if (ahb_hreadyout)
        fail("hreadyout high in fabric reset");
      repeat (8) @(posedge core_clk);
      send(1, 2'd0, address, 8'd71, '0, '0, sent);
      repeat (8) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      wait_answer(1, 8'd71);
      ahb_read(12'h004, value);
      if (value != 32'h1)
        fail($sformatf("CTRL reads %0d after the fabric reset", value));
      send(1, 2'd0, address, 8'd72, '0, '0, sent);
      wait_answer(1, 8'd72);
      repeat (60) @(posedge core_clk);
      ahb_read(12'h010, value);
      $display("progress: REQS %0d after the fabric reset", value);
      if (value != 32'd3)
        fail("REQS after the fabric reset");
    end

    if (failures == 0)
      $display("DEV PASS");
    else
      $display("DEV FAIL %0d", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("DEV FAIL watchdog");
    $finish;
  end

endmodule
