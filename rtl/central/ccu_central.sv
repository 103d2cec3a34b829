// Central partition: binding table, L1 banks, return crossbar and fill port.
module ccu_central
  import ccu_pkg::*;
#(
  parameter int L1_BANKS = 2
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

  localparam int SOURCES = 5;                  // four quadrants, then the preload queue
  localparam int QUADRANTS = 4;
  localparam int PRELOAD = 4;

  logic                                          rst_q;

  logic                                          table_write;
  logic [SLOTS-1:0]                              slot_bound;
  logic [SLOTS-1:0][GLOBAL_LINE_BITS-1:0]        slot_base;
  logic [SLOTS-1:0][SIZE_BITS-1:0]               slot_size;

  logic [SOURCES-1:0]                            source_in_valid;
  logic [SOURCES-1:0][LINE_BITS-1:0]             source_in_line;
  logic [SOURCES-1:0][MISS_TAG_BITS-1:0]         source_in_tag;
  logic [SOURCES-1:0]                            source_credit;
  logic [SOURCES-1:0]                            source_valid;
  logic [SOURCES-1:0][L1_BANKS-1:0]              source_bank;
  logic [SOURCES-1:0][2:0]                       source_entry;
  logic [SOURCES-1:0][LINE_BITS-1:0]             source_line;
  logic [SOURCES-1:0][MISS_TAG_BITS-1:0]         source_tag;
  logic [SOURCES-1:0]                            source_zero;
  logic [SOURCES-1:0]                            source_marked;
  logic [SOURCES-1:0]                            source_batch;
  logic [SOURCES-1:0][L1_BANKS-1:0][1:0]         source_waiting;
  logic [L1_BANKS-1:0][SOURCES-1:0]              waiting_first;      // batch 0
  logic [L1_BANKS-1:0][SOURCES-1:0]              waiting_second;     // batch 1
  logic [SOURCES-1:0]                            source_grant;
  logic [SOURCES-1:0][L1_BANKS-1:0]              source_result_valid;
  logic [SOURCES-1:0]                            source_empty;

  logic [L1_BANKS-1:0]                           pick_valid;
  logic [L1_BANKS-1:0][2:0]                      pick_source;
  logic [L1_BANKS-1:0][2:0]                      pick_entry;
  logic [L1_BANKS-1:0][LINE_BITS-1:0]            pick_line;
  logic [L1_BANKS-1:0][MISS_TAG_BITS-1:0]        pick_tag;
  logic [L1_BANKS-1:0]                           pick_zero;
  logic [L1_BANKS-1:0]                           pick_marked;
  logic [L1_BANKS-1:0]                           pick_batch;

  logic [L1_BANKS-1:0]                           result_valid;
  logic [L1_BANKS-1:0][2:0]                      result_source;
  logic [L1_BANKS-1:0][2:0]                      result_entry;
  logic [L1_BANKS-1:0][MISS_TAG_BITS-1:0]        result_tag;
  logic [L1_BANKS-1:0]                           result_done;
  logic [L1_BANKS-1:0]                           result_sleep;
  logic [L1_BANKS-1:0]                           result_mark;
  logic [L1_BANKS-1:0]                           result_batch;
  logic [L1_BANKS-1:0][1:0]                      waiting;
  logic [L1_BANKS-1:0]                           result_hit;
  logic [L1_BANKS-1:0][LINE_DATA_BITS-1:0]       result_data;
  logic [L1_BANKS-1:0]                           fill_release;
  logic [L1_BANKS-1:0]                           fill_take;
  logic [L1_BANKS-1:0]                           fill_busy;
  logic [L1_BANKS-1:0][LINE_BITS-1:0]            fill_line;
  logic [L1_BANKS-1:0]                           pipeline_busy;

  logic [L1_BANKS-1:0]                           fill_write;
  logic [LINE_DATA_BITS-1:0]                     fill_data;
  logic                                          fill_response_busy;

  logic [QUADRANTS-1:0]                          link_valid;
  logic [QUADRANTS-1:0][MISS_TAG_BITS-1:0]       link_tag;
  logic [QUADRANTS-1:0][LINE_DATA_BITS-1:0]      link_data;

  logic                                          idle;

  // RESET
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // BINDING TABLE
  ccu_cen_table u_table (
    .clk          (clk),
    .rst_n        (rst_q),
    .tbl_wr_valid (tbl_wr_valid),
    .tbl_wr_slot  (tbl_wr_slot),
    .tbl_wr_bound (tbl_wr_bound),
    .tbl_wr_base  (tbl_wr_base),
    .tbl_wr_size  (tbl_wr_size),
    .table_write  (table_write),
    .slot_bound   (slot_bound),
    .slot_base    (slot_base),
    .slot_size    (slot_size)
  );

  // REQUEST QUEUES
  assign source_in_valid = {pre_req_valid, link3_req_valid, link2_req_valid, link1_req_valid, link0_req_valid};
  assign source_in_line = {pre_req_line, link3_req_line, link2_req_line, link1_req_line, link0_req_line};
  assign source_in_tag = {3'b000, link3_req_tag, link2_req_tag, link1_req_tag, link0_req_tag};

  for (genvar s = 0; s < SOURCES; s++) begin : g_result
    for (genvar b = 0; b < L1_BANKS; b++) begin : g_bank
      assign source_result_valid[s][b] = result_valid[b] && (result_source[b] == 3'(s));
      assign waiting_first[b][s] = source_waiting[s][b][0];
      assign waiting_second[b][s] = source_waiting[s][b][1];
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_queue
    ccu_cen_queue #(
      .ENTRIES  ((s == PRELOAD) ? PRELOAD_CREDITS : L1_CREDITS),
      .L1_BANKS (L1_BANKS)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_q),
      .in_valid     (source_in_valid[s]),
      .in_line      (source_in_line[s]),
      .in_tag       (source_in_tag[s]),
      .credit       (source_credit[s]),
      .slot_bound   (slot_bound),
      .slot_size    (slot_size),
      .pick_valid   (source_valid[s]),
      .pick_bank    (source_bank[s]),
      .pick_entry   (source_entry[s]),
      .pick_line    (source_line[s]),
      .pick_tag     (source_tag[s]),
      .pick_zero    (source_zero[s]),
      .pick_marked  (source_marked[s]),
      .pick_batch   (source_batch[s]),
      .pick_grant   (source_grant[s]),
      .result_valid (source_result_valid[s]),
      .result_entry (result_entry),
      .result_done  (result_done),
      .result_sleep (result_sleep),
      .result_mark  (result_mark),
      .result_batch (result_batch),
      .fill_release (fill_release),
      .waiting      (source_waiting[s]),
      .empty        (source_empty[s])
    );
  end

  for (genvar b = 0; b < L1_BANKS; b++) begin : g_waiting
    assign waiting[b] = {|waiting_second[b], |waiting_first[b]};
  end

  assign link0_credit = source_credit[0];
  assign link1_credit = source_credit[1];
  assign link2_credit = source_credit[2];
  assign link3_credit = source_credit[3];
  assign pre_credit = source_credit[PRELOAD];

  // BANK ARBITER
  ccu_cen_arbiter #(
    .L1_BANKS (L1_BANKS),
    .SOURCES  (SOURCES)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_q),
    .bank_blocked (fill_write),
    .source_valid (source_valid),
    .source_bank  (source_bank),
    .source_entry (source_entry),
    .source_line  (source_line),
    .source_tag   (source_tag),
    .source_zero  (source_zero),
    .source_marked (source_marked),
    .source_batch (source_batch),
    .source_grant (source_grant),
    .bank_valid   (pick_valid),
    .bank_source  (pick_source),
    .bank_entry   (pick_entry),
    .bank_line    (pick_line),
    .bank_tag     (pick_tag),
    .bank_zero    (pick_zero),
    .bank_marked  (pick_marked),
    .bank_batch   (pick_batch)
  );

  // L1 BANKS
  for (genvar b = 0; b < L1_BANKS; b++) begin : g_bank
    ccu_cen_bank #(
      .L1_BANKS (L1_BANKS)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_q),
      .table_write   (table_write),
      .pick_valid    (pick_valid[b]),
      .pick_source   (pick_source[b]),
      .pick_entry    (pick_entry[b]),
      .pick_line     (pick_line[b]),
      .pick_tag      (pick_tag[b]),
      .pick_zero     (pick_zero[b]),
      .pick_marked   (pick_marked[b]),
      .pick_batch    (pick_batch[b]),
      .fill_write    (fill_write[b]),
      .fill_data     (fill_data),
      .result_valid  (result_valid[b]),
      .result_source (result_source[b]),
      .result_entry  (result_entry[b]),
      .result_tag    (result_tag[b]),
      .result_done   (result_done[b]),
      .result_sleep  (result_sleep[b]),
      .result_mark   (result_mark[b]),
      .result_batch  (result_batch[b]),
      .result_hit    (result_hit[b]),
      .result_data   (result_data[b]),
      .fill_release  (fill_release[b]),
      .fill_take     (fill_take[b]),
      .fill_busy     (fill_busy[b]),
      .fill_line     (fill_line[b]),
      .waiting       (waiting[b]),
      .pipeline_busy (pipeline_busy[b])
    );
  end

  // RETURN CROSSBAR
  ccu_cen_crossbar #(
    .L1_BANKS  (L1_BANKS),
    .QUADRANTS (QUADRANTS)
  ) u_crossbar (
    .clk          (clk),
    .rst_n        (rst_q),
    .bank_deliver (result_valid & result_done),
    .bank_source  (result_source),
    .bank_tag     (result_tag),
    .bank_hit     (result_hit),
    .bank_data    (result_data),
    .link_valid   (link_valid),
    .link_tag     (link_tag),
    .link_data    (link_data)
  );

  assign link0_rsp_valid = link_valid[0];
  assign link0_rsp_tag = link_tag[0];
  assign link0_rsp_data = link_data[0];
  assign link1_rsp_valid = link_valid[1];
  assign link1_rsp_tag = link_tag[1];
  assign link1_rsp_data = link_data[1];
  assign link2_rsp_valid = link_valid[2];
  assign link2_rsp_tag = link_tag[2];
  assign link2_rsp_data = link_data[2];
  assign link3_rsp_valid = link_valid[3];
  assign link3_rsp_tag = link_tag[3];
  assign link3_rsp_data = link_data[3];

  // FILL PORT
  ccu_cen_fill_request #(
    .L1_BANKS (L1_BANKS)
  ) u_fill_request (
    .clk            (clk),
    .rst_n          (rst_q),
    .fill_take      (fill_take),
    .fill_line      (fill_line),
    .slot_base      (slot_base),
    .fill_req_valid (fill_req_valid),
    .fill_req_id    (fill_req_id),
    .fill_req_line  (fill_req_line)
  );

  ccu_cen_fill_response #(
    .L1_BANKS (L1_BANKS)
  ) u_fill_response (
    .clk            (clk),
    .rst_n          (rst_q),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_id    (fill_rsp_id),
    .fill_rsp_data  (fill_rsp_data),
    .fill_take      (fill_take),
    .fill_write     (fill_write),
    .fill_data      (fill_data),
    .busy           (fill_response_busy)
  );

  // REGISTERS AND DRAIN
  assign idle = (&source_empty) && !(|fill_busy) && !(|pipeline_busy) && !fill_response_busy && !(|link_valid);

  ccu_cen_registers #(
    .L1_BANKS (L1_BANKS)
  ) u_registers (
    .clk            (clk),
    .rst_n          (rst_q),
    .reg_rd_valid   (reg_rd_valid),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_done    (reg_rd_done),
    .reg_rd_data    (reg_rd_data),
    .preload_active (preload_active),
    .fill_busy      (fill_busy),
    .slot_bound     (slot_bound),
    .slot_base      (slot_base),
    .slot_size      (slot_size),
    .hold           (hold),
    .idle           (idle),
    .hold_ack       (hold_ack)
  );

  // SCAN
  // Chains are stitched by the flow after synthesis.
  assign scan_out = '0;

endmodule
