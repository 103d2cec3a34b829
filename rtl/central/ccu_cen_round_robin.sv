// Round-robin arbiter that starts after the last accepted winner.
module ccu_cen_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] upper;            // requesters after the last winner
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] after_grant;
  logic             taken;
  logic             passed;

  // FIRST CANDIDATE
  always_comb begin
    upper_request = request & upper;
    candidates = (|upper_request) ? upper_request : request;
    taken = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = candidates[i] && !taken;
      taken = taken || candidates[i];
    end
  end

  // POINTER
  always_comb begin
    passed = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_grant[i] = passed;
      passed = passed || grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (advance) begin
      upper <= after_grant;
    end
  end

endmodule
