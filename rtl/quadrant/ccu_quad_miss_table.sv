// Miss table: L0 misses merged by line, their L1 requests and the returned lines.
module ccu_quad_miss_table
  import ccu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n_q,

  // LINE MATCH
  input  logic                      replay_lookup,
  input  logic [LINE_BITS-1:0]      replay_line,
  input  logic [LINE_BITS-1:0]      tag_line,

  // MISS
  input  logic                      tag_lookup,
  input  logic                      tag_hit,
  output logic                      wait_valid,
  output logic [2:0]                wait_index,
  output logic                      bounce,

  // L1 REQUEST
  output logic                      request_pending,
  output logic [2:0]                request_index,
  output logic [LINE_BITS-1:0]      request_line,
  input  logic                      request_send,

  // L1 RESPONSE
  input  logic                      l1_rsp_valid,
  input  logic [MISS_TAG_BITS-1:0]  l1_rsp_tag,
  input  logic [LINE_DATA_BITS-1:0] l1_rsp_data,

  // FILL
  output logic                      fill_pending,
  output logic [2:0]                fill_pick,
  input  logic                      fill_issue,
  input  logic [2:0]                group_miss,
  output logic [LINE_BITS-1:0]      fill_line,
  input  logic [2:0]                tag_miss,
  input  logic                      data_fill,
  output logic [LINE_DATA_BITS-1:0] fill_data,
  output logic                      miss_free,
  output logic                      table_empty
);

  // ENTRY STATE
  logic [MISS_ENTRIES-1:0]                      entry_request;      // waiting for a credit
  logic [MISS_ENTRIES-1:0]                      entry_outstanding;  // request sent
  logic [MISS_ENTRIES-1:0]                      entry_returned;     // line in the buffer
  logic [MISS_ENTRIES-1:0]                      entry_filling;      // fill pass in the pipeline
  logic [MISS_ENTRIES-1:0]                      entry_busy;
  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0]       entry_line;
  logic [MISS_ENTRIES-1:0][LINE_DATA_BITS-1:0]  entry_data;

  logic [MISS_ENTRIES-1:0]                      replay_match;
  logic [MISS_ENTRIES-1:0]                      tag_match;
  logic                                         tag_same_line;
  logic [MISS_ENTRIES-1:0]                      last_allocate;
  logic [MISS_ENTRIES-1:0]                      match;
  logic                                         merge;
  logic                                         miss;
  logic                                         free_any;
  logic [2:0]                                   free_index;
  logic [2:0]                                   match_index;
  logic                                         allocate;
  logic [MISS_ENTRIES-1:0]                      allocate_vector;
  logic [MISS_ENTRIES-1:0]                      send_vector;
  logic [MISS_ENTRIES-1:0]                      return_vector;
  logic [MISS_ENTRIES-1:0]                      issue_vector;
  logic [MISS_ENTRIES-1:0]                      free_vector;

  assign entry_busy = entry_request | entry_outstanding | entry_returned | entry_filling;
  assign table_empty = !(|entry_busy);

  // LINE MATCH
  // The match is registered in the replay stage. An entry allocated by the pass just ahead is
  // added in the tag stage, so two passes to one new line never allocate twice.
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      replay_match[entry] = entry_busy[entry] && (entry_line[entry] == replay_line);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_lookup) begin
      tag_match <= replay_match;
      tag_same_line <= replay_line == tag_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      last_allocate <= '0;
    end else begin
      last_allocate <= allocate_vector;
    end
  end

  assign match = (tag_match & entry_busy) | (last_allocate & {MISS_ENTRIES{tag_same_line}});
  assign merge = |match;

  // MISS OUTCOME
  always_comb begin
    free_index = '0;
    match_index = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_busy[entry]) begin
        free_index = entry[2:0];
      end
    end
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      match_index = match_index | (entry[2:0] & {3{match[entry]}});
    end
  end

  assign free_any = !(&entry_busy);
  assign miss = tag_lookup && !tag_hit;
  assign allocate = miss && !merge && free_any;
  assign wait_valid = miss && (merge || free_any);
  assign wait_index = merge ? match_index : free_index;
  assign bounce = miss && !merge && !free_any;

  // L1 REQUEST AND FILL CHOICE
  always_comb begin
    request_index = '0;
    fill_pick = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_request[entry]) begin
        request_index = entry[2:0];
      end
      if (entry_returned[entry]) begin
        fill_pick = entry[2:0];
      end
    end
  end

  assign request_pending = |entry_request;
  assign request_line = entry_line[request_index];
  assign fill_pending = |entry_returned;
  assign fill_line = entry_line[group_miss];
  assign fill_data = entry_data[tag_miss];
  assign miss_free = data_fill;

  // ENTRY STATE
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      allocate_vector[entry] = allocate && (free_index == entry[2:0]);
      send_vector[entry] = request_send && (request_index == entry[2:0]);
      return_vector[entry] = l1_rsp_valid && (l1_rsp_tag == entry[2:0]) && entry_outstanding[entry];
      issue_vector[entry] = fill_issue && (fill_pick == entry[2:0]);
      free_vector[entry] = data_fill && (tag_miss == entry[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      entry_request <= '0;
      entry_outstanding <= '0;
      entry_returned <= '0;
      entry_filling <= '0;
    end else begin
      entry_request <= (entry_request | allocate_vector) & ~send_vector;
      entry_outstanding <= (entry_outstanding | send_vector) & ~return_vector;
      entry_returned <= (entry_returned | return_vector) & ~issue_vector;
      entry_filling <= (entry_filling | issue_vector) & ~free_vector;
    end
  end

  // LINES AND BUFFERS
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (allocate_vector[entry]) begin
        entry_line[entry] <= tag_line;
      end
      if (return_vector[entry]) begin
        entry_data[entry] <= l1_rsp_data;
      end
    end
  end

endmodule
