module ccu_ref_model
  import ccu_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // SCHEDULER PORTS
  input  logic          req_valid [4],
  input  logic          req_ready [4],
  input  logic [5:0]    req_warp [4],
  input  logic [3:0]    req_slot [4],
  input  logic [511:0]  req_offset [4],
  input  logic [31:0]   req_mask [4],
  input  logic          req_expect_hit [4],   // stimulus side band
  input  logic          opnd_valid [4],
  input  logic          opnd_last [4],
  input  logic          opnd_late [4],
  input  logic [5:0]    opnd_warp [4],
  input  logic [31:0]   opnd_mask [4],
  input  logic [1023:0] opnd_data [4],

  // CONFIGURATION PORT
  input  logic          cfg_valid,
  input  logic [63:0]   cfg_packet,
  input  logic [31:0]   cfg_check_mask,       // stimulus side band for status reads
  input  logic [31:0]   cfg_check_value,
  input  logic          cfg_ready,
  input  logic          cfg_rsp_valid,
  input  logic [31:0]   cfg_rsp_data,

  // FILL PORT
  input  logic          fill_req_valid,
  input  logic          fill_req_ready,
  input  logic [1:0]    fill_req_id,
  input  logic [34:0]   fill_req_line,
  input  logic          fill_rsp_valid
);

  // SETTINGS
  int load_timeout = 20000;          // catches a hang, the port itself sets no bound
  int read_timeout = 64;

  // BINDING TABLE
  binding_t table_now [16];
  binding_t table_next [16];
  bit       window_open = 0;
  longint   window_start = 0;
  load_record window_list [$];          // loads whose slot the rebind changes
  longint   low_start [4];              // current req_ready low run, or -1
  longint   drain_start [4];            // last run of 32 or more low cycles
  longint   drain_end [4];
  int       windows_closed = 0;
  int       shortest_rebind = 0;        // acceptance to cfg_ready, cycles

  // LOADS
  load_record loads [4][$];
  longint     next_sequence [4];

  // CONFIGURATION READS
  bit          read_waiting = 0;
  int          read_latency = -1;
  bit          expect_cfg_low = 0;
  logic [7:0]  read_address = '0;
  logic [31:0] read_mask = '0;
  logic [31:0] read_value = '0;
  binding_t    read_binding = '0;
  longint      read_cycle = 0;
  logic [31:0] last_status = '0;
  int unsigned reads_answered = 0;

  // STATISTICS
  longint      cycle = 0;
  int          reset_low = 0;
  int          reset_high = 0;
  bit          in_reset = 1;
  longint unsigned accepted [4];
  longint unsigned completed = 0;
  longint unsigned dropped = 0;
  longint unsigned bytes_delivered = 0;
  longint unsigned line_passes = 0;
  longint unsigned late_passes = 0;
  longint unsigned fixed_passes = 0;
  longint unsigned empty_passes = 0;
  longint unsigned hit_loads = 0;
  longint unsigned window_loads = 0;
  longint unsigned resolved_new = 0;
  int          longest_hit_latency = 0;
  int          longest_latency = 0;
  longint unsigned fills_checked = 0;
  longint unsigned fills_traced = 0;
  int          quiet_rebinds = 0;

  // QUIET CCU
  // Exact drain and preload figures hold only for a CCU with nothing in flight.
  longint      last_activity = 0;
  bit          sequencer_quiet = 1;      // no PRELOAD since the sequencer was last known idle
  longint      last_preload = -1;
  bit          window_quiet = 0;
  bit          window_sequencer_idle = 0;
  longint      cfg_low_from = -1;        // cfg_ready must be 0 in these cycles
  longint      cfg_low_to = -1;
  longint      cfg_high_at = -1;         // and 1 again in this one
  string       cfg_timing_what = "";

  // OUTPUTS BETWEEN TRANSFERS
  bit            outputs_started = 0;
  bit            pass_seen [4];
  bit            qualifiers_reset [4];   // reset seen, so opnd_last and opnd_late are known
  logic          held_last [4];
  logic          held_late [4];
  logic [5:0]    held_warp [4];
  logic [31:0]   held_mask [4];
  logic [1023:0] held_data [4];
  bit            answer_seen = 0;
  logic [31:0]   held_answer = '0;
  bit            head_known = 0;
  logic [36:0]   head_before = '0;
  bit            head_before_valid = 0;
  bit            head_before_taken = 0;
  bit            head_values [logic [36:0]];
  int            head_fresh_left = 0;

  // L1 CONTENTS
  bit          l1_valid [256][4];
  logic [14:0] l1_line [256][4];
  logic [1:0]  l1_pointer [256];
  bit          l1_unknown [256];

  typedef struct {
    longint      cycle;
    logic [1:0]  id;
    logic [34:0] line;
  } fill_note_t;

  fill_note_t  window_fills [$];         // placed when the rebind window closes

  initial begin
    for (int slot = 0; slot < 16; slot++) begin
      table_now[slot] = '0;
      table_next[slot] = '0;
    end
    for (int q = 0; q < 4; q++) begin
      next_sequence[q] = 0;
      accepted[q] = 0;
      low_start[q] = -1;
      drain_start[q] = -1;
      drain_end[q] = -1;
      pass_seen[q] = 0;
    end
    for (int set = 0; set < 256; set++) begin
      l1_pointer[set] = '0;
      for (int way = 0; way < 4; way++) begin
        l1_valid[set][way] = 0;
        l1_line[set][way] = '0;
      end
      l1_unknown[set] = 0;
    end
  end

  function automatic int outstanding();
    int count;
    count = 0;
    for (int q = 0; q < 4; q++)
      count += loads[q].size();
    return count;
  endfunction

  // Lane-by-lane difference, for the failure message.
  function automatic string difference(logic [1023:0] got, logic [1023:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < 32 && shown < 3; i++)
      if (got[32*i +: 32] != expected[32*i +: 32]) begin
        text = {text, $sformatf(" lane %0d got %h expected %h", i, got[32*i +: 32], expected[32*i +: 32])};
        shown++;
      end
    return text;
  endfunction

  function automatic string describe(load_record load);
    return $sformatf("q%0d load #%0d (accepted cycle %0d, warp %0d, slot %0d, mask %h, remaining %h)",
                     load.quadrant, load.sequence_number, load.accept_cycle, load.warp, load.slot,
                     load.active, load.remaining);
  endfunction

  // PASS DATA
  function automatic void take_data(load_record load, logic [31:0] lanes, logic [1023:0] data, string what);
    bit matched [2];
    logic [1023:0] expected;
    for (int which = 0; which < 2; which++)
      matched[which] = load.candidate[which] && (load.expected_data(which, lanes) == data);
    if (!matched[0] && !matched[1]) begin
      expected = load.expected_data(load.candidate[0] ? 0 : 1, lanes);
      bench_error($sformatf("%s: wrong data for %s:%s", what, describe(load), difference(data, expected)));
    end else begin
      load.candidate[0] = matched[0];
      load.candidate[1] = matched[1];
    end
  endfunction

  // COMPLETION
  function automatic void finish_load(int q, int position);
    load_record load;
    int latency;
    load = loads[q][position];
    latency = int'(cycle - load.accept_cycle);
    if (latency > longest_latency)
      longest_latency = latency;
    if (load.expect_hit && load.uniform) begin
      hit_loads++;
      if (latency > longest_hit_latency)
        longest_hit_latency = latency;
    end
    load.done = 1;
    completed++;
    loads[q].delete(position);
  endfunction

  function automatic int find_accepted(int q, longint accept_cycle);
    foreach (loads[q][position])
      if (loads[q][position].accept_cycle == accept_cycle)
        return position;
    return -1;
  endfunction

  // FIXED PASS
  function automatic void check_fixed(int q);
    int position;
    load_record load;
    position = find_accepted(q, cycle - 6);

    if (opnd_valid[q] && !opnd_late[q]) begin
      if (position < 0) begin
        bench_error($sformatf("q%0d: pass with opnd_late=0 but no load was accepted 6 cycles before (warp %0d mask %h)",
                              q, opnd_warp[q], opnd_mask[q]));
        return;
      end
      load = loads[q][position];
      fixed_passes++;
      if (opnd_warp[q] != load.warp)
        bench_error($sformatf("q%0d: cycle-6 pass carries warp %0d for %s", q, opnd_warp[q], describe(load)));
      if (load.active == 0) begin
        empty_passes++;
        if (opnd_mask[q] != 0 || !opnd_last[q] || opnd_data[q] != '0)
          bench_error($sformatf("q%0d: empty-mask load wants mask 0, last 1, zero data; got mask %h last %0d",
                                q, opnd_mask[q], opnd_last[q]));
        finish_load(q, position);
        return;
      end
      if (opnd_mask[q] != load.first_lanes) begin
        bench_error($sformatf("q%0d: cycle-6 pass mask %h, expected the first line's lanes %h of %s",
                              q, opnd_mask[q], load.first_lanes, describe(load)));
        return;
      end
      if (opnd_last[q] != load.uniform)
        bench_error($sformatf("q%0d: cycle-6 pass has last=%0d for %s", q, opnd_last[q], describe(load)));
      take_data(load, opnd_mask[q], opnd_data[q], $sformatf("q%0d cycle-6 pass", q));
      bytes_delivered += 4 * $countones(opnd_mask[q]);
      line_passes++;
      load.remaining &= ~opnd_mask[q];
      if (load.remaining == 0)
        finish_load(q, position);
    end else if (position >= 0) begin
      load = loads[q][position];
      if (load.active == 0) begin
        bench_error($sformatf("q%0d: empty-mask load gave no pass in cycle 6: %s", q, describe(load)));
        finish_load(q, position);
      end else if (load.expect_hit) begin
        bench_error($sformatf("q%0d: first line is resident in the L0 but nothing was delivered in cycle 6: %s",
                              q, describe(load)));
      end
    end
  endfunction

  // LATE PASS
  function automatic void check_late(int q);
    int position;
    load_record load;
    logic [31:0] lanes;
    position = -1;
    foreach (loads[q][index])
      if (loads[q][index].warp == opnd_warp[q] && loads[q][index].remaining != 0) begin
        position = index;
        break;
      end
    if (position < 0) begin
      bench_error($sformatf("q%0d: late pass for warp %0d, which has no load waiting (mask %h)",
                            q, opnd_warp[q], opnd_mask[q]));
      return;
    end
    load = loads[q][position];
    if (load.accept_cycle > cycle - 7) begin
      bench_error($sformatf("q%0d: late pass %0d cycles after acceptance of the oldest waiting load of warp %0d: %s",
                            q, cycle - load.accept_cycle, opnd_warp[q], describe(load)));
      return;
    end
    lanes = (opnd_mask[q] == 0) ? 32'd0 : lanes_on_line(load.offset, load.remaining, lowest_lane(opnd_mask[q]));
    if (opnd_mask[q] == 0 || (opnd_mask[q] & ~load.remaining) != 0 || lanes != opnd_mask[q]) begin
      string younger;
      younger = "";
      foreach (loads[q][index])
        if (index > position && loads[q][index].warp == opnd_warp[q] && opnd_mask[q] != 0
            && (opnd_mask[q] & ~loads[q][index].remaining) == 0)
          younger = $sformatf(" (the mask fits younger load #%0d: per-warp order broken?)", loads[q][index].sequence_number);
      bench_error($sformatf("q%0d: late pass mask %h is not one whole line of the oldest waiting load of warp %0d, %s%s",
                            q, opnd_mask[q], opnd_warp[q], describe(load), younger));
      return;
    end
    late_passes++;
    line_passes++;
    bytes_delivered += 4 * $countones(opnd_mask[q]);
    if (opnd_last[q] != ((load.remaining & ~opnd_mask[q]) == 0))
      bench_error($sformatf("q%0d: late pass has last=%0d with remaining %h after mask %h", q, opnd_last[q],
                            load.remaining, opnd_mask[q]));
    take_data(load, opnd_mask[q], opnd_data[q], $sformatf("q%0d late pass", q));
    load.remaining &= ~opnd_mask[q];
    if (load.remaining == 0)
      finish_load(q, position);
  endfunction

  // CONFIGURATION
  // An unbound slot reads 0 in both registers.
  function automatic logic [31:0] slot_register(logic [7:0] address, binding_t binding);
    if (!binding.bound)
      return 32'd0;
    if (address[7:4] == 4'h1)
      return binding.base[31:0];
    return {1'b1, 3'd0, binding.size, 13'd0, binding.base[34:32]};
  endfunction

  function automatic void check_read_answer();
    logic [31:0] expected;
    logic [31:0] mask;
    reads_answered++;
    read_latency = int'(cycle - read_cycle);
    if (read_latency != 7)
      bench_error($sformatf("READ of %h answered in cycle %0d after acceptance, expected cycle 7",
                            read_address, read_latency));
    if (read_address == 8'h00) begin
      last_status = cfg_rsp_data;
      mask = read_mask;
      expected = read_value;
      if (int'(cfg_rsp_data[6:4]) > L1_BANKS)
        bench_error($sformatf("status register reports %0d fills outstanding with %0d L1 banks",
                              cfg_rsp_data[6:4], L1_BANKS));
      if (!cfg_rsp_data[0] && read_cycle > last_preload)
        sequencer_quiet = 1;
    end else if (read_address[7:4] == 4'h1 || read_address[7:4] == 4'h2) begin
      mask = 32'hffff_ffff;
      expected = slot_register(read_address, read_binding);
    end else begin
      mask = 32'hffff_ffff;
      expected = 32'd0;
    end
    if ((cfg_rsp_data & mask) != (expected & mask))
      bench_error($sformatf("READ of register %h returned %h, expected %h under mask %h",
                            read_address, cfg_rsp_data, expected, mask));
  endfunction

  function automatic bit ccu_quiet();
    if (!sequencer_quiet || outstanding() != 0 || cycle - last_activity < 24)
      return 0;
    for (int q = 0; q < 4; q++)
      if (!req_ready[q])
        return 0;
    return 1;
  endfunction

  function automatic void expect_cfg_timing(int low_cycles, string what);
    cfg_low_from = cycle + 1;
    cfg_low_to = cycle + longint'(low_cycles);
    cfg_high_at = cycle + longint'(low_cycles) + 1;
    cfg_timing_what = what;
  endfunction

  function automatic void take_packet();
    logic [3:0] slot;
    slot = cfg_packet[59:56];
    if (read_waiting)
      bench_error($sformatf("packet %h accepted before the READ of %h was answered", cfg_packet, read_address));
    case (cfg_packet[63:60])
      4'h3: begin
        if (sequencer_quiet)
          expect_cfg_timing(1, "PRELOAD with the sequencer idle");
        sequencer_quiet = 0;
        last_preload = cycle;
        last_activity = cycle;
      end
      4'h1, 4'h2: begin
        window_quiet = ccu_quiet();
        window_sequencer_idle = sequencer_quiet;
        window_fills.delete();
        last_activity = cycle;
        table_next = table_now;
        if (cfg_packet[63:60] == 4'h1)
          table_next[slot] = '{bound: 1'b1, base: cfg_packet[34:0], size: cfg_packet[55:44]};
        else
          table_next[slot].bound = 1'b0;
        window_open = 1;
        window_start = cycle;
        window_list.delete();
        expect_cfg_low = 1;
        for (int q = 0; q < 4; q++) begin
          low_start[q] = -1;
          drain_start[q] = -1;
          drain_end[q] = -1;
        end
      end
      4'h4: begin
        read_waiting = 1;
        read_address = cfg_packet[7:0];
        read_mask = cfg_check_mask;
        read_value = cfg_check_value;
        read_binding = table_now[cfg_packet[3:0]];
        read_cycle = cycle;
        expect_cfg_low = 1;
        expect_cfg_timing(7, "READ");
      end
      default: ;
    endcase
  endfunction

  // Loads accepted before the drain run of req_ready must see the old binding, later ones the new.
  function automatic void close_window();
    int q;
    bit wanted;
    longint split;
    for (q = 0; q < 4; q++)
      if (drain_start[q] < 0)
        bench_error($sformatf("q%0d: req_ready was never low for 32 cycles in a row during the rebind from cycle %0d; the L0 walk needs 32",
                              q, window_start));

    // DRAIN FIGURES
    for (q = 0; q < 4; q++)
      if (window_sequencer_idle && drain_start[q] > window_start + 4)
        bench_error($sformatf("q%0d: req_ready was 1 in cycle %0d of a BIND or UNBIND that found the sequencer idle, and must be 0 from cycle 4",
                              q, drain_start[q] - window_start - 1));
    if (window_quiet) begin
      quiet_rebinds++;
      if (cycle - window_start != 49)
        bench_error($sformatf("BIND or UNBIND accepted on an idle CCU in cycle %0d: cfg_ready is 1 again in cycle %0d, expected 49",
                              window_start, cycle - window_start));
      for (q = 0; q < 4; q++)
        if (drain_start[q] >= 0 && drain_start[q] != window_start + 4)
          bench_error($sformatf("q%0d: req_ready fell in cycle %0d of a BIND or UNBIND on an idle CCU, expected cycle 4",
                                q, drain_start[q] - window_start));
    end

    // L1 REPLAY
    // Fills up to the first reopened port belong to the old binding, later ones to the new.
    split = cycle;
    for (q = 0; q < 4; q++)
      if (drain_end[q] >= 0 && drain_end[q] < split)
        split = drain_end[q];
    foreach (window_fills[index])
      if (window_fills[index].cycle <= split)
        l1_fill(window_fills[index].id, window_fills[index].line, table_now);
    l1_clear();
    foreach (window_fills[index])
      if (window_fills[index].cycle > split)
        l1_fill(window_fills[index].id, window_fills[index].line, table_next);
    window_fills.delete();
    sequencer_quiet = 1;

    foreach (window_list[index]) begin
      load_record load;
      load = window_list[index];
      q = load.quadrant;
      if (drain_start[q] < 0)
        continue;
      wanted = (load.accept_cycle < drain_start[q]) ? 0 : 1;
      if (!load.candidate[wanted])
        bench_error($sformatf("%s was accepted %s the drain (req_ready low in cycles %0d to %0d) but did not see the %s binding",
                              describe(load), wanted ? "after" : "before", drain_start[q], drain_end[q],
                              wanted ? "new" : "old"));
      else if (!load.done)
        load.candidate[!wanted] = 0;
      if (wanted)
        resolved_new++;
    end
    window_list.delete();
    table_now = table_next;
    window_open = 0;
    windows_closed++;
    if (shortest_rebind == 0 || int'(cycle - window_start) < shortest_rebind)
      shortest_rebind = int'(cycle - window_start);
  endfunction

  function automatic bit fill_line_bound(logic [34:0] line, binding_t table_view [16]);
    for (int slot = 0; slot < 16; slot++)
      if (table_view[slot].bound && ({1'b0, 35'(line - table_view[slot].base)} < {24'd0, table_view[slot].size})
          && (35'(line - table_view[slot].base) < 35'd2048))
        return 1;
    return 0;
  endfunction

  // L1 REPLAY
  // Each fill request is placed in a copy of the L1 tags. The victim is the lowest invalid way,
  // else the way that the set's pointer names, and the pointer then names the way after the
  // victim. The CCU never fetches a line that it holds, so a request for a line of the copy is
  // an error. A global line that two slots map into one bank cannot be traced, and the sets it
  // may fall in go unchecked until the next clear.
  function automatic void l1_clear();
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++)
        l1_valid[set][way] = 0;
      l1_unknown[set] = 0;
    end
  endfunction

  function automatic void l1_fill(logic [1:0] id, logic [34:0] global_line, binding_t table_view [16]);
    logic [14:0] owners [$];
    logic [14:0] line;
    logic [34:0] index;
    int banks_seen;
    int set;
    int victim;
    banks_seen = 0;
    for (int slot = 0; slot < 16; slot++) begin
      index = global_line - table_view[slot].base;
      if (table_view[slot].bound && index < 35'd2048 && {1'b0, index[10:0]} < table_view[slot].size) begin
        banks_seen++;
        if (index[L1_BANK_BITS-1:0] == id[L1_BANK_BITS-1:0])
          owners.push_back({4'(slot), index[10:0]});
      end
    end
    if (int'(id) >= L1_BANKS) begin
      bench_error($sformatf("fill request with id %0d, but the L1 has %0d banks", id, L1_BANKS));
      return;
    end
    if (banks_seen == 0)
      return;
    if (owners.size() == 0) begin
      bench_error($sformatf("fill request id %0d for global line %h, which no bound slot maps into bank %0d",
                            id, global_line, id));
      return;
    end
    if (owners.size() > 1) begin
      foreach (owners[k])
        l1_unknown[owners[k][7:0]] = 1;
      return;
    end
    line = owners[0];
    set = int'(line[7:0]);
    if (l1_unknown[set])
      return;
    for (int way = 0; way < 4; way++)
      if (l1_valid[set][way] && l1_line[set][way] == line) begin
        bench_error($sformatf("fill request for global line %h (slot %0d line %0d), which the L1 still holds in way %0d of its set",
                              global_line, line[14:11], line[10:0], way));
        return;
      end
    victim = int'(l1_pointer[set]);
    for (int way = 3; way >= 0; way--)
      if (!l1_valid[set][way])
        victim = way;
    l1_valid[set][victim] = 1;
    l1_line[set][victim] = line;
    l1_pointer[set] = 2'(victim + 1);
    fills_traced++;
  endfunction

  function automatic void reset_state();
    for (int q = 0; q < 4; q++) begin
      dropped += loads[q].size();
      loads[q].delete();
    end
    for (int slot = 0; slot < 16; slot++) begin
      table_now[slot] = '0;
      table_next[slot] = '0;
    end
    window_open = 0;
    window_list.delete();
    read_waiting = 0;
    expect_cfg_low = 0;
    l1_clear();
    window_fills.delete();
    sequencer_quiet = 1;
    cfg_high_at = -1;
    cfg_low_to = -1;
  endfunction

  // OUTPUTS BETWEEN TRANSFERS
  // While a valid is 0 its outputs hold the last transfer. The one exception is edge E+3, at which
  // a level enters reset: a register may still load there without a valid, and the value sampled
  // at E+4 (the fifth low sample) is held from then on. Checks start at the power-up reset.
  function automatic logic [1023:0] lane_bits(logic [31:0] mask);
    logic [1023:0] bits;
    for (int i = 0; i < 32; i++)
      bits[32*i +: 32] = {32{mask[i]}};
    return bits;
  endfunction

  function automatic void check_held_outputs();
    bit reload;
    logic [36:0] head;
    reload = !rst_n && reset_low == 5;
    if (reload) begin
      outputs_started = 1;
      head_fresh_left += 3;
    end
    if (!outputs_started)
      return;

    // operands
    // opnd_last and opnd_late are reset to 0 and keep that until the first pass.
    for (int q = 0; q < 4; q++) begin
      if (reload)
        qualifiers_reset[q] = 1;
      if (qualifiers_reset[q] && !opnd_valid[q] && (opnd_last[q] !== 1'b0 || opnd_late[q] !== 1'b0)
          && (reload || !pass_seen[q]))
        bench_error($sformatf("q%0d: opnd_last %b and opnd_late %b are not 0 after reset and before a pass", q,
                              opnd_last[q], opnd_late[q]));
      if (pass_seen[q] && !opnd_valid[q] && !reload
          && (opnd_last[q] != held_last[q] || opnd_late[q] != held_late[q] || opnd_warp[q] != held_warp[q]
              || opnd_mask[q] != held_mask[q] || opnd_data[q] != held_data[q]))
        bench_error($sformatf("q%0d: operand outputs changed while opnd_valid is 0 (mask %h last %0d late %0d warp %0d, held mask %h last %0d late %0d warp %0d)%s",
                              q, opnd_mask[q], opnd_last[q], opnd_late[q], opnd_warp[q], held_mask[q], held_last[q],
                              held_late[q], held_warp[q], difference(opnd_data[q], held_data[q])));
      if (opnd_valid[q])
        pass_seen[q] = 1;
      if (opnd_valid[q] || reload) begin
        held_last[q] = opnd_last[q];
        held_late[q] = opnd_late[q];
        held_warp[q] = opnd_warp[q];
        held_mask[q] = opnd_mask[q];
        held_data[q] = opnd_data[q];
      end
      if (pass_seen[q] && (opnd_data[q] & ~lane_bits(opnd_mask[q])) != '0)
        bench_error($sformatf("q%0d: opnd_data is not zero in lanes outside opnd_mask %h (valid %0d)%s", q, opnd_mask[q],
                              opnd_valid[q], difference(opnd_data[q] & ~lane_bits(opnd_mask[q]), '0)));
    end

    // register answer
    if (answer_seen && !cfg_rsp_valid && !reload && cfg_rsp_data != held_answer)
      bench_error($sformatf("cfg_rsp_data changed from %h to %h while cfg_rsp_valid is 0", held_answer, cfg_rsp_data));
    if (cfg_rsp_valid)
      answer_seen = 1;
    if (cfg_rsp_valid || reload)
      held_answer = cfg_rsp_data;

    // Fill request head. When the last request leaves, the head takes the old contents of the
    // second FIFO entry: an earlier request, or one of the three values that the other entries
    // held from power-up or from a reset.
    head = {fill_req_id, fill_req_line};
    if (!head_known || reload) begin
      head_known = 1;
      head_values[head] = 1;
    end else if (!fill_req_valid && head_before_valid && head_before_taken) begin
      if (!head_values.exists(head)) begin
        if (head_fresh_left > 0) begin
          head_fresh_left--;
          head_values[head] = 1;
        end else begin
          bench_error($sformatf("fill_req_id %0d and fill_req_line %h after the last request left are neither an earlier request nor a value left from power-up or reset",
                                fill_req_id, fill_req_line));
        end
      end
    end else if (!fill_req_valid && !head_before_valid && head != head_before) begin
      bench_error($sformatf("fill_req_id and fill_req_line changed from %0d %h to %0d %h while fill_req_valid is 0",
                            head_before[36:35], head_before[34:0], fill_req_id, fill_req_line));
    end
    if (fill_req_valid)
      head_values[head] = 1;
    head_before = head;
    head_before_valid = fill_req_valid;
    head_before_taken = fill_req_valid && fill_req_ready;
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_low++;
      reset_high = 0;
      if (reset_low == 5) begin
        in_reset = 1;
        reset_state();
      end
    end else begin
      reset_high++;
      if (reset_high == 1 && reset_low < 8)
        bench_error($sformatf("rst_n was low for %0d cycles; the interface needs 8", reset_low));
      reset_low = 0;
      if (reset_high == 5)
        in_reset = 0;
    end
    check_held_outputs();
    if (in_reset)
      last_activity = cycle;

    // The CCU is in reset from the fifth low sample of rst_n to the fourth high sample after it.
    if (!in_reset) begin

      // REBIND WINDOW
      if (expect_cfg_low && cfg_ready)
        bench_error("cfg_ready is 1 in the cycle after a BIND, UNBIND or READ was accepted");
      expect_cfg_low = 0;
      if (cycle >= cfg_low_from && cycle <= cfg_low_to && cfg_ready)
        bench_error($sformatf("cfg_ready is 1 in cycle %0d of a %s, expected 0 up to cycle %0d",
                              cycle - cfg_low_from + 1, cfg_timing_what, cfg_low_to - cfg_low_from + 1));
      if (cycle == cfg_high_at && !cfg_ready)
        bench_error($sformatf("cfg_ready is 0 in cycle %0d of a %s, expected 1", cfg_high_at - cfg_low_from + 1,
                              cfg_timing_what));
      for (int q = 0; q < 4; q++)
        if ((req_valid[q] && req_ready[q]) || opnd_valid[q])
          last_activity = cycle;
      if (fill_req_valid || fill_rsp_valid)
        last_activity = cycle;
      if (window_open && (fill_req_valid || fill_rsp_valid))
        window_quiet = 0;
      for (int q = 0; q < 4; q++)
        if (window_open && req_valid[q] && req_ready[q])
          window_quiet = 0;
      if (window_open)
        for (int q = 0; q < 4; q++)
          if (!req_ready[q] && low_start[q] < 0) begin
            low_start[q] = cycle;
          end else if (req_ready[q] && low_start[q] >= 0) begin
            if (cycle - low_start[q] >= 32) begin
              drain_start[q] = low_start[q];
              drain_end[q] = cycle - 1;
            end
            low_start[q] = -1;
          end
      if (window_open && cfg_ready)
        close_window();

      // ACCEPTED LOADS
      for (int q = 0; q < 4; q++)
        if (req_valid[q] && req_ready[q]) begin
          request_t request;
          load_record load;
          request.warp = req_warp[q];
          request.slot = req_slot[q];
          request.offset = req_offset[q];
          request.mask = req_mask[q];
          request.expect_hit = req_expect_hit[q];
          load = new(q, next_sequence[q], cycle, request);
          next_sequence[q]++;
          accepted[q]++;
          load.binding[0] = table_now[request.slot];
          load.binding[1] = table_next[request.slot];
          if (window_open && load.binding[0] != load.binding[1]) begin
            load.candidate[1] = 1;
            window_list.push_back(load);
            window_loads++;
          end
          loads[q].push_back(load);
        end

      // OPERAND PASSES
      for (int q = 0; q < 4; q++) begin
        check_fixed(q);
        if (opnd_valid[q] && opnd_late[q])
          check_late(q);
        if (loads[q].size() > 0 && cycle - loads[q][0].accept_cycle > load_timeout) begin
          bench_error($sformatf("no completion after %0d cycles: %s", load_timeout, describe(loads[q][0])));
          dropped++;
          loads[q].delete(0);
        end
      end

      // CONFIGURATION
      if (cfg_rsp_valid) begin
        if (!read_waiting)
          bench_error($sformatf("cfg_rsp_valid with no READ waiting (data %h)", cfg_rsp_data));
        else
          check_read_answer();
        read_waiting = 0;
      end
      if (read_waiting && cycle - read_cycle > read_timeout) begin
        bench_error($sformatf("READ of register %h not answered within %0d cycles", read_address, read_timeout));
        read_waiting = 0;
      end
      if (cfg_valid && cfg_ready)
        take_packet();

      // FILL REQUESTS
      if (fill_req_valid && fill_req_ready) begin
        fills_checked++;
        if (!fill_line_bound(fill_req_line, table_now) && !(window_open && fill_line_bound(fill_req_line, table_next)))
          bench_error($sformatf("fill request for global line %h, which no bound slot covers", fill_req_line));
        if (window_open)
          window_fills.push_back('{cycle: cycle, id: fill_req_id, line: fill_req_line});
        else
          l1_fill(fill_req_id, fill_req_line, table_now);
      end
    end
  end

endmodule
