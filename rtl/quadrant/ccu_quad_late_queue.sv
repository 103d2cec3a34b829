// Late queue: loads that finish by late passes, with their lane masks, miss waits and age order.
module ccu_quad_late_queue
  import ccu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n_q,

  // RESERVATION
  input  logic                                  group_reserve,
  input  logic [WARP_BITS-1:0]                  load_warp,
  input  logic [SLOT_BITS-1:0]                  load_slot,
  input  logic [LANES-1:0]                      load_mask,
  input  logic [LANES-1:0][10:0]                load_line,
  input  logic [LANES-1:0][2:0]                 load_word,
  output logic [1:0]                            reserve_entry,
  output logic [LATE_ENTRIES-1:0]               entry_free,

  // GROUP STAGE READ
  input  logic [1:0]                            group_entry,
  output logic [WARP_BITS-1:0]                  group_entry_warp,
  output logic [SLOT_BITS-1:0]                  group_entry_slot,
  output logic [LANES-1:0][10:0]                group_entry_line,

  // REPLAY STAGE
  input  logic [1:0]                            replay_entry,
  input  logic                                  fresh_write,
  input  logic [LANES-1:0]                      fresh_pending,
  output logic [LANES-1:0]                      replay_remaining,

  // TAG STAGE
  input  logic                                  tag_lookup,
  input  logic                                  tag_fill,
  input  logic                                  tag_fresh,
  input  logic                                  tag_served,
  input  logic                                  tag_hit,
  input  logic [1:0]                            tag_entry,
  input  logic [2:0]                            tag_miss,
  input  logic [4:0]                            tag_leader,
  input  logic [LANES-1:0]                      tag_mask,
  input  logic                                  wait_valid,
  input  logic [2:0]                            wait_index,
  input  logic                                  bounce,
  output logic                                  tag_last,
  output logic                                  entry_release,

  // DATA STAGE READ
  input  logic [1:0]                            data_entry,
  output logic [LANES-1:0][2:0]                 data_word,

  // MISS TABLE
  input  logic                                  miss_free,
  input  logic [2:0]                            fill_pick,

  // LATE PASS CHOICE
  input  logic                                  late_issue,
  output logic                                  late_candidate,
  output logic [1:0]                            late_pick,
  output logic [4:0]                            late_leader,
  output logic                                  waiter_valid,
  output logic [1:0]                            waiter_entry,
  output logic [4:0]                            waiter_leader
);

  // ENTRY STATE
  logic [LATE_ENTRIES-1:0]                          entry_busy;
  logic [LATE_ENTRIES-1:0]                          entry_late;      // left the fixed pipeline
  logic [LATE_ENTRIES-1:0]                          entry_blocked;   // miss table was full
  logic [LATE_ENTRIES-1:0][MISS_ENTRIES-1:0]        entry_waiting;
  logic [LATE_ENTRIES-1:0][LANES-1:0]               entry_pending;   // leader lanes of lines that may take a pass
  logic [LATE_ENTRIES-1:0][LANES-1:0]               entry_remaining; // lanes not yet delivered
  logic [LATE_ENTRIES-1:0][LATE_ENTRIES-1:0]        entry_older;     // [i][j]: i reserved before j
  logic [LATE_ENTRIES-1:0][WARP_BITS-1:0]           entry_warp;
  logic [LATE_ENTRIES-1:0][SLOT_BITS-1:0]           entry_slot;
  logic [LATE_ENTRIES-1:0][LANES-1:0][10:0]         entry_line;
  logic [LATE_ENTRIES-1:0][LANES-1:0][2:0]          entry_word;
  logic [LATE_ENTRIES-1:0][4:0]                     entry_fill_leader;

  logic                                             deliver;
  logic                                             go_late;
  logic [LANES-1:0]                                 first_pending;
  logic [LANES-1:0]                                 bounce_lane;
  logic [LATE_ENTRIES-1:0]                          eligible_next;
  logic [LATE_ENTRIES-1:0]                          eligible_q;
  logic [LATE_ENTRIES-1:0]                          eligible;
  logic [LATE_ENTRIES-1:0]                          candidate;
  logic [LATE_ENTRIES-1:0]                          candidate_oldest;
  logic [LATE_ENTRIES-1:0]                          waiter;
  logic [LATE_ENTRIES-1:0]                          waiter_oldest;

  // RESERVATION
  always_comb begin
    reserve_entry = '0;
    for (int entry = LATE_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_busy[entry]) begin
        reserve_entry = entry[1:0];
      end
    end
  end

  assign entry_free = ~entry_busy;

  // READ PORTS
  assign group_entry_warp = entry_warp[group_entry];
  assign group_entry_slot = entry_slot[group_entry];
  assign group_entry_line = entry_line[group_entry];
  assign replay_remaining = entry_remaining[replay_entry];
  assign data_word = entry_word[data_entry];

  // TAG STAGE OUTCOME
  assign deliver = (tag_lookup && tag_hit) || (tag_fill && tag_served);
  assign tag_last = (entry_remaining[tag_entry] & ~tag_mask) == '0;
  assign entry_release = deliver && tag_last;
  assign go_late = tag_lookup && tag_fresh && !entry_release;

  // ISSUED LEADER
  // A late pass takes the lowest pending leader when it is issued. A fill wakes each other waiter
  // by putting back the leader of the line, and a pass that found the miss table full puts back
  // its own leader.
  ccu_quad_first_lane u_first_lane (
    .lanes        (entry_pending[late_pick]),
    .first        (first_pending),
    .first_index  (late_leader)
  );

  always_comb begin
    bounce_lane = '0;
    bounce_lane[tag_leader] = bounce;
  end

  // ENTRIES
  for (genvar entry = 0; entry < LATE_ENTRIES; entry++) begin : g_entry
    logic                             reserve_hit;
    logic                             tag_select;
    logic                             issue_select;
    logic                             wake_valid;
    logic [LANES-1:0]                 wake;
    logic [LANES-1:0]                 pending_next;
    logic                             pending_load;
    logic [MISS_ENTRIES-1:0][4:0]     leader;        // lowest lane of each missing line
    logic [LATE_ENTRIES-1:0]          older;         // entries reserved before this one

    assign reserve_hit = group_reserve && (reserve_entry == entry);
    assign tag_select = tag_entry == entry;
    assign issue_select = late_issue && (late_pick == entry);

    // VALID AND MISS WAITS
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        entry_busy[entry] <= 1'b0;
        entry_late[entry] <= 1'b0;
        entry_waiting[entry] <= '0;
      end else begin
        if (reserve_hit) begin
          entry_busy[entry] <= 1'b1;
          entry_late[entry] <= 1'b0;
        end else if (entry_release && tag_select) begin
          entry_busy[entry] <= 1'b0;
          entry_late[entry] <= 1'b0;
        end else if (go_late && tag_select) begin
          entry_late[entry] <= 1'b1;
        end
        for (int miss = 0; miss < MISS_ENTRIES; miss++) begin
          if (wait_valid && tag_select && (wait_index == miss[2:0])) begin
            entry_waiting[entry][miss] <= 1'b1;
          end else if (tag_fill && (tag_miss == miss[2:0])) begin
            entry_waiting[entry][miss] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (wait_valid && tag_select) begin
        leader[wait_index] <= tag_leader;
      end
    end

    assign entry_fill_leader[entry] = leader[fill_pick];

    // PENDING LEADERS
    assign wake_valid = tag_fill && entry_waiting[entry][tag_miss] && !(tag_served && tag_select);

    always_comb begin
      wake = '0;
      wake[leader[tag_miss]] = wake_valid;
    end

    always_comb begin
      pending_next = entry_pending[entry] | wake;
      if (issue_select) begin
        pending_next = pending_next & ~first_pending;
      end
      if (tag_select) begin
        pending_next = pending_next | bounce_lane;
      end
    end

    assign pending_load = issue_select || (bounce && tag_select) || wake_valid;

    always_ff @(posedge clk) begin
      if (fresh_write && (replay_entry == entry)) begin
        entry_pending[entry] <= fresh_pending;
      end else if (pending_load) begin
        entry_pending[entry] <= pending_next;
      end
    end

    // REMAINING LANES AND BLOCKING
    always_ff @(posedge clk) begin
      if (reserve_hit) begin
        entry_remaining[entry] <= load_mask;
      end else if (deliver && tag_select) begin
        entry_remaining[entry] <= entry_remaining[entry] & ~tag_mask;
      end
    end

    always_ff @(posedge clk) begin
      if (reserve_hit) begin
        entry_blocked[entry] <= 1'b0;
      end else if (bounce && tag_select) begin
        entry_blocked[entry] <= 1'b1;
      end else if (miss_free) begin
        entry_blocked[entry] <= 1'b0;
      end
    end

    // LOAD FIELDS
    always_ff @(posedge clk) begin
      if (reserve_hit) begin
        entry_warp[entry] <= load_warp;
        entry_slot[entry] <= load_slot;
        entry_line[entry] <= load_line;
        entry_word[entry] <= load_word;
      end
    end

    // AGE
    // A new entry is younger than every other entry.
    for (genvar other = 0; other < LATE_ENTRIES; other++) begin : g_other
      if (other != entry) begin : g_pair
        always_ff @(posedge clk) begin
          if (reserve_hit) begin
            entry_older[other][entry] <= 1'b1;
          end else if (group_reserve && (reserve_entry == other)) begin
            entry_older[other][entry] <= 1'b0;
          end
        end
      end else begin : g_self
        assign entry_older[other][entry] = 1'b0;
      end
      assign older[other] = entry_older[other][entry];
    end

    // PER-WARP ORDER
    // Only the oldest late entry of a warp takes passes. The order is registered to keep it off
    // the issue path. It is taken over every occupied entry, so an entry that goes late at this
    // edge is already covered, and an older entry of the same warp that was occupied one cycle
    // earlier still blocks.
    always_comb begin
      eligible_next[entry] = entry_busy[entry];
      for (int other = 0; other < LATE_ENTRIES; other++) begin
        if (entry_busy[other] && older[other] && (entry_warp[other] == entry_warp[entry])) begin
          eligible_next[entry] = 1'b0;
        end
      end
    end

    assign eligible[entry] = eligible_q[entry] && entry_late[entry];
    assign candidate[entry] = eligible[entry] && !entry_blocked[entry] && (|entry_pending[entry]);
    assign waiter[entry] = eligible[entry] && entry_waiting[entry][fill_pick];

    // OLDEST CANDIDATES
    always_comb begin
      candidate_oldest[entry] = candidate[entry];
      waiter_oldest[entry] = waiter[entry];
      for (int other = 0; other < LATE_ENTRIES; other++) begin
        if (older[other]) begin
          candidate_oldest[entry] = candidate_oldest[entry] && !candidate[other];
          waiter_oldest[entry] = waiter_oldest[entry] && !waiter[other];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible_next;
    end
  end

  // LATE PASS CHOICE
  always_comb begin
    late_pick = '0;
    waiter_entry = '0;
    for (int entry = 0; entry < LATE_ENTRIES; entry++) begin
      late_pick = late_pick | (entry[1:0] & {2{candidate_oldest[entry]}});
      waiter_entry = waiter_entry | (entry[1:0] & {2{waiter_oldest[entry]}});
    end
  end

  assign late_candidate = |candidate;
  assign waiter_valid = |waiter;
  assign waiter_leader = entry_fill_leader[waiter_entry];

endmodule
