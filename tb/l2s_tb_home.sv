// Home-agent model
module l2s_tb_home (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_active,
  input  logic         mem_req_valid,
  output logic         mem_req_credit,
  input  logic [2:0]   mem_req_opcode,
  input  logic [40:0]  mem_req_addr,
  input  logic [1:0]   mem_req_sector,
  input  logic [6:0]   mem_req_buf,
  input  logic         mem_wb_valid,
  output logic         mem_wb_credit,
  input  logic [6:0]   mem_wb_slot,
  input  logic [255:0] mem_wb_data,
  output logic         mem_fill_valid,
  input  logic         mem_fill_credit,
  output logic [4:0]   mem_fill_entry,
  output logic [1:0]   mem_fill_sector,
  output logic [2:0]   mem_fill_state,
  output logic         mem_fill_has_data,
  output logic [255:0] mem_fill_data,
  output logic         mem_prb_valid,
  input  logic         mem_prb_credit,
  output logic         mem_prb_inval,
  output logic [40:0]  mem_prb_addr,
  output logic [3:0]   mem_prb_sectors,
  output logic [7:0]   mem_prb_id,
  input  logic         mem_prs_valid,
  output logic         mem_prs_credit,
  input  logic [7:0]   mem_prs_id,
  input  logic [11:0]  mem_prs_state,
  input  logic [3:0]   mem_prs_data,
  input  logic [6:0]   mem_prs_slot
);

  import l2s_tb_pkg::*;

  // Requests waiting for a fill
  class home_request;
    logic [2:0] opcode;
    sector_addr_t sector;
    logic [4:0] entry;
    longint ready_cycle;
  endclass

  // Probes waiting for their answer and data
  class home_probe;
    logic [7:0] id;
    line_addr_t line;
    bit inval;
    logic [3:0] sectors;
    bit answered;
    int beats_left;
    bit answer_taken;
    logic [11:0] listed;
    logic [3:0] evicted;
    logic [3:0] filled_after;
  endclass

  // Probe answers held back on their way to the home agent
  class home_answer;
    logic [7:0] id;
    logic [11:0] state;
    logic [3:0] data;
    logic [6:0] slot;
    longint due_cycle;
  endclass

  home_request requests [$];
  home_probe probes [int];
  home_answer answers_due [$];
  logic [2:0] directory [sector_addr_t];
  logic [2:0] evict_must [sector_addr_t];
  bit invalidated [sector_addr_t];
  logic [2:0] evicted_in_probe [sector_addr_t];
  bit request_pending [sector_addr_t];
  line_addr_t entry_line [32];
  logic [3:0] entry_sectors [32];
  int probe_pending [line_addr_t];
  int join_pending [line_addr_t];
  sector_addr_t wb_waiting [128][$];
  logic [255:0] wb_beats [128][$];
  int probe_slot_waiting [128][$];
  logic [255:0] probe_beats [128][$];
  longint req_credit_due [$];
  longint wb_credit_due [$];
  longint prs_credit_due [$];
  longint last_request [line_addr_t];
  int next_probe_id;
  bit probe_sent;
  bit fill_sent;
  line_addr_t fill_line;
  bit was_active;
  int sent_probe_id;

  // Fill sent in the cycle after its line's probe
  bit fill_behind_due;
  line_addr_t fill_behind_line;
  int fill_behind_probe;

  // Other-slice write in progress
  int change_step;
  line_addr_t change_line;
  longint change_since;

  function automatic logic [2:0] dir(sector_addr_t sector);
    if (directory.exists(sector))
      return directory[sector];
    return STATE_I;
  endfunction

  function automatic void drop_all();
    requests.delete();
    probes.delete();
    directory.delete();
    evict_must.delete();
    invalidated.delete();
    evicted_in_probe.delete();
    request_pending.delete();
    probe_pending.delete();
    join_pending.delete();
    for (int k = 0; k < 32; k++)
      entry_sectors[k] = 4'd0;
    for (int k = 0; k < 128; k++) begin
      wb_waiting[k].delete();
      wb_beats[k].delete();
      probe_slot_waiting[k].delete();
      probe_beats[k].delete();
    end
    answers_due.delete();
    fill_behind_due = 0;
    req_credit_due.delete();
    wb_credit_due.delete();
    prs_credit_due.delete();
    if (change_step != 0)
      line_locked.delete(change_line);
    change_step = 0;
    slice_req_credits = SLICE_REQ_CREDITS;
    slice_wb_credits = SLICE_WB_CREDITS;
    slice_prs_credits = SLICE_PRS_CREDITS;
    home_fill_credits = HOME_FILL_CREDITS;
    home_prb_credits = HOME_PRB_CREDITS;
  endfunction

  initial begin
    mem_req_credit = 0;
    mem_wb_credit = 0;
    mem_prs_credit = 0;
    mem_fill_valid = 0;
    mem_fill_entry = '0;
    mem_fill_sector = '0;
    mem_fill_state = '0;
    mem_fill_has_data = 0;
    mem_fill_data = '0;
    mem_prb_valid = 0;
    mem_prb_inval = 0;
    mem_prb_addr = '0;
    mem_prb_sectors = '0;
    mem_prb_id = '0;
    next_probe_id = 0;
    probe_sent = 0;
    fill_sent = 0;
    was_active = 0;
    change_step = 0;
    home_queued = 0;
    home_probe_answers = 0;
    home_late_evictions = 0;
    home_evictions_in_probe = 0;
    home_reset_transfers = 0;
    for (int k = 0; k < 8; k++)
      home_messages[k] = 0;
    drop_all();
  end

  function automatic longint credit_due();
    return cycle + random_range(home_credit_delay_min, home_credit_delay_max);
  endfunction

  function automatic longint request_credit_due();
    return credit_due() + random_range(home_req_credit_extra_min, home_req_credit_extra_max);
  endfunction

  function automatic void join_line_done(line_addr_t line);
    join_pending[line]--;
    if (join_pending[line] == 0)
      join_pending.delete(line);
  endfunction

  // A probe of the sector whose answer is still on its way
  function automatic bit probe_waits(sector_addr_t sector, bit inval_only);
    foreach (probes[id])
      if (probes[id].line == line_of(sector) && probes[id].sectors[sector[1:0]] && !probes[id].answered &&
          (probes[id].inval || !inval_only))
        return 1;
    return 0;
  endfunction

  // Requests that a probe's change caused, ahead of its answer
  // Only requests that the probe alone can have caused are failed: an
  // Upgrade behind a shared probe of a sector listed in E or M, and a
  // ReadShared or ReadUnique behind an invalidating probe of a listed sector.
  // An eviction of the sector that arrives after the probe was sent may come
  // before a new miss of it, so the sector is left alone from then on.
  function automatic void check_probe_order(sector_addr_t sector);
    int s;
    s = int'(sector[1:0]);
    foreach (probes[id]) begin
      home_probe probe;
      logic [2:0] listed;
      bit caused;
      string kind;
      probe = probes[id];
      listed = probe.listed[3*s +: 3];
      if (probe.line == line_of(sector) && probe.sectors[s] && !probe.answer_taken && !probe.evicted[s] &&
          !(mem_prs_valid === 1'b1 && mem_prs_id == probe.id)) begin
        if (probe.inval) begin
          caused = mem_req_opcode != MREQ_UPGRADE && listed != STATE_I;
          kind = "invalidating";
        end else begin
          caused = mem_req_opcode == MREQ_UPGRADE && (listed == STATE_E || listed == STATE_M);
          kind = "shared";
        end
        if (caused)
          fail($sformatf("opcode %0d for sector %h arrived before the answer of %s probe %0d, sent while the sector was listed in %s",
                         mem_req_opcode, sector, kind, probe.id, state_name(listed)));
      end
    end
  endfunction

  function automatic void note_eviction(sector_addr_t sector);
    foreach (probes[id])
      if (probes[id].line == line_of(sector) && !probes[id].answer_taken)
        probes[id].evicted[sector[1:0]] = 1'b1;
  endfunction

  // Memory requests
  function automatic void take_request();
    sector_addr_t sector;
    line_addr_t line;
    int bank;
    logic [2:0] state;
    bit probing;
    sector = {mem_req_addr, mem_req_sector};
    line = mem_req_addr;
    bank = bank_of_line(line);
    state = dir(sector);
    probing = probe_pending.exists(line);
    if (mem_req_opcode <= MREQ_UPGRADE)
      check_probe_order(sector);
    else
      note_eviction(sector);
    if (slice_req_credits <= 0)
      fail($sformatf("mem_req sent without a credit (opcode %0d line %h)", mem_req_opcode, line));
    slice_req_credits--;
    req_credit_due.push_back(request_credit_due());
    home_messages[mem_req_opcode]++;
    last_request[line] = cycle;
    if (count_enable) begin
      count_memreqs++;
      if (mem_req_opcode <= MREQ_UPGRADE)
        count_misses++;
    end
    note($sformatf("mem_req opcode %0d line %h sector %0d buf %0d (directory %s)",
                   mem_req_opcode, line, mem_req_sector, mem_req_buf, state_name(state)));
    case (mem_req_opcode)
      MREQ_READ_SHARED, MREQ_READ_UNIQUE, MREQ_UPGRADE: begin
        home_request request;
        logic [4:0] entry;
        entry = mem_req_buf[4:0];
        if (mem_req_buf[6:5] != 2'd0 || int'(mem_req_buf[4:3]) != bank)
          fail($sformatf("mem_req for bank %0d names merge entry %0d", bank, mem_req_buf));
        if (entry_sectors[entry] != 4'd0 && (entry_line[entry] != line || entry_sectors[entry][mem_req_sector]))
          fail($sformatf("merge entry %0d reused while its fill is pending", entry));
        if (request_pending.exists(sector))
          fail($sformatf("second memory request for sector %h before its fill", sector));
        if (evict_must.exists(sector))
          fail($sformatf("request for sector %h arrived before the eviction that its probe answer promised", sector));
        if (mem_req_opcode == MREQ_UPGRADE) begin
          if (state == STATE_E || state == STATE_M)
            fail($sformatf("Upgrade for sector %h, which the slice holds in %s", sector, state_name(state)));
          if (state == STATE_I && !invalidated.exists(sector) && !probing)
            fail($sformatf("Upgrade for sector %h, which the slice does not hold", sector));
        end else if (state != STATE_I && !probe_waits(sector, 1)) begin
          fail($sformatf("opcode %0d for sector %h, which the slice holds in %s", mem_req_opcode, sector, state_name(state)));
        end
        if (mem_req_opcode != MREQ_UPGRADE)
          invalidated.delete(sector);
        request_pending[sector] = 1;
        home_last_entry = entry;
        entry_line[entry] = line;
        entry_sectors[entry][mem_req_sector] = 1'b1;
        request = new;
        request.opcode = mem_req_opcode;
        request.sector = sector;
        request.entry = entry;
        request.ready_cycle = cycle + random_range(home_fill_delay_min, home_fill_delay_max);
        requests.push_back(request);
      end
      MREQ_WRITE_BACK: begin
        bit allowed;
        int slot;
        slot = int'(mem_req_buf);

        // A beat of this slot that arrives in the same cycle belongs to the WriteBack already waiting
        if (wb_waiting[slot].size() > 0 && !(mem_wb_valid === 1'b1 && int'(mem_wb_slot) == slot))
          fail($sformatf("slot %0d named by a second WriteBack (sector %h) before the beat of its first (sector %h)",
                         slot, sector, wb_waiting[slot][0]));
        allowed = state == STATE_E || state == STATE_M || state == STATE_O;
        if (evict_must.exists(sector)) begin
          allowed = evict_must[sector] == STATE_E || evict_must[sector] == STATE_M || evict_must[sector] == STATE_O;
          state = evict_must[sector];
          home_late_evictions++;
        end
        if (!allowed)
          fail($sformatf("WriteBack for sector %h, which the slice holds in %s", sector, state_name(state)));
        if (slot / 32 != bank || slot % 32 >= 28)
          fail($sformatf("WriteBack for bank %0d names slot %0d", bank, slot));
        if (probe_waits(sector, 0)) begin
          evicted_in_probe[sector] = dir(sector);
          home_evictions_in_probe++;
        end
        directory.delete(sector);
        evict_must.delete(sector);
        if (home_writebacks.exists(line))
          home_writebacks[line]++;
        else
          home_writebacks[line] = 1;
        if (wb_beats[slot].size() > 0) begin
          memory[sector] = wb_beats[slot].pop_front();
        end else begin
          wb_waiting[slot].push_back(sector);
          if (join_pending.exists(line))
            join_pending[line]++;
          else
            join_pending[line] = 1;
        end
      end
      MREQ_CLEAN_EVICT: begin
        bit allowed;
        allowed = state == STATE_S || state == STATE_E;

        // A CleanEvict that an invalidating probe's answer overtook is dropped
        if (evict_must.exists(sector)) begin
          allowed = evict_must[sector] == STATE_S || evict_must[sector] == STATE_E;
          state = evict_must[sector];
          home_late_evictions++;
        end
        if (!allowed)
          fail($sformatf("CleanEvict for sector %h, which the slice holds in %s", sector, state_name(state)));
        if (mem_req_buf != 7'd0)
          fail($sformatf("CleanEvict names buffer %0d", mem_req_buf));
        if (probe_waits(sector, 0)) begin
          evicted_in_probe[sector] = dir(sector);
          home_evictions_in_probe++;
        end
        directory.delete(sector);
        evict_must.delete(sector);
      end
      default:
        fail($sformatf("mem_req opcode %0d is not defined", mem_req_opcode));
    endcase
  endfunction

  // Writeback and probe data
  function automatic void take_beat();
    int slot;
    slot = int'(mem_wb_slot);
    if (slice_wb_credits <= 0)
      fail($sformatf("mem_wb beat sent without a credit (slot %0d)", slot));
    slice_wb_credits--;
    wb_credit_due.push_back(credit_due());
    note($sformatf("mem_wb slot %0d", slot));

    // Each WriteBack slot carries one beat and one WriteBack at a time
    if (slot % 32 < 28 && wb_beats[slot].size() > 0)
      fail($sformatf("slot %0d (bank %0d, slot %0d) carries a second beat before the WriteBack that names its previous beat",
                     slot, slot / 32, slot % 32));
    if (slot % 32 >= 28) begin
      if (probe_slot_waiting[slot].size() > 0)
        join_probe_beat(probe_slot_waiting[slot].pop_front(), slot, mem_wb_data);
      else
        probe_beats[slot].push_back(mem_wb_data);
    end else if (wb_waiting[slot].size() > 0) begin
      sector_addr_t sector;
      sector = wb_waiting[slot].pop_front();
      memory[sector] = mem_wb_data;
      join_line_done(line_of(sector));
    end else begin
      wb_beats[slot].push_back(mem_wb_data);
    end
  endfunction

  function automatic void finish_probe(home_probe probe);
    if (probe.answered && probe.beats_left == 0) begin
      probe_pending[probe.line]--;
      if (probe_pending[probe.line] == 0)
        probe_pending.delete(probe.line);
      probes.delete(int'(probe.id));
    end
  endfunction

  function automatic void join_probe_beat(int id, int slot, logic [255:0] data);
    home_probe probe;
    probe = probes[id];
    memory[make_sector(probe.line, slot % 4)] = data;
    probe.beats_left--;
    finish_probe(probe);
  endfunction

  // Probe answers
  // An answer reaches the home agent's directory home_prs_delay cycles
  // after its transfer, so that a later eviction on mem_req can overtake it.
  function automatic void take_answer();
    home_answer answer;
    if (probes.exists(int'(mem_prs_id)))
      probes[int'(mem_prs_id)].answer_taken = 1;
    if (slice_prs_credits <= 0)
      fail("mem_prs sent without a credit");
    slice_prs_credits--;
    prs_credit_due.push_back(credit_due());
    answer = new;
    answer.id = mem_prs_id;
    answer.state = mem_prs_state;
    answer.data = mem_prs_data;
    answer.slot = mem_prs_slot;
    answer.due_cycle = cycle + home_prs_delay;
    answers_due.push_back(answer);
  endfunction

  function automatic bit found_legal(logic [2:0] listed, logic [2:0] found);
    case (listed)
      STATE_I: return found == STATE_I;
      STATE_S: return found == STATE_S || found == STATE_I;
      STATE_E: return found == STATE_E || found == STATE_M || found == STATE_I;
      STATE_O: return found == STATE_O || found == STATE_I;
      STATE_M: return found == STATE_M || found == STATE_I;
      default: return 0;
    endcase
  endfunction

  function automatic void apply_answer(home_answer answer);
    home_probe probe;
    int bank;
    home_probe_answers++;
    if (!probes.exists(int'(answer.id))) begin
      fail($sformatf("mem_prs id %0d matches no probe", answer.id));
      return;
    end
    probe = probes[int'(answer.id)];
    if (probe.answered) begin
      fail($sformatf("probe %0d answered twice", answer.id));
      return;
    end
    probe.answered = 1;
    bank = bank_of_line(probe.line);
    note($sformatf("mem_prs id %0d line %h found %h data %b", answer.id, probe.line, answer.state, answer.data));
    if ((answer.data & ~probe.sectors) != 4'd0)
      fail($sformatf("probe %0d sends data for sectors %b it did not probe (%b)", answer.id, answer.data, probe.sectors));
    if (answer.data != 4'd0 && int'(answer.slot) != 32 * bank + 28)
      fail($sformatf("probe %0d for bank %0d names slot %0d", answer.id, bank, answer.slot));
    for (int s = 0; s < 4; s++)
      if (!probe.sectors[s] && answer.state[3*s +: 3] !== STATE_I)
        fail($sformatf("probe %0d answers state %0d for sector %0d, which it did not probe", answer.id,
                       answer.state[3*s +: 3], s));
    for (int s = 0; s < 4; s++) begin
      if (probe.sectors[s]) begin
        sector_addr_t sector;
        logic [2:0] listed;
        logic [2:0] found;
        logic [2:0] after;
        bit data;
        bit evicted;
        sector = make_sector(probe.line, s);
        listed = dir(sector);
        found = answer.state[3*s +: 3];
        data = answer.data[s];

        // An eviction taken after the probe was sent is newer than the answer
        evicted = evicted_in_probe.exists(sector);
        if (evicted)
          listed = evicted_in_probe[sector];

        // A fill sent after the probe is newer than the answer too
        if (probe.filled_after[s])
          listed = probe.listed[3*s +: 3];
        if (!found_legal(listed, found) || data != (found == STATE_M || found == STATE_O))
          fail($sformatf("probe %0d (%s) of sector %h: directory %s, found %s%s", answer.id,
                         probe.inval ? "invalidate" : "shared", sector, state_name(listed),
                         state_name(found), data ? " with data" : " without data"));
        if (probe.inval || found == STATE_I)
          after = STATE_I;
        else if (found == STATE_M || found == STATE_O)
          after = STATE_O;
        else
          after = STATE_S;

        // Keep the grant of a fill sent after the probe
        if (probe.filled_after[s]) begin
          if (found != STATE_I)
            directory.delete(sector);
        end else begin
          // A listed sector found in I has been evicted, and its eviction is still to come
          if (!evicted && found == STATE_I && listed != STATE_I)
            evict_must[sector] = listed;
          if (!evicted && found != STATE_I && after == STATE_I)
            invalidated[sector] = 1;
          if (evicted || after == STATE_I)
            directory.delete(sector);
          else
            directory[sector] = after;
        end
        if (data) begin
          int slot;
          slot = int'(answer.slot) + s;
          if (probe_beats[slot].size() > 0) begin
            memory[sector] = probe_beats[slot].pop_front();
          end else begin
            probe.beats_left++;
            probe_slot_waiting[slot].push_back(int'(probe.id));
          end
        end
      end
    end
    for (int s = 0; s < 4; s++)
      evicted_in_probe.delete(make_sector(probe.line, s));
    finish_probe(probe);
  endfunction

  // Choose a fill to send
  function automatic int pick_fill();
    bit blocked [line_addr_t];
    for (int k = 0; k < requests.size(); k++) begin
      line_addr_t line;
      line = line_of(requests[k].sector);
      if (!blocked.exists(line)) begin
        if (requests[k].ready_cycle <= cycle && !probe_pending.exists(line) &&
            !join_pending.exists(line) && !scoreboard::line_held(line))
          return k;
        blocked[line] = 1;
      end
    end
    return -1;
  endfunction

  function automatic void send_fill(home_request request);
    logic [2:0] state;
    bit has_data;
    case (request.opcode)
      MREQ_READ_SHARED: state = home_grant_exclusive ? STATE_E : home_grant_shared || chance(50) ? STATE_S : STATE_E;
      MREQ_READ_UNIQUE: state = chance(50) ? STATE_E : STATE_M;
      default: state = STATE_M;
    endcase
    has_data = request.opcode != MREQ_UPGRADE || dir(request.sector) == STATE_I ||
               invalidated.exists(request.sector) || chance(50);
    mem_fill_valid <= 1;
    mem_fill_entry <= request.entry;
    mem_fill_sector <= request.sector[1:0];
    mem_fill_state <= state;
    mem_fill_has_data <= has_data;
    mem_fill_data <= has_data ? scoreboard::memory_value(request.sector) : random_sector_data();
    note($sformatf("fill entry %0d sector %h state %s%s", request.entry, request.sector, state_name(state),
                   has_data ? " with data" : ""));
    fill_sent = 1;
    fill_line = line_of(request.sector);
    directory[request.sector] = state;
    invalidated.delete(request.sector);
    request_pending.delete(request.sector);
    entry_sectors[request.entry][request.sector[1:0]] = 1'b0;
    home_fill_credits--;
    if (count_enable && rst_n === 1'b1)
      count_fills++;
  endfunction

  function automatic void send_raw_fill(fill_order order);
    mem_fill_valid <= 1;
    mem_fill_entry <= order.entry;
    mem_fill_sector <= order.sector;
    mem_fill_state <= order.state;
    mem_fill_has_data <= order.has_data;
    mem_fill_data <= order.data;
    note($sformatf("unexpected fill entry %0d sector %0d", order.entry, order.sector));
    home_fill_credits--;
    if (count_enable && rst_n === 1'b1)
      count_fills++;
  endfunction

  function automatic void send_probe(line_addr_t line, bit inval, logic [3:0] sector_mask);
    home_probe probe;
    probe = new;
    probe_sent = 1;
    while (probes.exists(next_probe_id))
      next_probe_id = (next_probe_id + 1) % 256;
    probe.id = next_probe_id[7:0];
    next_probe_id = (next_probe_id + 1) % 256;
    probe.line = line;
    probe.inval = inval;
    probe.sectors = sector_mask;
    probe.answered = 0;
    probe.beats_left = 0;
    probe.answer_taken = 0;
    probe.evicted = 4'd0;
    probe.filled_after = 4'd0;
    for (int s = 0; s < 4; s++)
      probe.listed[3*s +: 3] = sector_mask[s] ? dir(make_sector(line, s)) : STATE_I;
    probes[int'(probe.id)] = probe;
    sent_probe_id = int'(probe.id);
    if (probe_pending.exists(line))
      probe_pending[line]++;
    else
      probe_pending[line] = 1;
    mem_prb_valid <= 1;
    mem_prb_inval <= inval;
    mem_prb_addr <= line;
    mem_prb_sectors <= sector_mask;
    mem_prb_id <= probe.id;
    note($sformatf("probe id %0d line %h %s sectors %b", probe.id, line, inval ? "invalidate" : "shared", sector_mask));
    home_prb_credits--;
    if (count_enable && rst_n === 1'b1)
      count_probes++;
  endfunction

  function automatic bit line_quiet(line_addr_t line);
    foreach (requests[k])
      if (line_of(requests[k].sector) == line)
        return 0;
    return !probe_pending.exists(line) && !join_pending.exists(line);
  endfunction

  // Other slices write a line the slice gave back
  function automatic void step_change();
    case (change_step)
      0: if (probe_pool.size() > 0 && ($urandom % 1000) < home_change_permille) begin
        change_line = probe_pool[$urandom % probe_pool.size()];
        if (!line_locked.exists(change_line)) begin
          line_locked[change_line] = 1;
          change_since = cycle;
          change_step = 1;
        end
      end
      1: begin
        longint quiet_since;
        quiet_since = change_since;
        if (line_activity.exists(change_line) && line_activity[change_line] > quiet_since)
          quiet_since = line_activity[change_line];
        if (last_request.exists(change_line) && last_request[change_line] > quiet_since)
          quiet_since = last_request[change_line];
        if (slice_req_credits == 0 || home_stall_fill)
          change_since = cycle;
        else if ((!line_in_flight.exists(change_line) || line_in_flight[change_line] == 0) &&
                 cycle - quiet_since > 200 && line_quiet(change_line) && home_prb_credits > 0) begin
          if (!probe_sent) begin
            send_probe(change_line, 1, 4'b1111);
            change_step = 2;
          end
        end
      end
      2: if (line_quiet(change_line)) begin
        change_since = cycle;
        change_step = 3;
      end
      default: begin
        bit settled;
        settled = line_quiet(change_line);
        for (int s = 0; s < 4; s++)
          if (evict_must.exists(make_sector(change_line, s)))
            settled = 0;
        if (!settled || slice_req_credits == 0)
          change_since = cycle;
        else if (cycle - change_since > 200) begin
          for (int s = 0; s < 4; s++) begin
            sector_addr_t sector;
            sector = make_sector(change_line, s);
            if (dir(sector) == STATE_I)
              scoreboard::other_slice_write(sector, random_sector_data());
          end
          note($sformatf("other slice wrote line %h", change_line));
          line_locked.delete(change_line);
          change_step = 0;
        end
      end
    endcase
  endfunction

  // Bogus fill for a sector that is not pending
  function automatic bit try_bogus_fill();
    for (int k = 0; k < requests.size(); k++) begin
      logic [4:0] entry;
      logic [1:0] sector;
      entry = requests[k].entry;
      sector = requests[k].sector[1:0] + 2'd1 + 2'($urandom % 3);
      if (!entry_sectors[entry][sector]) begin
        fill_order order;
        order = new;
        order.entry = entry;
        order.sector = sector;
        order.state = STATE_M;
        order.has_data = 1;
        order.data = random_sector_data();
        send_raw_fill(order);
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    mem_fill_valid <= 0;
    mem_prb_valid <= 0;
    mem_req_credit <= 0;
    mem_wb_credit <= 0;
    mem_prs_credit <= 0;

    if (judging && mem_active !== 1'b1) begin
      if ($isunknown(mem_active))
        fail("mem_active is unknown");
      if (mem_req_valid !== 1'b0 || mem_wb_valid !== 1'b0 || mem_prs_valid !== 1'b0)
        fail($sformatf("mem_req_valid %b, mem_wb_valid %b, mem_prs_valid %b while mem_active is %b and core_rst_n %b",
                       mem_req_valid, mem_wb_valid, mem_prs_valid, mem_active, rst_n));
      if (was_active)
        drop_all();
      was_active = 0;
    end else if (judging) begin
      if (!was_active)
        drop_all();
      was_active = 1;
      if ($isunknown({mem_req_valid, mem_wb_valid, mem_prs_valid, mem_fill_credit, mem_prb_credit}))
        fail("memory-side valid or credit is unknown");

      // Check the slice's messages
      // Transfers after a core reset assertion and before the fall of
      // mem_active are complete but dropped, because the slice has lost the
      // transactions that they belong to.
      if (rst_n === 1'b1) begin
        if (mem_req_valid === 1'b1)
          take_request();
        if (mem_wb_valid === 1'b1)
          take_beat();
        if (mem_prs_valid === 1'b1)
          take_answer();
        while (answers_due.size() > 0 && answers_due[0].due_cycle <= cycle)
          apply_answer(answers_due.pop_front());
      end else if (mem_req_valid === 1'b1 || mem_wb_valid === 1'b1 || mem_prs_valid === 1'b1) begin
        home_reset_transfers++;
      end
      if (mem_fill_credit === 1'b1) begin
        home_fill_credits++;
        if (home_fill_credits > HOME_FILL_CREDITS)
          fail("mem_fill credit returned that was never used");
      end
      if (mem_prb_credit === 1'b1) begin
        home_prb_credits++;
        if (home_prb_credits > HOME_PRB_CREDITS)
          fail("mem_prb credit returned that was never used");
      end

      // Return the slice's credits
      if (req_credit_due.size() > 0 && req_credit_due[0] <= cycle && !home_stall_req_credit) begin
        void'(req_credit_due.pop_front());
        mem_req_credit <= 1;
        slice_req_credits++;
      end
      if (wb_credit_due.size() > 0 && wb_credit_due[0] <= cycle && !home_stall_wb_credit) begin
        void'(wb_credit_due.pop_front());
        mem_wb_credit <= 1;
        slice_wb_credits++;
      end
      if (prs_credit_due.size() > 0 && prs_credit_due[0] <= cycle && !home_stall_prs_credit) begin
        void'(prs_credit_due.pop_front());
        mem_prs_credit <= 1;
        slice_prs_credits++;
      end

      // Send one fill
      probe_sent = 0;
      fill_sent = 0;
      if (home_fill_credits > 0) begin
        if (fill_behind_due) begin
          int pick;
          pick = -1;
          foreach (requests[k])
            if (pick < 0 && line_of(requests[k].sector) == fill_behind_line)
              pick = k;
          fill_behind_due = 0;
          if (pick < 0) begin
            fail($sformatf("no fill of line %h pending to send behind its probe", fill_behind_line));
          end else begin
            if (probes.exists(fill_behind_probe))
              probes[fill_behind_probe].filled_after[requests[pick].sector[1:0]] = 1'b1;
            send_fill(requests[pick]);
            requests.delete(pick);
          end
        end else if (fill_orders.size() > 0) begin
          send_raw_fill(fill_orders.pop_front());
        end else if (!home_stall_fill && !(home_bogus_fill_percent > 0 && chance(home_bogus_fill_percent) && try_bogus_fill())) begin
          int pick;
          pick = pick_fill();
          if (pick >= 0) begin
            send_fill(requests[pick]);
            requests.delete(pick);
          end
        end
      end

      // Send one probe; a fill sent in the same cycle goes first
      if (home_prb_credits > 0) begin
        if (probe_orders.size() > 0) begin
          if (!probe_pending.exists(probe_orders[0].line) &&
              (!probe_orders[0].with_fill || (fill_sent && fill_line == probe_orders[0].line))) begin
            probe_order order;
            order = probe_orders.pop_front();
            send_probe(order.line, order.inval, order.sectors);
            if (order.fill_behind) begin
              fill_behind_due = 1;
              fill_behind_line = order.line;
              fill_behind_probe = sent_probe_id;
            end
          end
        end else if (home_probe_percent > 0 && chance(home_probe_percent) && probe_pool.size() > 0) begin
          line_addr_t line;
          line = probe_pool[$urandom % probe_pool.size()];
          if (!probe_pending.exists(line) && !line_locked.exists(line))
            send_probe(line, home_probe_shared_only ? 1'b0 : chance(50), 4'($urandom % 15 + 1));
        end
      end

      if (home_change_permille > 0 || change_step != 0)
        step_change();
    end

    home_queued = requests.size() + probes.size() + join_pending.size() + fill_orders.size() + probe_orders.size()
                + answers_due.size()
                + req_credit_due.size() + wb_credit_due.size() + prs_credit_due.size() + evict_must.size()
                + (change_step != 0);
    home_busy_lines = join_pending.size();
    for (int k = 0; k < 128; k++)
      home_busy_lines += wb_beats[k].size() + probe_beats[k].size();
  end

endmodule
