module ccu_top_tb;
  import ccu_tb_pkg::*;

  localparam int MODE_NONE = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_MIXED = 2;
  localparam int MODE_RANDOM = 3;
  localparam int MODE_MISS = 4;
  localparam int MODE_SWEEP = 5;

  // CLOCK AND RESET
  real    period_ns = 1.0;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Set between edges, so every check at edge N reports cycle N.
  always @(posedge clk)
    cycle++;

  always @(negedge clk)
    cycle_now = cycle + 1;

  // DESIGN PORTS
  logic          req_valid [4];
  logic          req_ready [4];
  logic [5:0]    req_warp [4];
  logic [3:0]    req_slot [4];
  logic [511:0]  req_offset [4];
  logic [31:0]   req_mask [4];
  logic          req_expect_hit [4];
  logic          opnd_valid [4];
  logic          opnd_last [4];
  logic          opnd_late [4];
  logic [5:0]    opnd_warp [4];
  logic [31:0]   opnd_mask [4];
  logic [1023:0] opnd_data [4];

  logic          cfg_valid = 1'b0;
  logic [63:0]   cfg_packet = '0;
  logic [31:0]   cfg_check_mask = '0;
  logic [31:0]   cfg_check_value = '0;
  logic          cfg_ready;
  logic          cfg_rsp_valid;
  logic [31:0]   cfg_rsp_data;

  logic          fill_req_valid;
  logic          fill_req_ready;
  logic [1:0]    fill_req_id;
  logic [34:0]   fill_req_line;
  logic          fill_rsp_valid;
  logic          fill_rsp_ready;
  logic [1:0]    fill_rsp_id;
  logic [255:0]  fill_rsp_data;

  logic [43:0]   scan_out;

  initial begin
    for (int q = 0; q < 4; q++) begin
      req_valid[q] = 1'b0;
      req_warp[q] = '0;
      req_slot[q] = '0;
      req_offset[q] = '0;
      req_mask[q] = '0;
      req_expect_hit[q] = 1'b0;
    end
  end

  ccu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .q0_req_valid   (req_valid[0]),
    .q0_req_warp    (req_warp[0]),
    .q0_req_slot    (req_slot[0]),
    .q0_req_offset  (req_offset[0]),
    .q0_req_mask    (req_mask[0]),
    .q0_req_ready   (req_ready[0]),
    .q0_opnd_valid  (opnd_valid[0]),
    .q0_opnd_last   (opnd_last[0]),
    .q0_opnd_late   (opnd_late[0]),
    .q0_opnd_warp   (opnd_warp[0]),
    .q0_opnd_mask   (opnd_mask[0]),
    .q0_opnd_data   (opnd_data[0]),
    .q1_req_valid   (req_valid[1]),
    .q1_req_warp    (req_warp[1]),
    .q1_req_slot    (req_slot[1]),
    .q1_req_offset  (req_offset[1]),
    .q1_req_mask    (req_mask[1]),
    .q1_req_ready   (req_ready[1]),
    .q1_opnd_valid  (opnd_valid[1]),
    .q1_opnd_last   (opnd_last[1]),
    .q1_opnd_late   (opnd_late[1]),
    .q1_opnd_warp   (opnd_warp[1]),
    .q1_opnd_mask   (opnd_mask[1]),
    .q1_opnd_data   (opnd_data[1]),
    .q2_req_valid   (req_valid[2]),
    .q2_req_warp    (req_warp[2]),
    .q2_req_slot    (req_slot[2]),
    .q2_req_offset  (req_offset[2]),
    .q2_req_mask    (req_mask[2]),
    .q2_req_ready   (req_ready[2]),
    .q2_opnd_valid  (opnd_valid[2]),
    .q2_opnd_last   (opnd_last[2]),
    .q2_opnd_late   (opnd_late[2]),
    .q2_opnd_warp   (opnd_warp[2]),
    .q2_opnd_mask   (opnd_mask[2]),
    .q2_opnd_data   (opnd_data[2]),
    .q3_req_valid   (req_valid[3]),
    .q3_req_warp    (req_warp[3]),
    .q3_req_slot    (req_slot[3]),
    .q3_req_offset  (req_offset[3]),
    .q3_req_mask    (req_mask[3]),
    .q3_req_ready   (req_ready[3]),
    .q3_opnd_valid  (opnd_valid[3]),
    .q3_opnd_last   (opnd_last[3]),
    .q3_opnd_late   (opnd_late[3]),
    .q3_opnd_warp   (opnd_warp[3]),
    .q3_opnd_mask   (opnd_mask[3]),
    .q3_opnd_data   (opnd_data[3]),
    .cfg_valid      (cfg_valid),
    .cfg_packet     (cfg_packet),
    .cfg_ready      (cfg_ready),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_data   (cfg_rsp_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_id    (fill_req_id),
    .fill_req_line  (fill_req_line),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_id    (fill_rsp_id),
    .fill_rsp_data  (fill_rsp_data),
    .scan_enable    (1'b0),
    .scan_in        (44'd0),
    .scan_out       (scan_out)
  );

  ccu_l2_model u_l2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_id    (fill_req_id),
    .fill_req_line  (fill_req_line),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_id    (fill_rsp_id),
    .fill_rsp_data  (fill_rsp_data)
  );

  ccu_ref_model u_ref (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_warp        (req_warp),
    .req_slot        (req_slot),
    .req_offset      (req_offset),
    .req_mask        (req_mask),
    .req_expect_hit  (req_expect_hit),
    .opnd_valid      (opnd_valid),
    .opnd_last       (opnd_last),
    .opnd_late       (opnd_late),
    .opnd_warp       (opnd_warp),
    .opnd_mask       (opnd_mask),
    .opnd_data       (opnd_data),
    .cfg_valid       (cfg_valid),
    .cfg_packet      (cfg_packet),
    .cfg_check_mask  (cfg_check_mask),
    .cfg_check_value (cfg_check_value),
    .cfg_ready       (cfg_ready),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_data    (cfg_rsp_data),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_id     (fill_req_id),
    .fill_req_line   (fill_req_line),
    .fill_rsp_valid  (fill_rsp_valid)
  );

  // RESET PORT RULES
  // The CCU is in reset from the fifth low sample of rst_n to the fourth high sample after it.
  int     low_run = 0;
  int     high_run = 0;
  bit     in_reset = 0;
  int     resets_seen = 0;
  bit     first_ready_seen [4];
  bit     first_ready_taken [4];
  bit     first_cfg_seen = 0;
  bit     first_cfg_taken = 0;
  bit     table_packet_taken = 0;     // a BIND or UNBIND since the release keeps the ports closed

  always @(posedge clk) begin
    if (!rst_n) begin
      low_run++;
      high_run = 0;
      if (low_run == 5) begin
        in_reset = 1;
        for (int q = 0; q < 4; q++)
          first_ready_seen[q] = 0;
        first_cfg_seen = 0;
        table_packet_taken = 0;
      end

      // Readies fall one edge ahead of the logic behind them, after edge E+2.
      if (low_run >= 4) begin
        for (int q = 0; q < 4; q++)
          if (req_ready[q])
            bench_error($sformatf("q%0d_req_ready is 1 after edge E+%0d of a reset", q, low_run - 1));
        if (cfg_ready || fill_rsp_ready)
          bench_error($sformatf("cfg_ready or fill_rsp_ready is 1 after edge E+%0d of a reset", low_run - 1));
      end
    end else begin
      low_run = 0;
      high_run++;
      if (high_run == 5 && in_reset) begin
        in_reset = 0;
        resets_seen++;
      end
    end

    if (in_reset) begin
      for (int q = 0; q < 4; q++) begin
        if (req_ready[q])
          bench_error($sformatf("q%0d_req_ready is high while the CCU is in reset", q));
        if (opnd_valid[q])
          bench_error($sformatf("q%0d_opnd_valid is high while the CCU is in reset", q));
      end
      if (cfg_ready || cfg_rsp_valid)
        bench_error("configuration port is active while the CCU is in reset");
      if (fill_req_valid)
        bench_error("fill_req_valid is high while the CCU is in reset");
      if (fill_rsp_ready)
        bench_error("fill_rsp_ready is high while the CCU is in reset");
    end else if (resets_seen > 0 && rst_n) begin
      if (!fill_rsp_ready && low_run == 0)
        bench_error("fill_rsp_ready is low outside reset");
      for (int q = 0; q < 4; q++)
        if (!first_ready_seen[q] && req_ready[q]) begin
          first_ready_seen[q] = 1;
          first_ready_taken[q] = req_valid[q];
          if (q == 0)
            $display("reset %0d: q0_req_ready first 1 at edge F+%0d", resets_seen, high_run - 1);
          if (high_run < 37)
            bench_error($sformatf("q%0d_req_ready rose %0d cycles after reset release, before the 32-set L0 walk could finish",
                                  q, high_run - 1));
          else if (high_run > 37 && !table_packet_taken)
            bench_error($sformatf("q%0d_req_ready first 1 at edge F+%0d after a reset with no BIND or UNBIND, expected F+36",
                                  q, high_run - 1));
        end
      if (cfg_valid && cfg_ready && (cfg_packet[63:60] == 4'h1 || cfg_packet[63:60] == 4'h2))
        table_packet_taken = 1;
      if (!first_cfg_seen && cfg_ready) begin
        first_cfg_seen = 1;
        first_cfg_taken = cfg_valid;
      end
      if (high_run == 5 && !cfg_ready)
        bench_error("cfg_ready is not 1 at the fourth edge after reset release");
    end
  end

  // LOAD STIMULUS
  request_t request_queue [4][$];
  int       stream_mode [4];
  int       idle_percent = 0;
  int       withdraw_percent = 0;     // offers dropped or changed before acceptance
  longint unsigned accepted_loads = 0;

  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      bit taken;
      taken = req_valid[q] && req_ready[q];
      if (taken) begin
        void'(request_queue[q].pop_front());
        accepted_loads++;
      end
      if (request_queue[q].size() == 0 && stream_mode[q] != MODE_NONE)
        generate_requests(q);
      if (req_valid[q] && !taken && chance(withdraw_percent)) begin
        // The port does not require an offer to be held, so it is dropped or replaced.
        if (request_queue[q].size() > 1) begin
          request_t swap;
          swap = request_queue[q][0];
          request_queue[q][0] = request_queue[q][1];
          request_queue[q][1] = swap;
        end
        req_valid[q] <= 1'b0;
        req_expect_hit[q] <= 1'b0;
      end else if (req_valid[q] && !taken) begin
        // held until accepted
      end else if (request_queue[q].size() > 0 && !chance(idle_percent)) begin
        req_valid[q] <= 1'b1;
        req_warp[q] <= request_queue[q][0].warp;
        req_slot[q] <= request_queue[q][0].slot;
        req_offset[q] <= request_queue[q][0].offset;
        req_mask[q] <= request_queue[q][0].mask;
        req_expect_hit[q] <= request_queue[q][0].expect_hit;
      end else begin
        req_valid[q] <= 1'b0;
        req_expect_hit[q] <= 1'b0;
      end
    end
  end

  // CONFIGURATION STIMULUS
  typedef struct {
    logic [63:0] packet;
    logic [31:0] check_mask;
    logic [31:0] check_value;
  } cfg_item_t;

  cfg_item_t cfg_queue [$];
  longint unsigned packets_sent = 0;

  always @(posedge clk) begin
    bit taken;
    taken = cfg_valid && cfg_ready;
    if (taken) begin
      void'(cfg_queue.pop_front());
      packets_sent++;
    end
    if (cfg_valid && !taken) begin
      // held until accepted
    end else if (cfg_queue.size() > 0) begin
      cfg_valid <= 1'b1;
      cfg_packet <= cfg_queue[0].packet;
      cfg_check_mask <= cfg_queue[0].check_mask;
      cfg_check_value <= cfg_queue[0].check_value;
    end else begin
      cfg_valid <= 1'b0;
    end
  end

  // STATUS BITS THAT MUST READ ZERO
  localparam logic [31:0] STATUS_FIXED_ZERO = 32'hffff_ff8e;

  function automatic void send(logic [63:0] packet, logic [31:0] check_mask = STATUS_FIXED_ZERO,
                               logic [31:0] check_value = 32'd0);
    cfg_item_t item;
    item.packet = packet;
    item.check_mask = check_mask;
    item.check_value = check_value;
    cfg_queue.push_back(item);
  endfunction

  // BENCH COPY OF THE BINDINGS
  binding_t bench_table [16];

  function automatic void send_bind(int slot, logic [34:0] base, int size);
    send(bind_packet(4'(slot), base, 12'(size)));
    bench_table[slot] = '{bound: 1'b1, base: base, size: 12'(size)};
  endfunction

  function automatic void send_unbind(int slot);
    send(unbind_packet(4'(slot)));
    bench_table[slot].bound = 1'b0;
  endfunction

  function automatic logic [34:0] random_base();
    return {3'(random_below(8)), random_word()};
  endfunction

  // REQUEST BUILDING
  // Lane i takes line indices[i] for the first lanes, then a random one of them.
  function automatic logic [511:0] make_offsets(logic [10:0] indices [$], int word_mode);
    logic [511:0] offset;
    int line_of_lane [32];
    int count;
    int swap;
    int other;
    logic [2:0] common_word;
    logic [2:0] word;
    count = indices.size();
    for (int i = 0; i < 32; i++)
      line_of_lane[i] = (i < count) ? i : int'(random_below(count));
    for (int i = 31; i > 0; i--) begin
      other = int'(random_below(i + 1));
      swap = line_of_lane[i];
      line_of_lane[i] = line_of_lane[other];
      line_of_lane[other] = swap;
    end
    common_word = 3'(random_below(8));
    for (int i = 0; i < 32; i++) begin
      word = (word_mode == 0) ? common_word : (word_mode == 1) ? 3'(i) : 3'(random_below(8));
      offset[16*i +: 16] = {indices[line_of_lane[i]], word, 2'(random_below(4))};
    end
    return offset;
  endfunction

  function automatic logic [31:0] random_mask(int full_percent, int empty_percent);
    logic [31:0] mask;
    int roll;
    roll = int'(random_below(100));
    if (roll < empty_percent)
      return 32'd0;
    if (roll < empty_percent + full_percent)
      return 32'hffff_ffff;
    mask = random_word() & random_word();
    if (mask == 0)
      mask = 32'h1 << random_below(32);
    return mask;
  endfunction

  function automatic request_t make_request(int warp, int slot, logic [10:0] indices [$], logic [31:0] mask);
    request_t request;
    request.warp = 6'(warp);
    request.slot = 4'(slot);
    request.offset = make_offsets(indices, int'(random_below(3)));
    request.mask = mask;
    request.expect_hit = 1'b0;
    return request;
  endfunction

  // HOT LINES
  // Lines kept resident in every L0: other traffic never touches their sets, so each load to them must hit.
  bit       hot_map [16][2048];
  logic [14:0] hot_list [$];
  bit       hot_ready [4];

  function automatic void add_hot_line(int slot, int index);
    hot_map[slot][index] = 1;
    hot_list.push_back({4'(slot), 11'(index)});
  endfunction

  // Four lines in each chosen set, from slots 1 and 2, so every way of the set is used.
  function automatic void make_hot_lines(int sets);
    for (int set = 0; set < sets; set++) begin
      add_hot_line(1, set);
      add_hot_line(1, 32 + set);
      add_hot_line(2, set);
      add_hot_line(2, 160 + set);
    end
  endfunction

  function automatic void mark_expected_hit(int q, ref request_t request);
    int lane;
    logic [10:0] index;
    lane = lowest_lane(request.mask);
    if (lane < 0)
      return;
    index = request.offset[16*lane + 5 +: 11];
    request.expect_hit = hot_ready[q] && hot_map[request.slot][index];
  endfunction

  function automatic request_t hot_request(int q, int warp, logic [31:0] mask);
    logic [14:0] line;
    logic [10:0] indices [$];
    request_t request;
    line = hot_list[random_below(hot_list.size())];
    indices.push_back(line[10:0]);
    request = make_request(warp, int'(line[14:11]), indices, mask);
    mark_expected_hit(q, request);
    return request;
  endfunction

  // Cold lines live only in sets 16 to 31 (index bit 4 set), away from the hot sets.
  function automatic logic [10:0] cold_index();
    return {6'(random_below(16)), 1'b1, 4'(random_below(16))};
  endfunction

  int cold_slots [$];

  // GENERATORS
  int       random_slots [$];
  int       random_span = 256;
  int       random_start_span = 2048;
  int       multi_percent = 45;       // loads that touch more than one line
  int       sweep_next [4];
  int       sweep_lines = 512;
  int       sweep_step = 1;         // 2 keeps a sweep in L1 bank 0
  int       sweep_slot = 6;
  longint unsigned pairs_generated = 0;

  function automatic int pick_warp();
    return chance(75) ? int'(random_below(8)) : int'(random_below(64));
  endfunction

  function automatic void mixed_requests(int q);
    int roll;
    int warp;
    int lines;
    int slot;
    logic [10:0] indices [$];
    request_t request;
    roll = int'(random_below(100));
    warp = pick_warp();
    slot = cold_slots[random_below(cold_slots.size())];
    if (roll < 65) begin
      request_queue[q].push_back(hot_request(q, warp, random_mask(80, 0)));
    end else if (roll < 73) begin
      // a miss of warp W directly followed by a hit of the same warp
      indices.push_back(cold_index());
      request = make_request(warp, slot, indices, random_mask(70, 0));
      request_queue[q].push_back(request);
      request_queue[q].push_back(hot_request(q, warp, random_mask(80, 0)));
      pairs_generated++;
    end else if (roll < 85) begin
      lines = (roll < 81) ? 2 : 32;
      for (int i = 0; i < lines; i++) begin
        if (chance(30)) begin
          logic [14:0] line;
          line = hot_list[random_below(hot_list.size())];
          if (line[14:11] == 4'(slot))
            indices.push_back(line[10:0]);
          else
            indices.push_back(cold_index());
        end else begin
          indices.push_back(cold_index());
        end
      end
      request = make_request(warp, slot, indices, random_mask(85, 0));
      mark_expected_hit(q, request);
      request_queue[q].push_back(request);
    end else if (roll < 96) begin
      indices.push_back(cold_index());
      request_queue[q].push_back(make_request(warp, slot, indices, random_mask(70, 0)));
    end else begin
      indices.push_back(cold_index());
      request_queue[q].push_back(make_request(warp, slot, indices, 32'd0));
    end
  endfunction

  function automatic void random_requests(int q, bit misses);
    int roll;
    int lines;
    int slot;
    int start;
    logic [10:0] indices [$];
    request_t request;
    roll = int'(random_below(100));
    slot = random_slots[random_below(random_slots.size())];
    start = int'(random_below(random_start_span));
    if (misses)
      lines = (roll < 70) ? 1 : (roll < 92) ? random_range(2, 4) : random_range(5, 32);
    else
      lines = (roll >= multi_percent) ? 1 : (roll < multi_percent / 3) ? random_range(5, 32) : random_range(2, 4);
    for (int i = 0; i < lines; i++)
      indices.push_back(11'(start + int'(random_below(random_span))));
    if (misses && chance(12)) begin
      // two lines of one L0 set in one load
      indices.delete();
      indices.push_back(11'(start));
      indices.push_back(11'(start + 32 * random_range(1, 63)));
    end
    request = make_request(pick_warp(), slot, indices, random_mask(65, 4));
    request_queue[q].push_back(request);
    if (misses && chance(25)) begin
      // the same missing line again, back to back
      request.warp = 6'(pick_warp());
      request_queue[q].push_back(request);
      pairs_generated++;
    end
  endfunction

  // Every lane on its own line, walking a range larger than the L0 so every line misses there.
  function automatic void sweep_requests(int q);
    logic [10:0] indices [$];
    request_t request;
    for (int i = 0; i < 32; i++) begin
      indices.push_back(11'((sweep_next[q] * sweep_step) % sweep_lines));
      sweep_next[q]++;
    end
    // a new warp for every load, so per-warp order never serializes the sweep
    request.warp = 6'(sweep_next[q] / 32);
    request.slot = 4'(sweep_slot);
    request.mask = 32'hffff_ffff;
    request.expect_hit = 1'b0;
    for (int i = 0; i < 32; i++)
      request.offset[16*i +: 16] = {indices[i], 3'(random_below(8)), 2'd0};
    request_queue[q].push_back(request);
  endfunction

  function automatic void generate_requests(int q);
    case (stream_mode[q])
      MODE_WORKLOAD: request_queue[q].push_back(hot_request(q, int'(random_below(48)), 32'hffff_ffff));
      MODE_MIXED:    mixed_requests(q);
      MODE_RANDOM:   random_requests(q, 1'b0);
      MODE_MISS:     random_requests(q, 1'b1);
      MODE_SWEEP:    sweep_requests(q);
      default: ;
    endcase
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit loads_idle();
    for (int q = 0; q < 4; q++)
      if (request_queue[q].size() > 0 || req_valid[q])
        return 0;
    return u_ref.outstanding() == 0;
  endfunction

  function automatic bit cfg_idle();
    return cfg_queue.size() == 0 && !cfg_valid && !u_ref.read_waiting && !u_ref.window_open && cfg_ready;
  endfunction

  task automatic stop_streams();
    for (int q = 0; q < 4; q++)
      stream_mode[q] = MODE_NONE;
  endtask

  task automatic start_streams(int mode);
    for (int q = 0; q < 4; q++)
      stream_mode[q] = mode;
  endtask

  task automatic wait_loads(int limit = 20000);
    int waited;
    waited = 0;
    while (!loads_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!loads_idle())
      bench_error($sformatf("loads still outstanding after %0d cycles of drain (%0d in the scoreboard)", limit, u_ref.outstanding()));
  endtask

  task automatic wait_cfg(int limit = 20000);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!cfg_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!cfg_idle())
      bench_error($sformatf("configuration port still busy after %0d cycles", limit));
  endtask

  task automatic drain();
    stop_streams();
    wait_loads();
    wait_cfg();
  endtask

  task automatic read_status(logic [31:0] mask = STATUS_FIXED_ZERO, logic [31:0] value = 32'd0);
    send(read_packet(8'h00), mask, value);
    wait_cfg();
  endtask

  // Polls the status register until the preload bit clears.
  task automatic wait_preload(int polls = 400);
    int count;
    count = 0;
    do begin
      wait_cycles(16);
      read_status();
      count++;
    end while (u_ref.last_status[0] && count < polls);
    if (u_ref.last_status[0])
      bench_error("preload still running after polling the status register");
  endtask

  // first_packet (1 BIND, 2 READ of STATUS) is queued while rst_n is low, so it meets the first cfg_ready
  task automatic apply_reset(int cycles, int first_packet = 0);
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (i == 5 && first_packet == 1)
        send_bind(2, random_base(), 2048);
      if (i == 5 && first_packet == 2)
        send(read_packet(8'h00), 32'hffff_ffff, 32'd0);
    end
    rst_n = 1'b1;
    for (int slot = 0; slot < 16; slot++)
      bench_table[slot].bound = 1'b0;
    for (int q = 0; q < 4; q++)
      hot_ready[q] = 0;
    @(negedge clk);
  endtask

  task automatic wait_ready(int limit = 400);
    int waited;
    waited = 0;
    while (!(first_ready_seen[0] && first_ready_seen[1] && first_ready_seen[2] && first_ready_seen[3] && first_cfg_seen)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      bench_error("ports did not open after reset");
  endtask

  task automatic l2_settings(int delay_min, int delay_max, int ready_percent, int stall_percent = 0);
    u_l2.delay_min = delay_min;
    u_l2.delay_max = delay_max;
    u_l2.ready_percent = ready_percent;
    u_l2.stall_percent = stall_percent;
  endtask

  task automatic expect_fetches(logic [34:0] base, int first, int count, int times, string what);
    int wrong;
    wrong = 0;
    for (int i = first; i < first + count; i++)
      if (u_l2.times_fetched(base + 35'(i)) != times) begin
        if (wrong < 3)
          bench_error($sformatf("%s: global line %h fetched %0d times from L2, expected %0d",
                                what, base + 35'(i), u_l2.times_fetched(base + 35'(i)), times));
        wrong++;
      end
  endtask

  function automatic void require(bit condition, string what);
    if (!condition)
      bench_error($sformatf("test did not exercise its case: %s", what));
  endfunction

  // Loads every hot line once in every quadrant and waits until all are resident.
  task automatic warm_hot_lines();
    logic [10:0] indices [$];
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < hot_list.size(); i++) begin
        indices.delete();
        indices.push_back(hot_list[(i + 7 * q) % hot_list.size()][10:0]);
        request_queue[q].push_back(make_request(int'(random_below(64)), int'(hot_list[(i + 7 * q) % hot_list.size()][14:11]),
                                                indices, 32'hffff_ffff));
      end
    wait_loads();
    for (int q = 0; q < 4; q++)
      hot_ready[q] = 1;
  endtask

  // WORKLOAD
  longint window_bytes = 0;
  longint window_cycles = 0;
  bit     window_active = 0;
  longint window_ready_low = 0;

  always @(posedge clk)
    if (window_active)
      for (int q = 0; q < 4; q++)
        if (!req_ready[q] || !req_valid[q])
          window_ready_low++;

  task automatic test_workload();
    longint bytes_start;
    longint cycle_start;
    real time_start;
    int window;
    if (!$value$plusargs("window=%d", window))
      window = 2000;
    send_bind(1, random_base(), 2048);
    send_bind(2, random_base(), 2048);
    wait_cfg();
    l2_settings(10, 30, 100);
    make_hot_lines(32);
    warm_hot_lines();

    start_streams(MODE_WORKLOAD);
    wait_cycles(20);
    bytes_start = longint'(u_ref.bytes_delivered);
    cycle_start = cycle;
    time_start = $realtime;
    window_active = 1;
    wait_cycles(window);
    window_active = 0;
    window_bytes = longint'(u_ref.bytes_delivered) - bytes_start;
    window_cycles = cycle - cycle_start;
    $display("FIGURE workload_window_start_ns %0.1f", time_start);
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    drain();

    if (window_ready_low != 0)
      bench_error($sformatf("%0d quadrant-cycles without a load accepted during the workload window", window_ready_low));
    if (u_ref.hit_loads == 0)
      bench_error("no uniform hit was measured");
    if (window_bytes % window_cycles == 0)
      $display("FIGURE operand_bytes_per_cycle %0d", window_bytes / window_cycles);
    else
      $display("FIGURE operand_bytes_per_cycle %0.2f", real'(window_bytes) / real'(window_cycles));
    $display("FIGURE uniform_hit_latency_cycles %0d", u_ref.longest_hit_latency);
  endtask

  // UNIFORM HITS BEHIND LATE LOADS
  task automatic test_late_order();
    int length;
    if (!$value$plusargs("length=%d", length))
      length = 8000;
    send_bind(1, random_base(), 2048);
    send_bind(2, random_base(), 2048);
    send_bind(3, random_base(), 2048);
    send_bind(4, random_base(), 200);
    wait_cfg();
    cold_slots = '{1, 2, 3, 4, 5};
    l2_settings(6, 30, 100);
    make_hot_lines(16);
    warm_hot_lines();

    l2_settings(8, 40, 75, 1);
    start_streams(MODE_MIXED);
    wait_cycles(length);
    drain();
    $display("uniform hits held to 6 cycles %0d, late passes %0d, miss-then-hit pairs %0d",
             u_ref.hit_loads, u_ref.late_passes, pairs_generated);
    require(u_ref.hit_loads > 300, "uniform hits asserted at 6 cycles");
    require(u_ref.late_passes > 300, "late passes");
    require(pairs_generated > 30, "miss followed by a hit of the same warp");
  endtask

  // FILL BACK-PRESSURE AND OUT-OF-ORDER RESPONSES
  task automatic test_fill_stress();
    int length;
    longint requests_start;
    if (!$value$plusargs("length=%d", length))
      length = 8000;
    send_bind(8, random_base(), 2048);
    send_bind(9, random_base(), 2048);
    send_bind(10, random_base(), 2048);
    send_bind(11, bench_table[8].base + 35'd1001, 1500);
    wait_cfg();
    random_slots = '{8, 9, 10, 11};
    random_span = 2048;
    l2_settings(5, 120, 40, 3);
    u_l2.stall_length = 40;
    requests_start = u_l2.requests;
    start_streams(MODE_MISS);
    wait_cycles(length);
    drain();
    require(u_l2.requests - requests_start > 200, "L1 misses");
    require(u_l2.reordered > 20, "fill responses out of order");
    require(u_l2.peak_outstanding >= 2, "several fills outstanding");
    require(u_l2.refused_cycles > 100, "fill request back-pressure");
    require(pairs_generated > 20, "back-to-back loads to one missing line");
  endtask

  // PRELOAD, REBIND DURING PRELOAD, REGISTERS
  task automatic test_preload();
    logic [34:0] base_2;
    logic [34:0] base_7;
    logic [34:0] old_base;
    logic [10:0] indices [$];

    // preload overlapping demand misses
    base_2 = random_base();
    base_7 = random_base();
    send_bind(2, base_2, 2048);
    send_bind(7, base_7, 2048);
    wait_cfg();
    l2_settings(20, 50, 90);
    wait_cycles(40);
    read_status(32'hffff_ffff, 32'd0);
    u_l2.clear_statistics();
    send(preload_packet(4'd2, 11'd0, 12'd64));
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 40; i++) begin
        indices.delete();
        indices.push_back(11'(32 + ((i * 5 + q * 16) % 64)));
        if (i % 3 == 0)
          indices.push_back(11'(128 + random_below(128)));
        request_queue[q].push_back(make_request(pick_warp(), (i % 3 == 0) ? 7 : 2, indices, random_mask(80, 0)));
      end
    wait_cycles(20);
    read_status(32'h0000_0001, 32'h0000_0001);
    if (u_ref.last_status[6:4] == 0)
      bench_error($sformatf("status %h shows no fill outstanding during a 64-line preload", u_ref.last_status));
    wait_loads();
    wait_preload();
    expect_fetches(base_2, 0, 64, 1, "preload overlapping demand");
    if (u_l2.repeated_requests != 0)
      bench_error($sformatf("%0d lines were fetched from L2 twice with no L1 conflict", u_l2.repeated_requests));

    // BIND while a 64-line preload is unfinished
    l2_settings(40, 80, 90);
    u_l2.clear_statistics();
    old_base = base_2;
    base_2 = random_base();
    send(preload_packet(4'd2, 11'd256, 12'd64));
    send_bind(2, base_2, 2048);
    start_streams(MODE_RANDOM);
    random_slots = '{2, 7};
    random_start_span = 96;
    random_span = 96;
    wait_cfg();
    expect_fetches(old_base, 256, 64, 1, "preload finished before the rebind");
    wait_cycles(300);
    drain();
    random_start_span = 2048;

    // preload edges
    l2_settings(4, 12, 100);
    send_bind(3, random_base(), 100);
    send_bind(4, random_base(), 2048);
    wait_cfg();
    u_l2.clear_statistics();
    send(preload_packet(4'd3, 11'd90, 12'd20));
    send(preload_packet(4'd4, 11'd2040, 12'd20));
    send(preload_packet(4'd12, 11'd0, 12'd16));
    send(preload_packet(4'd4, 11'd100, 12'd0));
    wait_cfg();
    wait_preload();
    expect_fetches(bench_table[3].base, 90, 10, 1, "preload inside the slot size");
    expect_fetches(bench_table[3].base, 100, 10, 0, "preload beyond the slot size");
    expect_fetches(bench_table[4].base, 2040, 8, 1, "preload up to line 2047");
    expect_fetches(bench_table[4].base, 2048, 12, 0, "preload past line 2047");
    expect_fetches(bench_table[4].base, 100, 1, 0, "preload of count 0");
    if (u_l2.requests_since_clear != 18)
      bench_error($sformatf("preload edges fetched %0d lines, expected 18", u_l2.requests_since_clear));

    // registers
    for (int slot = 0; slot < 16; slot++) begin
      send(read_packet(8'(8'h10 + slot)));
      send(read_packet(8'(8'h20 + slot)));
    end
    send(read_packet(8'h01));
    send(read_packet(8'h08));
    send(read_packet(8'h0f));
    send(read_packet(8'h30));
    send(read_packet(8'h80));
    send(read_packet(8'hff));
    send({4'h0, 60'h123});
    send({4'h5, 4'd2, 56'h0});
    send({4'hf, 4'd7, 56'hff});
    send(read_packet(8'h12));
    send(read_packet(8'h22));
    send(read_packet(8'h27));
    wait_cfg();
    read_status(32'hffff_ffff, 32'd0);
    require(u_ref.reads_answered > 40, "register reads");
  endtask

  // BIND AND UNBIND IN TRAFFIC
  task automatic test_rebind();
    int length;
    if (!$value$plusargs("length=%d", length))
      length = 20;
    for (int slot = 0; slot < 6; slot++)
      send_bind(slot, random_base(), (slot == 5) ? 50 : random_range(64, 2048));
    wait_cfg();
    random_slots = '{0, 1, 2, 3, 4, 5, 6, 7};
    random_start_span = 128;
    random_span = 64;
    multi_percent = 20;
    l2_settings(6, 40, 85, 1);
    start_streams(MODE_RANDOM);
    wait_cycles(200);

    // unbound slot and beyond the size, then bound
    send_bind(6, random_base(), 2048);
    send_bind(5, random_base(), 2048);
    wait_cycles(random_range(100, 250));
    for (int round = 0; round < length; round++) begin
      int roll;
      int slot;
      roll = int'(random_below(4));
      slot = int'(random_below(8));
      case (roll)
        0: send_bind(slot, random_base(), random_range(1, 2048));
        1: send_unbind(slot);
        2: begin
          send_bind(slot, random_base(), random_range(16, 2048));
          send_bind(int'(random_below(8)), random_base(), random_range(16, 2048));
          send_bind(slot, random_base(), 2048);
        end
        default: begin
          send_bind(slot, random_base(), random_range(16, 2048));
          send(read_packet(8'(8'h10 + slot)));
          send(read_packet(8'(8'h20 + slot)));
        end
      endcase
      wait_cycles(random_range(100, 250));
    end
    send_unbind(7);
    send_bind(7, random_base(), 2048);
    wait_cycles(200);
    drain();
    require(u_ref.windows_closed >= length + 6, "rebind windows");
  endtask

  // RESET IN TRAFFIC
  // when: 0 with fills outstanding, 1 inside a rebind, 2 during a preload
  task automatic reset_in_traffic(int low_cycles, int when);
    int waited;
    for (int slot = 0; slot < 4; slot++)
      send_bind(slot, random_base(), 2048);
    random_slots = '{0, 1, 2, 3, 9};
    random_span = 1024;
    start_streams(MODE_RANDOM);
    wait_cycles(150);
    waited = 0;
    case (when)
      1: begin
        send_bind(0, random_base(), 2048);
        while (!u_ref.window_open && waited < 2000) begin
          @(negedge clk);
          waited++;
        end
        wait_cycles(random_range(1, 30));
        require(u_ref.window_open, "reset inside a rebind");
      end
      2: begin
        wait_cfg();
        send(preload_packet(4'd1, 11'd0, 12'd200));
        wait_cycles(30);
        read_status(32'h0000_0001, 32'h0000_0001);
      end
      default: begin
        while ((u_l2.outstanding() < 2 || u_ref.outstanding() == 0) && waited < 2000) begin
          @(negedge clk);
          waited++;
        end
        require(u_l2.outstanding() >= 2, "fills outstanding at reset");
      end
    endcase
    waited = 0;
    while (cfg_queue.size() > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end

    // every port keeps requesting through reset, so the first open cycle carries a transfer
    apply_reset(low_cycles, (when == 2) ? 2 : 1);
    wait_cycles(8);
    u_l2.stray_left = 3;
    wait_ready();
    require(u_l2.stray_left == 0, "fill responses with no request outstanding");
    if (when == 2)
      send_bind(2, random_base(), 2048);
    for (int q = 0; q < 4; q++)
      if (!first_ready_taken[q])
        bench_error($sformatf("q%0d: no load was waiting in the first ready cycle after reset", q));
    if (!first_cfg_taken)
      bench_error("no packet was waiting in the first cfg_ready cycle after reset");
    wait_cycles(300);
    stop_streams();
    wait_loads();
    wait_cfg();
    for (int slot = 0; slot < 4; slot++)
      send(read_packet(8'(8'h20 + slot)));
    wait_cfg();
  endtask

  task automatic test_reset();
    l2_settings(30, 100, 80);
    reset_in_traffic(8, 0);
    reset_in_traffic(13, 1);
    reset_in_traffic(9, 2);
    l2_settings(2, 6, 100);
    reset_in_traffic(20, 0);
    require(resets_seen >= 5, "resets");
  endtask

  // REFILL RATE ON L1 HITS
  task automatic preload_l1(int count);
    send(preload_packet(4'(sweep_slot), 11'd0, 12'(count)));
    wait_cfg();
    wait_preload(1000);
  endtask

  task automatic test_refill();
    longint passes_start;
    longint cycle_start;
    longint requests_start;
    longint passes;
    int window;
    if (!$value$plusargs("window=%d", window))
      window = 1000;
    send_bind(sweep_slot, random_base(), 2048);
    wait_cfg();
    l2_settings(2, 6, 100);

    // L1 FULL AFTER A CLEAR
    // Lines 0 to 1023 put four lines in every set, which must all stay.
    u_l2.clear_statistics();
    preload_l1(1024);
    expect_fetches(bench_table[sweep_slot].base, 0, 1024, 1, "preload of a full L1");
    requests_start = longint'(u_l2.requests);
    preload_l1(1024);
    if (u_l2.requests != requests_start)
      bench_error($sformatf("%0d L2 fetches when the 1,024 lines held in the L1 were preloaded again",
                            u_l2.requests - requests_start));

    // SWEEP
    for (int q = 0; q < 4; q++)
      sweep_next[q] = 128 * q;
    start_streams(MODE_SWEEP);
    wait_cycles(100);
    passes_start = longint'(u_ref.line_passes);
    requests_start = longint'(u_l2.requests);
    cycle_start = cycle;
    wait_cycles(window);
    passes = longint'(u_ref.line_passes) - passes_start;
    if (u_l2.requests != requests_start)
      bench_error($sformatf("%0d L2 fetches during a sweep of preloaded lines", u_l2.requests - requests_start));
    drain();
    $display("FIGURE refill_lines_per_cycle %0.3f", real'(passes) / real'(cycle - cycle_start));

    // A rebind empties every set, so the same slot lines are fetched again from the new base.
    send_bind(sweep_slot, random_base(), 2048);
    wait_cfg();
    u_l2.clear_statistics();
    preload_l1(1024);
    expect_fetches(bench_table[sweep_slot].base, 0, 1024, 1, "preload of a full L1 after a rebind");
  endtask

  // RANDOM TRAFFIC
  task automatic random_packet();
    int roll;
    int slot;
    roll = int'(random_below(100));
    slot = int'(random_below(10));
    if (roll < 3)
      send_bind(slot, random_base(), chance(50) ? 0 : random_range(2049, 4095));
    else if (roll < 30)
      send_bind(slot, random_base(), chance(30) ? random_range(1, 200) : random_range(200, 2048));
    else if (roll < 40)
      send_unbind(slot);
    else if (roll < 60)
      send(preload_packet(4'(slot), 11'(random_below(2048)), 12'(random_below(100))));
    else if (roll < 90)
      send(read_packet(8'(chance(50) ? 8'h20 + slot : chance(50) ? 8'h10 + slot : random_below(256))));
    else
      send({4'(chance(50) ? 0 : random_range(5, 15)), 60'(random_word())});
  endtask

  task automatic test_random();
    int length;
    if (!$value$plusargs("length=%d", length))
      length = 15000;
    for (int slot = 0; slot < 8; slot++)
      send_bind(slot, random_base(), random_range(1, 2048));
    wait_cfg();
    random_slots = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    for (int elapsed = 0; elapsed < length; elapsed += 100) begin
      if (elapsed % 1500 == 0) begin
        l2_settings(random_range(1, 10), random_range(10, 90), random_range(30, 100), random_range(0, 3));
        random_span = chance(50) ? 64 : 2048;
        random_start_span = chance(50) ? 256 : 2048;
        idle_percent = random_range(0, 40);
        withdraw_percent = random_range(0, 20);
        for (int q = 0; q < 4; q++)
          stream_mode[q] = chance(80) ? MODE_RANDOM : MODE_MISS;
      end
      if (chance(60))
        random_packet();
      if (elapsed == length / 2) begin
        apply_reset(random_range(8, 16));
        for (int slot = 0; slot < 8; slot++)
          send_bind(slot, random_base(), random_range(1, 2048));
      end
      wait_cycles(100);
    end
    drain();
    idle_percent = 0;
    withdraw_percent = 0;
    wait_preload();
    wait_cycles(200);
    read_status(32'hffff_ffff, 32'd0);
  endtask

  // CONTENDED L1 SET
  // Indices 0x020, 0x120, 0x220, 0x320 and 0x420 of slots 0 and 1 are ten lines in bank 0, set 0x10
  // of the L1, which has four ways. The five of one slot also share the four ways of L0 set 0.
  // Lane i reads word i mod 8 of line first + i, counted round the list.
  function automatic request_t rotated_request(int warp, int slot, logic [10:0] indices [$], int first);
    request_t request;
    request.warp = 6'(warp);
    request.slot = 4'(slot);
    request.mask = 32'hffff_ffff;
    request.expect_hit = 1'b0;
    for (int i = 0; i < 32; i++)
      request.offset[16*i +: 16] = {indices[(first + i) % indices.size()], 3'(i % 8), 2'd0};
    return request;
  endfunction

  task automatic test_contended_set();
    logic [10:0] indices [$];
    int first_line [4] = '{0, 0, 4, 1};   // the quadrants of a slot start on neighbouring lines
    longint unsigned accepted_start;
    longint unsigned completed_start;
    longint unsigned passes_start;
    int unsigned requests_start;
    int unsigned responses_start;
    longint start;
    int l2_delay;
    int rounds;
    int bound;
    if (!$value$plusargs("l2_delay=%d", l2_delay))
      l2_delay = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 4;

    // Each of a quadrant's ten line passes may need its own L1 round trip, and a round trip may wait
    // while every other lookup queued for bank 0 is filled twice: at most 20 lookups (five lines in
    // each quadrant) at about 16 cycles a fill with a 5-cycle L2, so 640 cycles a pass and 6,400 for
    // ten in a row. Rounds that complete take under 750 cycles.
    if (!$value$plusargs("bound=%d", bound))
      bound = 8000;

    l2_settings(l2_delay, l2_delay, 100);
    u_l2.from_acceptance = 1;
    for (int k = 0; k < 5; k++)
      indices.push_back(11'(32 + 256 * k));

    // Round 0 spreads the lanes in a fixed rotation, later rounds at random.
    for (int round = 0; round < rounds; round++) begin
      send_bind(0, random_base(), 2048);
      wait_cfg();
      send_bind(1, random_base(), 2048);
      wait_cfg();

      // two loads of one warp in every quadrant
      accepted_start = accepted_loads;
      completed_start = u_ref.completed;
      passes_start = u_ref.line_passes;
      requests_start = u_l2.requests;
      responses_start = u_l2.responses;
      start = cycle;
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < 2; k++)
          request_queue[q].push_back((round == 0) ? rotated_request(1, q % 2, indices, first_line[q])
                                                  : make_request(1, q % 2, indices, 32'hffff_ffff));

      while ((accepted_loads - accepted_start < 8 || u_ref.completed - completed_start < 8) && cycle - start < bound)
        @(negedge clk);
      $display("contended_set round %0d: L2 answering %0d cycles after acceptance, %0d loads accepted, %0d finished after %0d cycles, %0d line passes, %0d fill requests, %0d answered",
               round, l2_delay, accepted_loads - accepted_start, u_ref.completed - completed_start, cycle - start,
               u_ref.line_passes - passes_start, u_l2.requests - requests_start, u_l2.responses - responses_start);

      // Stop at a hang, since a drain would only wait out the scoreboard's own timeout.
      if (u_ref.completed - completed_start < 8) begin
        bench_error($sformatf("contended_set: %0d loads accepted, %0d finished after %0d cycles (round %0d, %0d fill requests, %0d answered)",
                              accepted_loads - accepted_start, u_ref.completed - completed_start, cycle - start, round,
                              u_l2.requests - requests_start, u_l2.responses - responses_start));
        finish_run();
      end
      require(u_l2.requests - requests_start >= 10, "ten lines of one L1 set fetched");
    end

    loads_behind_stream(4);
  endtask

  // LOADS BEHIND A MISS STREAM
  // Quadrants 1 to 3 sweep the even lines of slot 2, twice what bank 0 holds, so misses stay queued
  // for bank 0. Meanwhile quadrant 0 sends loads of eight missing lines of slot 3, whose lookups
  // take every entry of its L1 queue. Each load must finish before the stream has sent a horizon of
  // fill requests, since a lookup kept back until the stream ends would never finish under endless
  // traffic.
  task automatic loads_behind_stream(int loads);
    logic [10:0] indices [$];
    int unsigned stream_start;
    int unsigned load_start;
    int unsigned waited;
    int unsigned longest;
    int finished;
    int line;
    longint start;
    int horizon;
    if (!$value$plusargs("horizon=%d", horizon))
      horizon = 200;

    send_bind(2, random_base(), 2048);
    send_bind(3, random_base(), 2048);
    wait_cfg();
    sweep_slot = 2;
    sweep_lines = 2048;
    sweep_step = 2;
    for (int q = 1; q < 4; q++) begin
      sweep_next[q] = 336 * q;
      stream_mode[q] = MODE_SWEEP;
    end
    stream_start = u_l2.requests;
    wait_cycles(400);

    longest = 0;
    finished = 0;
    line = 64;
    for (int load = 0; load < loads; load++) begin
      indices.delete();
      for (int k = 0; k < 8; k++) begin
        indices.push_back(11'(line));
        line += 130;
      end
      request_queue[0].push_back(make_request(load, 3, indices, 32'hffff_ffff));
      load_start = u_l2.requests;
      start = cycle;
      while ((request_queue[0].size() > 0 || req_valid[0] || u_ref.loads[0].size() > 0)
             && u_l2.requests - load_start < horizon && cycle - start < 40 * horizon)
        @(negedge clk);
      waited = u_l2.requests - load_start;
      if (waited > longest)
        longest = waited;
      if (u_ref.loads[0].size() > 0 || request_queue[0].size() > 0) begin
        bench_error($sformatf("contended_set: quadrant 0's load %0d of eight lines still waits after %0d cycles and %0d fill requests of the stream",
                              load, cycle - start, waited));
        break;
      end
      finished++;
    end
    $display("contended_set stream: %0d of %0d loads of quadrant 0 finished beside %0d fill requests, longest wait %0d fill requests",
             finished, loads, u_l2.requests - stream_start, longest);
    require(u_l2.requests - stream_start > 100, "a miss stream on bank 0");
    require(longest >= 8, "loads of quadrant 0 waiting behind the stream");

    stop_streams();
    wait_loads();
    sweep_step = 1;
  endtask

  // DIRECTED CASES
  int cases_run = 0;

  function automatic void split_words(string line, ref string words [$]);
    string word;
    byte character;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == "#")
        break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic longint unsigned number(string word);
    longint unsigned value;
    byte digit;
    value = 0;
    if (word.len() > 2 && word.substr(0, 1) == "0x") begin
      for (int i = 2; i < word.len(); i++) begin
        digit = word.getc(i);
        if (digit >= "0" && digit <= "9")
          value = value * 16 + longint'(digit - "0");
        else if (digit >= "a" && digit <= "f")
          value = value * 16 + longint'(digit - "a" + 10);
        else if (digit >= "A" && digit <= "F")
          value = value * 16 + longint'(digit - "A" + 10);
        else
          bench_error($sformatf("bad number %s in a case file", word));
      end
      return value;
    end
    for (int i = 0; i < word.len(); i++) begin
      digit = word.getc(i);
      if (digit < "0" || digit > "9")
        bench_error($sformatf("bad number %s in a case file", word));
      value = value * 10 + longint'(digit - "0");
    end
    return value;
  endfunction

  function automatic void split_list(string word, ref logic [10:0] indices [$]);
    string item;
    indices.delete();
    item = "";
    for (int i = 0; i <= word.len(); i++)
      if (i == word.len() || word.getc(i) == ",") begin
        if (item.len() > 0)
          indices.push_back(11'(number(item)));
        item = "";
      end else begin
        item = {item, string'(word.getc(i))};
      end
  endfunction

  // Lane i reads word i mod 8 of line indices[i mod n].
  function automatic request_t case_load(string words [$]);
    request_t request;
    logic [10:0] indices [$];
    split_list(words[5], indices);
    request.warp = 6'(number(words[2]));
    request.slot = 4'(number(words[3]));
    request.mask = 32'(number(words[4]));
    request.expect_hit = (words.size() > 6 && words[6] == "hit");
    for (int i = 0; i < 32; i++)
      request.offset[16*i +: 16] = {indices[i % indices.size()], 3'(i % 8), 2'd0};
    return request;
  endfunction

  // Fill responses for ids with no request outstanding, which the CCU must drop.
  task automatic send_strays(string list);
    logic [10:0] ids [$];
    int waited;
    split_list(list, ids);
    foreach (ids[k])
      u_l2.stray_ids.push_back(2'(ids[k]));
    waited = 0;
    while (u_l2.stray_ids.size() > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    require(u_l2.stray_ids.size() == 0, "fill responses with no request outstanding");
  endtask

  task automatic run_case(string path);
    int file;
    int line_number;
    string line;
    string words [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      bench_error($sformatf("cannot open case file %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      case (words[0])
        "case": begin
          drain();
          apply_reset(10);
          wait_ready();
          cases_run++;
          $display("case %s (cycle %0d)", words[1], cycle);
        end
        "bind":    send_bind(int'(number(words[1])), 35'(number(words[2])), int'(number(words[3])));
        "unbind":  send_unbind(int'(number(words[1])));
        "preload": send(preload_packet(4'(number(words[1])), 11'(number(words[2])), 12'(number(words[3]))));
        "read":    send(read_packet(8'(number(words[1]))));
        "status":  read_status(32'(number(words[1])), 32'(number(words[2])));
        "load":    request_queue[int'(number(words[1]))].push_back(case_load(words));
        "wait":    wait_cycles(int'(number(words[1])));
        "sync":    wait_cfg();
        "drain":   drain();
        "preload_wait": wait_preload();
        "l2":      l2_settings(int'(number(words[1])), int'(number(words[2])), int'(number(words[3])));
        "clear_fetch": u_l2.clear_statistics();
        "stray":   send_strays(words[1]);
        "fetched": expect_fetches(35'(number(words[1])), int'(number(words[2])), int'(number(words[3])),
                                  int'(number(words[4])), $sformatf("%s line %0d", path, line_number));
        default:   bench_error($sformatf("%s line %0d: unknown command %s", path, line_number, words[0]));
      endcase
    end
    $fclose(file);
    drain();
  endtask

  task automatic test_directed();
    string list_name;
    string line;
    string words [$];
    int file;
    if (!$value$plusargs("cases=%s", list_name))
      list_name = "tests/cases/directed.list";
    file = $fopen(list_name, "r");
    if (file == 0) begin
      bench_error($sformatf("cannot open %s", list_name));
      return;
    end
    while ($fgets(line, file) != 0) begin
      split_words(line, words);
      if (words.size() > 0)
        run_case({"tests/cases/", words[0]});
    end
    $fclose(file);
    require(cases_run > 0, "directed cases");
  endtask

  // MAIN
  string test_name;
  int    seed;
  int    cycle_limit;

  initial begin
    for (int slot = 0; slot < 16; slot++)
      bench_table[slot] = '0;
    for (int q = 0; q < 4; q++) begin
      stream_mode[q] = MODE_NONE;
      hot_ready[q] = 0;
      sweep_next[q] = 0;
      first_ready_seen[q] = 0;
      first_ready_taken[q] = 0;
    end
    for (int slot = 0; slot < 16; slot++)
      for (int index = 0; index < 2048; index++)
        hot_map[slot][index] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 60000;
    seed_random(seed);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();

    case (test_name)
      "workload":    test_workload();
      "late_order":  test_late_order();
      "fill_stress": test_fill_stress();
      "preload":     test_preload();
      "rebind":      test_rebind();
      "reset":       test_reset();
      "refill":      test_refill();
      "random":      test_random();
      "contended_set": test_contended_set();
      "directed":    test_directed();
      default:       bench_error($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(20);
    $display("loads accepted %0d, completed %0d, dropped by reset %0d, passes %0d (late %0d), L2 fills %0d, packets %0d",
             accepted_loads, u_ref.completed, u_ref.dropped, u_ref.line_passes, u_ref.late_passes, u_l2.requests, packets_sent);
    $display("cycle-6 passes %0d (empty %0d), uniform hits held to 6 cycles %0d, loads in rebind windows %0d (new binding seen %0d), rebinds %0d, READs %0d",
             u_ref.fixed_passes, u_ref.empty_passes, u_ref.hit_loads, u_ref.window_loads, u_ref.resolved_new,
             u_ref.windows_closed, u_ref.reads_answered);
    $display("longest load latency %0d cycles, READ answer after %0d cycles, shortest BIND or UNBIND %0d cycles",
             u_ref.longest_latency, u_ref.read_latency, u_ref.shortest_rebind);
    $display("fill requests traced through the L1 tags %0d of %0d, rebinds on an idle CCU %0d",
             u_ref.fills_traced, u_ref.fills_checked, u_ref.quiet_rebinds);
    $display("FIGURE cycles %0d", cycle);
    if (u_ref.completed == 0)
      bench_error("no load completed");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > longint'(cycle_limit)) begin
      bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (error_count > 30) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  end

endmodule
