// Replay stage: the lanes on the leader's line, the line leaders of a new load and the tag array read.
module ccu_quad_replay
  import ccu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n_q,

  // REPLAY STAGE PASS
  input  logic                              replay_lookup,
  input  logic                              replay_empty,
  input  logic                              replay_fill,
  input  logic                              replay_fresh,
  input  logic                              replay_served,
  input  logic [1:0]                        replay_entry,
  input  logic [2:0]                        replay_miss,
  input  logic [4:0]                        replay_leader,
  input  logic [WARP_BITS-1:0]              replay_warp,
  input  logic [LINE_BITS-1:0]              replay_line,
  input  logic [LANES-1:0][LANES-1:0]       replay_row,

  // LATE QUEUE ENTRY
  input  logic [LANES-1:0]                  entry_remaining,
  output logic                              fresh_write,
  output logic [LANES-1:0]                  fresh_pending,

  // TAG ARRAY READ
  output logic                              replay_read,

  // TAG STAGE
  output logic                              tag_lookup,
  output logic                              tag_empty,
  output logic                              tag_fill,
  output logic                              tag_fresh,
  output logic                              tag_served,
  output logic [1:0]                        tag_entry,
  output logic [2:0]                        tag_miss,
  output logic [4:0]                        tag_leader,
  output logic [WARP_BITS-1:0]              tag_warp,
  output logic [LANES-1:0]                  tag_mask,
  output logic [LINE_BITS-1:0]              tag_line
);

  logic [LANES-1:0]      select;
  logic [LANES-1:0]      leaders;
  logic [LANES-1:0]      line_lanes;
  logic                  replay_pass;

  // LEADER LANE
  // A fill pass that serves no late entry selects no lanes.
  always_comb begin
    select = '0;
    select[replay_leader] = !replay_fill || replay_served;
  end

  // LINE LANES
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      line_lanes[lane] = |(replay_row[lane] & select);
    end
  end

  // LINE LEADERS
  // A lane leads its line when no lower active lane shares the line. The late queue keeps only
  // leader lanes pending, so every pending bit stands for exactly one line.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leaders[lane] = entry_remaining[lane] && !(|(entry_remaining & replay_row[lane] & ((32'd1 << lane) - 32'd1)));
    end
  end

  assign fresh_write = replay_lookup && replay_fresh;
  assign fresh_pending = leaders & ~select;

  // TAG ARRAY READ
  assign replay_read = replay_lookup || replay_fill;

  // TAG STAGE REGISTERS
  assign replay_pass = replay_lookup || replay_empty || replay_fill;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tag_lookup <= 1'b0;
      tag_empty <= 1'b0;
      tag_fill <= 1'b0;
    end else begin
      tag_lookup <= replay_lookup;
      tag_empty <= replay_empty;
      tag_fill <= replay_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_pass) begin
      tag_fresh <= replay_fresh;
      tag_served <= replay_served;
      tag_entry <= replay_entry;
      tag_leader <= replay_leader;
      tag_warp <= replay_warp;
      tag_mask <= line_lanes & entry_remaining;
      tag_line <= replay_line;
    end
  end

  // The fill index stays valid through the data stage, where the miss buffer feeds the line register.
  always_ff @(posedge clk) begin
    if (replay_fill) begin
      tag_miss <= replay_miss;
    end
  end

endmodule
