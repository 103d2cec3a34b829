// Quadrant reset register, tag initialisation walk, request ready, late pass issue and drain acknowledge.
module ccu_quad_control
  import ccu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    rst_n_q,

  // SCHEDULER PORT
  input  logic                    req_valid,
  output logic                    req_ready,

  // DRAIN AND REBIND
  input  logic                    hold,
  input  logic                    rebind,
  output logic                    hold_ack,

  // TAG INITIALISATION WALK
  output logic                    walk_write,
  output logic [4:0]              walk_set,

  // LATE QUEUE
  input  logic [LATE_ENTRIES-1:0] entry_free,
  input  logic                    entry_release,    // tag stage frees an entry at this edge
  input  logic                    group_reserve,    // group stage takes an entry at this edge
  input  logic                    late_candidate,
  input  logic [1:0]              late_pick,
  input  logic [4:0]              late_leader,
  output logic                    late_issue,
  input  logic                    waiter_valid,
  input  logic [1:0]              waiter_entry,
  input  logic [4:0]              waiter_leader,

  // MISS TABLE AND LINK
  input  logic                    fill_pending,
  input  logic [2:0]              fill_pick,
  output logic                    fill_issue,
  input  logic                    table_empty,
  input  logic                    credits_full,

  // GROUP STAGE PASS
  input  logic                    pipeline_busy,
  output logic                    group_late,
  output logic                    group_fill,
  output logic                    group_served,
  output logic [1:0]              group_entry,
  output logic [2:0]              group_miss,
  output logic [4:0]              group_leader
);

  logic       walk_active;
  logic       fill_reserve;     // slot behind a fill pass stays empty for its tag write
  logic       slot_free;
  logic       accept;
  logic [2:0] free_count;
  logic [2:0] capacity;
  logic [2:0] demand;
  logic       room;
  logic       ready_next;
  logic       drained;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // TAG INITIALISATION WALK
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (rebind) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (walk_active) begin
      walk_set <= walk_set + 5'd1;
      if (walk_set == 5'd31) begin
        walk_active <= 1'b0;
      end
    end
  end

  assign walk_write = walk_active && rst_n_q;

  // LATE QUEUE ROOM
  // Every load in the group stage, the one accepted now and the one the new ready may admit must
  // find an entry, because any of them can leave the fixed pipeline.
  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < LATE_ENTRIES; entry++) begin
      free_count = free_count + {2'b00, entry_free[entry]};
    end
  end

  assign accept = req_valid && req_ready;
  assign capacity = free_count + {2'b00, entry_release};
  assign demand = 3'd1 + {2'b00, group_reserve} + {2'b00, accept};
  assign room = capacity >= demand;

  // REQUEST READY
  assign ready_next = !walk_active && !hold && !late_candidate && !fill_pending && room;

  // Ready takes its reset from the unregistered input, one edge ahead of the other control
  // flops, so no load is accepted on the edge at which the quadrant enters reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // LATE PASS ISSUE
  // A slot is free when ready was low in this cycle. A fill pass is issued only while a fill is
  // pending, which also holds ready low in the next cycle, so the slot behind it is free as well.
  assign slot_free = !req_ready && !fill_reserve;
  assign fill_issue = slot_free && fill_pending;
  assign late_issue = slot_free && !fill_pending && late_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      group_late <= 1'b0;
      group_fill <= 1'b0;
      fill_reserve <= 1'b0;
    end else begin
      group_late <= late_issue;
      group_fill <= fill_issue;
      fill_reserve <= fill_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      group_entry <= waiter_entry;
      group_miss <= fill_pick;
      group_served <= waiter_valid;
      group_leader <= waiter_leader;
    end else if (late_issue) begin
      group_entry <= late_pick;
      group_leader <= late_leader;
    end
  end

  // DRAIN ACKNOWLEDGE
  assign drained = !pipeline_busy && (&entry_free) && table_empty && credits_full && !walk_active;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      hold_ack <= 1'b0;
    end else begin
      hold_ack <= hold && !rebind && !req_ready && drained;
    end
  end

endmodule
