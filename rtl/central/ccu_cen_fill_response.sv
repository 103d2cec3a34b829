// Fill response port: acceptance, and the data pipeline that meets the bank's write slot.
module ccu_cen_fill_response
  import ccu_pkg::*;
#(
  parameter int L1_BANKS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // PORT
  input  logic                         fill_rsp_valid,
  input  logic [1:0]                   fill_rsp_id,
  input  logic [LINE_DATA_BITS-1:0]    fill_rsp_data,

  // BANKS
  input  logic [L1_BANKS-1:0]          fill_take,
  output logic [L1_BANKS-1:0]          fill_write,
  output logic [LINE_DATA_BITS-1:0]    fill_data,
  output logic                         busy
);

  localparam int BANK_BITS = (L1_BANKS > 2) ? 2 : 1;

  logic [L1_BANKS-1:0]         waiting;     // request out, no response yet
  logic                        in_range;
  logic                        accept;
  logic                        capture_valid;
  logic [1:0]                  capture_bank;
  logic [LINE_DATA_BITS-1:0]   capture_data;
  logic                        middle_valid;
  logic [LINE_DATA_BITS-1:0]   middle_data;

  // ACCEPT
  // A response for a bank with no fill waiting is a protocol error and is dropped.
  assign in_range = (L1_BANKS > 2) || !fill_rsp_id[1];
  assign accept = fill_rsp_valid && in_range && waiting[fill_rsp_id[BANK_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int b = 0; b < L1_BANKS; b++) begin
        if (fill_take[b]) begin
          waiting[b] <= 1'b1;
        end else if (accept && fill_rsp_id == 2'(b)) begin
          waiting[b] <= 1'b0;
        end
      end
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      middle_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
      middle_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rsp_valid) begin
      capture_bank <= fill_rsp_id;
      capture_data <= fill_rsp_data;
    end
  end

  always_comb begin
    for (int b = 0; b < L1_BANKS; b++) begin
      fill_write[b] = capture_valid && (capture_bank == 2'(b));
    end
  end

  // DATA PIPELINE
  // The bank writes its data macros two cycles after its pick slot, and another
  // response may follow every cycle, so the line moves down two more registers.
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      middle_data <= capture_data;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_valid) begin
      fill_data <= middle_data;
    end
  end

  assign busy = capture_valid || middle_valid;

endmodule
