// Slice top-level testbench
module l2s_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import l2s_tb_pkg::*;

  // Clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real core_period;
  real fabric_period;
  real fabric_start;
  real reset_ns;
  string test_name;
  int seed;
  longint watchdog_cycles;
  longint max_age;
  bit fabric_released;
  realtime fabric_release_time;

  // Random traffic settings
  bit traffic_on;
  int traffic_percent;
  int traffic_depth;
  int write_percent;
  int partial_percent;
  int illegal_percent;

  // Upstream ports
  logic         req_valid [PORTS];
  logic         req_ready [PORTS];
  logic [47:0]  req_addr [PORTS];
  logic [1:0]   req_opcode [PORTS];
  logic [7:0]   req_id [PORTS];
  logic [255:0] req_data [PORTS];
  logic [31:0]  req_mask [PORTS];
  logic         rsp_valid [PORTS];
  logic         rsp_ready [PORTS];
  logic [1:0]   rsp_opcode [PORTS];
  logic [7:0]   rsp_id [PORTS];
  logic [255:0] rsp_data [PORTS];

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

  // Registers and test
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [95:0]  scan_in;
  logic [95:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  l2s_slice dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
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
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // Bench agents
  l2s_tb_client #(.PORT(0)) u_client0 (
    .clk(core_clk), .rst_n(core_rst_n), .req_valid(req_valid[0]), .req_ready(req_ready[0]), .req_addr(req_addr[0]),
    .req_opcode(req_opcode[0]), .req_id(req_id[0]), .req_data(req_data[0]), .req_mask(req_mask[0]),
    .rsp_valid(rsp_valid[0]), .rsp_ready(rsp_ready[0]), .rsp_opcode(rsp_opcode[0]), .rsp_id(rsp_id[0]),
    .rsp_data(rsp_data[0]));
  l2s_tb_client #(.PORT(1)) u_client1 (
    .clk(core_clk), .rst_n(core_rst_n), .req_valid(req_valid[1]), .req_ready(req_ready[1]), .req_addr(req_addr[1]),
    .req_opcode(req_opcode[1]), .req_id(req_id[1]), .req_data(req_data[1]), .req_mask(req_mask[1]),
    .rsp_valid(rsp_valid[1]), .rsp_ready(rsp_ready[1]), .rsp_opcode(rsp_opcode[1]), .rsp_id(rsp_id[1]),
    .rsp_data(rsp_data[1]));
  l2s_tb_client #(.PORT(2)) u_client2 (
    .clk(core_clk), .rst_n(core_rst_n), .req_valid(req_valid[2]), .req_ready(req_ready[2]), .req_addr(req_addr[2]),
    .req_opcode(req_opcode[2]), .req_id(req_id[2]), .req_data(req_data[2]), .req_mask(req_mask[2]),
    .rsp_valid(rsp_valid[2]), .rsp_ready(rsp_ready[2]), .rsp_opcode(rsp_opcode[2]), .rsp_id(rsp_id[2]),
    .rsp_data(rsp_data[2]));
  l2s_tb_client #(.PORT(3)) u_client3 (
    .clk(core_clk), .rst_n(core_rst_n), .req_valid(req_valid[3]), .req_ready(req_ready[3]), .req_addr(req_addr[3]),
    .req_opcode(req_opcode[3]), .req_id(req_id[3]), .req_data(req_data[3]), .req_mask(req_mask[3]),
    .rsp_valid(rsp_valid[3]), .rsp_ready(rsp_ready[3]), .rsp_opcode(rsp_opcode[3]), .rsp_id(rsp_id[3]),
    .rsp_data(rsp_data[3]));

  l2s_tb_home u_home (
    .clk(core_clk), .rst_n(core_rst_n), .mem_active(mem_active),
    .mem_req_valid(mem_req_valid), .mem_req_credit(mem_req_credit), .mem_req_opcode(mem_req_opcode),
    .mem_req_addr(mem_req_addr), .mem_req_sector(mem_req_sector), .mem_req_buf(mem_req_buf),
    .mem_wb_valid(mem_wb_valid), .mem_wb_credit(mem_wb_credit), .mem_wb_slot(mem_wb_slot),
    .mem_wb_data(mem_wb_data),
    .mem_fill_valid(mem_fill_valid), .mem_fill_credit(mem_fill_credit), .mem_fill_entry(mem_fill_entry),
    .mem_fill_sector(mem_fill_sector), .mem_fill_state(mem_fill_state),
    .mem_fill_has_data(mem_fill_has_data), .mem_fill_data(mem_fill_data),
    .mem_prb_valid(mem_prb_valid), .mem_prb_credit(mem_prb_credit), .mem_prb_inval(mem_prb_inval),
    .mem_prb_addr(mem_prb_addr), .mem_prb_sectors(mem_prb_sectors), .mem_prb_id(mem_prb_id),
    .mem_prs_valid(mem_prs_valid), .mem_prs_credit(mem_prs_credit), .mem_prs_id(mem_prs_id),
    .mem_prs_state(mem_prs_state), .mem_prs_data(mem_prs_data), .mem_prs_slot(mem_prs_slot));

  l2s_tb_ahb u_ahb (
    .clk(fabric_clk), .mem_active(mem_active), .hsel(ahb_hsel), .haddr(ahb_haddr), .htrans(ahb_htrans),
    .hwrite(ahb_hwrite), .hsize(ahb_hsize), .hwdata(ahb_hwdata), .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp), .hrdata(ahb_hrdata));

  // Core cycle count
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Outputs quiet in core reset
  function automatic void check_core_quiet(string when);
    for (int p = 0; p < PORTS; p++)
      if (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0)
        fail($sformatf("port %0d ready %b, rsp_valid %b while core_rst_n is low (%s)", p, req_ready[p], rsp_valid[p], when));
    if (mem_active !== 1'b0 || mem_req_valid !== 1'b0 || mem_wb_valid !== 1'b0 || mem_prs_valid !== 1'b0)
      fail($sformatf("mem_active %b, mem_req_valid %b, mem_wb_valid %b, mem_prs_valid %b while core_rst_n is low (%s)",
                     mem_active, mem_req_valid, mem_wb_valid, mem_prs_valid, when));
  endfunction

  // An assertion on a clock edge is judged once it has settled
  bit core_reset_settled;
  bit fabric_reset_settled;
  bit hreadyout_risen;

  // Outputs quiet from 4 core cycles after the assertion until mem_active rises
  always @(posedge core_clk)
    if (judging && core_reset_settled) begin
      if (core_rst_n === 1'b0) begin
        check_core_quiet("clock edge");
      end else if (mem_active === 1'b1) begin
        core_reset_settled = 0;
      end else begin
        for (int p = 0; p < PORTS; p++)
          if (rsp_valid[p] !== 1'b0)
            fail($sformatf("port %0d rsp_valid %b after core_rst_n rose and before mem_active", p, rsp_valid[p]));
      end
    end

  always @(negedge core_rst_n) begin
    #(4 * core_period + 0.001);
    if (judging && core_rst_n === 1'b0) begin
      check_core_quiet("4 core cycles after the assertion");
      core_reset_settled = 1;
    end
  end

  // Drop every accepted request at the assertion
  always @(negedge core_rst_n)
    if (judging) begin
      core_assert_time = $realtime;
      scoreboard::core_reset();
    end

  // Register port in and after fabric reset
  always @(posedge fabric_clk) begin
    if (judging && fabric_rst_n === 1'b0 && fabric_reset_settled && ahb_hreadyout !== 1'b0)
      fail("ahb_hreadyout is not low while fabric_rst_n is low");
    if (fabric_released && fabric_rst_n === 1'b1) begin
      if (ahb_hreadyout === 1'b1)
        hreadyout_risen = 1;
      else if (hreadyout_risen)
        fail($sformatf("ahb_hreadyout is %b after it rose, with fabric_rst_n high", ahb_hreadyout));
      else if ($realtime > fabric_release_time + 5 * fabric_period + 0.0005)
        fail($sformatf("ahb_hreadyout is %b more than 5 fabric cycles after fabric_rst_n rose", ahb_hreadyout));
    end
  end

  always @(negedge fabric_rst_n) begin
    #0.001;
    if (judging && fabric_rst_n === 1'b0) begin
      if (ahb_hreadyout !== 1'b0)
        fail("ahb_hreadyout is not low right after fabric_rst_n falls");
      fabric_reset_settled = 1;
    end
  end

  always @(posedge fabric_rst_n)
    fabric_reset_settled = 0;

  // Unanswered requests and the watchdog
  always @(posedge core_clk) begin
    if (judging && cycle % 256 == 0 && core_rst_n === 1'b1 && scoreboard::oldest_age() > max_age) begin
      $display("requests older than %0d cycles:", max_age);
      scoreboard::report_outstanding();
      fail("request not answered");
    end
    if (cycle > watchdog_cycles) begin
      scoreboard::report_outstanding();
      fail($sformatf("watchdog: test '%s' still running after %0d core cycles", test_name, cycle));
      $finish;
    end
  end

  // Wait helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_registers();
    while (registers_completed < registers_issued)
      @(posedge fabric_clk);
  endtask

  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while (!(mem_active === 1'b1 && req_ready[0] === 1'b1 && req_ready[1] === 1'b1 &&
             req_ready[2] === 1'b1 && req_ready[3] === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 80) begin
        fail($sformatf("ports and mem_active not ready 80 cycles after %s", what));
        return;
      end
    end
  endtask

  function automatic void idle_timeout(int limit, string what);
    $display("not idle after %s: %0d requests in flight, home agent holds %0d items", what, scoreboard::in_flight(), home_queued);
    scoreboard::report_outstanding();
    fail($sformatf("slice not idle %0d cycles after %s", limit, what));
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (scoreboard::in_flight() != 0 || home_queued != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        idle_timeout(limit, what);
        return;
      end
    end
  endtask

  task automatic wait_answers(int port, int limit, string what);
    int waited;
    waited = 0;
    while (port_in_flight[port] != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        scoreboard::report_outstanding();
        fail($sformatf("port %0d not answered within %0d cycles (%s)", port, limit, what));
        return;
      end
    end
  endtask

  task automatic wait_request(request_record request, int limit, string what);
    int waited;
    waited = 0;
    while (!request.answered) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        scoreboard::report_outstanding();
        fail($sformatf("port %0d id %0d not answered within %0d cycles (%s)", request.port, request.id, limit, what));
        return;
      end
    end
  endtask

  task automatic wait_home_request(longint count_before, int limit, string what);
    int waited;
    waited = 0;
    while (home_messages[0] + home_messages[1] + home_messages[2] <= count_before) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no memory request within %0d cycles (%s)", limit, what));
        return;
      end
    end
  endtask

  function automatic longint miss_messages();
    return home_messages[0] + home_messages[1] + home_messages[2];
  endfunction

  // Reset drivers
  // A reset change that falls on an edge of either clock is moved in steps
  // of 10 ps until it is clear of every edge. The resets are asynchronous, so
  // this changes no test, and it fixes the outcome: a simulator may run the
  // bench's drive and the samples of that edge in either order, and logic
  // derived from a reset may miss a change made in the time step of an edge.
  // On a rising edge of the reset's own clock the edge's transfers thus come
  // before an assertion and are lost with it.
  function automatic bit on_clock_edge(real period, real start);
    longint now_ps;
    longint half_ps;
    now_ps = $rtoi(($realtime - start) * 1000.0 + 0.5);
    half_ps = $rtoi(period * 500.0 + 0.5);
    return now_ps >= 0 && now_ps % half_ps == 0;
  endfunction

  task automatic clear_of_clock_edges();
    while (on_clock_edge(core_period, 0.0) || on_clock_edge(fabric_period, fabric_start))
      #0.01;
  endtask

  task automatic drive_core_reset(logic value);
    clear_of_clock_edges();
    core_rst_n = value;
  endtask

  task automatic drive_fabric_reset(logic value);
    clear_of_clock_edges();
    fabric_rst_n = value;
  endtask

  task automatic core_reset_pulse(real length);
    drive_core_reset(1'b0);
    #(length);
    drive_core_reset(1'b1);
  endtask

  task automatic fabric_reset_pulse(real length);
    fabric_released = 0;
    drive_fabric_reset(1'b0);
    #(length);
    drive_fabric_reset(1'b1);
    fabric_release_time = $realtime;
    hreadyout_risen = 0;
    fabric_released = 1;
  endtask

  // Pulse both resets side by side, each after its own delay. The branches
  // count themselves instead of a fork-join, because Verilator's split output
  // can lose a join's state and then does not compile.
  int reset_branches_done;

  task automatic both_reset_pulses(real core_delay, real fabric_delay);
    reset_branches_done = 0;
    fork
      begin
        #(core_delay);
        core_reset_pulse(reset_ns);
        reset_branches_done++;
      end
      begin
        #(fabric_delay);
        fabric_reset_pulse(reset_ns);
        reset_branches_done++;
      end
    join_none
    wait (reset_branches_done == 2);
  endtask

  task automatic check_first_register_access();
    scoreboard::register_expect(REG_ID, ID_VALUE, "ID in the first cycle after fabric_rst_n");
    scoreboard::register_expect(REG_CTRL, 32'd1, "CTRL after fabric_rst_n");
    wait_registers();
  endtask

  task automatic core_reset_and_recover(real length);
    core_reset_pulse(length);
    wait_ready("core_rst_n release");
  endtask

  task automatic fabric_reset_and_access(real length);
    @(posedge fabric_clk);
    #(fabric_period * 0.1);
    fabric_reset_pulse(length);
    check_first_register_access();
  endtask

  task automatic start_bench();
    string text;
    scoreboard::scoreboard_init();
    cycle <= 0;
    $timeformat(-9, 3, " ns", 0);
    scoreboard::home_defaults();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($test$plusargs("verbose"))
      verbose = 1;
    core_period = 1.176;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    fabric_period = 2.5;
    fabric_start = 0.313;
    register_reset_delay = 8 * fabric_period;
    register_period = fabric_period;
    reset_ns = 16 * core_period > 8 * fabric_period ? 16 * core_period : 8 * fabric_period;
    watchdog_cycles = 200000;
    max_age = 20000;
    fabric_released = 0;
    fabric_release_time = 0;
    hreadyout_risen = 0;
    core_reset_settled = 0;
    fabric_reset_settled = 0;
    core_clk = 0;
    fabric_clk = 0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    traffic_on = 0;
    $display("test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns, minimum reset %0.3f ns",
             test_name, seed, core_period, fabric_period, reset_ns);
    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      begin
        #(fabric_start);
        forever #(fabric_period / 2) fabric_clk = ~fabric_clk;
      end
    join_none

    // Both resets from the random start, judged once the core reset has acted
    @(posedge core_clk);
    fork
      begin
        repeat (4) @(posedge core_clk);
        #0.001;
        judging = 1;
        core_reset_settled = 1;
        check_core_quiet("4 core cycles into the first reset");
      end
    join_none
    both_reset_pulses(0.0, 0.0);
    wait_ready("the first reset");
    wait_fabric(1);
  endtask

  // Random traffic
  function automatic logic [31:0] partial_mask();
    logic [31:0] mask;
    mask = $urandom;
    if (chance(10))
      mask = 32'h0000_00FF << (8 * ($urandom % 4));
    if (mask == '1)
      mask[$urandom % 32] = 1'b0;
    return mask;
  endfunction

  function automatic void random_request(int port);
    line_addr_t line;
    sector_addr_t sector;
    logic [1:0] opcode;
    int roll;
    if (traffic_pool.size() == 0)
      return;
    line = traffic_pool[$urandom % traffic_pool.size()];
    sector = make_sector(line, $urandom % 4);
    roll = $urandom % 100;
    if (roll < illegal_percent)
      opcode = 2'd2 + 2'($urandom % 2);
    else if (roll < illegal_percent + write_percent)
      opcode = OP_WRITE;
    else
      opcode = OP_READ;
    if (!scoreboard::can_issue(port, opcode, sector))
      return;
    void'(scoreboard::issue(port, opcode, sector, random_sector_data(), chance(partial_percent) ? partial_mask() : '1));
  endfunction

  task automatic traffic_loop();
    while (traffic_on) begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++)
        if (traffic_on && chance(traffic_percent) && port_in_flight[p] < traffic_depth)
          random_request(p);
    end
  endtask

  task automatic start_traffic(int percent, int depth, int writes, int partials, int illegals);
    traffic_percent = percent;
    traffic_depth = depth;
    write_percent = writes;
    partial_percent = partials;
    illegal_percent = illegals;
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    wait_cycles(2);
  endtask

  function automatic void make_pool(int sets_per_bank, int tags_per_set, longint first_tag);
    traffic_pool.delete();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < sets_per_bank; k++) begin
        int set;
        set = (k * 23 + b * 7 + int'($urandom % 5)) % 64;
        for (int t = 0; t < tags_per_set; t++)
          traffic_pool.push_back(make_line(b, set, first_tag + t));
      end
    probe_pool = traffic_pool;
  endfunction

  // Directed helpers
  function automatic void write_line(int port, line_addr_t line, logic [3:0] sector_mask);
    for (int s = 0; s < 4; s++)
      if (sector_mask[s])
        scoreboard::issue_write(port, make_sector(line, s), random_sector_data(), '1);
  endfunction

  function automatic void read_line(int port, line_addr_t line);
    for (int s = 0; s < 4; s++)
      scoreboard::issue_read(port, make_sector(line, s));
  endfunction

  task automatic read_back_pool(int limit);
    foreach (traffic_pool[k]) begin
      read_line(k % PORTS, traffic_pool[k]);
      if (k % 16 == 15)
        wait_idle(limit, "read-back of the traffic lines");
    end
    wait_idle(limit, "read-back of the traffic lines");
  endtask

  function automatic void hold_line(line_addr_t line);
    home_hold_line.push_back(line);
  endfunction

  function automatic void release_lines();
    home_hold_line.delete();
  endfunction

  task automatic probe_and_wait(line_addr_t line, bit inval, logic [3:0] sector_mask, int limit, string what);
    longint answers;
    int waited;
    answers = home_probe_answers;
    scoreboard::order_probe(line, inval, sector_mask);
    waited = 0;
    while (home_probe_answers == answers) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("probe of line %h not answered within %0d cycles (%s)", line, limit, what));
        return;
      end
    end
  endtask

  // Counters against the bench's own count
  task automatic check_counters(string what);
    int probe_percent;
    int change_permille;
    int bogus_percent;
    probe_percent = home_probe_percent;
    change_permille = home_change_permille;
    bogus_percent = home_bogus_fill_percent;
    home_probe_percent = 0;
    home_change_permille = 0;
    home_bogus_fill_percent = 0;
    wait_idle(20000, what);
    wait_cycles(60);
    wait_fabric(16);
    $display("[%0d] counters after %s: %0d requests, %0d errors, %0d misses, %0d memory requests, %0d fills, %0d probes",
             cycle, what, count_reqs, count_errors, count_misses, count_memreqs, count_fills, count_probes);
    scoreboard::register_expect(REG_REQS, 32'(count_reqs), "REQS");
    scoreboard::register_expect(REG_HITS, 32'(count_reqs - count_errors - count_misses), "HITS");
    scoreboard::register_expect(REG_MEMREQS, 32'(count_memreqs), "MEMREQS");
    scoreboard::register_expect(REG_FILLS, 32'(count_fills), "FILLS");
    scoreboard::register_expect(REG_PROBES, 32'(count_probes), "PROBES");
    scoreboard::register_expect(REG_ERROR, {31'd0, error_flag}, "ERROR");
    scoreboard::register_expect(REG_STATUS, 32'd3, "STATUS at idle");
    wait_registers();
    home_probe_percent = probe_percent;
    home_change_permille = change_permille;
    home_bogus_fill_percent = bogus_percent;
  endtask

  task automatic check_credits(string what);
    int waited;
    waited = 0;
    while (!(home_fill_credits == HOME_FILL_CREDITS && home_prb_credits == HOME_PRB_CREDITS &&
             slice_req_credits == SLICE_REQ_CREDITS && slice_wb_credits == SLICE_WB_CREDITS &&
             slice_prs_credits == SLICE_PRS_CREDITS)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("credits not all back after %s: fill %0d, prb %0d, req %0d, wb %0d, prs %0d", what,
                       home_fill_credits, home_prb_credits, slice_req_credits, slice_wb_credits, slice_prs_credits));
        return;
      end
    end
  endtask

  task automatic finish_bench();
    stop_traffic();
    home_stall_fill = 0;
    home_stall_req_credit = 0;
    home_stall_wb_credit = 0;
    home_stall_prs_credit = 0;
    home_probe_percent = 0;
    home_change_permille = 0;
    home_bogus_fill_percent = 0;
    release_lines();
    for (int p = 0; p < PORTS; p++)
      client_ready_percent[p] = 100;
    wait_idle(30000, "the end of the test");
    wait_registers();
    check_credits("the end of the test");
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  // Sustained workload and latency
  // The window counts transfers at the ports from the first edge after the
  // warm-up to the last edge before the stream stops. cycle reads the same
  // in every process of an edge, so the bounds are exact.
  task automatic stream(int cycles, int write_percent_now, bit partial, string what, output real rate);
    longint transfers;
    string stalls;
    for (int p = 0; p < PORTS; p++) begin
      window_transfers[p] = 0;
      window_stalls[p] = 0;
      window_gaps[p] = 0;
      window_responses[p] = 0;
      window_stall_cycles[p].delete();
    end
    window_first = cycle + 200;
    window_end = window_first + cycles;
    while (cycle < window_end + 20) begin
      for (int p = 0; p < PORTS; p++)
        while (send_queue[p].size() < 4 && port_in_flight[p] < 48) begin
          sector_addr_t sector;
          sector = make_sector(make_line(p, $urandom % 64, 5), $urandom % 4);
          if (chance(write_percent_now))
            scoreboard::issue_write(p, sector, random_sector_data(), partial ? partial_mask() : '1);
          else
            scoreboard::issue_read(p, sector);
        end
      @(posedge core_clk);
    end
    transfers = 0;
    for (int p = 0; p < PORTS; p++) begin
      transfers += window_transfers[p];
      stalls = "";
      for (int k = 0; k < window_stall_cycles[p].size() && k < 12; k++)
        stalls = {stalls, $sformatf(" %0d", window_stall_cycles[p][k])};
      $display("[%0d] %s, cycles %0d to %0d, port %0d: %0d transfers, %0d cycles with ready low, %0d without a request, %0d responses%s%s",
               cycle, what, window_first, window_end - 1, p, window_transfers[p], window_stalls[p], window_gaps[p],
               window_responses[p], window_stalls[p] > 0 ? ", ready low at" : "", stalls);
    end
    window_first = -1;
    window_end = -1;
    rate = real'(transfers) / real'(cycles);
  endtask

  task automatic test_workload();
    real rate;
    real partial_rate;
    longint worst;
    $display("[%0d] workload: warming 64 lines in each bank", cycle);
    for (int set = 0; set < 64; set++) begin
      for (int p = 0; p < PORTS; p++)
        write_line(p, make_line(p, set, 5), 4'b1111);
      if (set % 8 == 7)
        wait_idle(5000, "warming");
    end
    wait_idle(5000, "warming");

    $display("[%0d] workload: read hits and full-sector writes, one stream a bank", cycle);
    stream(3000, 30, 0, "read hits and full-sector writes", rate);
    wait_idle(2000, "the full-sector stream");
    $display("[%0d] workload: partial writes, one stream a bank", cycle);
    stream(1000, 100, 1, "partial writes", partial_rate);
    wait_idle(2000, "the partial-write stream");

    $display("[%0d] workload: uncontended read hits, every port to every bank", cycle);
    worst = 0;
    for (int p = 0; p < PORTS; p++)
      for (int b = 0; b < 4; b++) begin
        scoreboard::issue_read(p, make_sector(make_line(b, 9 + p, 5), b));
        wait_answers(p, 200, "uncontended read hit");
        wait_cycles(3);
        if (last_latency[p] > worst)
          worst = last_latency[p];
      end
    $display("FIGURE sectors_per_cycle %0.3f", rate);
    $display("FIGURE partial_write_sectors_per_cycle %0.3f", partial_rate);
    $display("FIGURE read_hit_cycles %0d", worst);
    if (rate < 4.0)
      $display("note: sectors_per_cycle %0.3f is below the target of 4.0", rate);
    if (worst > 10)
      $display("note: read_hit_cycles %0d is above the limit of 10", worst);
    check_counters("the workload");
  endtask

  // Resets alone, together and swept
  task automatic reset_core_alone();
    $display("[%0d] reset: core reset alone in mid-traffic", cycle);
    for (int k = 0; k < 3; k++) begin
      wait_cycles(300 + int'($urandom % 100));
      #(core_period * ($urandom % 100) / 100.0);
      core_reset_and_recover(reset_ns);
    end
  endtask

  task automatic reset_fabric_alone();
    $display("[%0d] reset: fabric reset alone in mid-traffic", cycle);
    for (int k = 0; k < 3; k++) begin
      wait_cycles(200 + int'($urandom % 100));
      fabric_reset_and_access(reset_ns);
    end
  endtask

  task automatic reset_together();
    $display("[%0d] reset: both resets together, in either order", cycle);
    for (int k = 0; k < 4; k++) begin
      wait_cycles(200 + int'($urandom % 100));
      both_reset_pulses(k == 1 ? reset_ns / 2 : 0.0, k == 2 ? reset_ns / 2 : 0.0);
      wait_ready("both resets");
      check_first_register_access();
    end
    stop_traffic();
    check_counters("overlapping resets");
  endtask

  task automatic reset_core_sweep();
    $display("[%0d] reset: core reset swept over 64 core cycles of the status transfer", cycle);
    for (int k = 0; k < 32; k++) begin
      start_traffic(30, 8, 40, 20, 2);

      // Register reads before, through and after the reset
      for (int r = 0; r < 24 + k / 2; r++)
        scoreboard::register_access(0, r % 3 == 0 ? REG_REQS : r % 3 == 1 ? REG_ERROR : REG_STATUS, '0, 0, '0,
                                    "a read across a core reset");
      wait_cycles(2 * k);
      #(core_period * ((k * 37) % 100) / 100.0);
      core_reset_pulse(reset_ns);
      stop_traffic();
      wait_ready("a swept core reset");
      wait_registers();
      if (k % 4 == 0) begin
        scoreboard::register_expect(REG_ID, ID_VALUE, "ID after a core reset");
        wait_registers();
        check_counters("a swept core reset");
      end
    end
  endtask

  task automatic reset_fabric_sweep();
    $display("[%0d] reset: fabric reset swept over 24 fabric cycles", cycle);
    for (int k = 0; k < 24; k++) begin
      scoreboard::issue_read(k % 4, make_sector(traffic_pool[k % traffic_pool.size()], k % 4));
      @(posedge fabric_clk);
      repeat (k) @(posedge fabric_clk);
      #(fabric_period * ((k * 29) % 100) / 100.0);
      fabric_reset_pulse(reset_ns);
      check_first_register_access();
      if (k % 6 == 5)
        check_counters("a swept fabric reset");
    end
  endtask

  task automatic reset_both_sweep();
    $display("[%0d] reset: both resets at minimum length, swept against each other", cycle);
    for (int k = 0; k < 12; k++) begin
      start_traffic(30, 8, 40, 20, 2);
      wait_cycles(20 + k);
      both_reset_pulses(0.0, core_period * k * 0.7);
      stop_traffic();
      wait_ready("swept resets");
      check_first_register_access();
    end
    check_counters("swept resets");
  endtask

  task automatic reset_dirty_line();
    line_addr_t dirty;
    $display("[%0d] reset: a line dirty before a core reset is probed after it", cycle);
    dirty = make_line(1, 33, 4000);
    write_line(1, dirty, 4'b1111);
    wait_idle(2000, "dirtying a line");
    core_reset_and_recover(reset_ns);
    probe_and_wait(dirty, 0, 4'b1111, 500, "shared probe after a core reset");
    probe_and_wait(dirty, 1, 4'b1111, 500, "invalidating probe after a core reset");
    read_line(2, dirty);
    wait_idle(2000, "reading the line back");
  endtask

  task automatic reset_during_request();
    $display("[%0d] reset: core reset while a memory request is being sent", cycle);
    for (int k = 0; k < 12; k++) begin
      line_addr_t line;
      line = make_line(k % 4, 40 + k, 4100 + k);
      write_line(k % 4, line, 4'b0001 << (k % 4));
      while (mem_req_valid !== 1'b1 && mem_wb_valid !== 1'b1)
        @(negedge core_clk);
      #(core_period * (0.05 + 0.04 * k));
      core_reset_and_recover(reset_ns);
      read_line(k % 4, line);
      wait_idle(2000, "the access after a reset during a memory request");
    end
  endtask

  task automatic reset_transfer_edge();
    $display("[%0d] reset: core reset on the edge of a request transfer, and half a cycle before it", cycle);
    for (int k = 0; k < 8; k++) begin
      request_record request;
      bit on_edge;
      on_edge = k < 4;
      request = scoreboard::issue(k % 4, k % 2 ? OP_WRITE : OP_READ, make_sector(make_line(k % 4, 52, 4300 + k), k % 4),
                                  random_sector_data(), '1);
      @(negedge core_clk);
      while (!(req_valid[k % 4] === 1'b1 && req_ready[k % 4] === 1'b1))
        @(negedge core_clk);
      if (on_edge)
        @(posedge core_clk);
      core_reset_pulse(reset_ns);

      // The edge of the assertion transfers; a later edge may transfer and lose the request
      if (on_edge && (!request.accepted || request.lost))
        fail($sformatf("request of port %0d did not transfer on the edge of the core reset assertion", k % 4));
      wait_ready("a reset at a transfer edge");
      wait_idle(2000, "the request after a reset at its transfer edge");
      if (!on_edge && !request.lost && !request.answered)
        fail($sformatf("request of port %0d held through a core reset was not answered", k % 4));
    end
  endtask

  task automatic reset_first_access();
    $display("[%0d] reset: access in the first cycle after release", cycle);
    for (int k = 0; k < 4; k++) begin
      scoreboard::issue_read(k, make_sector(make_line(k, 50, 4200), k));
      scoreboard::issue_write(k, make_sector(make_line(k, 51, 4200), k), random_sector_data(), partial_mask());
      core_reset_and_recover(reset_ns);
      wait_idle(2000, "the first access after a reset");
    end
    check_counters("the reset test");
  endtask

  task automatic test_reset();
    make_pool(2, 6, 40);
    home_probe_percent = 2;
    start_traffic(40, 12, 40, 20, 2);
    reset_core_alone();
    reset_fabric_alone();
    reset_together();
    reset_core_sweep();
    reset_fabric_sweep();
    reset_both_sweep();
    reset_dirty_line();
    reset_during_request();
    reset_transfer_edge();
    reset_first_access();
    $display("[%0d] reset: %0d requests and %0d memory-side messages transferred after an assertion and dropped",
             cycle, lost_requests, home_reset_transfers);
  endtask

  // Review findings
  task automatic review_parked();
    line_addr_t line;
    line_addr_t other;
    longint misses;
    $display("[%0d] review 1: requests parked on a pending fill, and a probe meanwhile", cycle);
    other = make_line(0, 11, 100);
    write_line(0, other, 4'b1111);
    wait_idle(2000, "warming");
    line = make_line(0, 10, 100);
    hold_line(line);
    misses = miss_messages();
    scoreboard::issue_read(0, make_sector(line, 0));
    wait_home_request(misses, 200, "read miss");
    scoreboard::issue_read(0, make_sector(line, 2));
    scoreboard::issue_read(0, make_sector(line, 3));
    scoreboard::issue_read(1, make_sector(line, 1));
    scoreboard::issue_write(2, make_sector(line, 2), random_sector_data(), partial_mask());
    wait_cycles(30);
    probe_and_wait(other, 0, 4'b1111, 300, "probe while requests are parked");
    probe_and_wait(other, 1, 4'b0011, 300, "probe while requests are parked");
    release_lines();
    wait_idle(2000, "review 1");
  endtask

  task automatic review_same_line();
    line_addr_t line;
    $display("[%0d] review 2: four sectors of an absent line back to back", cycle);
    for (int b = 0; b < 4; b++) begin
      longint earlier;
      line = make_line(b, 20, 200);
      earlier = home_messages[MREQ_READ_SHARED];
      read_line(b, line);
      wait_idle(2000, "four sectors of one line");
      if (home_messages[MREQ_READ_SHARED] - earlier != 4)
        fail($sformatf("four sector reads of an absent line gave %0d ReadShared", home_messages[MREQ_READ_SHARED] - earlier));
    end
  endtask

  task automatic review_write_then_read();
    line_addr_t line;
    $display("[%0d] review 2: write miss then read of the same sector from one port", cycle);
    for (int k = 0; k < 8; k++) begin
      line = make_line(k % 4, 21, 210 + k);
      scoreboard::issue_write(k % 4, make_sector(line, k % 4), random_sector_data(), k < 4 ? partial_mask() : '1);
      scoreboard::issue_read(k % 4, make_sector(line, k % 4));
      scoreboard::issue_read(k % 4, make_sector(line, (k + 1) % 4));
    end
    wait_idle(2000, "write miss then read");
  endtask

  task automatic review_merge_entries();
    request_record hit;
    $display("[%0d] review 3: every merge entry of a bank held, then write misses in all banks", cycle);
    for (int k = 0; k < 4; k++)
      write_line(k, make_line(3, 12, 130 + k), 4'b0001);
    wait_idle(2000, "warming");
    home_stall_fill = 1;
    for (int k = 0; k < 8; k++)
      scoreboard::issue_read(k % 4, make_sector(make_line(3, 30 + k, 300), 0));
    wait_cycles(100);
    // Port 3's own two misses wait for the stalled fills, so only the hit is due here
    hit = scoreboard::issue(3, OP_READ, make_sector(make_line(3, 12, 130), 0), random_sector_data(), '0);
    wait_request(hit, 200, "read hit with every merge entry of its bank held");
    for (int b = 0; b < 4; b++) begin
      scoreboard::issue_write(b, make_sector(make_line(b, 40, 310), 1), random_sector_data(), partial_mask());
      scoreboard::issue_write(b, make_sector(make_line(b, 41, 310), 2), random_sector_data(), '1);
    end
    wait_cycles(300);
    home_stall_fill = 0;
    wait_idle(3000, "review 3");
  endtask

  task automatic review_one_set();
    line_addr_t line;
    longint misses;
    $display("[%0d] review 4: back-to-back misses in one set, then every line read back", cycle);
    for (int t = 0; t < 6; t++)
      scoreboard::issue_write(2, make_sector(make_line(2, 30, 320 + t), t % 4), random_sector_data(), '1);
    for (int t = 0; t < 6; t++)
      scoreboard::issue_write(t % 4, make_sector(make_line(1, 31, 320 + t), 0), random_sector_data(), partial_mask());
    wait_idle(3000, "misses in one set");
    for (int t = 0; t < 6; t++) begin
      read_line(t % 4, make_line(2, 30, 320 + t));
      read_line((t + 1) % 4, make_line(1, 31, 320 + t));
    end
    wait_idle(3000, "reading one set back");
  endtask

  task automatic review_probe_partial();
    line_addr_t line;
    $display("[%0d] review 5: probe invalidate, partial write and an access to the set in consecutive cycles", cycle);
    for (int offset = 0; offset < 8; offset++) begin
      line_addr_t probed;
      line_addr_t neighbour;
      probed = make_line(1, 45, 400);
      neighbour = make_line(1, 45, 401);
      write_line(1, probed, 4'b0011);
      write_line(1, neighbour, 4'b0011);
      wait_idle(2000, "warming the probed set");
      scoreboard::order_probe(probed, 1, 4'b0001);
      wait_cycles(offset);
      scoreboard::issue_write(1, make_sector(neighbour, 0), random_sector_data(), partial_mask());
      scoreboard::issue_read(1, make_sector(probed, 0));
      scoreboard::issue_write(2, make_sector(probed, 1), random_sector_data(), partial_mask());
      wait_idle(2000, "probe and partial write");
      probe_and_wait(probed, 1, 4'b1111, 300, "second invalidation");
      read_line(3, probed);
      wait_idle(2000, "reading the probed line");
    end
  endtask

  task automatic review_busy_ways();
    longint misses;
    $display("[%0d] review 6: five misses to one set with slow fills, then all five read", cycle);
    misses = miss_messages();
    for (int t = 0; t < 5; t++) begin
      hold_line(make_line(0, 50, 500 + t));
      scoreboard::issue_read(0, make_sector(make_line(0, 50, 500 + t), 0));
    end
    wait_cycles(200);
    if (miss_messages() - misses != 4)
      fail($sformatf("five misses to one set with four ways pending sent %0d memory requests", miss_messages() - misses));
    release_lines();
    wait_idle(3000, "five misses to one set");
    for (int t = 0; t < 5; t++)
      read_line(1, make_line(0, 50, 500 + t));
    wait_idle(3000, "reading five lines");
  endtask

  task automatic review_fill_then_probe();
    line_addr_t line;
    longint misses;
    $display("[%0d] review 7: fill then probe of the same sector, in one cycle and one to three cycles apart", cycle);
    for (int k = 0; k < 8; k++) begin
      line = make_line(3, 55, 700 + k);
      hold_line(line);
      misses = miss_messages();
      scoreboard::issue_write(3, make_sector(line, 2), random_sector_data(), partial_mask());
      wait_home_request(misses, 300, "write miss");
      wait_cycles(20);
      @(negedge core_clk);

      // Offset 0 sends the probe beside the fill, which the slice takes first
      if (k % 4 == 0) begin
        scoreboard::order_probe(line, k < 4, 4'b0100, 1);
        release_lines();
      end else begin
        release_lines();
        while (mem_fill_valid !== 1'b1)
          @(negedge core_clk);
        repeat (k % 4 - 1)
          @(negedge core_clk);
        scoreboard::order_probe(line, k < 4, 4'b0100);
      end
      wait_idle(2000, "fill then probe");
      read_line(0, line);
      wait_idle(2000, "reading after fill then probe");
    end
  endtask

  task automatic review_unexpected_fill();
    line_addr_t line;
    longint misses;
    $display("[%0d] review 11: fills for sectors or entries that are not pending", cycle);
    line = make_line(2, 60, 800);
    hold_line(line);
    misses = miss_messages();
    scoreboard::issue_read(2, make_sector(line, 0));
    wait_home_request(misses, 300, "read miss");
    wait_cycles(5);
    scoreboard::order_fill(home_last_entry, 2'd1, STATE_M, random_sector_data());
    scoreboard::order_fill(home_last_entry, 2'd3, STATE_E, random_sector_data());
    wait_cycles(40);
    if (home_fill_credits != HOME_FILL_CREDITS)
      fail($sformatf("credits of dropped fills not returned (%0d held)", home_fill_credits));
    release_lines();
    wait_idle(2000, "fill for a sector that is not pending");
    scoreboard::order_fill(5'(8 * 2 + 7), 2'd0, STATE_M, random_sector_data());
    scoreboard::order_fill(5'(8 * 1 + 5), 2'd2, STATE_S, random_sector_data());
    wait_cycles(40);
    read_line(1, line);
    read_line(2, make_line(2, 60, 801));
    wait_idle(2000, "reading after unexpected fills");

    // Protocol case M1 without its race: fills for every free entry of bank 1, then misses that take those entries
    $display("[%0d] protocol case M1: fills for every free merge entry of a bank, then misses that allocate them", cycle);
    for (int e = 0; e < 8; e++)
      scoreboard::order_fill(5'(8 + e), 2'(e % 4), e % 2 ? STATE_M : STATE_E, random_sector_data());
    wait_cycles(60);
    if (home_fill_credits != HOME_FILL_CREDITS)
      fail($sformatf("credits of fills for free entries not returned (%0d held)", home_fill_credits));
    for (int e = 0; e < 8; e++)
      scoreboard::issue_read(e % 4, make_sector(make_line(1, 62, 810 + e), e % 4));
    wait_idle(2000, "misses after fills for free entries");
    check_counters("the review findings");
  endtask

  // Protocol case P1: reads parked behind a parked read of the same line
  task automatic review_parked_retry();
    $display("[%0d] protocol case P1: reads of one line parked behind a parked read, fill at 0 to 11 cycles", cycle);
    for (int k = 0; k < 24; k++) begin
      line_addr_t line;
      longint misses;
      int port;
      port = k % 4;
      line = make_line(k % 4, 61, 1500 + k);
      hold_line(line);
      misses = miss_messages();
      scoreboard::issue_write(port, make_sector(line, 0), random_sector_data(), k % 3 == 0 ? partial_mask() : '1);
      scoreboard::issue_read(port, make_sector(line, 0));
      scoreboard::issue_read(port, make_sector(line, 1));
      if (k >= 12)
        scoreboard::issue_read(port, make_sector(line, 0));
      wait_home_request(misses, 300, "write miss");
      wait_cycles(k % 12);
      @(negedge core_clk);
      release_lines();
      wait_idle(500, "reads parked behind a parked read");
    end
  endtask

  task automatic test_review();
    make_pool(1, 4, 300);
    review_parked();
    review_same_line();
    review_write_then_read();
    review_merge_entries();
    review_one_set();
    review_probe_partial();
    review_busy_ways();
    review_fill_then_probe();
    review_unexpected_fill();
    review_parked_retry();
  endtask

  // Cases of the second review
  task automatic race_last_fill();
    line_addr_t line;
    longint misses;
    $display("[%0d] second review 1: a read right behind the fill that ends the last transaction", cycle);
    for (int offset = -4; offset < 14; offset++) begin
      line = make_line(1, 5 + offset + 4, 800);
      hold_line(line);
      misses = miss_messages();
      scoreboard::issue_read(1, make_sector(line, 0));
      wait_home_request(misses, 300, "read miss");
      wait_cycles(10);
      if (offset < 0) begin
        wait_cycles(-offset);
        scoreboard::issue_read(2, make_sector(line, 1));
        wait_cycles(-offset);
        @(negedge core_clk);
        release_lines();
      end else begin
        @(negedge core_clk);
        release_lines();
        wait_cycles(offset);
        scoreboard::issue_read(2, make_sector(line, 1));
      end
      wait_idle(2000, "a read behind the last fill");
    end
  endtask

  task automatic race_writeback_slot();
    $display("[%0d] second review 1: a request parked for lack of a writeback slot", cycle);
    for (int set = 0; set < 10; set++) begin
      for (int t = 0; t < 4; t++)
        write_line(t, make_line(0, set, 900 + t), 4'b1111);
      wait_idle(3000, "dirtying four ways");
    end
    home_stall_wb_credit = 1;
    for (int set = 0; set < 10; set++)
      scoreboard::issue_write(set % 4, make_sector(make_line(0, set, 904), 0), random_sector_data(), '1);
    wait_cycles(600);
    home_stall_wb_credit = 0;
    wait_idle(4000, "requests parked on writeback slots");
    for (int set = 0; set < 10; set++)
      for (int t = 0; t < 5; t++)
        read_line((set + t) % 4, make_line(0, set, 900 + t));
    wait_idle(6000, "reading the evicted lines");
  endtask

  task automatic race_response_hold();
    $display("[%0d] second review 2: a port holds rsp_ready low while streaming read hits", cycle);
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 8; set++)
        write_line(b, make_line(b, set + 16, 950), 4'b1111);
    wait_idle(4000, "warming");
    client_hold_ready_until[0] = cycle + 3000;
    for (int k = 0; k < 64; k++)
      scoreboard::issue_read(0, make_sector(make_line(k % 4, 16 + (k / 4) % 8, 950), k % 4));
    for (int k = 0; k < 400; k++) begin
      @(posedge core_clk);
      for (int p = 1; p < PORTS; p++)
        if (chance(30) && port_in_flight[p] < 8)
          scoreboard::issue_read(p, make_sector(make_line($urandom % 4, 16 + $urandom % 8, 950), $urandom % 4));
    end
    for (int p = 0; p < PORTS; p++)
      scoreboard::issue_write(p, make_sector(make_line(p, 62, 960), p), random_sector_data(), partial_mask());
    wait_idle(6000, "a port holding rsp_ready low");
  endtask

  task automatic race_full_table();
    longint misses;
    $display("[%0d] second review 3: the table full of read misses waiting on slow fills, then a probe", cycle);
    for (int variant = 0; variant < 2; variant++) begin
      for (int set = 0; set < 8; set++)
        for (int t = 0; t < 4; t++)
          write_line(t, make_line(2, 20 + set, 1000 + 10 * variant + t), 4'b0001 << t);
      write_line(1, make_line(2, 40, 1000 + variant), 4'b1111);
      wait_idle(4000, "dirtying four ways");
      home_stall_fill = 1;
      home_stall_req_credit = variant == 1;
      for (int set = 0; set < 8; set++)
        scoreboard::issue_read(set % 4, make_sector(make_line(2, 20 + set, 1004 + 10 * variant), 1));
      for (int set = 0; set < 3; set++)
        scoreboard::issue_read(set, make_sector(make_line(2, 28 + set, 1004 + 10 * variant), 2));
      wait_cycles(200);
      scoreboard::order_probe(make_line(2, 40, 1000 + variant), 1, 4'b1111);
      wait_cycles(300);
      home_stall_req_credit = 0;
      wait_cycles(50);
      home_stall_fill = 0;
      wait_idle(4000, "a full table, a probe and slow fills");
    end
  endtask

  task automatic race_dirty_victim();
    line_addr_t line;
    $display("[%0d] second review 4: a write miss whose victim has four dirty sectors", cycle);
    for (int t = 0; t < 4; t++)
      write_line(t, make_line(3, 44, 1100 + t), 4'b1111);
    wait_idle(2000, "dirtying four ways");
    begin
      longint earlier [4];
      longint written;
      int victims;
      for (int t = 0; t < 4; t++)
        earlier[t] = home_writebacks.exists(make_line(3, 44, 1100 + t)) ? home_writebacks[make_line(3, 44, 1100 + t)] : 0;
      scoreboard::issue_write(3, make_sector(make_line(3, 44, 1104), 1), random_sector_data(), partial_mask());
      wait_idle(2000, "the write miss");
      victims = 0;
      for (int t = 0; t < 4; t++) begin
        written = home_writebacks.exists(make_line(3, 44, 1100 + t)) ? home_writebacks[make_line(3, 44, 1100 + t)] : 0;
        if (written - earlier[t] == 4)
          victims++;
        else if (written != earlier[t])
          fail($sformatf("victim line %h wrote back %0d of four dirty sectors", make_line(3, 44, 1100 + t), written - earlier[t]));
      end
      if (victims != 1)
        fail($sformatf("a write miss to a full dirty set wrote back %0d whole lines", victims));
    end
    for (int t = 0; t < 5; t++)
      read_line(t % 4, make_line(3, 44, 1100 + t));
    wait_idle(2000, "reading the set back");
    check_counters("the second review");
  endtask

  task automatic race_table_of_writebacks();
    $display("[%0d] second review 3: the table filled with writebacks while mem_req credits are withheld", cycle);
    for (int set = 0; set < 4; set++)
      for (int t = 0; t < 4; t++)
        write_line(t, make_line(1, 48 + set, 1200 + t), 4'b1111);
    wait_idle(4000, "dirtying four sets");

    // Each miss evicts a victim with four dirty sectors, so four misses ask for 20 entries
    home_stall_req_credit = 1;
    for (int set = 0; set < 4; set++)
      scoreboard::issue_read(set, make_sector(make_line(1, 48 + set, 1204), set));
    probe_and_wait(make_line(1, 50, 1200), 0, 4'b0101, 400, "probe with the table full");
    wait_cycles(300);
    home_stall_req_credit = 0;
    wait_idle(4000, "a table full of writebacks");
    for (int set = 0; set < 4; set++)
      for (int t = 0; t < 5; t++)
        read_line((set + t) % 4, make_line(1, 48 + set, 1200 + t));
    wait_idle(6000, "reading the evicted sets");
  endtask

  task automatic race_probe_backpressure();
    line_addr_t lines [4];
    $display("[%0d] second review 3: probes queued behind withheld mem_prs and mem_wb credits", cycle);
    for (int k = 0; k < 4; k++) begin
      lines[k] = make_line(0, 56 + k, 1250);
      write_line(k, lines[k], k % 2 ? 4'b1111 : 4'b0011);
    end
    read_line(1, make_line(0, 60, 1250));
    wait_idle(3000, "dirtying the probed lines");

    // Four probes of one bank back to back, then one more behind them
    home_stall_prs_credit = 1;
    home_stall_wb_credit = 1;
    for (int k = 0; k < 4; k++)
      scoreboard::order_probe(lines[k], k % 2, 4'b1111);
    scoreboard::order_probe(make_line(0, 60, 1250), 0, 4'b0110);
    for (int k = 0; k < 8; k++)
      scoreboard::issue_read(k % 4, make_sector(make_line(0, 16 + k, 1250), k % 4));
    wait_cycles(400);
    home_stall_prs_credit = 0;
    wait_cycles(50);
    home_stall_wb_credit = 0;
    wait_idle(4000, "probes behind withheld credits");
    for (int k = 0; k < 4; k++)
      read_line(k, lines[k]);
    wait_idle(3000, "reading the probed lines");
  endtask

  // Protocol cases M2 to M4
  // Hold sector 0 of a line in E as the oldest of four lines of its set
  task automatic hold_exclusive(line_addr_t line);
    home_grant_exclusive = 1;
    scoreboard::issue_read(0, make_sector(line, 0));
    wait_idle(2000, "a line held in E");
    home_grant_exclusive = 0;
    for (int t = 0; t < 3; t++)
      scoreboard::issue_read(1, make_sector(make_line(bank_of_line(line), set_of_line(line), 1600 + t), 0));
    wait_idle(2000, "the rest of its set");
  endtask

  function automatic void evict_set(line_addr_t line, longint first_tag);
    for (int t = 0; t < 4; t++)
      scoreboard::issue_read(2, make_sector(make_line(bank_of_line(line), set_of_line(line), first_tag + t), 1));
  endfunction

  // Take every mem_req credit with misses in bank 0 while the home agent returns none
  task automatic use_request_credits(int set);
    home_stall_req_credit = 1;
    for (int k = 0; k < SLICE_REQ_CREDITS; k++)
      scoreboard::issue_read(3, make_sector(make_line(0, set, 1700 + k), 0));
    while (slice_req_credits != 0)
      @(posedge core_clk);
  endtask

  task automatic race_probe_overtakes_evict();
    line_addr_t line;
    longint late;
    $display("[%0d] protocol case M2: an invalidating probe answered before the CleanEvict it overtook", cycle);
    line = make_line(2, 50, 1650);
    hold_exclusive(line);
    probe_and_wait(line, 0, 4'b0001, 300, "shared probe of an E sector");
    use_request_credits(52);
    late = home_late_evictions;
    evict_set(line, 1660);
    wait_cycles(40);
    probe_and_wait(line, 1, 4'b0001, 300, "invalidating probe of an evicted line");
    if (!u_home.evict_must.exists(make_sector(line, 0)))
      fail("an invalidating probe of a line whose CleanEvict waits for a credit was not found in I");
    home_stall_req_credit = 0;
    wait_idle(3000, "the CleanEvict behind the probe answer");
    if (home_late_evictions == late)
      fail("the CleanEvict did not arrive after the probe answer");
    read_line(1, line);
    wait_idle(2000, "reading the line after its late CleanEvict");
  endtask

  task automatic race_answer_after_eviction();
    line_addr_t line;
    longint overtaken;
    $display("[%0d] protocol case M3: a CleanEvict and a new ReadShared overtake a probe answer", cycle);
    for (int k = 0; k < 4; k++) begin
      line = make_line(3, 51 + k, 1680);
      hold_exclusive(line);
      home_prs_delay = 20 + 10 * k;
      overtaken = home_evictions_in_probe;
      scoreboard::order_probe(line, 0, 4'b0001);
      while (probe_orders.size() != 0)
        @(posedge core_clk);
      evict_set(line, 1690);
      scoreboard::issue_read(2, make_sector(line, 0));
      wait_idle(3000, "a probe answer behind an eviction");
      home_prs_delay = 0;
      if (home_evictions_in_probe == overtaken)
        fail($sformatf("no eviction overtook the probe answer held for %0d cycles", 20 + 10 * k));
      read_line(0, line);
      wait_idle(2000, "reading the line after the late probe answer");
    end
  endtask

  task automatic race_silent_owner(int bank);
    line_addr_t line;
    longint misses;
    logic [255:0] written;
    $display("[%0d] protocol case M4 in bank %0d: a silently written line evicted before an invalidating probe, and a clean one",
             cycle, bank);
    line = make_line(bank, 53, 1720 + 40 * bank);
    hold_exclusive(line);
    misses = miss_messages();
    written = random_sector_data();
    scoreboard::issue_write(0, make_sector(line, 0), written, '1);
    wait_idle(500, "a write hit on E");
    if (miss_messages() != misses)
      fail("a write hit on E sent a memory request");
    use_request_credits(24 + bank);
    evict_set(line, 1730 + 40 * bank);
    wait_cycles(40);
    probe_and_wait(line, 1, 4'b0001, 300, "invalidating probe of a written and evicted line");
    if (!u_home.evict_must.exists(make_sector(line, 0)))
      fail("an invalidating probe of a line whose WriteBack waits for a credit was not found in I");
    home_stall_req_credit = 0;
    wait_idle(3000, "the WriteBack behind the probe answer");
    if (scoreboard::memory_value(make_sector(line, 0)) !== written)
      fail($sformatf("memory holds %h after the WriteBack, expected the written %h",
                     scoreboard::memory_value(make_sector(line, 0)), written));
    read_line(2, line);
    wait_idle(2000, "reading the written line back");

    // The clean copy ends at once
    line = make_line(bank, 55, 1720 + 40 * bank);
    hold_exclusive(line);
    probe_and_wait(line, 1, 4'b0001, 300, "invalidating probe of a clean E line");
    if (u_home.evict_must.exists(make_sector(line, 0)))
      fail("an invalidating probe of a clean E sector was answered as evicted");
    wait_idle(300, "the probe of a clean E line");
    read_line(3, line);
    wait_idle(2000, "reading the clean line back");
  endtask

  // Victims of mixed dirty and clean sectors in every bank
  // Each round allocates four new lines in two sets of every bank with
  // random written, read and absent sectors while fills and mem_req credits
  // are withheld, so misses and the evictions of earlier rounds' lines fill
  // all 16 table entries in a mixed order of WriteBack and CleanEvict. Reads
  // are granted S, so a WriteBack of a clean sector fails at the home agent,
  // and a CleanEvict of a written one fails the read-back.
  task automatic race_victim_mix();
    $display("[%0d] races: 16 rounds of victims with mixed dirty and clean sectors, table full in every bank", cycle);
    home_grant_shared = 1;
    for (int round = 0; round < 16; round++) begin
      home_stall_fill = 1;
      home_stall_req_credit = 1;
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 4; k++) begin
          line_addr_t line;
          line = make_line(b, 36 + k % 2, 1800 + 2 * round + k / 2);
          for (int s = 0; s < 4; s++) begin
            int roll;
            roll = $urandom % 3;
            if (roll == 0)
              scoreboard::issue_write(b, make_sector(line, s), random_sector_data(), '1);
            else if (roll == 1)
              scoreboard::issue_read(b, make_sector(line, s));
          end
        end
      wait_cycles(150);
      home_stall_req_credit = 0;
      home_stall_fill = 0;
      wait_idle(4000, "a round of mixed victims");
    end
    home_grant_shared = 0;

    // Read every line back, evicted or not
    for (int round = 0; round < 16; round++) begin
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 4; k++)
          read_line(b, make_line(b, 36 + k % 2, 1800 + 2 * round + k / 2));
      wait_idle(3000, "reading the mixed victims back");
    end
  endtask

  // Bank 3's table held full of WriteBacks and misses
  // With every mem_req credit taken, nothing leaves the table. Each pass
  // first allocates 0 or 1 misses without a victim, then misses whose
  // victims hold one written sector, so WriteBacks and misses alternate in
  // 16 and 15 entries, shifted by one entry between the passes.
  task automatic race_table_shapes();
    $display("[%0d] races: bank 3's table held full of WriteBacks and misses", cycle);
    for (int pass = 0; pass < 2; pass++) begin
      for (int set = 0; set < 8; set++)
        for (int t = 0; t < 4; t++)
          write_line(t, make_line(3, 2 + set, 1900 + 10 * pass + t), 4'b0001 << (t % 4));
      wait_idle(4000, "one written sector in every line of eight sets");
      use_request_credits(40 + pass);
      if (pass == 1)
        scoreboard::issue_read(0, make_sector(make_line(3, 12, 1900), 0));
      for (int set = 0; set < 8 - pass; set++)
        scoreboard::issue_read(set % 4, make_sector(make_line(3, 2 + set, 1904 + 10 * pass), 2));
      wait_cycles(200);
      home_stall_req_credit = 0;
      wait_idle(4000, "a table of WriteBacks without credits");
      for (int set = 0; set < 8; set++)
        for (int t = 0; t < 5; t++)
          read_line(t % 4, make_line(3, 2 + set, 1900 + 10 * pass + t));
      wait_idle(6000, "reading the evicted sets back");
    end
  endtask

  task automatic test_races();
    make_pool(1, 4, 900);
    race_last_fill();
    race_writeback_slot();
    race_response_hold();
    race_full_table();
    race_table_of_writebacks();
    race_probe_backpressure();
    race_probe_overtakes_evict();
    race_answer_after_eviction();
    for (int bank = 0; bank < 4; bank++)
      race_silent_owner(bank);
    race_victim_mix();
    race_table_shapes();
    race_dirty_victim();
  endtask

  // Interface limit cases and registers
  task automatic limit_registers();
    $display("[%0d] limits: registers after reset", cycle);
    wait_cycles(60);
    wait_fabric(16);
    scoreboard::register_expect(REG_ID, ID_VALUE, "ID");
    scoreboard::register_expect(REG_CTRL, 32'd1, "CTRL");
    scoreboard::register_expect(REG_STATUS, 32'd3, "STATUS");
    scoreboard::register_expect(REG_ERROR, 32'd0, "ERROR");
    scoreboard::register_expect(12'h024, 32'd0, "unmapped 0x024");
    scoreboard::register_write(12'h024, 32'hFFFF_FFFF);
    scoreboard::register_expect(12'h024, 32'd0, "unmapped 0x024 after a write");
    scoreboard::register_write(REG_ID, 32'h1234_5678);
    scoreboard::register_expect(REG_ID, ID_VALUE, "ID after a write");
    scoreboard::register_expect(12'hFFC, 32'd0, "unmapped 0xFFC");
    scoreboard::register_access(0, 12'h001, '0, 1, ID_VALUE, "ID read with a byte transfer", 3'd0);
    scoreboard::register_access(0, 12'h006, '0, 1, 32'd1, "CTRL read with a halfword transfer", 3'd1);
    wait_registers();
  endtask

  task automatic limit_shared_line();
    line_addr_t line;
    $display("[%0d] limits: one line from four ports, and one sector written by two ports", cycle);
    line = make_line(0, 1, 1300);
    for (int p = 0; p < PORTS; p++)
      scoreboard::issue_write(p, make_sector(line, p), random_sector_data(), partial_mask());
    for (int p = 0; p < PORTS; p++)
      scoreboard::issue_read(p, make_sector(line, (p + 1) % 4));
    wait_idle(2000, "one line from four ports");
    for (int k = 0; k < 6; k++) begin
      sector_addr_t sector;
      logic [255:0] first;
      logic [255:0] second;
      request_record request;
      sector = make_sector(make_line(k % 4, 2, 1300), k % 4);
      first = random_sector_data();
      second = random_sector_data();
      request = scoreboard::issue_unordered(k % 4, sector, first);
      request = scoreboard::issue_unordered((k + 1) % 4, sector, second);
      wait_idle(2000, "two writers of one sector");
      scoreboard::issue_read((k + 2) % 4, sector);
      wait_idle(2000, "reading the sector of two writers");
      if (last_unordered_read !== first && last_unordered_read !== second)
        fail($sformatf("sector %h written by two ports reads %h, neither write", sector, last_unordered_read));
    end
  endtask

  task automatic limit_read_after_write();
    $display("[%0d] limits: read after write of one sector from one port", cycle);
    for (int k = 0; k < 8; k++) begin
      sector_addr_t sector;
      sector = make_sector(make_line(k % 4, 3, 1310), k % 4);
      scoreboard::issue_write(k % 4, sector, random_sector_data(), partial_mask());
      scoreboard::issue_read(k % 4, sector);
      scoreboard::issue_write(k % 4, sector, random_sector_data(), partial_mask());
      scoreboard::issue_read(k % 4, sector);
      scoreboard::issue_read((k + 1) % 4, sector);
    end
    wait_idle(2000, "read after write");
  endtask

  task automatic limit_probe_fill();
    line_addr_t line;
    longint misses;
    $display("[%0d] limits: probes against a pending fill", cycle);
    for (int k = 0; k < 4; k++) begin
      line = make_line(k, 4, 1320);
      hold_line(line);
      misses = miss_messages();
      if (k < 2)
        scoreboard::issue_read(k, make_sector(line, 0));
      else
        scoreboard::issue_write(k, make_sector(line, 0), random_sector_data(), partial_mask());
      wait_home_request(misses, 300, "miss");
      probe_and_wait(line, k % 2, 4'b0001, 300, "probe against a pending fill");
      release_lines();
      wait_idle(2000, "probe against a pending fill");
      read_line(k, line);
      wait_idle(2000, "reading after a probe against a pending fill");
    end
  endtask

  task automatic limit_probe_upgrade();
    line_addr_t line;
    longint misses;
    $display("[%0d] limits: probes against a pending upgrade", cycle);
    home_grant_shared = 1;
    for (int k = 0; k < 4; k++) begin
      line = make_line(k, 5, 1330);
      read_line(k, line);
      wait_idle(2000, "reading a line shared");
      hold_line(line);
      misses = miss_messages();
      scoreboard::issue_write(k, make_sector(line, 1), random_sector_data(), partial_mask());
      wait_home_request(misses, 300, "upgrade");
      probe_and_wait(line, k >= 2, 4'b0011, 300, "probe against a pending upgrade");
      release_lines();
      wait_idle(2000, "probe against a pending upgrade");
      read_line((k + 1) % 4, line);
      wait_idle(2000, "reading after a probe against a pending upgrade");
    end
    home_grant_shared = 0;
  endtask

  task automatic limit_probe_writeback();
    $display("[%0d] limits: probe against a writeback that is not yet sent", cycle);
    for (int t = 0; t < 4; t++)
      write_line(t, make_line(1, 6, 1340 + t), 4'b1111);
    wait_idle(2000, "dirtying four ways");
    home_stall_req_credit = 1;
    home_stall_fill = 1;
    for (int k = 0; k < 8; k++)
      scoreboard::issue_read(k % 4, make_sector(make_line(0, 7 + k, 1350), 0));
    wait_cycles(100);
    scoreboard::issue_read(1, make_sector(make_line(1, 6, 1344), 0));
    wait_cycles(100);
    for (int t = 0; t < 4; t++)
      probe_and_wait(make_line(1, 6, 1340 + t), t % 2, 4'b1111, 300, "probe against a writeback not sent");
    home_stall_req_credit = 0;
    home_stall_fill = 0;
    wait_idle(3000, "probe against a writeback");
    for (int t = 0; t < 5; t++)
      read_line(t % 4, make_line(1, 6, 1340 + t));
    wait_idle(3000, "reading after a probe against a writeback");
  endtask

  task automatic limit_credit_stall();
    $display("[%0d] limits: no memory-side credits for a long period; hits go on", cycle);
    for (int set = 0; set < 8; set++)
      write_line(3, make_line(3, 8 + set, 1360), 4'b1111);
    wait_idle(2000, "warming bank 3");
    home_stall_req_credit = 1;
    home_stall_wb_credit = 1;
    home_stall_prs_credit = 1;
    for (int k = 0; k < 40; k++)
      scoreboard::issue_write(k % 3, make_sector(make_line(k % 3, 8 + k % 16, 1370 + k / 16), k % 4), random_sector_data(), partial_mask());
    wait_cycles(200);
    for (int k = 0; k < 32; k++) begin
      scoreboard::issue_read(3, make_sector(make_line(3, 8 + k % 8, 1360), k % 4));
      wait_answers(3, 100, "read hit with no memory-side credits");
    end
    wait_cycles(2000);
    home_stall_req_credit = 0;
    home_stall_wb_credit = 0;
    home_stall_prs_credit = 0;
    wait_idle(4000, "the credit stall");
  endtask

  // Hits in a bank whose table holds WriteBacks without credits
  // Three misses evict fully dirty victims, so 15 table entries of bank 3
  // wait for mem_req credits, 12 of them WriteBacks. With three requests
  // waiting in the bank, every hit must still be served.
  task automatic limit_writebacks_waiting();
    $display("[%0d] limits: hits in bank 3 while its table holds WriteBacks without credits", cycle);
    for (int set = 0; set < 3; set++)
      for (int t = 0; t < 4; t++)
        write_line(t, make_line(3, 28 + set, 1440 + t), 4'b1111);
    for (int set = 0; set < 4; set++)
      read_line(3, make_line(3, 32 + set, 1440));
    wait_idle(3000, "dirtying three sets of bank 3");
    home_stall_req_credit = 1;
    for (int set = 0; set < 3; set++)
      scoreboard::issue_read(set, make_sector(make_line(3, 28 + set, 1444), set));
    wait_cycles(100);
    for (int k = 0; k < 32; k++) begin
      scoreboard::issue_read(3, make_sector(make_line(3, 32 + k % 4, 1440), k / 4 % 4));
      wait_answers(3, 100, "read hit in a bank with WriteBacks waiting");
    end
    home_stall_req_credit = 0;
    wait_idle(4000, "WriteBacks waiting for credits");
    for (int set = 0; set < 3; set++)
      for (int t = 0; t < 5; t++)
        read_line(t % 4, make_line(3, 28 + set, 1440 + t));
    wait_idle(4000, "reading the evicted sets back");
  endtask

  task automatic limit_illegal();
    $display("[%0d] limits: illegal opcodes and the error flag", cycle);
    for (int k = 0; k < 8; k++)
      void'(scoreboard::issue(k % 4, 2'd2 + 2'(k % 2), make_sector(make_line(k % 4, 9, 1380), k % 4), random_sector_data(), '1));
    scoreboard::issue_read(0, make_sector(make_line(0, 9, 1380), 0));
    wait_idle(2000, "illegal opcodes");
    check_counters("illegal opcodes");
    scoreboard::register_write(REG_ERROR, 32'd1);
    wait_registers();
    error_flag = 0;
    wait_fabric(32);
    scoreboard::register_expect(REG_ERROR, 32'd0, "ERROR 32 fabric cycles after write-one-to-clear");
    wait_registers();
  endtask

  task automatic limit_count_enable();
    $display("[%0d] limits: count enable", cycle);
    scoreboard::register_write(REG_CTRL, 32'd0);
    scoreboard::register_expect(REG_CTRL, 32'd0, "CTRL after writing 0");
    wait_registers();
    wait_cycles(60);
    count_enable = 0;
    for (int k = 0; k < 16; k++)
      scoreboard::issue_read(k % 4, make_sector(make_line(k % 4, 10, 1390), k % 4));
    wait_idle(2000, "traffic with counting off");
    check_counters("traffic with counting off");
    scoreboard::register_write(REG_CTRL, 32'd1);
    wait_registers();
    wait_cycles(60);
    count_enable = 1;
    for (int k = 0; k < 16; k++)
      scoreboard::issue_write(k % 4, make_sector(make_line(k % 4, 10, 1390), k % 4), random_sector_data(), partial_mask());
    check_counters("traffic with counting on again");
  endtask

  task automatic limit_long_reset();
    $display("[%0d] limits: registers through a long core reset", cycle);

    // Counters and ERROR away from 0 first
    void'(scoreboard::issue(1, 2'd3, make_sector(make_line(1, 9, 1380), 1), random_sector_data(), '1));
    read_line(2, make_line(2, 11, 1395));
    check_counters("the start of a long core reset");

    // Reads from the first fabric cycle of the reset on
    drive_core_reset(1'b0);
    for (int k = 0; k < 2; k++) begin
      scoreboard::register_access(0, REG_REQS, '0, 0, '0, "REQS early in a core reset");
      scoreboard::register_access(0, REG_ERROR, '0, 0, '0, "ERROR early in a core reset");
      scoreboard::register_access(0, REG_STATUS, '0, 0, '0, "STATUS early in a core reset");
      scoreboard::register_access(0, REG_FILLS, '0, 0, '0, "FILLS early in a core reset");
    end
    wait_registers();

    // CTRL keeps working
    scoreboard::register_write(REG_CTRL, 32'd0);
    scoreboard::register_expect(REG_CTRL, 32'd0, "CTRL written during a core reset");
    scoreboard::register_write(REG_CTRL, 32'd1);
    wait_registers();
    wait_cycles(80);
    wait_fabric(16);
    scoreboard::register_expect(REG_STATUS, 32'd0, "STATUS during a core reset");
    scoreboard::register_expect(REG_REQS, 32'd0, "REQS during a core reset");
    scoreboard::register_expect(REG_HITS, 32'd0, "HITS during a core reset");
    scoreboard::register_expect(REG_MEMREQS, 32'd0, "MEMREQS during a core reset");
    scoreboard::register_expect(REG_PROBES, 32'd0, "PROBES during a core reset");
    scoreboard::register_expect(REG_ERROR, 32'd0, "ERROR during a core reset");
    scoreboard::register_expect(REG_ID, ID_VALUE, "ID during a core reset");
    wait_registers();

    // Reads while the banks clear, until mem_active rises
    drive_core_reset(1'b1);
    while (mem_active !== 1'b1) begin
      if (register_commands.size() == 0) begin
        scoreboard::register_access(0, REG_REQS, '0, 0, '0, "REQS while the banks clear");
        scoreboard::register_access(0, REG_ERROR, '0, 0, '0, "ERROR while the banks clear");
        scoreboard::register_access(0, REG_STATUS, '0, 0, '0, "STATUS while the banks clear");
      end
      @(posedge core_clk);
    end
    wait_registers();
    wait_ready("a long core reset");
  endtask

  task automatic limit_random();
    $display("[%0d] limits: random traffic with unexpected fills", cycle);
    home_probe_percent = 3;
    home_bogus_fill_percent = 5;
    start_traffic(40, 8, 40, 30, 3);
    wait_cycles(3000);
    stop_traffic();
    home_bogus_fill_percent = 0;
    home_probe_percent = 0;
    read_back_pool(3000);
    check_counters("the limit cases");
  endtask

  task automatic test_limits();
    make_pool(1, 4, 1200);
    limit_registers();
    limit_shared_line();
    limit_read_after_write();
    limit_probe_fill();
    limit_probe_upgrade();
    limit_probe_writeback();
    limit_credit_stall();
    limit_writebacks_waiting();
    limit_illegal();
    limit_count_enable();
    limit_long_reset();
    limit_random();
  endtask

  // Random stress
  task automatic test_stress();
    int flavour;
    int cycles;
    flavour = seed % 4;
    cycles = 12000;
    make_pool(flavour == 2 ? 1 : 3, flavour == 2 ? 6 : 5, 2000 + 100 * seed);
    home_probe_percent = 2 + flavour;
    home_change_permille = 3;
    home_bogus_fill_percent = flavour == 3 ? 3 : 0;
    home_fill_delay_max = flavour == 1 ? 300 : 40;
    home_credit_delay_max = flavour == 1 ? 60 : 10;
    for (int p = 0; p < PORTS; p++) begin
      client_ready_percent[p] = flavour == 3 ? 50 : 90;
      client_gap_percent[p] = 10 * p;
    end
    $display("[%0d] stress: flavour %0d, %0d lines, %0d cycles", cycle, flavour, traffic_pool.size(), cycles);
    start_traffic(flavour == 2 ? 80 : 50, 16, 45, 35, 2);
    for (int c = 0; c < cycles; c += 500) begin
      wait_cycles(500);
      if (flavour == 1 || flavour == 3) begin
        home_stall_fill = chance(30);
        home_stall_req_credit = chance(20);
        home_stall_wb_credit = chance(20);
        home_stall_prs_credit = chance(20);
      end
      if (chance(10))
        client_hold_ready_until[$urandom % PORTS] = cycle + 400;
    end
    stop_traffic();
    home_stall_fill = 0;
    home_stall_req_credit = 0;
    home_stall_wb_credit = 0;
    home_stall_prs_credit = 0;
    home_probe_percent = 0;
    home_change_permille = 0;
    home_bogus_fill_percent = 0;
    for (int p = 0; p < PORTS; p++)
      client_ready_percent[p] = 100;
    wait_idle(20000, "the random traffic");
    $display("[%0d] stress: reading every line back", cycle);
    read_back_pool(4000);
    check_counters("the random traffic");
  endtask

  // Writeback slot reuse
  // Withhold mem_req credits in long stretches and count, per bank, the
  // slots whose beat has arrived while their WriteBack waits
  bit req_credit_bursts = 0;
  int slots_waiting_max [4];

  always @(posedge core_clk)
    if (req_credit_bursts) begin
      home_stall_req_credit = cycle % 180 < 150;
      for (int b = 0; b < 4; b++) begin
        int waiting;
        waiting = 0;
        for (int s = 0; s < 28; s++)
          waiting += u_home.wb_beats[32 * b + s].size();
        if (waiting > slots_waiting_max[b])
          slots_waiting_max[b] = waiting;
      end
    end

  // Compare memory with the last write of every sector that the slice holds in S or not at all
  function automatic void check_memory_image(int rounds);
    int checked;
    checked = 0;
    for (int round = 0; round < rounds; round++)
      for (int t = 0; t < 8; t++)
        for (int set = 0; set < 2; set++)
          for (int b = 0; b < 4; b++)
            for (int s = 0; s < 4; s++) begin
              sector_addr_t sector;
              logic [2:0] state;
              sector = make_sector(make_line(b, 24 + set, 5000 + 8 * round + t), s);
              state = u_home.dir(sector);
              if (state == STATE_I || state == STATE_S) begin
                checked++;
                if (scoreboard::memory_value(sector) !== scoreboard::get_sector(sector).latest())
                  fail($sformatf("memory holds a stale value of sector %h (listed %s) after its WriteBacks", sector,
                                 state_name(state)));
              end
            end
    $display("[%0d] writeback slot: memory matches the last write of %0d sectors", cycle, checked);
  endfunction

  // Each port writes its own sector of two sets of eight lines in every
  // bank, half of the writes partial, so that every eviction is dirty. The
  // home agent fails the run when a slot carries a second beat before the
  // WriteBack that names its first.
  task automatic writeback_slot_round(int round, string what);
    longint writebacks;
    $display("[%0d] writeback slot: %s", cycle, what);
    writebacks = home_messages[MREQ_WRITE_BACK];
    for (int t = 0; t < 8; t++)
      for (int set = 0; set < 2; set++)
        for (int b = 0; b < 4; b++)
          for (int s = 0; s < 4; s++)
            scoreboard::issue_write(s, make_sector(make_line(b, 24 + set, 5000 + 8 * round + t), s), random_sector_data(),
                                    (t + s) % 2 ? partial_mask() : '1);
    wait_idle(20000, what);
    $display("[%0d] writeback slot: %0d WriteBacks joined", cycle, home_messages[MREQ_WRITE_BACK] - writebacks);
    check_memory_image(round + 1);
  endtask

  task automatic test_writeback_slot();
    home_fill_delay_min = 0;
    home_fill_delay_max = 4;
    home_credit_delay_min = 0;
    home_credit_delay_max = 0;
    writeback_slot_round(0, "grants 0 to 4 cycles after each request, credits in the next cycle, empty sets");
    writeback_slot_round(1, "grants 0 to 4 cycles after each request, credits in the next cycle, sets of dirty lines");
    home_req_credit_extra_min = 10;
    home_req_credit_extra_max = 30;
    writeback_slot_round(2, "mem_req credits 10 to 30 cycles late");
    home_req_credit_extra_min = 0;
    home_req_credit_extra_max = 0;
    home_fill_delay_min = 2;
    home_fill_delay_max = 10;
    writeback_slot_round(3, "grants 2 to 10 cycles after each request");

    // Hold many slots of every bank with their beats sent and WriteBacks waiting
    for (int b = 0; b < 4; b++)
      slots_waiting_max[b] = 0;
    req_credit_bursts = 1;
    writeback_slot_round(4, "mem_req credits withheld for 150 of every 180 cycles");
    req_credit_bursts = 0;
    home_stall_req_credit = 0;
    for (int b = 0; b < 4; b++) begin
      $display("[%0d] writeback slot: bank %0d held up to %0d slots with the beat sent and the WriteBack waiting", cycle, b,
               slots_waiting_max[b]);
      if (slots_waiting_max[b] < 4)
        fail($sformatf("bank %0d held at most %0d slots with a WriteBack waiting, so the case did not arise", b,
                       slots_waiting_max[b]));
    end

    // Read every line back, which evicts the dirty lines once more
    $display("[%0d] writeback slot: reading every line back", cycle);
    for (int round = 0; round < 5; round++)
      for (int t = 0; t < 8; t++) begin
        for (int set = 0; set < 2; set++)
          for (int b = 0; b < 4; b++)
            read_line((b + t) % 4, make_line(b, 24 + set, 5000 + 8 * round + t));
        wait_idle(5000, "reading the written lines back");
      end
    check_counters("the writeback slot test");
  endtask

  // Probe answer order
  // The probe slot of sector 3 holds a beat that cannot drain, so a probe of
  // sectors 0 and 3 changes sector 0 and then waits for that slot before it
  // answers. A request of sector 0 that the change caused must wait for the
  // answer too.
  bit watch_on = 0;
  line_addr_t watch_line;
  sector_addr_t watch_sector;
  logic [7:0] watch_probe_id;
  longint watch_probe_cycle;
  longint watch_answer_cycle;
  logic [11:0] watch_answer_state;
  logic [3:0] watch_answer_data;
  longint watch_request_cycle;
  logic [2:0] watch_request_opcode;

  always @(posedge core_clk)
    if (watch_on && core_rst_n === 1'b1 && mem_active === 1'b1) begin
      if (mem_prb_valid === 1'b1 && mem_prb_addr == watch_line && watch_probe_cycle < 0) begin
        watch_probe_id = mem_prb_id;
        watch_probe_cycle = cycle;
      end
      if (mem_prs_valid === 1'b1 && watch_probe_cycle >= 0 && mem_prs_id == watch_probe_id && watch_answer_cycle < 0) begin
        watch_answer_cycle = cycle;
        watch_answer_state = mem_prs_state;
        watch_answer_data = mem_prs_data;
      end
      if (mem_req_valid === 1'b1 && mem_req_opcode <= MREQ_UPGRADE && {mem_req_addr, mem_req_sector} == watch_sector &&
          watch_request_cycle < 0) begin
        watch_request_cycle = cycle;
        watch_request_opcode = mem_req_opcode;
      end
    end

  // Take every mem_wb credit with the beats of two probes in another bank,
  // then leave a beat in the bank's probe slot 28+sector
  task automatic block_probe_slot(int bank, int other, longint tag, int sector);
    line_addr_t blocker;
    int waited;
    blocker = make_line(bank, 30, tag);
    scoreboard::issue_write(1, make_sector(blocker, sector), random_sector_data(), '1);
    for (int k = 0; k < 2; k++)
      write_line(2, make_line(other, 30 + k, tag), 4'b1111);
    wait_idle(2000, "dirtying the lines to probe");
    home_stall_wb_credit = 1;
    for (int k = 0; k < 2; k++)
      probe_and_wait(make_line(other, 30 + k, tag), 1, 4'b1111, 300, "invalidating probe of four dirty sectors");
    waited = 0;
    while (slice_wb_credits != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 300) begin
        fail($sformatf("the slice still holds %0d mem_wb credits after two probes of four dirty sectors", slice_wb_credits));
        return;
      end
    end
    probe_and_wait(blocker, 1, 4'(1 << sector), 300, "invalidating probe of a dirty sector without mem_wb credits");
  endtask

  task automatic probe_order_case(bit inval, int offset, longint tag);
    line_addr_t line;
    request_record request;
    string opcode_name;
    int waited;
    line = make_line(1, 31, tag);
    if (inval)
      $display("[%0d] probe order: invalidating probe of sectors 0 and 3, then a read of sector 0 %0d cycles after it",
               cycle, offset);
    else
      $display("[%0d] probe order: shared probe of sectors 0 and 3, then a write of sector 0 %0d cycles after it",
               cycle, offset);

    // Hold sector 0 in M for the invalidating probe or in E for the shared one, and sector 3 valid
    home_grant_exclusive = 1;
    if (inval)
      scoreboard::issue_write(0, make_sector(line, 0), random_sector_data(), '1);
    else
      scoreboard::issue_read(0, make_sector(line, 0));
    scoreboard::issue_read(0, make_sector(line, 3));
    wait_idle(2000, "the line to probe");
    home_grant_exclusive = 0;
    block_probe_slot(1, 2, tag, 3);

    // Send the probe, then the client request while the answer waits for slot 28+3
    watch_line = line;
    watch_sector = make_sector(line, 0);
    watch_probe_cycle = -1;
    watch_answer_cycle = -1;
    watch_request_cycle = -1;
    watch_on = 1;
    scoreboard::order_probe(line, inval, 4'b1001);
    waited = 0;
    while (watch_probe_cycle < 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (watch_probe_cycle < 0)
      fail($sformatf("probe of line %h not sent within 100 cycles", line));
    wait_cycles(offset);
    if (inval)
      request = scoreboard::issue(0, OP_READ, make_sector(line, 0), random_sector_data(), '0);
    else
      request = scoreboard::issue(0, OP_WRITE, make_sector(line, 0), random_sector_data(), partial_mask());
    wait_cycles(200);
    if (!request.accepted || (watch_answer_cycle >= 0 && watch_answer_cycle <= request.accept_cycle))
      fail($sformatf("the probe of line %h was answered before its client request was accepted, so the case did not arise", line));
    home_stall_wb_credit = 0;
    wait_idle(3000, "the probe answer and the client request");
    watch_on = 0;
    if (watch_request_opcode == MREQ_UPGRADE)
      opcode_name = "Upgrade";
    else if (watch_request_opcode == MREQ_READ_SHARED)
      opcode_name = "ReadShared";
    else
      opcode_name = "ReadUnique";
    if (watch_request_cycle < 0)
      $display("[%0d] probe order: probe in cycle %0d, answer in cycle %0d, no request of sector 0", cycle,
               watch_probe_cycle, watch_answer_cycle);
    else
      $display("[%0d] probe order: probe in cycle %0d, %s in cycle %0d, answer in cycle %0d", cycle,
               watch_probe_cycle, opcode_name, watch_request_cycle, watch_answer_cycle);
    if (watch_request_cycle >= 0 && (watch_answer_cycle < 0 || watch_request_cycle < watch_answer_cycle))
      fail($sformatf("%s of line %h sector 0 on mem_req in cycle %0d, before the answer of its probe in cycle %0d",
                     opcode_name, line, watch_request_cycle, watch_answer_cycle));
    read_line(2, line);
    wait_idle(2000, "reading the probed line back");
  endtask

  // Fill right behind a probe
  // Probe slot 28+1 holds a beat that cannot drain, so the operation of
  // sector 1 of an invalidating probe of sectors 0 and 1 waits. The fill of
  // sector 1's pending ReadShared, sent in the next cycle, must wait behind
  // it: the answer finds sector 1 in I, and the fill then installs it.
  task automatic probe_fill_case(int bank, longint tag);
    line_addr_t line;
    request_record request;
    logic [11:0] expected;
    longint misses;
    int waited;
    line = make_line(bank, 31, tag);
    $display("[%0d] probe order: bank %0d, invalidating probe of sectors 0 and 1 with the fill of sector 1 right behind it",
             cycle, bank);

    // Hold sector 0 in E, then block probe slot 28+1
    home_grant_exclusive = 1;
    scoreboard::issue_read(0, make_sector(line, 0));
    wait_idle(2000, "the line to probe");
    block_probe_slot(bank, (bank + 1) % 4, tag, 1);

    // Leave a ReadShared of sector 1 without its fill
    home_stall_fill = 1;
    misses = miss_messages();
    request = scoreboard::issue(0, OP_READ, make_sector(line, 1), random_sector_data(), '0);
    wait_home_request(misses, 300, "the read miss of sector 1");

    // Send the probe and the fill in the next cycle
    watch_line = line;
    watch_sector = make_sector(line, 1);
    watch_probe_cycle = -1;
    watch_answer_cycle = -1;
    watch_request_cycle = -1;
    watch_on = 1;
    scoreboard::order_probe(line, 1, 4'b0011, 0, 1);
    waited = 0;
    while (watch_probe_cycle < 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (watch_probe_cycle < 0)
      fail($sformatf("probe of line %h not sent within 100 cycles", line));
    wait_cycles(150);
    if (watch_answer_cycle >= 0)
      fail($sformatf("the probe of line %h was answered while probe slot 28+1 was busy, so the case did not arise", line));
    home_stall_fill = 0;
    home_stall_wb_credit = 0;
    wait_idle(3000, "the probe answer and the fill behind it");
    watch_on = 0;
    home_grant_exclusive = 0;

    // Check the answer against the states at the probe's arrival
    expected = '0;
    expected[2:0] = STATE_E;
    expected[5:3] = STATE_I;
    $display("[%0d] probe order: probe in cycle %0d, answer in cycle %0d, found %h, data %b", cycle, watch_probe_cycle,
             watch_answer_cycle, watch_answer_state, watch_answer_data);
    if (watch_answer_state !== expected || watch_answer_data !== 4'b0000)
      fail($sformatf("probe of line %h found %h with data %b, expected %h without data: sector 1 had its ReadShared pending",
                     line, watch_answer_state, watch_answer_data, expected));

    // Read the line back: sector 1 hits and the other three miss
    misses = miss_messages();
    read_line(1, line);
    wait_idle(2000, "reading the probed line back");
    if (miss_messages() - misses != 3)
      fail($sformatf("reading line %h back made %0d memory requests, expected 3: sector 1 must hold its fill after the probe",
                     line, miss_messages() - misses));
  endtask

  task automatic test_probe_order();
    probe_order_case(0, 30, 6000);
    probe_order_case(1, 31, 6010);
    probe_order_case(0, 5, 6020);
    probe_order_case(1, 5, 6030);
    probe_order_case(0, 80, 6040);
    probe_order_case(1, 80, 6050);
    for (int bank = 3; bank >= 0; bank--)
      probe_fill_case(bank, 6100 + 10 * bank);
    check_counters("the probe order test");
  endtask

  // Fills while two ports hold their responses
  // Ports 1 and 2 miss eight times in each of banks 1 and 2 while ports 0 and
  // 3 queue twelve hits each in those banks and take no response. Each bank
  // takes a fill at most every second cycle, and a fill credit returns about
  // ten cycles after its fill, so the sixteen fills need some 40 cycles. A
  // read miss of an idle bank and a probe each need about 30. The test allows
  // 200 cycles for each.
  task automatic test_fill_stall();
    line_addr_t probed;
    request_record far_read;
    longint misses;
    longint released;
    longint answers;
    int waited;
    for (int k = 0; k < 3; k++) begin
      write_line(0, make_line(1, 40 + k, 3000), 4'b1111);
      write_line(3, make_line(2, 40 + k, 3000), 4'b1111);
    end
    probed = make_line(1, 44, 3000);
    write_line(2, probed, 4'b1111);
    wait_idle(2000, "warming banks 1 and 2");

    $display("[%0d] fill stall: sixteen read misses in banks 1 and 2 with their fills held", cycle);
    home_fill_delay_min = 2;
    home_fill_delay_max = 4;
    home_stall_fill = 1;
    misses = miss_messages();
    for (int k = 0; k < 8; k++) begin
      scoreboard::issue_read(1, make_sector(make_line(k < 4 ? 1 : 2, k % 4, 3100), 0));
      scoreboard::issue_read(2, make_sector(make_line(k < 4 ? 1 : 2, 4 + k % 4, 3100), 0));
    end
    waited = 0;
    while (miss_messages() - misses < 16 && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (miss_messages() - misses < 16)
      fail($sformatf("%0d of sixteen read misses reached mem_req within 300 cycles", miss_messages() - misses));

    $display("[%0d] fill stall: ports 0 and 3 hold rsp_ready low behind twelve read hits each", cycle);
    client_hold_ready_until[0] = cycle + 1000000;
    client_hold_ready_until[3] = cycle + 1000000;
    for (int k = 0; k < 12; k++) begin
      scoreboard::issue_read(0, make_sector(make_line(1, 40 + k / 4, 3000), k % 4));
      scoreboard::issue_read(3, make_sector(make_line(2, 40 + k / 4, 3000), k % 4));
    end
    wait_cycles(100);

    $display("[%0d] fill stall: the home agent sends the sixteen fills", cycle);
    released = cycle;
    home_stall_fill = 0;
    waited = 0;
    while ((u_home.requests.size() != 0 || home_fill_credits != HOME_FILL_CREDITS) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_home.requests.size() != 0 || home_fill_credits != HOME_FILL_CREDITS)
      fail($sformatf("%0d fills still unsent and %0d of %0d fill credits with the slice 200 cycles after the fills were released",
                     u_home.requests.size(), HOME_FILL_CREDITS - home_fill_credits, HOME_FILL_CREDITS));
    while (cycle < released + 400)
      @(posedge core_clk);

    $display("[%0d] fill stall: a read miss to bank 3 and a shared probe of bank 1", cycle);
    far_read = scoreboard::issue(1, OP_READ, make_sector(make_line(3, 8, 3100), 0), random_sector_data(), '0);
    answers = home_probe_answers;
    scoreboard::order_probe(probed, 0, 4'b1111);
    waited = 0;
    while (!(far_read.answered && home_probe_answers > answers) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!far_read.answered)
      fail("the read miss of bank 3 was not answered within 200 cycles while ports 0 and 3 held their responses");
    if (home_probe_answers == answers)
      fail("the shared probe of bank 1 was not answered within 200 cycles while ports 0 and 3 held their responses");

    $display("[%0d] fill stall: ports 0 and 3 take their responses", cycle);
    client_hold_ready_until[0] = cycle;
    client_hold_ready_until[3] = cycle;
    wait_idle(3000, "the held responses");
    check_counters("the fill stall test");
  endtask

  // Requests while the home agent keeps probing their bank
  // Bank 2 holds four lines in M and four of its lines are absent; the home
  // agent sends a shared probe of a random set of sectors of one of the eight
  // lines whenever it holds a mem_prb credit and that line has no probe
  // outstanding, for 3,000 cycles. Three misses of other lines of bank 2, a
  // read, a write and a read, go out during the stream. Each may wait only
  // for the answers of the probes that the bank had taken when the request
  // was made: at most the home agent's four probe credits' worth, plus as many
  // taken while the miss passes the bank's pipeline. The test fails a request
  // that reaches mem_req after more than eight probe answers counted from its
  // acceptance, or more than 200 cycles after it.
  bit stream_on = 0;
  sector_addr_t stream_sector;
  longint stream_request_cycle;
  longint stream_answers_at_request;

  always @(posedge core_clk)
    if (stream_on && core_rst_n === 1'b1 && mem_active === 1'b1)
      if (mem_req_valid === 1'b1 && mem_req_opcode <= MREQ_UPGRADE && {mem_req_addr, mem_req_sector} == stream_sector &&
          stream_request_cycle < 0) begin
        stream_request_cycle = cycle;
        stream_answers_at_request = home_probe_answers;
      end

  task automatic probe_stream_request(int port, logic [1:0] opcode, sector_addr_t sector, string what);
    request_record request;
    longint answers_at_accept;
    int waited;
    stream_sector = sector;
    stream_request_cycle = -1;
    request = scoreboard::issue(port, opcode, sector, random_sector_data(), opcode == OP_WRITE ? '1 : '0);
    waited = 0;
    while (!request.accepted && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (!request.accepted) begin
      fail($sformatf("probe stream: the %s was not accepted within 100 cycles", what));
      return;
    end
    answers_at_accept = home_probe_answers;
    while (stream_request_cycle < 0 && cycle - request.accept_cycle < 3000)
      @(posedge core_clk);
    if (stream_request_cycle < 0) begin
      fail($sformatf("probe stream: the %s accepted in cycle %0d reached no memory request in 3,000 cycles, %0d probe answers later",
                     what, request.accept_cycle, home_probe_answers - answers_at_accept));
      return;
    end
    $display("[%0d] probe stream: %s accepted in cycle %0d, on mem_req in cycle %0d, after %0d probe answers", cycle,
             what, request.accept_cycle, stream_request_cycle, stream_answers_at_request - answers_at_accept);
    if (stream_request_cycle - request.accept_cycle > 200 || stream_answers_at_request - answers_at_accept > 2 * HOME_PRB_CREDITS)
      fail($sformatf("probe stream: the %s accepted in cycle %0d reached mem_req in cycle %0d, after %0d probe answers",
                     what, request.accept_cycle, stream_request_cycle, stream_answers_at_request - answers_at_accept));
  endtask

  task automatic test_probe_stream();
    line_addr_t saved_pool [$];
    line_addr_t lines [$];
    longint started;
    longint answers;
    saved_pool = probe_pool;
    home_credit_delay_min = 0;
    home_credit_delay_max = 6;
    home_grant_exclusive = 1;
    for (int k = 0; k < 4; k++) begin
      lines.push_back(make_line(2, 48 + k, 7000));
      write_line(k, lines[k], 4'b1111);
    end
    wait_idle(3000, "writing four lines of bank 2");
    home_grant_exclusive = 0;
    for (int k = 0; k < 4; k++)
      lines.push_back(make_line(2, 52 + k, 7000));

    $display("[%0d] probe stream: shared probes of bank 2 whenever a probe credit is free", cycle);
    probe_pool = lines;
    home_probe_shared_only = 1;
    home_probe_percent = 100;
    started = cycle;
    answers = home_probe_answers;
    stream_on = 1;
    wait_cycles(200);
    probe_stream_request(1, OP_READ, make_sector(make_line(2, 56, 7000), 0), "read miss of bank 2");
    while (cycle < started + 1200)
      @(posedge core_clk);
    probe_stream_request(2, OP_WRITE, make_sector(make_line(2, 57, 7000), 1), "write miss of bank 2");
    while (cycle < started + 2200)
      @(posedge core_clk);
    probe_stream_request(3, OP_READ, make_sector(make_line(2, 58, 7000), 2), "read miss of bank 2");
    while (cycle < started + 3200)
      @(posedge core_clk);
    home_probe_percent = 0;
    stream_on = 0;
    $display("[%0d] probe stream: %0d probes of bank 2 answered in 3,200 cycles", cycle, home_probe_answers - answers);
    if (home_probe_answers - answers < 100)
      fail($sformatf("probe stream: only %0d probes answered in 3,200 cycles, so the stream did not arise",
                     home_probe_answers - answers));
    wait_idle(3000, "the probe stream");
    home_probe_shared_only = 0;
    probe_pool = saved_pool;
    scoreboard::home_defaults();
    check_counters("the probe stream test");
  endtask

  // Run the memory-side order tests in one run, to stay within the run count
  task automatic test_memory_side();
    test_writeback_slot();
    test_probe_order();
    test_fill_stall();
    test_probe_stream();
  endtask

  initial begin
    start_bench();
    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "review": test_review();
      "writeback_slot": test_writeback_slot();
      "probe_order": test_probe_order();
      "fill_stall": test_fill_stall();
      "probe_stream": test_probe_stream();
      "memory_side": test_memory_side();
      "races": test_races();
      "limits": test_limits();
      "stress": test_stress();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
