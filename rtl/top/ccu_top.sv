// Constant cache top: packet decoder, preload sequencer and the links between partitions.
module ccu_top
  import ccu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // SCHEDULER 0
  input  logic          q0_req_valid,
  input  logic [5:0]    q0_req_warp,
  input  logic [3:0]    q0_req_slot,
  input  logic [511:0]  q0_req_offset,
  input  logic [31:0]   q0_req_mask,
  output logic          q0_req_ready,
  output logic          q0_opnd_valid,
  output logic          q0_opnd_last,
  output logic          q0_opnd_late,
  output logic [5:0]    q0_opnd_warp,
  output logic [31:0]   q0_opnd_mask,
  output logic [1023:0] q0_opnd_data,

  // SCHEDULER 1
  input  logic          q1_req_valid,
  input  logic [5:0]    q1_req_warp,
  input  logic [3:0]    q1_req_slot,
  input  logic [511:0]  q1_req_offset,
  input  logic [31:0]   q1_req_mask,
  output logic          q1_req_ready,
  output logic          q1_opnd_valid,
  output logic          q1_opnd_last,
  output logic          q1_opnd_late,
  output logic [5:0]    q1_opnd_warp,
  output logic [31:0]   q1_opnd_mask,
  output logic [1023:0] q1_opnd_data,

  // SCHEDULER 2
  input  logic          q2_req_valid,
  input  logic [5:0]    q2_req_warp,
  input  logic [3:0]    q2_req_slot,
  input  logic [511:0]  q2_req_offset,
  input  logic [31:0]   q2_req_mask,
  output logic          q2_req_ready,
  output logic          q2_opnd_valid,
  output logic          q2_opnd_last,
  output logic          q2_opnd_late,
  output logic [5:0]    q2_opnd_warp,
  output logic [31:0]   q2_opnd_mask,
  output logic [1023:0] q2_opnd_data,

  // SCHEDULER 3
  input  logic          q3_req_valid,
  input  logic [5:0]    q3_req_warp,
  input  logic [3:0]    q3_req_slot,
  input  logic [511:0]  q3_req_offset,
  input  logic [31:0]   q3_req_mask,
  output logic          q3_req_ready,
  output logic          q3_opnd_valid,
  output logic          q3_opnd_last,
  output logic          q3_opnd_late,
  output logic [5:0]    q3_opnd_warp,
  output logic [31:0]   q3_opnd_mask,
  output logic [1023:0] q3_opnd_data,

  // CONFIGURATION
  input  logic          cfg_valid,
  input  logic [63:0]   cfg_packet,
  output logic          cfg_ready,
  output logic          cfg_rsp_valid,
  output logic [31:0]   cfg_rsp_data,

  // FILL
  output logic          fill_req_valid,
  input  logic          fill_req_ready,
  output logic [1:0]    fill_req_id,
  output logic [34:0]   fill_req_line,
  input  logic          fill_rsp_valid,
  output logic          fill_rsp_ready,
  input  logic [1:0]    fill_rsp_id,
  input  logic [255:0]  fill_rsp_data,

  // SCAN
  input  logic          scan_enable,
  input  logic [43:0]   scan_in,
  output logic [43:0]   scan_out
);

endmodule
