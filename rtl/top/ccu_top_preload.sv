// Launch preload sequencer: one L1 preload lookup per cycle against credits.
module ccu_top_preload
  import ccu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // DECODER
  input  logic        start,
  input  logic [3:0]  start_slot,
  input  logic [10:0] start_index,
  input  logic [11:0] start_count,      // lines, 0 for none
  output logic        idle,

  // CENTRAL PARTITION
  output logic        pre_req_valid,
  output logic [14:0] pre_req_line,
  input  logic        pre_credit,
  output logic        preload_active
);

  logic [11:0] remaining_q;
  logic [10:0] index_q;
  logic [3:0]  slot_q;
  logic [2:0]  credits_q;
  logic        issue;
  logic        last_index;
  logic [2:0]  credits_next;
  logic [11:0] remaining_next;

  // ISSUE
  // A credit returning this cycle can be spent at once.
  assign issue = remaining_q != '0 && (credits_q != '0 || pre_credit);
  assign last_index = &index_q;
  assign idle = remaining_q == '0 && credits_q == 3'(PRELOAD_CREDITS);

  // Lines stop after index 2047 whatever the count.
  always_comb begin
    remaining_next = remaining_q;
    if (start)
      remaining_next = start_count;
    else if (issue && last_index)
      remaining_next = '0;
    else if (issue)
      remaining_next = remaining_q - 12'd1;
  end

  always_comb begin
    credits_next = credits_q;
    if (issue && !pre_credit)
      credits_next = credits_q - 3'd1;
    else if (!issue && pre_credit)
      credits_next = credits_q + 3'd1;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= '0;
      credits_q <= 3'(PRELOAD_CREDITS);
      pre_req_valid <= 1'b0;
      preload_active <= 1'b0;
    end
    else begin
      remaining_q <= remaining_next;
      credits_q <= credits_next;
      pre_req_valid <= issue;
      preload_active <= remaining_next != '0 || credits_next != 3'(PRELOAD_CREDITS);
    end
  end

  // LINE ADDRESS
  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= start_slot;
      index_q <= start_index;
    end
    else if (issue) begin
      index_q <= index_q + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      pre_req_line <= {slot_q, index_q};
  end

endmodule
