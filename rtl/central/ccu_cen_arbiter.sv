// Bank arbiter: each bank takes one presented lookup, rotating among the sources.
module ccu_cen_arbiter
  import ccu_pkg::*;
#(
  parameter int L1_BANKS = 4,
  parameter int SOURCES = 5
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic [L1_BANKS-1:0]                        bank_blocked,     // pick slot taken by a fill write

  // SOURCES
  input  logic [SOURCES-1:0]                         source_valid,
  input  logic [SOURCES-1:0][L1_BANKS-1:0]           source_bank,
  input  logic [SOURCES-1:0][2:0]                    source_entry,
  input  logic [SOURCES-1:0][LINE_BITS-1:0]          source_line,
  input  logic [SOURCES-1:0][MISS_TAG_BITS-1:0]      source_tag,
  input  logic [SOURCES-1:0]                         source_zero,
  input  logic [SOURCES-1:0]                         source_marked,
  input  logic [SOURCES-1:0]                         source_batch,
  output logic [SOURCES-1:0]                         source_grant,

  // BANKS
  output logic [L1_BANKS-1:0]                        bank_valid,
  output logic [L1_BANKS-1:0][2:0]                   bank_source,
  output logic [L1_BANKS-1:0][2:0]                   bank_entry,
  output logic [L1_BANKS-1:0][LINE_BITS-1:0]         bank_line,
  output logic [L1_BANKS-1:0][MISS_TAG_BITS-1:0]     bank_tag,
  output logic [L1_BANKS-1:0]                        bank_zero,
  output logic [L1_BANKS-1:0]                        bank_marked,
  output logic [L1_BANKS-1:0]                        bank_batch
);

  logic [L1_BANKS-1:0][SOURCES-1:0] request;
  logic [L1_BANKS-1:0][SOURCES-1:0] grant;
  logic [2:0]                       entry_of [SOURCES];
  logic [LINE_BITS-1:0]             line_of [SOURCES];
  logic [MISS_TAG_BITS-1:0]         tag_of [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign entry_of[s] = source_entry[s];
    assign line_of[s] = source_line[s];
    assign tag_of[s] = source_tag[s];

    logic [L1_BANKS-1:0] won;

    for (genvar b = 0; b < L1_BANKS; b++) begin : g_request
      assign request[b][s] = source_valid[s] && source_bank[s][b] && !bank_blocked[b];
      assign won[b] = grant[b][s];
    end

    assign source_grant[s] = |won;
  end

  // SOURCE ROTATION PER BANK
  // A source presents one lookup, so it wins at most one bank and its quadrant
  // receives at most one line per cycle.
  for (genvar b = 0; b < L1_BANKS; b++) begin : g_bank
    logic [2:0]               source;
    logic [2:0]               entry;
    logic [LINE_BITS-1:0]     line;
    logic [MISS_TAG_BITS-1:0] tag;

    ccu_cen_round_robin #(
      .WIDTH (SOURCES)
    ) u_rotate (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .advance (|request[b]),
      .grant   (grant[b])
    );

    // picked fields
    always_comb begin
      source = '0;
      entry = '0;
      line = '0;
      tag = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (grant[b][s]) begin
          source = source | 3'(s);
          entry = entry | entry_of[s];
          line = line | line_of[s];
          tag = tag | tag_of[s];
        end
      end
    end

    assign bank_valid[b] = |grant[b];
    assign bank_source[b] = source;
    assign bank_entry[b] = entry;
    assign bank_line[b] = line;
    assign bank_tag[b] = tag;
    assign bank_zero[b] = |(grant[b] & source_zero);
    assign bank_marked[b] = |(grant[b] & source_marked);
    assign bank_batch[b] = |(grant[b] & source_batch);
  end

endmodule
