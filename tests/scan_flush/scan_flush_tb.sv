`timescale 1ps/1ps
module scan_flush_tb;

  localparam int PERIOD = 10000;
  localparam int CHAINS = 44;

  // CLOCK
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // PORTS
  logic          rst_n;
  logic          q0_req_valid, q1_req_valid, q2_req_valid, q3_req_valid;
  logic [5:0]    q0_req_warp, q1_req_warp, q2_req_warp, q3_req_warp;
  logic [3:0]    q0_req_slot, q1_req_slot, q2_req_slot, q3_req_slot;
  logic [511:0]  q0_req_offset, q1_req_offset, q2_req_offset, q3_req_offset;
  logic [31:0]   q0_req_mask, q1_req_mask, q2_req_mask, q3_req_mask;
  wire           q0_req_ready, q1_req_ready, q2_req_ready, q3_req_ready;
  wire           q0_opnd_valid, q1_opnd_valid, q2_opnd_valid, q3_opnd_valid;
  wire           q0_opnd_last, q1_opnd_last, q2_opnd_last, q3_opnd_last;
  wire           q0_opnd_late, q1_opnd_late, q2_opnd_late, q3_opnd_late;
  wire [5:0]     q0_opnd_warp, q1_opnd_warp, q2_opnd_warp, q3_opnd_warp;
  wire [31:0]    q0_opnd_mask, q1_opnd_mask, q2_opnd_mask, q3_opnd_mask;
  wire [1023:0]  q0_opnd_data, q1_opnd_data, q2_opnd_data, q3_opnd_data;
  logic          cfg_valid;
  logic [63:0]   cfg_packet;
  wire           cfg_ready;
  wire           cfg_rsp_valid;
  wire [31:0]    cfg_rsp_data;
  wire           fill_req_valid;
  logic          fill_req_ready;
  wire [1:0]     fill_req_id;
  wire [34:0]    fill_req_line;
  logic          fill_rsp_valid;
  wire           fill_rsp_ready;
  logic [1:0]    fill_rsp_id;
  logic [255:0]  fill_rsp_data;
  logic          scan_enable;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  ccu_top u_top (.*);

  // FUNCTIONAL INPUTS
  // Every functional input and rst_n stays unknown, so any path from them into a chain
  // shows up as an X in the unloaded stream.
  initial begin
    rst_n = 1'bx;
    {q0_req_valid, q1_req_valid, q2_req_valid, q3_req_valid} = 'x;
    {q0_req_warp, q1_req_warp, q2_req_warp, q3_req_warp} = 'x;
    {q0_req_slot, q1_req_slot, q2_req_slot, q3_req_slot} = 'x;
    {q0_req_offset, q1_req_offset, q2_req_offset, q3_req_offset} = 'x;
    {q0_req_mask, q1_req_mask, q2_req_mask, q3_req_mask} = 'x;
    cfg_valid = 1'bx;
    cfg_packet = 'x;
    fill_req_ready = 1'bx;
    fill_rsp_valid = 1'bx;
    fill_rsp_id = 'x;
    fill_rsp_data = 'x;
    scan_enable = 1'b1;
  end

  // PATTERN
  // One 32-bit xorshift generator per chain, seeded from the chain number.
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic next_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = xorshift(state[chain]);
      scan_in[chain] = state[chain][0];
    end
  endtask

  // SHIFT
  // Each falling edge records scan_out, then sets the next scan_in bits, so a bit set
  // at falling edge t of a chain of n flops shows at scan_out at falling edge t + n.
  int cycles;
  int cycle = 0;
  int trace;
  string trace_path;
  logic [CHAINS-1:0] shifted_out;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("FAIL scan_flush/bench: +cycles and +trace are required");
      $finish;
    end
    trace = $fopen(trace_path, "w");
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    scan_in = 'x;
  end

  always @(negedge clk) begin
    shifted_out = scan_out;
    next_pattern();
    $fdisplay(trace, "%0d %b %b", cycle, scan_in, shifted_out);
    cycle++;
    if (cycle == cycles) begin
      $fclose(trace);
      $display("INFO scan_flush/bench: %0d shift cycles written to %s", cycles, trace_path);
      $finish;
    end
  end

endmodule
