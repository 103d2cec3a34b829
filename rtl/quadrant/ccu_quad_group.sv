// Group stage: pass source, leader line and the registered pairwise line-equality matrix.
module ccu_quad_group
  import ccu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n_q,

  // NEW LOAD
  input  logic                              load_valid,
  input  logic [WARP_BITS-1:0]              load_warp,
  input  logic [SLOT_BITS-1:0]              load_slot,
  input  logic [LANES-1:0]                  load_mask,
  input  logic [LANES-1:0][10:0]            load_line,
  input  logic [1:0]                        reserve_entry,
  output logic                              group_reserve,

  // LATE OR FILL PASS
  input  logic                              group_late,
  input  logic                              group_fill,
  input  logic                              group_served,
  input  logic [1:0]                        group_entry,
  input  logic [2:0]                        group_miss,
  input  logic [4:0]                        group_leader,
  input  logic [WARP_BITS-1:0]              entry_warp,
  input  logic [SLOT_BITS-1:0]              entry_slot,
  input  logic [LANES-1:0][10:0]            entry_line,
  input  logic [LINE_BITS-1:0]              fill_line,

  // REPLAY STAGE
  output logic                              replay_lookup,
  output logic                              replay_empty,
  output logic                              replay_fill,
  output logic                              replay_fresh,
  output logic                              replay_served,
  output logic [1:0]                        replay_entry,
  output logic [2:0]                        replay_miss,
  output logic [4:0]                        replay_leader,
  output logic [WARP_BITS-1:0]              replay_warp,
  output logic [LINE_BITS-1:0]              replay_line,
  output logic [LANES-1:0][LANES-1:0]       replay_row     // replay_row[i][j]: lanes i and j share a line
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic                   load_active;
  logic                   group_pass;
  logic                   matrix_load;
  logic [LANES-1:0][10:0] group_line;
  logic [PAIRS-1:0]       equal;
  logic [LANES-1:0]       load_first;
  logic [4:0]             load_leader;
  logic [4:0]             leader;
  logic [LANES-1:0]       issued_lane;
  logic [10:0][LANES-1:0] load_column;
  logic [10:0][LANES-1:0] entry_column;
  logic [10:0]            load_leader_line;
  logic [10:0]            entry_leader_line;
  logic [10:0]            leader_line;
  logic [SLOT_BITS-1:0]   slot;

  // PASS SOURCE
  assign load_active = |load_mask;
  assign group_reserve = load_valid && load_active;
  assign group_pass = load_valid || group_late || group_fill;
  assign matrix_load = group_reserve || group_late || (group_fill && group_served);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_line[lane] = load_valid ? load_line[lane] : entry_line[lane];
    end
  end

  // LEADER LINE
  // A new load is led by its lowest active lane. Late and fill passes were given their leader
  // when they were issued.
  ccu_quad_first_lane u_first_lane (
    .lanes        (load_mask),
    .first        (load_first),
    .first_index  (load_leader)
  );

  assign leader = load_valid ? load_leader : group_leader;
  assign slot = load_valid ? load_slot : entry_slot;

  always_comb begin
    issued_lane = '0;
    issued_lane[group_leader] = 1'b1;
  end

  // Both candidate lines are formed before the final choice, so the wide source select stays off
  // this path.
  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_leader_bit
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign load_column[bit_index][lane] = load_line[lane][bit_index];
      assign entry_column[bit_index][lane] = entry_line[lane][bit_index];
    end
    assign load_leader_line[bit_index] = |(load_column[bit_index] & load_first);
    assign entry_leader_line[bit_index] = |(entry_column[bit_index] & issued_lane);
  end

  assign leader_line = load_valid ? load_leader_line : entry_leader_line;

  // LINE EQUALITY MATRIX
  // Only the upper triangle is registered; the lower triangle and the diagonal are wiring.
  for (genvar row = 0; row < LANES; row++) begin : g_row
    for (genvar column = 0; column < LANES; column++) begin : g_column
      if (row < column) begin : g_upper
        localparam int PAIR = row * (2 * LANES - row - 1) / 2 + column - row - 1;
        always_ff @(posedge clk) begin
          if (matrix_load) begin
            equal[PAIR] <= group_line[row] == group_line[column];
          end
        end
        assign replay_row[row][column] = equal[PAIR];
      end else if (row > column) begin : g_lower
        localparam int PAIR = column * (2 * LANES - column - 1) / 2 + row - column - 1;
        assign replay_row[row][column] = equal[PAIR];
      end else begin : g_diagonal
        assign replay_row[row][column] = 1'b1;
      end
    end
  end

  // REPLAY STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      replay_lookup <= 1'b0;
      replay_empty <= 1'b0;
      replay_fill <= 1'b0;
    end else begin
      replay_lookup <= group_reserve || group_late;
      replay_empty <= load_valid && !load_active;
      replay_fill <= group_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (group_pass) begin
      replay_fresh <= load_valid;
      replay_served <= group_served;
      replay_entry <= load_valid ? reserve_entry : group_entry;
      replay_miss <= group_miss;
      replay_leader <= leader;
      replay_warp <= load_valid ? load_warp : entry_warp;
      replay_line <= group_fill ? fill_line : {slot, leader_line};
    end
  end

endmodule
