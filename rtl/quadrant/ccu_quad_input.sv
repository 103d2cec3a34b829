// Request input registers, loaded every cycle straight from the scheduler port.
module ccu_quad_input
  import ccu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n_q,

  // SCHEDULER PORT
  input  logic                      req_valid,
  input  logic                      req_ready,
  input  logic [WARP_BITS-1:0]      req_warp,
  input  logic [SLOT_BITS-1:0]      req_slot,
  input  logic [LANES*16-1:0]       req_offset,
  input  logic [LANES-1:0]          req_mask,

  // GROUP STAGE LOAD
  output logic                      load_valid,
  output logic [WARP_BITS-1:0]      load_warp,
  output logic [SLOT_BITS-1:0]      load_slot,
  output logic [LANES-1:0]          load_mask,
  output logic [LANES-1:0][10:0]    load_line,     // offset[15:5]
  output logic [LANES-1:0][2:0]     load_word      // offset[4:2]
);

  // LOAD VALID
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= req_valid && req_ready;
    end
  end

  // LOAD FIELDS
  always_ff @(posedge clk) begin
    load_warp <= req_warp;
    load_slot <= req_slot;
    load_mask <= req_mask;
    for (int lane = 0; lane < LANES; lane++) begin
      load_line[lane] <= req_offset[16*lane+5 +: 11];
      load_word[lane] <= req_offset[16*lane+2 +: 3];
    end
  end

endmodule
