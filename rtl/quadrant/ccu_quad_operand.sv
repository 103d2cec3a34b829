// Line register, per-lane word select and the operand output registers.
module ccu_quad_operand
  import ccu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n_q,

  // DATA STAGE
  input  logic                         data_valid,
  input  logic                         data_last,
  input  logic                         data_late,
  input  logic [WARP_BITS-1:0]         data_warp,
  input  logic [LANES-1:0]             data_mask,
  input  logic [LANES-1:0][2:0]        data_word,
  input  logic [LINE_DATA_BITS-1:0]    data_line,

  // SELECT STAGE
  output logic                         select_valid,

  // OPERANDS
  output logic                         opnd_valid,
  output logic                         opnd_last,
  output logic                         opnd_late,
  output logic [WARP_BITS-1:0]         opnd_warp,
  output logic [LANES-1:0]             opnd_mask,
  output logic [LANES*WORD_BITS-1:0]   opnd_data
);

  logic [LINE_DATA_BITS-1:0]         line;
  logic                              select_last;
  logic                              select_late;
  logic [WARP_BITS-1:0]              select_warp;
  logic [LANES-1:0]                  select_mask;
  logic [LANES-1:0][2:0]             select_word;
  logic [LANES-1:0][WORD_BITS-1:0]   lane_word;

  // LINE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      line <= data_line;
      select_last <= data_last;
      select_late <= data_late;
      select_warp <= data_warp;
      select_mask <= data_mask;
      select_word <= data_word;
    end
  end

  // LANE WORD SELECT
  // Each lane decodes its own word index, so the select stays inside the lane's slice.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] word_enable;

    always_comb begin
      word_enable = '0;
      word_enable[select_word[lane]] = select_mask[lane];
    end

    always_comb begin
      lane_word[lane] = '0;
      for (int word = 0; word < 8; word++) begin
        lane_word[lane] = lane_word[lane] | (line[WORD_BITS*word +: WORD_BITS] & {WORD_BITS{word_enable[word]}});
      end
    end
  end

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      opnd_valid <= 1'b0;
    end else begin
      opnd_valid <= select_valid;
    end
  end

  // The one-bit qualifiers are reset, so that no control output of the CCU
  // is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      opnd_last <= 1'b0;
      opnd_late <= 1'b0;
    end else if (select_valid) begin
      opnd_last <= select_last;
      opnd_late <= select_late;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      opnd_warp <= select_warp;
      opnd_mask <= select_mask;
      opnd_data <= lane_word;
    end
  end

endmodule
