// Fill port to the L2 crossbar: request FIFO and response registers next to the west pins.
module ccu_top_fill_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,

  // CENTRAL SIDE
  input  logic         request_valid,
  input  logic [1:0]   request_id,
  input  logic [34:0]  request_line,
  output logic         response_valid,
  output logic [1:0]   response_id,
  output logic [255:0] response_data,

  // PINS
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [1:0]   fill_req_id,
  output logic [34:0]  fill_req_line,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [1:0]   fill_rsp_id,
  input  logic [255:0] fill_rsp_data
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 37;

  logic [DEPTH-1:0] entry_valid_q;      // entries 0 up to the count, entry 0 is the head
  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0] popped_valid;
  logic [DEPTH-1:0] load_held;
  logic [DEPTH-1:0] load_popped;
  logic [DEPTH-1:0] next_valid_held;
  logic [DEPTH-1:0] next_valid_popped;
  logic [WIDTH-1:0] next_entry_held [DEPTH];
  logic [WIDTH-1:0] next_entry_popped [DEPTH];

  // REQUEST FIFO
  // Entries shift toward the head on a pop, so the head flops drive the pins directly.
  // Each bank has at most one fill outstanding, so four entries never overflow.
  // A pop is a valid head with fill_req_ready high. The next state is formed twice, once for
  // ready low (held) and once for ready high (popped), and the pin only selects between the two
  // at the flops: the pin arrives late in the cycle, and with the pop decoded first it reached
  // the entries through 13 cells and missed setup in flat timing at SS (run R16).

  // A push goes to the first entry that is free after the shift.
  assign popped_valid = entry_valid_q[0] ? {1'b0, entry_valid_q[DEPTH-1:1]} : entry_valid_q;
  assign load_held = request_valid ? ~entry_valid_q & {entry_valid_q[DEPTH-2:0], 1'b1} : '0;
  assign load_popped = request_valid ? ~popped_valid & {popped_valid[DEPTH-2:0], 1'b1} : '0;
  assign next_valid_held = entry_valid_q | load_held;
  assign next_valid_popped = popped_valid | load_popped;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_entry_held[i] = load_held[i] ? {request_id, request_line} : entry_q[i];
      if (load_popped[i])
        next_entry_popped[i] = {request_id, request_line};
      else if (entry_valid_q[0] && i < DEPTH - 1)
        next_entry_popped[i] = entry_q[(i + 1) % DEPTH];
      else
        next_entry_popped[i] = entry_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid_q <= '0;
    else
      entry_valid_q <= fill_req_ready ? next_valid_popped : next_valid_held;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      entry_q[i] <= fill_req_ready ? next_entry_popped[i] : next_entry_held[i];
  end

  assign fill_req_valid = entry_valid_q[0];
  assign fill_req_id = entry_q[0][36:35];
  assign fill_req_line = entry_q[0][34:0];

  // RESPONSE
  // Ready is low only in reset, so no response is taken by logic that is being reset.
  assign accept = fill_rsp_valid && fill_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end
    else begin
      response_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n)
      fill_rsp_ready <= 1'b0;
    else
      fill_rsp_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      response_id <= fill_rsp_id;
      response_data <= fill_rsp_data;
    end
  end

endmodule
