package ccu_tb_pkg;

  // L1 ORGANISATION
  // The top builds the central partition with its default of two banks.
  localparam int L1_BANKS = 2;
  localparam int L1_BANK_BITS = 1;

  // ERROR LOG
  int error_count = 0;
  longint cycle_now = 0;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle_now, message);
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps a run repeatable from its +seed alone.
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic void seed_random(int seed);
    random_state = mix64(longint'(seed) + 64'd1);
    if (random_state == 0)
      random_state = 64'd1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random_word() % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below($unsigned(high - low + 1)));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_below(100)) < percent;
  endfunction

  // L2 CONTENT
  // Word k of global line L is a fixed hash, so every lane can be predicted.
  function automatic logic [31:0] line_word(logic [34:0] line, logic [2:0] word);
    longint unsigned x;
    x = mix64({26'd0, line, word} ^ 64'h5bd1_e995_0000_0000);
    return x[31:0];
  endfunction

  function automatic logic [255:0] line_data(logic [34:0] line);
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = line_word(line, 3'(k));
    return data;
  endfunction

  // BINDING TABLE
  typedef struct packed {
    logic        bound;
    logic [34:0] base;
    logic [11:0] size;
  } binding_t;

  function automatic bit line_in_range(binding_t binding, logic [10:0] index);
    return binding.bound && ({1'b0, index} < binding.size);
  endfunction

  function automatic logic [31:0] lane_value(binding_t binding, logic [15:0] offset);
    if (!line_in_range(binding, offset[15:5]))
      return 32'd0;
    return line_word(binding.base + 35'(offset[15:5]), offset[4:2]);
  endfunction

  // CONFIGURATION PACKETS
  function automatic logic [63:0] bind_packet(logic [3:0] slot, logic [34:0] base, logic [11:0] size);
    return {4'h1, slot, size, 9'd0, base};
  endfunction

  function automatic logic [63:0] unbind_packet(logic [3:0] slot);
    return {4'h2, slot, 56'd0};
  endfunction

  function automatic logic [63:0] preload_packet(logic [3:0] slot, logic [10:0] first, logic [11:0] count);
    return {4'h3, slot, count, 1'b0, first, 32'd0};
  endfunction

  function automatic logic [63:0] read_packet(logic [7:0] address);
    return {4'h4, 52'd0, address};
  endfunction

  // LOAD REQUESTS
  typedef struct {
    logic [5:0]   warp;
    logic [3:0]   slot;
    logic [511:0] offset;
    logic [31:0]  mask;
    bit           expect_hit;   // first line must be in the L0 at stage 3
  } request_t;

  function automatic logic [15:0] lane_offset(logic [511:0] offset, int lane);
    return offset[16*lane +: 16];
  endfunction

  // Lanes of the mask whose line is the line of the given lane.
  function automatic logic [31:0] lanes_on_line(logic [511:0] offset, logic [31:0] mask, int lane);
    logic [31:0] lanes;
    logic [10:0] index;
    index = offset[16*lane + 5 +: 11];
    for (int i = 0; i < 32; i++)
      lanes[i] = mask[i] && (offset[16*i + 5 +: 11] == index);
    return lanes;
  endfunction

  function automatic int lowest_lane(logic [31:0] mask);
    for (int i = 0; i < 32; i++)
      if (mask[i])
        return i;
    return -1;
  endfunction

  function automatic int count_lines(logic [511:0] offset, logic [31:0] mask);
    logic [31:0] pending;
    int lines;
    pending = mask;
    lines = 0;
    while (pending != 0) begin
      pending &= ~lanes_on_line(offset, pending, lowest_lane(pending));
      lines++;
    end
    return lines;
  endfunction

  // ACCEPTED LOAD
  class load_record;
    int          quadrant;
    longint      sequence_number;
    longint      accept_cycle;
    logic [5:0]  warp;
    logic [3:0]  slot;
    logic [511:0] offset;
    logic [31:0] active;
    logic [31:0] remaining;
    logic [31:0] first_lanes;
    bit          expect_hit;
    bit          uniform;
    bit          done;
    binding_t    binding [2];   // 0 old, 1 new
    bit          candidate [2];

    function new(int quadrant, longint sequence_number, longint accept_cycle, request_t request);
      this.quadrant = quadrant;
      this.sequence_number = sequence_number;
      this.accept_cycle = accept_cycle;
      warp = request.warp;
      slot = request.slot;
      offset = request.offset;
      active = request.mask;
      remaining = request.mask;
      expect_hit = request.expect_hit;
      first_lanes = (active == 0) ? 32'd0 : lanes_on_line(offset, active, lowest_lane(active));
      uniform = (first_lanes == active);
      done = 0;
      candidate[0] = 1;
      candidate[1] = 0;
    endfunction

    function automatic logic [1023:0] expected_data(int which, logic [31:0] lanes);
      logic [1023:0] data;
      data = '0;
      for (int i = 0; i < 32; i++)
        if (lanes[i])
          data[32*i +: 32] = lane_value(binding[which], offset[16*i +: 16]);
      return data;
    endfunction
  endclass

endpackage
