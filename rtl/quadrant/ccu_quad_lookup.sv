// L0 tag and data arrays: tag compare, victim choice, fill writes and the initialisation walk.
module ccu_quad_lookup
  import ccu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n_q,

  // TAG INITIALISATION WALK
  input  logic                      walk_write,
  input  logic [4:0]                walk_set,

  // REPLAY STAGE READ
  input  logic                      replay_read,
  input  logic [4:0]                replay_set,

  // TAG STAGE
  input  logic                      tag_lookup,
  input  logic                      tag_empty,
  input  logic                      tag_fill,
  input  logic                      tag_fresh,
  input  logic                      tag_served,
  input  logic                      tag_last,
  input  logic [1:0]                tag_entry,
  input  logic [WARP_BITS-1:0]      tag_warp,
  input  logic [LANES-1:0]          tag_mask,
  input  logic [LINE_BITS-1:0]      tag_line,
  input  logic [LINE_DATA_BITS-1:0] fill_data,
  output logic                      tag_hit,

  // DATA STAGE
  output logic                      data_valid,
  output logic                      data_fill,
  output logic                      data_last,
  output logic                      data_late,
  output logic [1:0]                data_entry,
  output logic [WARP_BITS-1:0]      data_warp,
  output logic [LANES-1:0]          data_mask,
  output logic [LINE_DATA_BITS-1:0] data_line
);

  localparam int WAY_BITS = 11;

  logic [45:0]                 tag_word;
  logic [45:0]                 tag_write_word;
  logic [45:0]                 tag_write_data;
  logic                        tag_enable;
  logic                        tag_write;
  logic [4:0]                  tag_address;
  logic [L0_TAG_BITS-1:0]      tag_value;
  logic [L0_WAYS-1:0]          way_valid;
  logic [L0_WAYS-1:0]          way_hit;
  logic [1:0]                  hit_way;
  logic [1:0]                  lowest_invalid;
  logic [1:0]                  victim;
  logic [1:0]                  data_enable;
  logic [5:0]                  data_address;
  logic                        data_high;
  logic                        tag_deliver;
  logic [LINE_DATA_BITS-1:0]   data_read_low;
  logic [LINE_DATA_BITS-1:0]   data_read_high;

  // TAG COMPARE
  assign tag_value = tag_line[LINE_BITS-1:5];

  always_comb begin
    for (int way = 0; way < L0_WAYS; way++) begin
      way_valid[way] = tag_word[WAY_BITS*way+10];
      way_hit[way] = way_valid[way] && (tag_word[WAY_BITS*way +: L0_TAG_BITS] == tag_value);
    end
  end

  assign tag_hit = |way_hit;
  assign hit_way = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};

  // VICTIM CHOICE
  always_comb begin
    if (!way_valid[0]) begin
      lowest_invalid = 2'd0;
    end else if (!way_valid[1]) begin
      lowest_invalid = 2'd1;
    end else if (!way_valid[2]) begin
      lowest_invalid = 2'd2;
    end else begin
      lowest_invalid = 2'd3;
    end
  end

  assign victim = (&way_valid) ? tag_word[45:44] : lowest_invalid;

  // Each way's field is written under its own compare. A part-select at the variable base
  // WAY_BITS*victim reaches the Yosys netlist as a select at a negative offset, which Verilator
  // reads as zero, so the filled way would lose its valid bit and tag in netlist simulation.
  always_comb begin
    tag_write_word = tag_word;
    for (int way = 0; way < L0_WAYS; way++) begin
      if (victim == way[1:0]) begin
        tag_write_word[WAY_BITS*way +: WAY_BITS] = {1'b1, tag_value};
      end
    end
    tag_write_word[45:44] = victim + 2'd1;
  end

  // TAG ARRAY
  // The fill pass writes its tag word from the tag stage while the slot behind it, kept empty,
  // holds the replay stage, so the single port never sees a read and a write together.
  assign tag_enable = walk_write || tag_fill || replay_read;
  assign tag_write = walk_write || tag_fill;
  assign tag_address = walk_write ? walk_set : (tag_fill ? tag_line[4:0] : replay_set);
  assign tag_write_data = walk_write ? '0 : tag_write_word;

  ccu_sram_l0_tag u_tag (
    .clk   (clk),
    .ce    (tag_enable),
    .we    (tag_write),
    .addr  (tag_address),
    .wdata (tag_write_data),
    .rdata (tag_word)
  );

  // DATA ARRAYS
  // Ways 0 and 1 sit in the low macro, ways 2 and 3 in the high macro.
  assign data_address = {tag_line[4:0], tag_fill ? victim[0] : hit_way[0]};
  assign data_enable[0] = (tag_lookup && tag_hit && !hit_way[1]) || (tag_fill && !victim[1]);
  assign data_enable[1] = (tag_lookup && tag_hit && hit_way[1]) || (tag_fill && victim[1]);

  ccu_sram_l0_data u_data_low (
    .clk   (clk),
    .ce    (data_enable[0]),
    .we    (tag_fill),
    .addr  (data_address),
    .wdata (fill_data),
    .rdata (data_read_low)
  );

  ccu_sram_l0_data u_data_high (
    .clk   (clk),
    .ce    (data_enable[1]),
    .we    (tag_fill),
    .addr  (data_address),
    .wdata (fill_data),
    .rdata (data_read_high)
  );

  // DATA STAGE REGISTERS
  assign tag_deliver = tag_empty || (tag_lookup && tag_hit) || (tag_fill && tag_served);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      data_valid <= 1'b0;
      data_fill <= 1'b0;
    end else begin
      data_valid <= tag_deliver;
      data_fill <= tag_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_deliver) begin
      data_high <= hit_way[1];
      data_last <= tag_empty || tag_last;
      data_late <= !tag_fresh;
      data_entry <= tag_entry;
      data_warp <= tag_warp;
      data_mask <= tag_empty ? '0 : tag_mask;
    end
  end

  // LINE SOURCE
  // The fill pass delivers from its miss buffer, which stays intact until the data stage.
  always_comb begin
    if (data_fill) begin
      data_line = fill_data;
    end else if (data_high) begin
      data_line = data_read_high;
    end else begin
      data_line = data_read_low;
    end
  end

endmodule
