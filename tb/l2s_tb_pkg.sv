// Slice bench scoreboard
package l2s_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Sector states
  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_S = 3'd1;
  localparam logic [2:0] STATE_E = 3'd2;
  localparam logic [2:0] STATE_O = 3'd3;
  localparam logic [2:0] STATE_M = 3'd4;

  // Client opcodes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_ACK = 2'd1;
  localparam logic [1:0] RSP_ERROR = 2'd2;

  // Memory request opcodes
  localparam logic [2:0] MREQ_READ_SHARED = 3'd0;
  localparam logic [2:0] MREQ_READ_UNIQUE = 3'd1;
  localparam logic [2:0] MREQ_UPGRADE = 3'd2;
  localparam logic [2:0] MREQ_WRITE_BACK = 3'd3;
  localparam logic [2:0] MREQ_CLEAN_EVICT = 3'd4;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_REQS = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;
  localparam logic [11:0] REG_MEMREQS = 12'h018;
  localparam logic [11:0] REG_FILLS = 12'h01C;
  localparam logic [11:0] REG_PROBES = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4C325301;

  // Sizes from the interface
  localparam int PORTS = 4;
  localparam int SLICE_REQ_CREDITS = 8;
  localparam int SLICE_WB_CREDITS = 8;
  localparam int SLICE_PRS_CREDITS = 4;
  localparam int HOME_FILL_CREDITS = 8;
  localparam int HOME_PRB_CREDITS = 4;

  typedef logic [42:0] sector_addr_t;
  typedef logic [40:0] line_addr_t;

  // Address helpers
  function automatic line_addr_t make_line(int bank, int set, longint tag);
    line_addr_t line;
    line = {tag[32:0], set[5:0], bank[1:0]};
    return line;
  endfunction

  function automatic sector_addr_t make_sector(line_addr_t line, int sector);
    return {line, sector[1:0]};
  endfunction

  function automatic line_addr_t line_of(sector_addr_t sector);
    return sector[42:2];
  endfunction

  function automatic int bank_of_line(line_addr_t line);
    return int'(line[1:0]);
  endfunction

  function automatic int set_of_line(line_addr_t line);
    return int'(line[7:2]);
  endfunction

  function automatic string state_name(logic [2:0] state);
    case (state)
      STATE_I: return "I";
      STATE_S: return "S";
      STATE_E: return "E";
      STATE_O: return "O";
      STATE_M: return "M";
      default: return "?";
    endcase
  endfunction

  // Run state
  longint cycle;
  int error_count;
  int max_errors;
  bit judging;
  bit verbose;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %t, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("[%0d] %s", cycle, message);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [255:0] random_sector_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Memory image
  logic [255:0] memory [sector_addr_t];

  function automatic logic [255:0] merge_bytes(logic [255:0] old_value, logic [255:0] data, logic [31:0] mask);
    logic [255:0] value;
    for (int k = 0; k < 32; k++)
      value[8*k +: 8] = mask[k] ? data[8*k +: 8] : old_value[8*k +: 8];
    return value;
  endfunction

  // Client request record
  class request_record;
    int port;
    logic [7:0] id;
    logic [1:0] opcode;
    sector_addr_t sector;
    logic [255:0] data;
    logic [31:0] mask;
    longint present_cycle;
    longint accept_cycle;
    int low_version;
    int version;
    bit accepted;
    bit answered;
    bit lost;
    bit free_order;
  endclass

  // Version history of one sector
  class sector_record;
    logic [255:0] versions [$];
    int base;
    int visible;
    int port_floor [PORTS];
    int writer_port;
    int writes_in_flight;
    int requests_in_flight;
    logic [255:0] candidates [$];

    function new(logic [255:0] value);
      restart(value);
      writer_port = -1;
      writes_in_flight = 0;
      requests_in_flight = 0;
    endfunction

    function void restart(logic [255:0] value);
      versions.delete();
      versions.push_back(value);
      candidates.delete();
      base = 0;
      visible = 0;
      for (int p = 0; p < PORTS; p++)
        port_floor[p] = 0;
    endfunction

    function int top();
      return base + versions.size() - 1;
    endfunction

    function logic [255:0] latest();
      return versions[versions.size() - 1];
    endfunction

    function void trim();
      logic [255:0] value;
      value = latest();
      base = top();
      versions.delete();
      versions.push_back(value);
      visible = base;
      for (int p = 0; p < PORTS; p++)
        port_floor[p] = base;
    endfunction
  endclass

  sector_record sectors [sector_addr_t];
  request_record send_queue [PORTS][$];
  request_record outstanding [PORTS][int];
  request_record dropped [PORTS][int];
  int line_in_flight [line_addr_t];
  longint line_activity [line_addr_t];
  bit line_locked [line_addr_t];
  int next_id [PORTS];
  longint lost_requests;
  int port_in_flight [PORTS];

  // Counters as the bench sees them
  bit count_enable;
  longint count_reqs;
  longint count_errors;
  longint count_memreqs;
  longint count_misses;
  longint count_fills;
  longint count_probes;
  bit error_flag;

  // Response statistics
  longint responses [PORTS];
  longint last_latency [PORTS];
  longint worst_latency;

  // Client pacing
  int client_gap_percent [PORTS];
  int client_ready_percent [PORTS];
  longint client_hold_ready_until [PORTS];

  // Throughput window, in values of cycle
  longint window_first;
  longint window_end;
  longint window_transfers [PORTS];
  longint window_stalls [PORTS];
  longint window_gaps [PORTS];
  longint window_responses [PORTS];
  longint window_stall_cycles [PORTS][$];

  // Last core reset assertion, and when the registers must show it
  realtime core_assert_time;
  realtime register_reset_delay;
  realtime register_period;

  // Lines of the random traffic
  line_addr_t traffic_pool [$];

  // Writes of two ports whose order is free
  logic [255:0] last_unordered_read;

  // Register transfers
  class register_command;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    logic [31:0] expected;
    bit check;
    string what;
  endclass

  register_command register_commands [$];
  longint registers_issued;
  longint registers_completed;
  logic [31:0] register_last_read;

  // Home-agent controls
  int home_fill_delay_min;
  int home_fill_delay_max;
  int home_credit_delay_min;
  int home_credit_delay_max;
  int home_req_credit_extra_min;
  int home_req_credit_extra_max;
  bit home_stall_fill;
  bit home_stall_req_credit;
  bit home_stall_wb_credit;
  bit home_stall_prs_credit;
  int home_probe_percent;
  bit home_probe_shared_only;
  int home_change_permille;
  int home_bogus_fill_percent;
  bit home_grant_shared;
  bit home_grant_exclusive;
  int home_prs_delay;
  logic [4:0] home_last_entry;
  line_addr_t home_hold_line [$];
  line_addr_t probe_pool [$];

  // Directed probes and raw fills
  class probe_order;
    line_addr_t line;
    bit inval;
    logic [3:0] sectors;
    bit with_fill;
    bit fill_behind;
  endclass

  class fill_order;
    logic [4:0] entry;
    logic [1:0] sector;
    logic [2:0] state;
    bit has_data;
    logic [255:0] data;
  endclass

  probe_order probe_orders [$];
  fill_order fill_orders [$];

  // Home-agent view shared with the tests
  int home_queued;
  int home_busy_lines;
  int slice_req_credits;
  int slice_wb_credits;
  int slice_prs_credits;
  int home_fill_credits;
  int home_prb_credits;
  longint home_messages [8];
  longint home_writebacks [line_addr_t];
  longint home_probe_answers;
  longint home_late_evictions;
  longint home_evictions_in_probe;
  longint home_reset_transfers;

  // Scoreboard operations
  // Package functions are copied into every timed call site by Verilator,
  // and the tests' coroutine then takes minutes to compile. Class methods
  // stay out of line.
  class scoreboard;

    static function automatic logic [255:0] initial_data(sector_addr_t sector);
      logic [255:0] value;
      logic [31:0] word;
      for (int k = 0; k < 8; k++) begin
        word = sector[31:0] * 32'h9E3779B1 + {sector[42:32], 21'd0} + k * 32'h85EBCA6B;
        word = word ^ (word >> 15);
        value[32*k +: 32] = word;
      end
      return value;
    endfunction

    static function automatic logic [255:0] memory_value(sector_addr_t sector);
      if (memory.exists(sector))
        return memory[sector];
      return initial_data(sector);
    endfunction

    static function automatic sector_record get_sector(sector_addr_t sector);
      if (!sectors.exists(sector))
        sectors[sector] = new(memory_value(sector));
      return sectors[sector];
    endfunction

    static function automatic void clear_counts();
      count_reqs = 0;
      count_errors = 0;
      count_memreqs = 0;
      count_misses = 0;
      count_fills = 0;
      count_probes = 0;
      error_flag = 0;
    endfunction

    static function automatic void scoreboard_init();
      error_count = 0;
      max_errors = 1;
      judging = 0;
      verbose = 0;
      count_enable = 1;
      clear_counts();
      worst_latency = 0;
      registers_issued = 0;
      registers_completed = 0;
      window_first = -1;
      window_end = -1;
      lost_requests = 0;
      core_assert_time = 0;
      for (int p = 0; p < PORTS; p++) begin
        window_transfers[p] = 0;
        window_stalls[p] = 0;
        window_gaps[p] = 0;
        window_responses[p] = 0;
        window_stall_cycles[p].delete();
        next_id[p] = 0;
        port_in_flight[p] = 0;
        responses[p] = 0;
        last_latency[p] = 0;
        client_gap_percent[p] = 0;
        client_ready_percent[p] = 100;
        client_hold_ready_until[p] = 0;
      end
    endfunction

    static function automatic bit can_issue(int port, logic [1:0] opcode, sector_addr_t sector);
      sector_record record;
      line_addr_t line;
      line = line_of(sector);
      if (line_locked.exists(line) && line_locked[line])
        return 0;
      if (opcode != OP_WRITE)
        return 1;
      record = get_sector(sector);
      return record.writes_in_flight == 0 || record.writer_port == port;
    endfunction

    static function automatic logic [7:0] allocate_id(int port);
      for (int attempt = 0; attempt < 256; attempt++) begin
        logic [7:0] id;
        id = next_id[port][7:0];
        next_id[port] = (next_id[port] + 1) % 256;
        if (!outstanding[port].exists(int'(id))) begin
          bit queued;
          queued = 0;
          foreach (send_queue[port][k])
            if (send_queue[port][k].id == id)
              queued = 1;
          if (!queued)
            return id;
        end
      end
      fail($sformatf("port %0d has no free request id", port));
      return 8'd0;
    endfunction

    static function automatic request_record issue(int port, logic [1:0] opcode, sector_addr_t sector,
                                            logic [255:0] data, logic [31:0] mask, bit free_order = 0);
      request_record request;
      line_addr_t line;
      request = new;
      request.free_order = free_order;
      request.port = port;
      request.id = allocate_id(port);
      request.opcode = opcode;
      request.sector = sector;
      request.data = data;
      request.mask = mask;
      request.accepted = 0;
      request.answered = 0;
      request.lost = 0;
      line = line_of(sector);
      if (opcode == OP_READ || opcode == OP_WRITE) begin
        sector_record record;
        record = get_sector(sector);
        record.requests_in_flight++;
        if (opcode == OP_WRITE && !free_order) begin
          if (record.writes_in_flight > 0 && record.writer_port != port)
            fail($sformatf("bench issued writes to sector %h from two ports", sector));
          record.writes_in_flight++;
          record.writer_port = port;
        end
        if (line_in_flight.exists(line))
          line_in_flight[line]++;
        else
          line_in_flight[line] = 1;
      end
      port_in_flight[port]++;
      send_queue[port].push_back(request);
      return request;
    endfunction

    static function automatic request_record issue_unordered(int port, sector_addr_t sector, logic [255:0] data);
      return issue(port, OP_WRITE, sector, data, '1, 1);
    endfunction

    static function automatic void issue_read(int port, sector_addr_t sector);
      request_record request;
      request = issue(port, OP_READ, sector, random_sector_data(), $urandom);
    endfunction

    static function automatic void issue_write(int port, sector_addr_t sector, logic [255:0] data, logic [31:0] mask);
      request_record request;
      request = issue(port, OP_WRITE, sector, data, mask);
    endfunction

    static function automatic void accept(request_record request);
      request.accepted = 1;
      request.accept_cycle = cycle;
      if (outstanding[request.port].exists(int'(request.id)))
        fail($sformatf("port %0d reused id %0d", request.port, request.id));
      outstanding[request.port][int'(request.id)] = request;
      if (count_enable) begin
        count_reqs++;
        if (request.opcode != OP_READ && request.opcode != OP_WRITE)
          count_errors++;
      end
      if (request.opcode != OP_READ && request.opcode != OP_WRITE) begin
        error_flag = 1;
        return;
      end
      begin
        sector_record record;
        record = get_sector(request.sector);
        if (request.free_order) begin
          record.candidates.push_back(request.data);
        end else if (request.opcode == OP_WRITE) begin
          record.versions.push_back(merge_bytes(record.latest(), request.data, request.mask));
          request.version = record.top();
          record.port_floor[request.port] = request.version;
        end else begin
          request.low_version = record.visible > record.port_floor[request.port] ?
                                record.visible : record.port_floor[request.port];
        end
      end
    endfunction

    // A transfer after a core reset assertion is complete, and the request is lost with it
    static function automatic void lose(request_record request);
      request.accepted = 1;
      request.lost = 1;
      request.accept_cycle = cycle;
      lost_requests++;
      dropped[request.port][int'(request.id)] = request;
      finish_request(request);
    endfunction

    static function automatic void finish_request(request_record request);
      line_addr_t line;
      port_in_flight[request.port]--;
      if (request.opcode != OP_READ && request.opcode != OP_WRITE)
        return;
      line = line_of(request.sector);
      line_in_flight[line]--;
      line_activity[line] = cycle;
      begin
        sector_record record;
        record = get_sector(request.sector);
        record.requests_in_flight--;
        if (request.opcode == OP_WRITE && !request.free_order)
          record.writes_in_flight--;
        if (record.writes_in_flight == 0)
          record.writer_port = -1;
        if (record.requests_in_flight == 0)
          record.trim();
      end
    endfunction

    static function automatic void respond(int port, logic [1:0] opcode, logic [7:0] id, logic [255:0] data,
                                           bit in_reset = 0);
      request_record request;

      // A response in the cycles after a core reset assertion may still answer a dropped request
      if (in_reset && !outstanding[port].exists(int'(id)) && dropped[port].exists(int'(id))) begin
        request = dropped[port][int'(id)];
        dropped[port].delete(int'(id));
        if (opcode !== (request.opcode == OP_READ ? RSP_DATA : request.opcode == OP_WRITE ? RSP_ACK : RSP_ERROR))
          fail($sformatf("port %0d id %0d answered with opcode %0d after a core reset assertion", port, id, opcode));
        return;
      end
      if (!outstanding[port].exists(int'(id))) begin
        fail($sformatf("port %0d response id %0d matches no request", port, id));
        return;
      end
      request = outstanding[port][int'(id)];
      request.answered = 1;
      outstanding[port].delete(int'(id));
      responses[port]++;
      last_latency[port] = cycle - request.present_cycle;
      if (request.opcode == OP_READ) begin
        sector_record record;
        bit found;
        record = get_sector(request.sector);
        found = 0;
        if (opcode !== RSP_DATA)
          fail($sformatf("port %0d id %0d read of sector %h answered with opcode %0d", port, id, request.sector, opcode));
        if (record.candidates.size() > 0) begin
          foreach (record.candidates[k])
            if (data === record.candidates[k])
              found = 1;
          last_unordered_read = data;
          if (found) begin
            record.candidates.delete();
            record.versions.push_back(data);
            request.low_version = record.top();
          end
        end
        for (int k = request.low_version; k <= record.top() && !found; k++) begin
          if (k >= record.base && data === record.versions[k - record.base]) begin
            found = 1;
            if (k > record.port_floor[port])
              record.port_floor[port] = k;
          end
        end
        if (!found) begin
          fail($sformatf("port %0d id %0d read of sector %h (byte address %h) returned %h, expected %h (versions %0d to %0d)",
                         port, id, request.sector, {request.sector, 5'd0}, data,
                         record.versions[request.low_version > record.base ? request.low_version - record.base : 0],
                         request.low_version, record.top()));
        end
      end else if (request.opcode == OP_WRITE) begin
        sector_record record;
        record = get_sector(request.sector);
        if (opcode !== RSP_ACK)
          fail($sformatf("port %0d id %0d write of sector %h answered with opcode %0d", port, id, request.sector, opcode));
        if (data !== '0)
          fail($sformatf("port %0d id %0d write acknowledge carries data %h", port, id, data));
        if (!request.free_order && request.version > record.visible)
          record.visible = request.version;
      end else begin
        if (opcode !== RSP_ERROR)
          fail($sformatf("port %0d id %0d illegal opcode %0d answered with opcode %0d", port, id, request.opcode, opcode));
        if (data !== '0)
          fail($sformatf("port %0d id %0d error response carries data %h", port, id, data));
      end
      finish_request(request);
    endfunction

    static function automatic void other_slice_write(sector_addr_t sector, logic [255:0] value);
      sector_record record;
      record = get_sector(sector);
      if (record.requests_in_flight != 0)
        fail($sformatf("bench changed sector %h with requests in flight", sector));
      memory[sector] = value;
      record.versions.push_back(value);
      record.trim();
    endfunction

    static function automatic void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        dropped[p] = outstanding[p];
        foreach (dropped[p][id])
          finish_request(dropped[p][id]);
        outstanding[p].delete();
      end
      foreach (sectors[sector])
        sectors[sector].restart(memory_value(sector));
      clear_counts();
    endfunction

    static function automatic int in_flight();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += port_in_flight[p];
      return total;
    endfunction

    static function automatic longint oldest_age();
      longint age;
      age = 0;
      for (int p = 0; p < PORTS; p++)
        foreach (outstanding[p][id])
          if (cycle - outstanding[p][id].accept_cycle > age)
            age = cycle - outstanding[p][id].accept_cycle;
      return age;
    endfunction

    static function automatic void report_outstanding();
      for (int p = 0; p < PORTS; p++) begin
        foreach (outstanding[p][id])
          $display("  port %0d id %0d opcode %0d sector %h accepted in cycle %0d, not answered",
                   p, id, outstanding[p][id].opcode, outstanding[p][id].sector, outstanding[p][id].accept_cycle);
        if (send_queue[p].size() > 0)
          $display("  port %0d has %0d requests not accepted", p, send_queue[p].size());
      end
    endfunction

    static function automatic void order_probe(line_addr_t line, bit inval, logic [3:0] sector_mask, bit with_fill = 0,
                                               bit fill_behind = 0);
      probe_order order;
      order = new;
      order.line = line;
      order.inval = inval;
      order.sectors = sector_mask;
      order.with_fill = with_fill;
      order.fill_behind = fill_behind;
      probe_orders.push_back(order);
    endfunction

    static function automatic void order_fill(logic [4:0] entry, logic [1:0] sector, logic [2:0] state, logic [255:0] data);
      fill_order order;
      order = new;
      order.entry = entry;
      order.sector = sector;
      order.state = state;
      order.has_data = 1;
      order.data = data;
      fill_orders.push_back(order);
    endfunction

    static function automatic bit line_held(line_addr_t line);
      foreach (home_hold_line[k])
        if (home_hold_line[k] == line)
          return 1;
      return 0;
    endfunction

    static function automatic void home_defaults();
      home_fill_delay_min = 2;
      home_fill_delay_max = 20;
      home_credit_delay_min = 1;
      home_credit_delay_max = 8;
      home_req_credit_extra_min = 0;
      home_req_credit_extra_max = 0;
      home_stall_fill = 0;
      home_stall_req_credit = 0;
      home_stall_wb_credit = 0;
      home_stall_prs_credit = 0;
      home_probe_percent = 0;
      home_probe_shared_only = 0;
      home_change_permille = 0;
      home_bogus_fill_percent = 0;
      home_grant_shared = 0;
      home_grant_exclusive = 0;
      home_prs_delay = 0;
      home_last_entry = '0;
      home_hold_line.delete();
    endfunction

    static function automatic void register_access(bit write, logic [11:0] address, logic [31:0] data,
                                            bit check, logic [31:0] expected, string what, logic [2:0] size = 3'd2);
      register_command command;
      command = new;
      command.write = write;
      command.address = address;
      command.size = size;
      command.data = data;
      command.check = check;
      command.expected = expected;
      command.what = what;
      register_commands.push_back(command);
      registers_issued++;
    endfunction

    static function automatic void register_write(logic [11:0] address, logic [31:0] data);
      register_access(1, address, data, 0, '0, "write");
    endfunction

    static function automatic void register_expect(logic [11:0] address, logic [31:0] expected, string what);
      register_access(0, address, '0, 1, expected, what);
    endfunction

  endclass

endpackage
