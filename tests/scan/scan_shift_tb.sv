// Scan shift bench

`ifdef SCAN_SLICE
`define SCAN_PORTS 96
`else
`define SCAN_PORTS 16
`endif

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int MAX_LENGTH = 1024;
  localparam int PATTERN = 1200;
  localparam int WALK = 64;
  localparam int CYCLES = MAX_LENGTH + PATTERN;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [PORTS-1:0]  scan_in = '0;
  logic [PORTS-1:0]  scan_out;

  // 100 MHz shift clock
  always #5 clk = ~clk;

`ifdef SCAN_SLICE
  l2s_slice dut (
    .core_clk     (clk),
    .fabric_clk   (clk),
    .core_rst_n   (rst_n),
    .fabric_rst_n (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  l2s_bank dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int  length [PORTS];
  bit  invert [PORTS];
  bit  used [PORTS];
  bit  pattern [PORTS][PATTERN];
  bit  seen [PORTS][CYCLES];
  int  failures = 0;
  int  longest = 0;

  // Read the chain list
  task automatic read_chains();
    string path;
    int    file;
    int    bit_index;
    int    flops;
    int    inverted;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d", bit_index, flops, inverted) == 3) begin
      if (bit_index < 0 || bit_index >= PORTS || flops < 1 || flops > MAX_LENGTH)
        $fatal(1, "bad chain line: %0d %0d %0d", bit_index, flops, inverted);
      used[bit_index] = 1'b1;
      length[bit_index] = flops;
      invert[bit_index] = inverted[0];
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
  endtask

  // Walking one, walking zero, then random bits
  task automatic make_patterns();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < PORTS; c++) begin
      for (int t = 0; t < PATTERN; t++) begin
        if (t < WALK)
          pattern[c][t] = (t % 16) == (c % 16);
        else if (t < 2 * WALK)
          pattern[c][t] = (t % 16) != (c % 16);
        else
          pattern[c][t] = $urandom_range(1, 0) == 1;
      end
    end
  endtask

  // Cycle at which a chain's stream matches, or -1
  function automatic int arrival(int c, bit flip);
    for (int offset = 0; offset + PATTERN <= CYCLES; offset++) begin
      bit match = 1'b1;
      for (int t = 0; t < PATTERN && match; t++)
        match = seen[c][offset + t] == (pattern[c][t] ^ flip);
      if (match)
        return offset;
    end
    return -1;
  endfunction

  // Judge one chain
  task automatic judge(int c);
    int wrong = 0;
    int first = -1;
    int found;
    for (int t = 0; t < PATTERN; t++) begin
      if (seen[c][length[c] + t] != (pattern[c][t] ^ invert[c])) begin
        wrong++;
        if (first < 0)
          first = t;
      end
    end
    if (wrong == 0) begin
      if (invert[c])
        $display("pass  chain %0d: %0d bits arrived after exactly %0d cycles, inverted", c, PATTERN, length[c]);
      else
        $display("pass  chain %0d: %0d bits arrived after exactly %0d cycles", c, PATTERN, length[c]);
      return;
    end
    failures++;
    found = arrival(c, invert[c]);
    if (found < 0)
      found = arrival(c, !invert[c]);
    if (found >= 0)
      $display("FAIL  chain %0d: %0d of %0d bits wrong, first at bit %0d; the pattern arrives after %0d cycles (expected %0d)",
               c, wrong, PATTERN, first, found, length[c]);
    else
      $display("FAIL  chain %0d: %0d of %0d bits wrong, first at bit %0d; the pattern never arrives (expected after %0d cycles)",
               c, wrong, PATTERN, first, length[c]);
  endtask

  initial begin
    int chains = 0;
    read_chains();
    make_patterns();
    for (int c = 0; c < PORTS; c++)
      chains += used[c];
    $display("shifting %0d chains, the longest %0d flops, %0d bits each, scan_en held at 1", chains, longest, PATTERN);

    // Drive at the falling edge and sample what the rising edge before it left
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < PORTS; c++) begin
        seen[c][cycle] = scan_out[c] === 1'b1;
        scan_in[c] <= cycle < PATTERN ? pattern[c][cycle] : 1'b0;
      end
      if (cycle % 500 == 0)
        $display("cycle %0d of %0d", cycle, CYCLES);
    end

    for (int c = 0; c < PORTS; c++)
      if (used[c])
        judge(c);
    if (failures == 0)
      $display("SCAN PASS: %0d chains", chains);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, chains);
    $finish;
  end

endmodule
