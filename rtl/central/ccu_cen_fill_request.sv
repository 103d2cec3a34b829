// Fill request port: one pending bank per cycle, line = slot base + line index.
module ccu_cen_fill_request
  import ccu_pkg::*;
#(
  parameter int L1_BANKS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // BANKS
  input  logic [L1_BANKS-1:0]                    fill_take,
  input  logic [L1_BANKS-1:0][LINE_BITS-1:0]     fill_line,

  // BINDING TABLE
  input  logic [SLOTS-1:0][GLOBAL_LINE_BITS-1:0] slot_base,

  // PORT
  output logic                                   fill_req_valid,
  output logic [1:0]                             fill_req_id,
  output logic [GLOBAL_LINE_BITS-1:0]            fill_req_line
);

  logic [L1_BANKS-1:0]          pending;
  logic [L1_BANKS-1:0]          choice;
  logic                         taken;
  logic [1:0]                   choice_bank;
  logic [LINE_BITS-1:0]         choice_line;

  logic [SLOT_BITS-1:0]         choice_slot;

  logic                         select_valid;
  logic [1:0]                   select_bank;
  logic [GLOBAL_LINE_BITS-1:0]  select_base;
  logic [LINE_INDEX_BITS-1:0]   select_index;

  // BANK CHOICE
  // Lowest bank first. A bank has one fill at most, so none waits over three cycles.
  always_comb begin
    taken = 1'b0;
    choice_bank = '0;
    choice_line = '0;
    for (int b = 0; b < L1_BANKS; b++) begin
      choice[b] = pending[b] && !taken;
      taken = taken || pending[b];
      if (choice[b]) begin
        choice_bank = choice_bank | 2'(b);
        choice_line = choice_line | fill_line[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      select_valid <= 1'b0;
      fill_req_valid <= 1'b0;
    end else begin
      pending <= (pending & ~choice) | fill_take;
      select_valid <= taken;
      fill_req_valid <= select_valid;
    end
  end

  // SLOT BASE AND GLOBAL LINE
  // The base is looked up in the choice cycle, so the add has a cycle of its own.
  assign choice_slot = choice_line[LINE_BITS-1:LINE_INDEX_BITS];

  always_ff @(posedge clk) begin
    if (taken) begin
      select_bank <= choice_bank;
      select_base <= slot_base[choice_slot];
      select_index <= choice_line[LINE_INDEX_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      fill_req_id <= select_bank;
      fill_req_line <= select_base + GLOBAL_LINE_BITS'(select_index);
    end
  end

endmodule
