// Return crossbar from the banks to the four quadrant links, registered at the link pins.
module ccu_cen_crossbar
  import ccu_pkg::*;
#(
  parameter int L1_BANKS = 4,
  parameter int QUADRANTS = 4
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // BANK OUTPUTS
  input  logic [L1_BANKS-1:0]                         bank_deliver,
  input  logic [L1_BANKS-1:0][2:0]                    bank_source,
  input  logic [L1_BANKS-1:0][MISS_TAG_BITS-1:0]      bank_tag,
  input  logic [L1_BANKS-1:0]                         bank_hit,
  input  logic [L1_BANKS-1:0][LINE_DATA_BITS-1:0]     bank_data,

  // LINKS
  output logic [QUADRANTS-1:0]                        link_valid,
  output logic [QUADRANTS-1:0][MISS_TAG_BITS-1:0]     link_tag,
  output logic [QUADRANTS-1:0][LINE_DATA_BITS-1:0]    link_data
);

  logic [QUADRANTS-1:0]                             valid_next;
  logic [QUADRANTS-1:0][MISS_TAG_BITS-1:0]          tag_next;
  logic [QUADRANTS-1:0][LINE_DATA_BITS-1:0]         data_next;
  logic [MISS_TAG_BITS-1:0]                         tag_of [L1_BANKS];
  logic [LINE_DATA_BITS-1:0]                        data_of [L1_BANKS];

  for (genvar b = 0; b < L1_BANKS; b++) begin : g_bank
    assign tag_of[b] = bank_tag[b];
    assign data_of[b] = bank_data[b];
  end

  // ROUTE
  // The arbiter lets each quadrant win one bank per cycle, so at most one route
  // per quadrant is set. A zero-line response routes with no data term.
  for (genvar q = 0; q < QUADRANTS; q++) begin : g_link
    logic [L1_BANKS-1:0]          route;
    logic [MISS_TAG_BITS-1:0]     tag;
    logic [LINE_DATA_BITS-1:0]    data;

    always_comb begin
      tag = '0;
      data = '0;
      for (int b = 0; b < L1_BANKS; b++) begin
        route[b] = bank_deliver[b] && (bank_source[b] == 3'(q));
        if (route[b]) begin
          tag = tag | tag_of[b];
        end
        if (route[b] && bank_hit[b]) begin
          data = data | data_of[b];
        end
      end
    end

    assign valid_next[q] = |route;
    assign tag_next[q] = tag;
    assign data_next[q] = data;
  end

  // LINK REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= valid_next;
    end
  end

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_register
    always_ff @(posedge clk) begin
      if (valid_next[q]) begin
        link_tag[q] <= tag_next[q];
        link_data[q] <= data_next[q];
      end
    end
  end

endmodule
