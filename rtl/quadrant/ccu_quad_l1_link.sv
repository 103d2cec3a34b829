// L1 request register and the credit count for the request queue in the central partition.
module ccu_quad_l1_link
  import ccu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n_q,

  // MISS TABLE
  input  logic                      request_pending,
  input  logic [2:0]                request_index,
  input  logic [LINE_BITS-1:0]      request_line,
  output logic                      request_send,
  output logic                      credits_full,

  // L1 LINK
  output logic                      l1_req_valid,
  output logic [LINE_BITS-1:0]      l1_req_line,
  output logic [MISS_TAG_BITS-1:0]  l1_req_tag,
  input  logic                      l1_credit
);

  logic [3:0] credits;

  // CREDITS
  assign request_send = request_pending && (credits != 4'd0);
  assign credits_full = credits == 4'(L1_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credits <= 4'(L1_CREDITS);
    end else begin
      credits <= credits - {3'b000, request_send} + {3'b000, l1_credit};
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      l1_req_valid <= 1'b0;
    end else begin
      l1_req_valid <= request_send;
    end
  end

  always_ff @(posedge clk) begin
    if (request_send) begin
      l1_req_line <= request_line;
      l1_req_tag <= request_index;
    end
  end

endmodule
