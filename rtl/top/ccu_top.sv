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

  // RESET
  logic [4:0]   partition_rst_n;        // quadrants 0 to 3, central
  logic         top_rst_n;
  logic         ready_rst_n;

  // QUADRANT LINKS, QUADRANT SIDE
  logic [3:0]   quadrant_req_valid;
  logic [14:0]  quadrant_req_line [4];
  logic [2:0]   quadrant_req_tag [4];
  logic [3:0]   quadrant_credit;
  logic [3:0]   quadrant_rsp_valid;
  logic [2:0]   quadrant_rsp_tag [4];
  logic [255:0] quadrant_rsp_data [4];
  logic [3:0]   quadrant_hold;
  logic [3:0]   quadrant_rebind;

  // QUADRANT LINKS, CENTRAL SIDE
  logic [3:0]   central_req_valid;
  logic [14:0]  central_req_line [4];
  logic [2:0]   central_req_tag [4];
  logic [3:0]   central_credit;
  logic [3:0]   central_rsp_valid;
  logic [2:0]   central_rsp_tag [4];
  logic [255:0] central_rsp_data [4];

  // DRAIN
  logic [4:0]   partition_hold_ack;     // quadrants 0 to 3, central
  logic [4:0]   hold_ack_seen;
  logic         hold;
  logic         rebind;
  logic         central_hold;

  // CONFIGURATION
  logic         packet_valid;
  logic [63:0]  packet;
  logic         decoder_ready;
  logic         read_done;
  logic [31:0]  read_data;

  // CENTRAL PARTITION CONTROL, TOP SIDE
  logic         tbl_wr_valid;
  logic [3:0]   tbl_wr_slot;
  logic         tbl_wr_bound;
  logic [34:0]  tbl_wr_base;
  logic [11:0]  tbl_wr_size;
  logic         reg_rd_valid;
  logic [7:0]   reg_rd_addr;
  logic         preload_start;
  logic [3:0]   preload_slot;
  logic [10:0]  preload_index;
  logic [11:0]  preload_count;
  logic         preload_idle;
  logic         pre_req_valid;
  logic [14:0]  pre_req_line;
  logic         pre_credit;
  logic         preload_active;

  // CENTRAL PARTITION CONTROL, CENTRAL SIDE
  logic         central_tbl_wr_valid;
  logic [3:0]   central_tbl_wr_slot;
  logic         central_tbl_wr_bound;
  logic [34:0]  central_tbl_wr_base;
  logic [11:0]  central_tbl_wr_size;
  logic         central_reg_rd_valid;
  logic [7:0]   central_reg_rd_addr;
  logic         central_reg_rd_done;
  logic [31:0]  central_reg_rd_data;
  logic         central_pre_req_valid;
  logic [14:0]  central_pre_req_line;
  logic         central_pre_credit;
  logic         central_preload_active;

  // FILL
  logic         central_fill_req_valid;
  logic [1:0]   central_fill_req_id;
  logic [34:0]  central_fill_req_line;
  logic         central_fill_rsp_valid;
  logic [1:0]   central_fill_rsp_id;
  logic [255:0] central_fill_rsp_data;
  logic         fill_request_valid;
  logic [1:0]   fill_request_id;
  logic [34:0]  fill_request_line;
  logic         fill_response_valid;
  logic [1:0]   fill_response_id;
  logic [255:0] fill_response_data;

  // RESET PIPELINE
  ccu_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .top_rst_n       (top_rst_n),
    .ready_rst_n     (ready_rst_n)
  );

  // CONFIGURATION PORT
  ccu_top_config_port u_config_port (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .ready_rst_n   (ready_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_packet    (cfg_packet),
    .cfg_ready     (cfg_ready),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .packet_valid  (packet_valid),
    .packet        (packet),
    .decoder_ready (decoder_ready),
    .read_done     (read_done),
    .read_data     (read_data)
  );

  // PACKET DECODER
  ccu_top_decoder u_decoder (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .packet_valid   (packet_valid),
    .packet         (packet),
    .decoder_ready  (decoder_ready),
    .response_valid (cfg_rsp_valid),
    .preload_idle   (preload_idle),
    .preload_start  (preload_start),
    .preload_slot   (preload_slot),
    .preload_index  (preload_index),
    .preload_count  (preload_count),
    .hold           (hold),
    .rebind         (rebind),
    .hold_ack       (hold_ack_seen),
    .tbl_wr_valid   (tbl_wr_valid),
    .tbl_wr_slot    (tbl_wr_slot),
    .tbl_wr_bound   (tbl_wr_bound),
    .tbl_wr_base    (tbl_wr_base),
    .tbl_wr_size    (tbl_wr_size),
    .reg_rd_valid   (reg_rd_valid),
    .reg_rd_addr    (reg_rd_addr)
  );

  // PRELOAD SEQUENCER
  ccu_top_preload u_preload (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .start          (preload_start),
    .start_slot     (preload_slot),
    .start_index    (preload_index),
    .start_count    (preload_count),
    .idle           (preload_idle),
    .pre_req_valid  (pre_req_valid),
    .pre_req_line   (pre_req_line),
    .pre_credit     (pre_credit),
    .preload_active (preload_active)
  );

  // FILL PORT
  ccu_top_fill_port u_fill_port (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ready_rst_n    (ready_rst_n),
    .request_valid  (fill_request_valid),
    .request_id     (fill_request_id),
    .request_line   (fill_request_line),
    .response_valid (fill_response_valid),
    .response_id    (fill_response_id),
    .response_data  (fill_response_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_id    (fill_req_id),
    .fill_req_line  (fill_req_line),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_id    (fill_rsp_id),
    .fill_rsp_data  (fill_rsp_data)
  );

  // QUADRANT LINKS
  // One stage in each direction between every quadrant and the central partition,
  // and between the top logic and the quadrant's drain pins.
  for (genvar n = 0; n < 4; n++) begin : quadrant_link
    ccu_top_link #(
      .WIDTH (18)
    ) u_request (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .in_valid  (quadrant_req_valid[n]),
      .in_data   ({quadrant_req_tag[n], quadrant_req_line[n]}),
      .out_valid (central_req_valid[n]),
      .out_data  ({central_req_tag[n], central_req_line[n]})
    );

    ccu_top_link #(
      .WIDTH (259)
    ) u_response (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .in_valid  (central_rsp_valid[n]),
      .in_data   ({central_rsp_tag[n], central_rsp_data[n]}),
      .out_valid (quadrant_rsp_valid[n]),
      .out_data  ({quadrant_rsp_tag[n], quadrant_rsp_data[n]})
    );

    ccu_top_link_control #(
      .WIDTH (1)
    ) u_credit (
      .clk      (clk),
      .rst_n    (top_rst_n),
      .in_bits  (central_credit[n]),
      .out_bits (quadrant_credit[n])
    );

    ccu_top_link_control #(
      .WIDTH (2)
    ) u_drain (
      .clk      (clk),
      .rst_n    (top_rst_n),
      .in_bits  ({hold, rebind}),
      .out_bits ({quadrant_hold[n], quadrant_rebind[n]})
    );

    ccu_top_link_control #(
      .WIDTH (1)
    ) u_hold_ack (
      .clk      (clk),
      .rst_n    (top_rst_n),
      .in_bits  (partition_hold_ack[n]),
      .out_bits (hold_ack_seen[n])
    );
  end

  // CENTRAL PARTITION LINKS
  ccu_top_link #(
    .WIDTH (52)
  ) u_table_link (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .in_valid  (tbl_wr_valid),
    .in_data   ({tbl_wr_slot, tbl_wr_bound, tbl_wr_base, tbl_wr_size}),
    .out_valid (central_tbl_wr_valid),
    .out_data  ({central_tbl_wr_slot, central_tbl_wr_bound, central_tbl_wr_base, central_tbl_wr_size})
  );

  ccu_top_link #(
    .WIDTH (8)
  ) u_read_link (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .in_valid  (reg_rd_valid),
    .in_data   (reg_rd_addr),
    .out_valid (central_reg_rd_valid),
    .out_data  (central_reg_rd_addr)
  );

  ccu_top_link #(
    .WIDTH (32)
  ) u_read_done_link (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .in_valid  (central_reg_rd_done),
    .in_data   (central_reg_rd_data),
    .out_valid (read_done),
    .out_data  (read_data)
  );

  ccu_top_link #(
    .WIDTH (15)
  ) u_preload_link (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .in_valid  (pre_req_valid),
    .in_data   (pre_req_line),
    .out_valid (central_pre_req_valid),
    .out_data  (central_pre_req_line)
  );

  ccu_top_link_control #(
    .WIDTH (2)
  ) u_central_control_link (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .in_bits  ({hold, preload_active}),
    .out_bits ({central_hold, central_preload_active})
  );

  ccu_top_link_control #(
    .WIDTH (2)
  ) u_central_status_link (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .in_bits  ({partition_hold_ack[4], central_pre_credit}),
    .out_bits ({hold_ack_seen[4], pre_credit})
  );

  // The L1 has two banks, so the central partition ties fill_req_id[1] low
  // and its timing view gives that pin no arc. A register behind it would be
  // untimed, so the high bit is a constant here.
  ccu_top_link #(
    .WIDTH (37)
  ) u_fill_request_link (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .in_valid  (central_fill_req_valid),
    .in_data   ({1'b0, central_fill_req_id[0], central_fill_req_line}),
    .out_valid (fill_request_valid),
    .out_data  ({fill_request_id, fill_request_line})
  );

  ccu_top_link #(
    .WIDTH (258)
  ) u_fill_response_link (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .in_valid  (fill_response_valid),
    .in_data   ({fill_response_id, fill_response_data}),
    .out_valid (central_fill_rsp_valid),
    .out_data  ({central_fill_rsp_id, central_fill_rsp_data})
  );

  // QUADRANTS
  ccu_quadrant u_quadrant_0 (
    .clk          (clk),
    .rst_n        (partition_rst_n[0]),
    .req_valid    (q0_req_valid),
    .req_warp     (q0_req_warp),
    .req_slot     (q0_req_slot),
    .req_offset   (q0_req_offset),
    .req_mask     (q0_req_mask),
    .req_ready    (q0_req_ready),
    .opnd_valid   (q0_opnd_valid),
    .opnd_last    (q0_opnd_last),
    .opnd_late    (q0_opnd_late),
    .opnd_warp    (q0_opnd_warp),
    .opnd_mask    (q0_opnd_mask),
    .opnd_data    (q0_opnd_data),
    .l1_req_valid (quadrant_req_valid[0]),
    .l1_req_line  (quadrant_req_line[0]),
    .l1_req_tag   (quadrant_req_tag[0]),
    .l1_credit    (quadrant_credit[0]),
    .l1_rsp_valid (quadrant_rsp_valid[0]),
    .l1_rsp_tag   (quadrant_rsp_tag[0]),
    .l1_rsp_data  (quadrant_rsp_data[0]),
    .hold         (quadrant_hold[0]),
    .rebind       (quadrant_rebind[0]),
    .hold_ack     (partition_hold_ack[0]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  ccu_quadrant u_quadrant_1 (
    .clk          (clk),
    .rst_n        (partition_rst_n[1]),
    .req_valid    (q1_req_valid),
    .req_warp     (q1_req_warp),
    .req_slot     (q1_req_slot),
    .req_offset   (q1_req_offset),
    .req_mask     (q1_req_mask),
    .req_ready    (q1_req_ready),
    .opnd_valid   (q1_opnd_valid),
    .opnd_last    (q1_opnd_last),
    .opnd_late    (q1_opnd_late),
    .opnd_warp    (q1_opnd_warp),
    .opnd_mask    (q1_opnd_mask),
    .opnd_data    (q1_opnd_data),
    .l1_req_valid (quadrant_req_valid[1]),
    .l1_req_line  (quadrant_req_line[1]),
    .l1_req_tag   (quadrant_req_tag[1]),
    .l1_credit    (quadrant_credit[1]),
    .l1_rsp_valid (quadrant_rsp_valid[1]),
    .l1_rsp_tag   (quadrant_rsp_tag[1]),
    .l1_rsp_data  (quadrant_rsp_data[1]),
    .hold         (quadrant_hold[1]),
    .rebind       (quadrant_rebind[1]),
    .hold_ack     (partition_hold_ack[1]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  ccu_quadrant u_quadrant_2 (
    .clk          (clk),
    .rst_n        (partition_rst_n[2]),
    .req_valid    (q2_req_valid),
    .req_warp     (q2_req_warp),
    .req_slot     (q2_req_slot),
    .req_offset   (q2_req_offset),
    .req_mask     (q2_req_mask),
    .req_ready    (q2_req_ready),
    .opnd_valid   (q2_opnd_valid),
    .opnd_last    (q2_opnd_last),
    .opnd_late    (q2_opnd_late),
    .opnd_warp    (q2_opnd_warp),
    .opnd_mask    (q2_opnd_mask),
    .opnd_data    (q2_opnd_data),
    .l1_req_valid (quadrant_req_valid[2]),
    .l1_req_line  (quadrant_req_line[2]),
    .l1_req_tag   (quadrant_req_tag[2]),
    .l1_credit    (quadrant_credit[2]),
    .l1_rsp_valid (quadrant_rsp_valid[2]),
    .l1_rsp_tag   (quadrant_rsp_tag[2]),
    .l1_rsp_data  (quadrant_rsp_data[2]),
    .hold         (quadrant_hold[2]),
    .rebind       (quadrant_rebind[2]),
    .hold_ack     (partition_hold_ack[2]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  ccu_quadrant u_quadrant_3 (
    .clk          (clk),
    .rst_n        (partition_rst_n[3]),
    .req_valid    (q3_req_valid),
    .req_warp     (q3_req_warp),
    .req_slot     (q3_req_slot),
    .req_offset   (q3_req_offset),
    .req_mask     (q3_req_mask),
    .req_ready    (q3_req_ready),
    .opnd_valid   (q3_opnd_valid),
    .opnd_last    (q3_opnd_last),
    .opnd_late    (q3_opnd_late),
    .opnd_warp    (q3_opnd_warp),
    .opnd_mask    (q3_opnd_mask),
    .opnd_data    (q3_opnd_data),
    .l1_req_valid (quadrant_req_valid[3]),
    .l1_req_line  (quadrant_req_line[3]),
    .l1_req_tag   (quadrant_req_tag[3]),
    .l1_credit    (quadrant_credit[3]),
    .l1_rsp_valid (quadrant_rsp_valid[3]),
    .l1_rsp_tag   (quadrant_rsp_tag[3]),
    .l1_rsp_data  (quadrant_rsp_data[3]),
    .hold         (quadrant_hold[3]),
    .rebind       (quadrant_rebind[3]),
    .hold_ack     (partition_hold_ack[3]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  // CENTRAL PARTITION
  ccu_central u_central (
    .clk               (clk),
    .rst_n             (partition_rst_n[4]),
    .link0_req_valid (central_req_valid[0]),
    .link0_req_line  (central_req_line[0]),
    .link0_req_tag   (central_req_tag[0]),
    .link0_credit    (central_credit[0]),
    .link0_rsp_valid (central_rsp_valid[0]),
    .link0_rsp_tag   (central_rsp_tag[0]),
    .link0_rsp_data  (central_rsp_data[0]),
    .link1_req_valid (central_req_valid[1]),
    .link1_req_line  (central_req_line[1]),
    .link1_req_tag   (central_req_tag[1]),
    .link1_credit    (central_credit[1]),
    .link1_rsp_valid (central_rsp_valid[1]),
    .link1_rsp_tag   (central_rsp_tag[1]),
    .link1_rsp_data  (central_rsp_data[1]),
    .link2_req_valid (central_req_valid[2]),
    .link2_req_line  (central_req_line[2]),
    .link2_req_tag   (central_req_tag[2]),
    .link2_credit    (central_credit[2]),
    .link2_rsp_valid (central_rsp_valid[2]),
    .link2_rsp_tag   (central_rsp_tag[2]),
    .link2_rsp_data  (central_rsp_data[2]),
    .link3_req_valid (central_req_valid[3]),
    .link3_req_line  (central_req_line[3]),
    .link3_req_tag   (central_req_tag[3]),
    .link3_credit    (central_credit[3]),
    .link3_rsp_valid (central_rsp_valid[3]),
    .link3_rsp_tag   (central_rsp_tag[3]),
    .link3_rsp_data  (central_rsp_data[3]),
    .pre_req_valid     (central_pre_req_valid),
    .pre_req_line      (central_pre_req_line),
    .pre_credit        (central_pre_credit),
    .tbl_wr_valid      (central_tbl_wr_valid),
    .tbl_wr_slot       (central_tbl_wr_slot),
    .tbl_wr_bound      (central_tbl_wr_bound),
    .tbl_wr_base       (central_tbl_wr_base),
    .tbl_wr_size       (central_tbl_wr_size),
    .reg_rd_valid      (central_reg_rd_valid),
    .reg_rd_addr       (central_reg_rd_addr),
    .reg_rd_done       (central_reg_rd_done),
    .reg_rd_data       (central_reg_rd_data),
    .preload_active    (central_preload_active),
    .hold              (central_hold),
    .hold_ack          (partition_hold_ack[4]),
    .fill_req_valid    (central_fill_req_valid),
    .fill_req_id       (central_fill_req_id),
    .fill_req_line     (central_fill_req_line),
    .fill_rsp_valid    (central_fill_rsp_valid),
    .fill_rsp_id       (central_fill_rsp_id),
    .fill_rsp_data     (central_fill_rsp_data),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32])
  );

  // TOP SCAN CHAINS
  // Chains 40 to 43 are stitched by the flow, so their outputs are tied low here.
  assign scan_out[43:40] = '0;

endmodule
