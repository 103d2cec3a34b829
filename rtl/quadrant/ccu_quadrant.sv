// Quadrant partition: L0 lookup, replay and operand delivery for one warp scheduler.
module ccu_quadrant
  import ccu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // SCHEDULER REQUEST
  input  logic          req_valid,
  input  logic [5:0]    req_warp,
  input  logic [3:0]    req_slot,
  input  logic [511:0]  req_offset,
  input  logic [31:0]   req_mask,
  output logic          req_ready,

  // OPERANDS
  output logic          opnd_valid,
  output logic          opnd_last,
  output logic          opnd_late,
  output logic [5:0]    opnd_warp,
  output logic [31:0]   opnd_mask,
  output logic [1023:0] opnd_data,

  // L1 LINK
  output logic          l1_req_valid,
  output logic [14:0]   l1_req_line,
  output logic [2:0]    l1_req_tag,
  input  logic          l1_credit,
  input  logic          l1_rsp_valid,
  input  logic [2:0]    l1_rsp_tag,
  input  logic [255:0]  l1_rsp_data,

  // DRAIN AND REBIND
  input  logic          hold,
  input  logic          rebind,
  output logic          hold_ack,

  // SCAN
  input  logic          scan_enable,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
