// Central partition: binding table, L1 banks, return crossbar and fill port.
module ccu_central
  import ccu_pkg::*;
#(
  parameter int L1_BANKS = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  // QUADRANT 0 LINK
  input  logic          link0_req_valid,
  input  logic [14:0]   link0_req_line,
  input  logic [2:0]    link0_req_tag,
  output logic          link0_credit,
  output logic          link0_rsp_valid,
  output logic [2:0]    link0_rsp_tag,
  output logic [255:0]  link0_rsp_data,

  // QUADRANT 1 LINK
  input  logic          link1_req_valid,
  input  logic [14:0]   link1_req_line,
  input  logic [2:0]    link1_req_tag,
  output logic          link1_credit,
  output logic          link1_rsp_valid,
  output logic [2:0]    link1_rsp_tag,
  output logic [255:0]  link1_rsp_data,

  // QUADRANT 2 LINK
  input  logic          link2_req_valid,
  input  logic [14:0]   link2_req_line,
  input  logic [2:0]    link2_req_tag,
  output logic          link2_credit,
  output logic          link2_rsp_valid,
  output logic [2:0]    link2_rsp_tag,
  output logic [255:0]  link2_rsp_data,

  // QUADRANT 3 LINK
  input  logic          link3_req_valid,
  input  logic [14:0]   link3_req_line,
  input  logic [2:0]    link3_req_tag,
  output logic          link3_credit,
  output logic          link3_rsp_valid,
  output logic [2:0]    link3_rsp_tag,
  output logic [255:0]  link3_rsp_data,

  // PRELOAD
  input  logic          pre_req_valid,
  input  logic [14:0]   pre_req_line,
  output logic          pre_credit,

  // BINDING TABLE AND REGISTERS
  input  logic          tbl_wr_valid,
  input  logic [3:0]    tbl_wr_slot,
  input  logic          tbl_wr_bound,
  input  logic [34:0]   tbl_wr_base,
  input  logic [11:0]   tbl_wr_size,
  input  logic          reg_rd_valid,
  input  logic [7:0]    reg_rd_addr,
  output logic          reg_rd_done,
  output logic [31:0]   reg_rd_data,
  input  logic          preload_active,

  // DRAIN
  input  logic          hold,
  output logic          hold_ack,

  // FILL
  output logic          fill_req_valid,
  output logic [1:0]    fill_req_id,
  output logic [34:0]   fill_req_line,
  input  logic          fill_rsp_valid,
  input  logic [1:0]    fill_rsp_id,
  input  logic [255:0]  fill_rsp_data,

  // SCAN
  input  logic          scan_enable,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
