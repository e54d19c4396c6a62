--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=stress +seed=1",
       "+test=stress +seed=2",
       "+test=stress +seed=3",
-      "+test=stress +seed=4"
+      "+test=stress +seed=4",
+      "+test=fill_flag"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/l2s_bank.json
+++ b/designs/l2s_bank.json
@@ -67,7 +67,8 @@
       "+test=stress +seed=1",
       "+test=stress +seed=2",
       "+test=stress +seed=3",
-      "+test=stress +seed=4"
+      "+test=stress +seed=4",
+      "+test=fill_flag"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/l2s_slice_tb.sv
+++ b/tb/l2s_slice_tb.sv
@@ -697,7 +697,7 @@
     scoreboard::register_expect(REG_MEMREQS, 32'(count_memreqs), "MEMREQS");
     scoreboard::register_expect(REG_FILLS, 32'(count_fills), "FILLS");
     scoreboard::register_expect(REG_PROBES, 32'(count_probes), "PROBES");
-    scoreboard::register_expect(REG_ERROR, {31'd0, error_flag}, "ERROR");
+    scoreboard::register_expect(REG_ERROR, scoreboard::error_value(), "ERROR");
     scoreboard::register_expect(REG_STATUS, 32'd3, "STATUS at idle");
     wait_registers();
     home_probe_percent = probe_percent;
@@ -2572,7 +2572,7 @@
     wait_registers();
     error_flag = 0;
     wait_fabric(32);
-    scoreboard::register_expect(REG_ERROR, 32'd0, "ERROR 32 fabric cycles after write-one-to-clear");
+    scoreboard::register_expect(REG_ERROR, scoreboard::error_value(), "ERROR 32 fabric cycles after write-one-to-clear");
     wait_registers();
   endtask
 
@@ -2673,6 +2673,273 @@
     limit_random();
   endtask
 
+  // Unexpected-fill flag
+  // A fill that names a merge entry with nothing pending sets a sticky flag
+  // in ERROR, which a write of one clears.
+  string chosen_flag_case;
+  realtime hreadyout_rise_time;
+
+  always @(posedge ahb_hreadyout)
+    hreadyout_rise_time = $realtime;
+
+  function automatic bit run_flag_case(string name);
+    if (chosen_flag_case != "" && chosen_flag_case != name)
+      return 0;
+    $display("[%0d] fill flag: %s", cycle, name);
+    return 1;
+  endfunction
+
+  // Read ERROR once the snapshot has caught up
+  task automatic expect_error_settled(string what);
+    wait_cycles(60);
+    wait_fabric(16);
+    scoreboard::register_expect(REG_ERROR, scoreboard::error_value(), what);
+    wait_registers();
+  endtask
+
+  // A fill for a free entry of bank 2 while the slice is idle
+  task automatic send_stray_fill(int entry);
+    wait_idle(2000, "the slice before a stray fill");
+    scoreboard::order_fill(5'(8 * 2 + entry), 2'(entry % 4), STATE_M, random_sector_data());
+    while (fill_orders.size() != 0)
+      @(posedge core_clk);
+    check_credits("a stray fill");
+  endtask
+
+  task automatic clear_fill_flag();
+    logic [31:0] clear;
+    clear = '0;
+    clear[ERROR_FILL_BIT] = 1'b1;
+    scoreboard::register_write(REG_ERROR, clear);
+    wait_registers();
+    fill_flag = 0;
+    wait_fabric(32);
+  endtask
+
+  task automatic fill_flag_set();
+    expect_error_settled("ERROR before any stray fill");
+    send_stray_fill(7);
+    expect_error_settled("ERROR after a fill for a free merge entry");
+
+    // The dropped fill leaves the merge buffer as before: each miss gets its own grant
+    for (int e = 0; e < 8; e++)
+      scoreboard::issue_read(e % 4, make_sector(make_line(2, 40, 8000 + e), e % 4));
+    wait_idle(2000, "misses after a stray fill");
+    expect_error_settled("ERROR after the misses that reuse the stray fill's entry");
+  endtask
+
+  // A fill for another sector of an allocated entry is dropped and sets nothing
+  task automatic fill_flag_allocated_entry();
+    line_addr_t line;
+    longint misses;
+    clear_fill_flag();
+    expect_error_settled("ERROR after clearing the flag");
+    line = make_line(0, 41, 8010);
+    hold_line(line);
+    misses = miss_messages();
+    scoreboard::issue_read(0, make_sector(line, 0));
+    wait_home_request(misses, 300, "read miss");
+    scoreboard::order_fill(home_last_entry, 2'd2, STATE_M, random_sector_data());
+    wait_cycles(40);
+    expect_error_settled("ERROR after a fill for a sector that its allocated entry does not wait for");
+    release_lines();
+    wait_idle(2000, "the held read miss");
+  endtask
+
+  task automatic fill_flag_sticky();
+    send_stray_fill(6);
+    make_pool(1, 4, 8100);
+    start_traffic(40, 8, 40, 20, 0);
+    for (int k = 0; k < 3; k++) begin
+      wait_cycles(400);
+      scoreboard::register_expect(REG_ERROR, scoreboard::error_value(), "ERROR under traffic after a stray fill");
+      wait_registers();
+    end
+    stop_traffic();
+    wait_idle(3000, "traffic after a stray fill");
+    expect_error_settled("ERROR at idle after traffic");
+  endtask
+
+  // Write one to clear, bit by bit
+  task automatic fill_flag_clear();
+    logic [31:0] clear;
+    send_stray_fill(5);
+    void'(scoreboard::issue(1, 2'd2, make_sector(make_line(1, 42, 8020), 1), random_sector_data(), '1));
+    wait_idle(2000, "an illegal opcode");
+    expect_error_settled("ERROR with both flags set");
+
+    scoreboard::register_write(REG_ERROR, 32'd0);
+    wait_registers();
+    wait_fabric(32);
+    scoreboard::register_expect(REG_ERROR, scoreboard::error_value(), "ERROR after writing 0");
+    wait_registers();
+    wait_fabric(200);
+    scoreboard::register_expect(REG_ERROR, scoreboard::error_value(), "ERROR 200 fabric cycles after writing 0");
+    wait_registers();
+
+    scoreboard::register_write(REG_ERROR, 32'd1);
+    wait_registers();
+    error_flag = 0;
+    wait_fabric(32);
+    scoreboard::register_expect(REG_ERROR, scoreboard::error_value(), "ERROR after clearing bit 0 alone");
+    wait_registers();
+
+    clear = ~32'd1;
+    scoreboard::register_write(REG_ERROR, clear);
+    wait_registers();
+    fill_flag = 0;
+    wait_fabric(32);
+    scoreboard::register_expect(REG_ERROR, scoreboard::error_value(), "ERROR 32 fabric cycles after clearing the fill flag");
+    wait_registers();
+    expect_error_settled("ERROR after clearing the fill flag, settled");
+  endtask
+
+  // A stray fill swept across the arrival of a clear
+  // Each trial starts at the same phase of both clocks (735 ns is 625 core
+  // and 294 fabric cycles), writes one to clear, and sends the fill a whole
+  // number of core cycles later. One offset meets the clear in the cycle
+  // in which it lands. Fills before it leave the flag clear and fills after
+  // it leave the flag set, so the outcome must change exactly once.
+  task automatic fill_flag_meets_clear();
+    logic [31:0] clear;
+    int outcome [int];
+    int first_set;
+    int after;
+    realtime start;
+    clear = '0;
+    clear[ERROR_FILL_BIT] = 1'b1;
+    first_set = 1000;
+    after = 0;
+    for (int offset = -6; offset < 90 && after < 6; offset++) begin
+      send_stray_fill(offset & 7);
+      wait_cycles(60);
+      wait_fabric(16);
+      start = $ceil(($realtime + 1.0) / 735.0) * 735.0 + 0.1;
+      #(start - $realtime);
+      if (offset < 0) begin
+        #((offset + 6) * core_period);
+        scoreboard::order_fill(5'(8 * 2 + (offset & 7)), 2'd1, STATE_M, random_sector_data());
+        #((-offset) * core_period);
+        scoreboard::register_write(REG_ERROR, clear);
+      end else begin
+        #(6 * core_period);
+        scoreboard::register_write(REG_ERROR, clear);
+        #(offset * core_period);
+        scoreboard::order_fill(5'(8 * 2 + (offset & 7)), 2'd1, STATE_M, random_sector_data());
+      end
+      wait_registers();
+      while (fill_orders.size() != 0)
+        @(posedge core_clk);
+      wait_cycles(60);
+      wait_fabric(40);
+      scoreboard::register_access(0, REG_ERROR, '0, 0, '0, "ERROR after a fill swept across a clear");
+      wait_registers();
+      outcome[offset] = int'(register_last_read[ERROR_FILL_BIT]);
+      fill_flag = register_last_read[ERROR_FILL_BIT];
+      if (outcome[offset] == 1 && first_set == 1000)
+        first_set = offset;
+      if (first_set != 1000)
+        after++;
+      if (outcome[offset] == 0 && first_set != 1000)
+        fail($sformatf("a fill %0d core cycles after the clear was lost, but one at %0d cycles was kept", offset, first_set));
+    end
+    $display("[%0d] fill flag: a fill %0d core cycles or more after the clear's write is kept, an earlier one is cleared",
+             cycle, first_set);
+    if (first_set == 1000)
+      fail("no fill swept across the clear left the flag set");
+    else if (first_set == -6)
+      fail("a fill before the clear's write left the flag set");
+  endtask
+
+  // After a fabric reset ERROR reads 0 until the first snapshot arrives, at
+  // most 4 core and 5 fabric cycles after ahb_hreadyout rises, and the flag
+  // from then on
+  task automatic read_error_after_fabric_reset(string what);
+    while (ahb_hreadyout !== 1'b1)
+      @(posedge fabric_clk);
+    scoreboard::register_access(0, REG_ERROR, '0, 0, '0, {"ERROR in the first transfer after ", what});
+    wait_registers();
+    if (register_last_read !== 32'd0 && register_last_read !== scoreboard::error_value())
+      fail($sformatf("ERROR reads %h in the first transfer after %s, expected 0 or %h", register_last_read, what,
+                     scoreboard::error_value()));
+    while ($realtime < hreadyout_rise_time + 4 * core_period + 5 * fabric_period)
+      @(posedge fabric_clk);
+    scoreboard::register_expect(REG_ERROR, scoreboard::error_value(),
+                                {"ERROR 4 core and 5 fabric cycles after ahb_hreadyout rises, after ", what});
+    wait_registers();
+  endtask
+
+  // Each reset alone, with a read of ERROR in the first cycle after it
+  task automatic fill_flag_resets();
+    // Core reset clears the flag
+    send_stray_fill(4);
+    expect_error_settled("ERROR before a core reset");
+    @(posedge fabric_clk);
+    drive_core_reset(1'b0);
+    #(reset_ns);
+    drive_core_reset(1'b1);
+    scoreboard::register_expect(REG_ERROR, 32'd0, "ERROR in the first fabric cycle after a core reset");
+    wait_registers();
+    wait_ready("a core reset with the fill flag set");
+    scoreboard::register_expect(REG_ERROR, 32'd0, "ERROR once mem_active has risen after a core reset");
+    wait_registers();
+    expect_error_settled("ERROR after a core reset, settled");
+
+    // Fabric reset keeps it, and the first transfer after the release shows it
+    send_stray_fill(3);
+    void'(scoreboard::issue(2, 2'd3, make_sector(make_line(2, 43, 8030), 0), random_sector_data(), '1));
+    wait_idle(2000, "an illegal opcode");
+    expect_error_settled("ERROR before a fabric reset");
+    @(posedge fabric_clk);
+    #(fabric_period * 0.1);
+    fabric_reset_pulse(reset_ns);
+    read_error_after_fabric_reset("a fabric reset");
+    check_first_register_access();
+
+    // A stray fill while the register side is in reset sets it all the same
+    clear_fill_flag();
+    expect_error_settled("ERROR cleared before a fabric reset");
+    @(posedge fabric_clk);
+    #(fabric_period * 0.1);
+    fabric_released = 0;
+    drive_fabric_reset(1'b0);
+    scoreboard::order_fill(5'(8 * 2 + 2), 2'd3, STATE_E, random_sector_data());
+    #(reset_ns);
+    drive_fabric_reset(1'b1);
+    fabric_release_time = $realtime;
+    hreadyout_risen = 0;
+    fabric_released = 1;
+    wait_cycles(60);
+    scoreboard::register_expect(REG_ERROR, scoreboard::error_value(), "ERROR after a stray fill during a fabric reset");
+    wait_registers();
+
+    // Both resets clear it
+    both_reset_pulses(0.0, 0.0);
+    scoreboard::register_expect(REG_ERROR, 32'd0, "ERROR in the first transfer after both resets");
+    wait_registers();
+    wait_ready("both resets with the fill flag set");
+    check_first_register_access();
+    expect_error_settled("ERROR after both resets, settled");
+  endtask
+
+  task automatic test_fill_flag();
+    chosen_flag_case = "";
+    void'($value$plusargs("case=%s", chosen_flag_case));
+    if (run_flag_case("set"))
+      fill_flag_set();
+    if (run_flag_case("allocated_entry"))
+      fill_flag_allocated_entry();
+    if (run_flag_case("sticky"))
+      fill_flag_sticky();
+    if (run_flag_case("clear"))
+      fill_flag_clear();
+    if (run_flag_case("meets_clear"))
+      fill_flag_meets_clear();
+    if (run_flag_case("resets"))
+      fill_flag_resets();
+    check_counters("the fill flag cases");
+  endtask
+
   // Random stress
   task automatic test_stress();
     int flavour;
@@ -3229,6 +3496,7 @@
   initial begin
     start_bench();
     case (test_name)
+      "fill_flag": test_fill_flag();
       "workload": test_workload();
       "reset": test_reset();
       "review": test_review();
--- a/tb/l2s_tb_home.sv
+++ b/tb/l2s_tb_home.sv
@@ -611,6 +611,8 @@
     mem_fill_has_data <= order.has_data;
     mem_fill_data <= order.data;
     note($sformatf("unexpected fill entry %0d sector %0d", order.entry, order.sector));
+    if (entry_sectors[order.entry] == 4'd0 && rst_n === 1'b1)
+      fill_flag = 1;
     home_fill_credits--;
     if (count_enable && rst_n === 1'b1)
       count_fills++;
--- a/tb/l2s_tb_pkg.sv
+++ b/tb/l2s_tb_pkg.sv
@@ -36,6 +36,7 @@
   localparam logic [11:0] REG_FILLS = 12'h01C;
   localparam logic [11:0] REG_PROBES = 12'h020;
   localparam logic [31:0] ID_VALUE = 32'h4C325301;
+  localparam int ERROR_FILL_BIT = 1;
 
   // Sizes from the interface
   localparam int PORTS = 4;
@@ -215,6 +216,7 @@
   longint count_fills;
   longint count_probes;
   bit error_flag;
+  bit fill_flag;
 
   // Response statistics
   longint responses [PORTS];
@@ -365,6 +367,15 @@
       count_fills = 0;
       count_probes = 0;
       error_flag = 0;
+      fill_flag = 0;
+    endfunction
+
+    static function automatic logic [31:0] error_value();
+      logic [31:0] value;
+      value = '0;
+      value[0] = error_flag;
+      value[ERROR_FILL_BIT] = fill_flag;
+      return value;
     endfunction
 
     static function automatic void scoreboard_init();
--- /dev/null
+++ b/tests/cases/eco_fill_flag_base/expected.txt
@@ -0,0 +1,5 @@
+FAIL +test=fill_flag +case=set (wall
+FAIL +test=fill_flag +case=sticky (wall
+FAIL +test=fill_flag +case=clear (wall
+FAIL +test=fill_flag +case=meets_clear (wall
+FAIL +test=fill_flag +case=resets (wall
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -18,6 +18,7 @@
   "+test=stress +seed=2"
   "+test=stress +seed=3"
   "+test=stress +seed=4"
+  "+test=fill_flag"
 )
 
 rtl=${BENCH_RTL:-"rtl/*.sv"}
