// Request queue of one L1 source, with the bound and size check at its input.
module ccu_cen_queue
  import ccu_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int L1_BANKS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // REQUEST
  input  logic                                in_valid,
  input  logic [LINE_BITS-1:0]                in_line,
  input  logic [MISS_TAG_BITS-1:0]            in_tag,
  output logic                                credit,

  // BINDING TABLE
  input  logic [SLOTS-1:0]                    slot_bound,
  input  logic [SLOTS-1:0][SIZE_BITS-1:0]     slot_size,

  // PICK
  output logic                                pick_valid,
  output logic [L1_BANKS-1:0]                 pick_bank,
  output logic [2:0]                          pick_entry,
  output logic [LINE_BITS-1:0]                pick_line,
  output logic [MISS_TAG_BITS-1:0]            pick_tag,
  output logic                                pick_zero,
  output logic                                pick_marked,
  output logic                                pick_batch,
  input  logic                                pick_grant,

  // BANK RESULTS
  input  logic [L1_BANKS-1:0]                 result_valid,
  input  logic [L1_BANKS-1:0][2:0]            result_entry,
  input  logic [L1_BANKS-1:0]                 result_done,
  input  logic [L1_BANKS-1:0]                 result_sleep,
  input  logic [L1_BANKS-1:0]                 result_mark,
  input  logic [L1_BANKS-1:0]                 result_batch,
  input  logic [L1_BANKS-1:0]                 fill_release,
  output logic [L1_BANKS-1:0][1:0]            waiting,

  output logic                                empty
);

  localparam int BANK_BITS = (L1_BANKS > 2) ? 2 : 1;

  logic                           request_valid;
  logic [LINE_BITS-1:0]           request_line;
  logic [MISS_TAG_BITS-1:0]       request_tag;
  logic [SLOT_BITS-1:0]           request_slot;
  logic [LINE_INDEX_BITS-1:0]     request_index;
  (* keep *) logic                request_unbound;
  logic                           request_beyond;
  logic                           request_zero;

  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0]             entry_ready;      // may be picked
  logic [ENTRIES-1:0]             entry_wait;       // retries after its bank's fill
  logic [ENTRIES-1:0]             entry_marked;     // waits for a fill in a batch
  logic [ENTRIES-1:0]             entry_batch;
  logic [LINE_BITS-1:0]           entry_line [ENTRIES];
  logic [MISS_TAG_BITS-1:0]       entry_tag [ENTRIES];
  logic [ENTRIES-1:0]             entry_zero;
  logic [BANK_BITS-1:0]           entry_bank [ENTRIES];

  logic [ENTRIES-1:0]             write_select;
  logic                           write_taken;
  logic [ENTRIES-1:0]             select;
  logic                           offer_free;
  logic                           offer_load;
  logic [L1_BANKS-1:0]            offer_bank;
  logic [2:0]                     offer_entry;
  logic [LINE_BITS-1:0]           offer_line;
  logic [MISS_TAG_BITS-1:0]       offer_tag;
  logic                           offer_zero;
  logic                           offer_marked;
  logic                           offer_batch;
  logic [ENTRIES-1:0]             done;
  logic [ENTRIES-1:0]             sleep;
  logic [ENTRIES-1:0]             spin;
  logic [ENTRIES-1:0]             mark;
  logic [ENTRIES-1:0]             mark_batch;
  logic [ENTRIES-1:0]             wake;
  logic [ENTRIES-1:0]             valid_next;
  logic [ENTRIES-1:0]             ready_next;
  logic [ENTRIES-1:0]             wait_next;
  logic [ENTRIES-1:0]             marked_next;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      request_line <= in_line;
      request_tag <= in_tag;
    end
  end

  // BOUND AND SIZE CHECK
  assign request_slot = request_line[LINE_BITS-1:LINE_INDEX_BITS];
  assign request_index = request_line[LINE_INDEX_BITS-1:0];
  assign request_unbound = !slot_bound[request_slot];
  assign request_beyond = {1'b0, request_index} >= slot_size[request_slot];
  assign request_zero = request_unbound || request_beyond;

  // FREE ENTRY
  // Credits keep a free entry for every request, so no full check is made here.
  always_comb begin
    write_taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_select[e] = request_valid && !entry_valid[e] && !write_taken;
      write_taken = write_taken || !entry_valid[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_select[e]) begin
        entry_line[e] <= request_line;
        entry_tag[e] <= request_tag;
        entry_zero[e] <= request_zero;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_bank[e] = entry_line[e][BANK_BITS-1:0];
  end

  // OFFER
  // Each cycle the queue moves one ready entry into its offer register, which the
  // bank arbiter reads in the next cycle. An offer stays until a bank takes it.
  ccu_cen_round_robin #(
    .WIDTH (ENTRIES)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (entry_ready),
    .advance (offer_load),
    .grant   (select)
  );

  assign offer_free = !pick_valid || pick_grant;
  assign offer_load = offer_free && (|entry_ready);

  always_comb begin
    offer_entry = '0;
    offer_line = '0;
    offer_tag = '0;
    offer_zero = 1'b0;
    offer_marked = 1'b0;
    offer_batch = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (select[e]) begin
        offer_entry = offer_entry | 3'(e);
        offer_line = offer_line | entry_line[e];
        offer_tag = offer_tag | entry_tag[e];
        offer_zero = offer_zero | entry_zero[e];
        offer_marked = offer_marked | entry_marked[e];
        offer_batch = offer_batch | entry_batch[e];
      end
    end
  end

  for (genvar b = 0; b < L1_BANKS; b++) begin : g_offer_bank
    assign offer_bank[b] = offer_line[BANK_BITS-1:0] == BANK_BITS'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (offer_free) begin
      pick_valid <= |entry_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      pick_bank <= offer_bank;
      pick_entry <= offer_entry;
      pick_line <= offer_line;
      pick_tag <= offer_tag;
      pick_zero <= offer_zero;
      pick_marked <= offer_marked;
      pick_batch <= offer_batch;
    end
  end

  // RESULTS AND WAKE-UP
  // A retry sleeps until its bank's fill is written, or goes straight back to the
  // pick when the fill register is free but reserved for an older batch.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      done[e] = 1'b0;
      sleep[e] = 1'b0;
      spin[e] = 1'b0;
      mark[e] = 1'b0;
      mark_batch[e] = 1'b0;
      for (int b = 0; b < L1_BANKS; b++) begin
        if (result_valid[b] && result_entry[b] == 3'(e)) begin
          done[e] = done[e] | result_done[b];
          sleep[e] = sleep[e] | (!result_done[b] && result_sleep[b]);
          spin[e] = spin[e] | (!result_done[b] && !result_sleep[b]);
          mark[e] = mark[e] | result_mark[b];
          mark_batch[e] = mark_batch[e] | result_batch[b];
        end
      end
      wake[e] = entry_wait[e] && fill_release[entry_bank[e]];
    end
  end

  always_comb begin
    valid_next = (entry_valid | write_select) & ~done;
    ready_next = (entry_ready | write_select | wake | spin) & ~(select & {ENTRIES{offer_load}});
    wait_next = (entry_wait | sleep) & ~wake;
    marked_next = (entry_marked | mark) & ~done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_wait <= '0;
      entry_marked <= '0;
      credit <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      entry_ready <= ready_next;
      entry_wait <= wait_next;
      entry_marked <= marked_next;
      credit <= |done;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (mark[e]) begin
        entry_batch[e] <= mark_batch[e];
      end
    end
  end

  // WAITING MISSES PER BANK AND BATCH
  for (genvar b = 0; b < L1_BANKS; b++) begin : g_waiting
    logic [ENTRIES-1:0] member;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        member[e] = entry_marked[e] && (entry_bank[e] == BANK_BITS'(b));
      end
    end

    assign waiting[b][0] = |(member & ~entry_batch);
    assign waiting[b][1] = |(member & entry_batch);
  end

  assign empty = !request_valid && !(|entry_valid);

endmodule
