// Quadrant partition: L0 lookup, replay and operand delivery for one warp scheduler.
module ccu_quadrant
  import ccu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // SCHEDULER REQUEST
  input  logic          req_valid,
  input  logic [5:0]    req_warp,
  input  logic [3:0]    req_slot,
  input  logic [511:0]  req_offset,
  input  logic [31:0]   req_mask,
  output logic          req_ready,

  // OPERANDS
  output logic          opnd_valid,
  output logic          opnd_last,
  output logic          opnd_late,
  output logic [5:0]    opnd_warp,
  output logic [31:0]   opnd_mask,
  output logic [1023:0] opnd_data,

  // L1 LINK
  output logic          l1_req_valid,
  output logic [14:0]   l1_req_line,
  output logic [2:0]    l1_req_tag,
  input  logic          l1_credit,
  input  logic          l1_rsp_valid,
  input  logic [2:0]    l1_rsp_tag,
  input  logic [255:0]  l1_rsp_data,

  // DRAIN AND REBIND
  input  logic          hold,
  input  logic          rebind,
  output logic          hold_ack,

  // SCAN
  input  logic          scan_enable,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // INTERNAL SIGNALS
  logic                                rst_n_q;

  logic                                load_valid;
  logic [WARP_BITS-1:0]                load_warp;
  logic [SLOT_BITS-1:0]                load_slot;
  logic [LANES-1:0]                    load_mask;
  logic [LANES-1:0][10:0]              load_line;
  logic [LANES-1:0][2:0]               load_word;

  logic                                walk_write;
  logic [4:0]                          walk_set;

  logic                                group_reserve;
  logic                                group_late;
  logic                                group_fill;
  logic                                group_served;
  logic [1:0]                          group_entry;
  logic [2:0]                          group_miss;
  logic [4:0]                          group_leader;
  logic [WARP_BITS-1:0]                group_entry_warp;
  logic [SLOT_BITS-1:0]                group_entry_slot;
  logic [LANES-1:0][10:0]              group_entry_line;

  logic                                replay_lookup;
  logic                                replay_empty;
  logic                                replay_fill;
  logic                                replay_fresh;
  logic                                replay_served;
  logic [1:0]                          replay_entry;
  logic [2:0]                          replay_miss;
  logic [4:0]                          replay_leader;
  logic [WARP_BITS-1:0]                replay_warp;
  logic [LANES-1:0][LANES-1:0]         replay_row;
  logic [LANES-1:0]                    replay_remaining;
  logic                                fresh_write;
  logic [LANES-1:0]                    fresh_pending;
  logic                                replay_read;
  logic [LINE_BITS-1:0]                replay_line;

  logic                                tag_lookup;
  logic                                tag_empty;
  logic                                tag_fill;
  logic                                tag_fresh;
  logic                                tag_served;
  logic [1:0]                          tag_entry;
  logic [2:0]                          tag_miss;
  logic [4:0]                          tag_leader;
  logic [WARP_BITS-1:0]                tag_warp;
  logic [LANES-1:0]                    tag_mask;
  logic [LINE_BITS-1:0]                tag_line;
  logic                                tag_hit;
  logic                                tag_last;

  logic                                data_valid;
  logic                                data_fill;
  logic                                data_last;
  logic                                data_late;
  logic [1:0]                          data_entry;
  logic [WARP_BITS-1:0]                data_warp;
  logic [LANES-1:0]                    data_mask;
  logic [LANES-1:0][2:0]               data_word;
  logic [LINE_DATA_BITS-1:0]           data_line;
  logic                                select_valid;

  logic [1:0]                          reserve_entry;
  logic [LATE_ENTRIES-1:0]             entry_free;
  logic                                entry_release;
  logic                                late_candidate;
  logic [1:0]                          late_pick;
  logic [4:0]                          late_leader;
  logic                                late_issue;
  logic                                waiter_valid;
  logic [1:0]                          waiter_entry;
  logic [4:0]                          waiter_leader;

  logic                                wait_valid;
  logic [2:0]                          wait_index;
  logic                                bounce;
  logic                                request_pending;
  logic [2:0]                          request_index;
  logic [LINE_BITS-1:0]                request_line;
  logic                                request_send;
  logic                                credits_full;
  logic                                fill_pending;
  logic [2:0]                          fill_pick;
  logic                                fill_issue;
  logic [LINE_BITS-1:0]                fill_line;
  logic [LINE_DATA_BITS-1:0]           fill_data;
  logic                                miss_free;
  logic                                table_empty;
  logic                                pipeline_busy;

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = '0;

  // CONTROL
  assign pipeline_busy = load_valid || group_late || group_fill || replay_lookup || replay_empty || replay_fill || tag_lookup || tag_empty || tag_fill || data_valid || data_fill || select_valid;

  ccu_quad_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_q         (rst_n_q),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .hold            (hold),
    .rebind          (rebind),
    .hold_ack        (hold_ack),
    .walk_write      (walk_write),
    .walk_set        (walk_set),
    .entry_free      (entry_free),
    .entry_release   (entry_release),
    .group_reserve   (group_reserve),
    .late_candidate  (late_candidate),
    .late_pick       (late_pick),
    .late_leader     (late_leader),
    .late_issue      (late_issue),
    .waiter_valid    (waiter_valid),
    .waiter_entry    (waiter_entry),
    .waiter_leader   (waiter_leader),
    .fill_pending    (fill_pending),
    .fill_pick       (fill_pick),
    .fill_issue      (fill_issue),
    .table_empty     (table_empty),
    .credits_full    (credits_full),
    .pipeline_busy   (pipeline_busy),
    .group_late      (group_late),
    .group_fill      (group_fill),
    .group_served    (group_served),
    .group_entry     (group_entry),
    .group_miss      (group_miss),
    .group_leader    (group_leader)
  );

  // REQUEST STAGE
  ccu_quad_input u_input (
    .clk         (clk),
    .rst_n_q     (rst_n_q),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_warp    (req_warp),
    .req_slot    (req_slot),
    .req_offset  (req_offset),
    .req_mask    (req_mask),
    .load_valid  (load_valid),
    .load_warp   (load_warp),
    .load_slot   (load_slot),
    .load_mask   (load_mask),
    .load_line   (load_line),
    .load_word   (load_word)
  );

  // GROUP STAGE
  ccu_quad_group u_group (
    .clk            (clk),
    .rst_n_q        (rst_n_q),
    .load_valid     (load_valid),
    .load_warp      (load_warp),
    .load_slot      (load_slot),
    .load_mask      (load_mask),
    .load_line      (load_line),
    .reserve_entry  (reserve_entry),
    .group_reserve  (group_reserve),
    .group_late     (group_late),
    .group_fill     (group_fill),
    .group_served   (group_served),
    .group_entry    (group_entry),
    .group_miss     (group_miss),
    .group_leader   (group_leader),
    .entry_warp     (group_entry_warp),
    .entry_slot     (group_entry_slot),
    .entry_line     (group_entry_line),
    .fill_line      (fill_line),
    .replay_lookup  (replay_lookup),
    .replay_empty   (replay_empty),
    .replay_fill    (replay_fill),
    .replay_fresh   (replay_fresh),
    .replay_served  (replay_served),
    .replay_entry   (replay_entry),
    .replay_miss    (replay_miss),
    .replay_leader  (replay_leader),
    .replay_warp    (replay_warp),
    .replay_line    (replay_line),
    .replay_row     (replay_row)
  );

  // REPLAY STAGE
  ccu_quad_replay u_replay (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .replay_lookup    (replay_lookup),
    .replay_empty     (replay_empty),
    .replay_fill      (replay_fill),
    .replay_fresh     (replay_fresh),
    .replay_served    (replay_served),
    .replay_entry     (replay_entry),
    .replay_miss      (replay_miss),
    .replay_leader    (replay_leader),
    .replay_warp      (replay_warp),
    .replay_line      (replay_line),
    .replay_row       (replay_row),
    .entry_remaining  (replay_remaining),
    .fresh_write      (fresh_write),
    .fresh_pending    (fresh_pending),
    .replay_read      (replay_read),
    .tag_lookup       (tag_lookup),
    .tag_empty        (tag_empty),
    .tag_fill         (tag_fill),
    .tag_fresh        (tag_fresh),
    .tag_served       (tag_served),
    .tag_entry        (tag_entry),
    .tag_miss         (tag_miss),
    .tag_leader       (tag_leader),
    .tag_warp         (tag_warp),
    .tag_mask         (tag_mask),
    .tag_line         (tag_line)
  );

  // TAG AND DATA STAGES
  ccu_quad_lookup u_lookup (
    .clk          (clk),
    .rst_n_q      (rst_n_q),
    .walk_write   (walk_write),
    .walk_set     (walk_set),
    .replay_read  (replay_read),
    .replay_set   (replay_line[4:0]),
    .tag_lookup   (tag_lookup),
    .tag_empty    (tag_empty),
    .tag_fill     (tag_fill),
    .tag_fresh    (tag_fresh),
    .tag_served   (tag_served),
    .tag_last     (tag_last),
    .tag_entry    (tag_entry),
    .tag_warp     (tag_warp),
    .tag_mask     (tag_mask),
    .tag_line     (tag_line),
    .fill_data    (fill_data),
    .tag_hit      (tag_hit),
    .data_valid   (data_valid),
    .data_fill    (data_fill),
    .data_last    (data_last),
    .data_late    (data_late),
    .data_entry   (data_entry),
    .data_warp    (data_warp),
    .data_mask    (data_mask),
    .data_line    (data_line)
  );

  // SELECT AND DELIVER STAGES
  ccu_quad_operand u_operand (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .data_valid    (data_valid),
    .data_last     (data_last),
    .data_late     (data_late),
    .data_warp     (data_warp),
    .data_mask     (data_mask),
    .data_word     (data_word),
    .data_line     (data_line),
    .select_valid  (select_valid),
    .opnd_valid    (opnd_valid),
    .opnd_last     (opnd_last),
    .opnd_late     (opnd_late),
    .opnd_warp     (opnd_warp),
    .opnd_mask     (opnd_mask),
    .opnd_data     (opnd_data)
  );

  // LATE QUEUE
  ccu_quad_late_queue u_late_queue (
    .clk                (clk),
    .rst_n_q            (rst_n_q),
    .group_reserve      (group_reserve),
    .load_warp          (load_warp),
    .load_slot          (load_slot),
    .load_mask          (load_mask),
    .load_line          (load_line),
    .load_word          (load_word),
    .reserve_entry      (reserve_entry),
    .entry_free         (entry_free),
    .group_entry        (group_entry),
    .group_entry_warp   (group_entry_warp),
    .group_entry_slot   (group_entry_slot),
    .group_entry_line   (group_entry_line),
    .replay_entry       (replay_entry),
    .fresh_write        (fresh_write),
    .fresh_pending      (fresh_pending),
    .replay_remaining   (replay_remaining),
    .tag_lookup         (tag_lookup),
    .tag_fill           (tag_fill),
    .tag_fresh          (tag_fresh),
    .tag_served         (tag_served),
    .tag_hit            (tag_hit),
    .tag_entry          (tag_entry),
    .tag_miss           (tag_miss),
    .tag_leader         (tag_leader),
    .tag_mask           (tag_mask),
    .wait_valid         (wait_valid),
    .wait_index         (wait_index),
    .bounce             (bounce),
    .tag_last           (tag_last),
    .entry_release      (entry_release),
    .data_entry         (data_entry),
    .data_word          (data_word),
    .miss_free          (miss_free),
    .fill_pick          (fill_pick),
    .late_issue         (late_issue),
    .late_candidate     (late_candidate),
    .late_pick          (late_pick),
    .late_leader        (late_leader),
    .waiter_valid       (waiter_valid),
    .waiter_entry       (waiter_entry),
    .waiter_leader      (waiter_leader)
  );

  // MISS TABLE
  ccu_quad_miss_table u_miss_table (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .replay_lookup    (replay_lookup),
    .replay_line      (replay_line),
    .tag_line         (tag_line),
    .tag_lookup       (tag_lookup),
    .tag_hit          (tag_hit),
    .wait_valid       (wait_valid),
    .wait_index       (wait_index),
    .bounce           (bounce),
    .request_pending  (request_pending),
    .request_index    (request_index),
    .request_line     (request_line),
    .request_send     (request_send),
    .l1_rsp_valid     (l1_rsp_valid),
    .l1_rsp_tag       (l1_rsp_tag),
    .l1_rsp_data      (l1_rsp_data),
    .fill_pending     (fill_pending),
    .fill_pick        (fill_pick),
    .fill_issue       (fill_issue),
    .group_miss       (group_miss),
    .fill_line        (fill_line),
    .tag_miss         (tag_miss),
    .data_fill        (data_fill),
    .fill_data        (fill_data),
    .miss_free        (miss_free),
    .table_empty      (table_empty)
  );

  // L1 LINK
  ccu_quad_l1_link u_l1_link (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .request_pending  (request_pending),
    .request_index    (request_index),
    .request_line     (request_line),
    .request_send     (request_send),
    .credits_full     (credits_full),
    .l1_req_valid     (l1_req_valid),
    .l1_req_line      (l1_req_line),
    .l1_req_tag       (l1_req_tag),
    .l1_credit        (l1_credit)
  );

endmodule
