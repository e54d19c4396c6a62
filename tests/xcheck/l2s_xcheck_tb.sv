// Four-state reset check of the slice

`timescale 1ps/1ps

module l2s_xcheck_tb;

  localparam int CORE_HALF = 588;
  localparam int FABRIC_HALF = 1250;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam logic [47:0] REQUEST_ADDR = 48'h0000_2468_ACE0;
  localparam logic [7:0] REQUEST_ID = 8'h5A;
  localparam logic [255:0] FILL_DATA = {8{32'hC0DE_0000 | 32'(REQUEST_ID)}};
  localparam logic [31:0] ID_VALUE = 32'h4C32_5301;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // Clocks, asynchronous to each other
  always #CORE_HALF core_clk = ~core_clk;
  initial #333 forever #FABRIC_HALF fabric_clk = ~fabric_clk;

  // Upstream ports
  logic [3:0]         req_valid;
  logic [3:0]         req_ready;
  logic [47:0]        req_addr [4];
  logic [1:0]         req_opcode [4];
  logic [7:0]         req_id [4];
  logic [255:0]       req_data [4];
  logic [31:0]        req_mask [4];
  logic [3:0]         rsp_valid;
  logic [3:0]         rsp_ready;
  logic [1:0]         rsp_opcode [4];
  logic [7:0]         rsp_id [4];
  logic [255:0]       rsp_data [4];

  // Memory side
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
  logic         mem_prs_valid;
  logic         mem_prs_credit;
  logic [7:0]   mem_prs_id;
  logic [11:0]  mem_prs_state;
  logic [3:0]   mem_prs_data;
  logic [6:0]   mem_prs_slot;

  // AHB-Lite
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [95:0] scan_out;

  l2s_slice dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (1'b0),
    .scan_in           (96'd0),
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
    .mem_prb_inval     (1'b0),
    .mem_prb_addr      (41'd0),
    .mem_prb_sectors   (4'd0),
    .mem_prb_id        (8'd0),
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
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // Known inputs from time 0
  initial begin
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_opcode[p] = '0;
      req_id[p] = '0;
      req_data[p] = '0;
      req_mask[p] = '0;
      rsp_ready[p] = 1'b1;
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
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
  end

  // Unknown-value monitors
  int    unknown_samples = 0;
  int    unknown_count [string];
  int    first_cycle [string];
  int    last_cycle [string];
  string first_value [string];
  bit    check_core = 1'b0;
  bit    check_fabric = 1'b0;
  bit    check_in_reset = 1'b0;
  bit    check_hreadyout_low = 1'b0;
  int    core_cycle = 0;

  function automatic void unknown(string name, logic [11:0] value);
    unknown_samples++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_cycle[name] = core_cycle;
      first_value[name] = $sformatf("%b", value);
      $display("FAIL  %s is %b at %0t ps (core cycle %0d)", name, value, $time, core_cycle);
    end
    unknown_count[name]++;
    last_cycle[name] = core_cycle;
  endfunction

  function automatic void judge(string name, logic [11:0] value);
    if ($isunknown(value))
      unknown(name, value);
  endfunction

  always @(posedge core_clk)
    core_cycle++;

  always @(negedge core_clk) begin
    if (check_in_reset) begin
      for (int p = 0; p < 4; p++) begin
        judge($sformatf("up%0d_req_ready in reset", p), 12'(req_ready[p]));
        judge($sformatf("up%0d_rsp_valid in reset", p), 12'(rsp_valid[p]));
      end
      judge("mem_active in reset", 12'(mem_active));
      judge("mem_req_valid in reset", 12'(mem_req_valid));
      judge("mem_wb_valid in reset", 12'(mem_wb_valid));
      judge("mem_prs_valid in reset", 12'(mem_prs_valid));
    end
    if (check_core) begin
      for (int p = 0; p < 4; p++) begin
        judge($sformatf("up%0d_req_ready", p), 12'(req_ready[p]));
        judge($sformatf("up%0d_rsp_valid", p), 12'(rsp_valid[p]));
        judge($sformatf("up%0d_rsp_opcode", p), 12'(rsp_opcode[p]));
      end
      judge("mem_active", 12'(mem_active));
      judge("mem_req_valid", 12'(mem_req_valid));
      judge("mem_req_opcode", 12'(mem_req_opcode));
      judge("mem_wb_valid", 12'(mem_wb_valid));
      judge("mem_fill_credit", 12'(mem_fill_credit));
      judge("mem_prb_credit", 12'(mem_prb_credit));
      judge("mem_prs_valid", 12'(mem_prs_valid));
    end
  end

  always @(negedge fabric_clk) begin
    if (check_hreadyout_low && ahb_hreadyout !== 1'b0)
      unknown("ahb_hreadyout (must be 0 in reset)", 12'(ahb_hreadyout));
    if (check_fabric) begin
      judge("ahb_hreadyout", 12'(ahb_hreadyout));
      judge("ahb_hresp", 12'(ahb_hresp));
    end
  end

  // Minimal home agent: one credit back per request, one exclusive fill with data
  int memory_requests = 0;

  always @(posedge core_clk) begin
    mem_req_credit <= 1'b0;
    mem_fill_valid <= 1'b0;
    if (mem_req_valid === 1'b1) begin
      memory_requests++;
      $display("memory request %0d: opcode %0d, line %h, sector %0d, entry %0d at core cycle %0d", memory_requests,
               mem_req_opcode, mem_req_addr, mem_req_sector, mem_req_buf, core_cycle);
      mem_req_credit <= 1'b1;
      if (mem_req_opcode == 3'd0) begin
        mem_fill_valid <= 1'b1;
        mem_fill_entry <= mem_req_buf[4:0];
        mem_fill_sector <= mem_req_sector;
        mem_fill_state <= 3'd2;
        mem_fill_has_data <= 1'b1;
        mem_fill_data <= FILL_DATA;
      end
    end
  end

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL  %s", message);
  endtask

  // Hold both resets for their minimum lengths, counted in both clocks
  task automatic apply_resets();
    int core_edges = 0;
    int fabric_edges = 0;
    repeat (3) @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("resets asserted at %0t ps, every register still unknown", $time);
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        check_in_reset = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        check_hreadyout_low = 1'b1;
      end
    join_none
    fork
      repeat (CORE_RESET_CYCLES) begin
        @(posedge core_clk);
        core_edges++;
      end
      repeat (FABRIC_RESET_CYCLES) begin
        @(posedge fabric_clk);
        fabric_edges++;
      end
    join
    #100;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    check_in_reset = 1'b0;
    check_hreadyout_low = 1'b0;
    $display("resets released at %0t ps after %0d core and %0d fabric edges", $time, core_edges, fabric_edges);
  endtask

  // One read on port 0, answered through the home agent
  task automatic client_read();
    int waited = 0;
    while (req_ready[0] !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        fail("up0_req_ready did not rise within 200 core cycles of the release");
        return;
      end
    end
    $display("up0_req_ready high at core cycle %0d, sending a read of %h", core_cycle, REQUEST_ADDR);
    @(negedge core_clk);
    req_valid[0] = 1'b1;
    req_addr[0] = REQUEST_ADDR;
    req_opcode[0] = 2'd0;
    req_id[0] = REQUEST_ID;
    do
      @(posedge core_clk);
    while (req_ready[0] !== 1'b1);
    @(negedge core_clk);
    req_valid[0] = 1'b0;
    waited = 0;
    while (rsp_valid[0] !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        fail("no response on up0 within 200 core cycles");
        return;
      end
    end
    if (rsp_opcode[0] !== 2'd0 || rsp_id[0] !== REQUEST_ID || rsp_data[0] !== FILL_DATA)
      fail($sformatf("response opcode %b id %h data %h", rsp_opcode[0], rsp_id[0], rsp_data[0][31:0]));
    else
      $display("read answered at core cycle %0d with the fill data", core_cycle);
  endtask

  // One AHB read of the identification register
  task automatic register_read();
    int waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
      waited++;
      if (waited > 20) begin
        fail("ahb_hreadyout did not rise within 20 fabric cycles of the release");
        return;
      end
    end
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = 12'h000;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== ID_VALUE)
      fail($sformatf("ID read: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    else
      $display("ID register reads %h", ahb_hrdata);
  endtask

  initial begin
    int release_cycle;
    $display("four-state reset check of l2s_slice, core 850 MHz, fabric 400 MHz");
    apply_resets();
    release_cycle = core_cycle;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        check_core = 1'b1;
        $display("checking core_clk control outputs from core cycle %0d", core_cycle);
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
        check_fabric = 1'b1;
        $display("checking AHB control outputs from %0t ps", $time);
      end
    join
    fork
      client_read();
      register_read();
    join
    while (core_cycle < release_cycle + CHECK_CYCLES)
      @(posedge core_clk);
    $display("%0d core cycles checked after the release, %0d memory requests", core_cycle - release_cycle,
             memory_requests);
    foreach (unknown_count[name])
      $display("unknown  %s: %0d samples, core cycles %0d to %0d, first %s", name, unknown_count[name],
               first_cycle[name], last_cycle[name], first_value[name]);
    if (unknown_samples != 0 || failures != 0) begin
      $error("XCHECK FAIL: %0d unknown samples, %0d other failures", unknown_samples, failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
