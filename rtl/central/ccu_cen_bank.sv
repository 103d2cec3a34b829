// L1 bank: tag and data macros, valid bits, compare and the fill register.
module ccu_cen_bank
  import ccu_pkg::*;
#(
  parameter int L1_BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        table_write,

  // PICK
  input  logic                        pick_valid,
  input  logic [2:0]                  pick_source,
  input  logic [2:0]                  pick_entry,
  input  logic [LINE_BITS-1:0]        pick_line,
  input  logic [MISS_TAG_BITS-1:0]    pick_tag,
  input  logic                        pick_zero,
  input  logic                        pick_marked,
  input  logic                        pick_batch,
  input  logic                        fill_write,       // pick slot given to the fill write
  input  logic [LINE_DATA_BITS-1:0]   fill_data,        // valid in the fill write's compare cycle

  // RESULT
  output logic                        result_valid,
  output logic [2:0]                  result_source,
  output logic [2:0]                  result_entry,
  output logic [MISS_TAG_BITS-1:0]    result_tag,
  output logic                        result_done,
  output logic                        result_sleep,
  output logic                        result_mark,
  output logic                        result_batch,
  output logic                        result_hit,
  output logic [LINE_DATA_BITS-1:0]   result_data,
  output logic                        fill_release,

  // FILL REGISTER
  output logic                        fill_take,
  output logic                        fill_busy,
  output logic [LINE_BITS-1:0]        fill_line,
  input  logic [1:0]                  waiting,          // marked misses of this bank by batch
  output logic                        pipeline_busy
);

  localparam int BANK_BITS = (L1_BANKS > 2) ? 2 : 1;
  localparam int SET_BITS = 8 - BANK_BITS;
  localparam int SETS = 1 << SET_BITS;
  localparam int PAIRS = 4 / L1_BANKS;         // tag macros and data macro pairs
  localparam int WAYS = 4;
  localparam int TAG_BITS = 7;
  localparam logic [2:0] PRELOAD_SOURCE = 3'd4;

  // tag read stage
  logic                        read_valid;
  logic                        read_fill;
  logic [2:0]                  read_source;
  logic [2:0]                  read_entry;
  logic [LINE_BITS-1:0]        read_line;
  logic [MISS_TAG_BITS-1:0]    read_tag;
  logic                        read_zero;
  logic                        read_marked;
  logic                        read_batch;
  logic [SET_BITS-1:0]         read_set;
  logic [SET_BITS-1:0]         tag_set;
  logic                        tag_pair;         // macro pair of a two-bank set
  logic                        tag_enable;

  // compare stage
  logic                        compare_valid;
  logic                        compare_fill;
  logic [2:0]                  compare_source;
  logic [2:0]                  compare_entry;
  logic [LINE_BITS-1:0]        compare_line;
  logic [MISS_TAG_BITS-1:0]    compare_tag;
  logic                        compare_zero;
  logic                        compare_marked;
  logic                        compare_batch;
  logic [WAYS-1:0]             compare_ways;
  logic [1:0]                  compare_pointer;
  logic [SET_BITS-1:0]         compare_set;
  logic                        compare_pair;
  logic [TAG_BITS-1:0]         compare_line_tag;
  logic                        compare_preload;
  logic [WAYS*TAG_BITS-1:0]    tag_word;
  logic [WAYS-1:0]             way_hit;
  logic                        hit;
  logic [1:0]                  hit_way;
  logic [1:0]                  victim;
  logic                        victim_found;
  (* keep *) logic             set_match;
  logic                        hold;
  logic                        lookup;
  logic                        deliver;
  logic                        done;
  logic                        retry;
  logic                        serving;
  logic                        serving_waits;
  logic                        forming_waits;
  logic                        fill_allowed;
  logic [SET_BITS-1:0]         data_set;
  logic                        data_pair;
  logic [1:0]                  data_way;
  logic                        data_enable;

  // data stage
  logic                        out_pair;

  // fill register
  logic                        fill_preload;
  logic                        fill_owed;        // launcher's lookup not back yet
  logic [2:0]                  owed_source;
  logic [2:0]                  owed_entry;
  logic                        owed_return;
  logic [1:0]                  fill_way;
  logic [WAYS*TAG_BITS-1:0]    fill_tag_word;
  logic [SET_BITS-1:0]         fill_set;

  // arrays
  logic                        clear_valid;
  logic [WAYS-1:0]             way_valid [SETS];
  logic [1:0]                  victim_pointer [SETS];
  logic [WAYS*TAG_BITS-1:0]    tag_rdata [PAIRS];
  logic [LINE_DATA_BITS-1:0]   data_rdata [PAIRS];

  // TAG READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fill <= 1'b0;
    end else begin
      read_valid <= pick_valid;
      read_fill <= fill_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_source <= pick_source;
      read_entry <= pick_entry;
      read_line <= pick_line;
      read_tag <= pick_tag;
      read_zero <= pick_zero;
      read_marked <= pick_marked;
      read_batch <= pick_batch;
    end
  end

  assign read_set = read_line[7:BANK_BITS];
  assign fill_set = fill_line[7:BANK_BITS];
  assign tag_set = read_fill ? fill_set : read_set;
  assign tag_pair = (PAIRS > 1) && tag_set[SET_BITS-1];
  assign tag_enable = (read_valid && !read_zero) || read_fill;

  for (genvar k = 0; k < PAIRS; k++) begin : g_tag
    logic select;

    assign select = tag_pair == 1'(k);

    ccu_sram_l1_tag u_tag (
      .clk   (clk),
      .ce    (tag_enable && select),
      .we    (read_fill),
      .addr  (tag_set[5:0]),
      .wdata (fill_tag_word),
      .rdata (tag_rdata[k])
    );
  end

  // VALID BITS AND VICTIM POINTERS
  // The clear is registered in the bank because it reaches 256 flops. A table
  // write is only made while the CCU is drained, so the extra cycle is not seen.
  always_ff @(posedge clk) begin
    clear_valid <= !rst_n || table_write;
  end

  // The fill write sets its way in the tag read cycle, so a lookup picked right
  // behind it reads the new valid bit.
  always_ff @(posedge clk) begin
    if (clear_valid) begin
      for (int s = 0; s < SETS; s++) begin
        way_valid[s] <= '0;
      end
    end else if (read_fill) begin
      way_valid[fill_set][fill_way] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        victim_pointer[s] <= '0;
      end
    end else if (read_fill) begin
      victim_pointer[fill_set] <= fill_way + 2'd1;
    end
  end

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_fill <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_fill <= read_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compare_source <= read_source;
      compare_entry <= read_entry;
      compare_line <= read_line;
      compare_tag <= read_tag;
      compare_zero <= read_zero;
      compare_marked <= read_marked;
      compare_batch <= read_batch;
      compare_ways <= way_valid[read_set];
      compare_pointer <= victim_pointer[read_set];
    end
  end

  assign compare_set = compare_line[7:BANK_BITS];
  assign compare_pair = (PAIRS > 1) && compare_set[SET_BITS-1];
  assign compare_line_tag = compare_line[LINE_BITS-1:8];
  assign compare_preload = compare_source == PRELOAD_SOURCE;

  always_comb begin
    tag_word = '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (compare_pair == 1'(k)) begin
        tag_word = tag_word | tag_rdata[k];
      end
    end
  end

  // hit
  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = compare_ways[w] && (tag_word[w*TAG_BITS +: TAG_BITS] == compare_line_tag);
      if (way_hit[w]) begin
        hit_way = hit_way | 2'(w);
      end
    end
    hit = |way_hit;
  end

  // victim
  always_comb begin
    victim = compare_pointer;
    victim_found = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (!compare_ways[w] && !victim_found) begin
        victim = 2'(w);
        victim_found = 1'b1;
      end
    end
  end

  // Hold rules. A demand fill holds lookups to its own set, a preload fill holds
  // the whole bank. Both terms stay separate for the revision B rewire.
  assign set_match = compare_set == fill_set;
  assign hold = fill_busy && (fill_preload || set_match);

  // Fill order. A miss that has to retry is marked into the forming batch. While
  // the serving batch has members only they may take the fill register, and when
  // it empties the forming batch is served, so a miss waits at most two batches.
  assign serving_waits = waiting[serving];
  assign forming_waits = waiting[!serving];
  assign fill_allowed = compare_marked ? (compare_batch == serving) : !(serving_waits || forming_waits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
    end else if (!serving_waits && forming_waits) begin
      serving <= !serving;
    end
  end

  // outcome
  assign lookup = compare_valid && !compare_zero;
  assign deliver = lookup && !hold && hit;
  assign fill_take = lookup && !hold && !hit && !fill_busy && !fill_owed && fill_allowed;
  assign done = compare_zero || deliver || (fill_take && compare_preload);
  assign retry = lookup && !done;

  // data macros
  assign data_set = compare_fill ? fill_set : compare_set;
  assign data_way = compare_fill ? fill_way : hit_way;
  assign data_pair = (PAIRS > 1) && data_set[SET_BITS-1];
  assign data_enable = (deliver && !compare_preload) || compare_fill;

  for (genvar k = 0; k < PAIRS; k++) begin : g_data
    logic select;

    assign select = data_pair == 1'(k);

    ccu_sram_l1_data u_low (
      .clk   (clk),
      .ce    (data_enable && select),
      .we    (compare_fill),
      .addr  ({data_set[5:0], data_way}),
      .wdata (fill_data[LINE_DATA_BITS/2-1:0]),
      .rdata (data_rdata[k][LINE_DATA_BITS/2-1:0])
    );

    ccu_sram_l1_data u_high (
      .clk   (clk),
      .ce    (data_enable && select),
      .we    (compare_fill),
      .addr  ({data_set[5:0], data_way}),
      .wdata (fill_data[LINE_DATA_BITS-1:LINE_DATA_BITS/2]),
      .rdata (data_rdata[k][LINE_DATA_BITS-1:LINE_DATA_BITS/2])
    );
  end

  // FILL REGISTER
  // The tag word is captured at the miss with the new tag in the victim's field.
  // No other fill can write this set before the response arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
    end else if (fill_take) begin
      fill_busy <= 1'b1;
    end else if (compare_fill) begin
      fill_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_preload <= compare_preload;
      fill_line <= compare_line;
      fill_way <= victim;
      for (int w = 0; w < WAYS; w++) begin
        if (victim == 2'(w)) begin
          fill_tag_word[w*TAG_BITS +: TAG_BITS] <= compare_line_tag;
        end else begin
          fill_tag_word[w*TAG_BITS +: TAG_BITS] <= tag_word[w*TAG_BITS +: TAG_BITS];
        end
      end
    end
  end

  // LAUNCHER DEBT
  // After a demand fill is written the bank starts no fill until the launcher has
  // looked up again, or later fills of the set can evict its line first and the
  // set livelocks. A preload launcher retires at its take and owes nothing.
  assign owed_return = compare_valid && compare_source == owed_source && compare_entry == owed_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_owed <= 1'b0;
    end else if (compare_fill) begin
      fill_owed <= !fill_preload;
    end else if (owed_return) begin
      fill_owed <= 1'b0;
    end
  end

  // Captured in every cycle the register is free, so the last capture is the
  // launcher and fill_take, which is late, drives no extra load.
  always_ff @(posedge clk) begin
    if (!fill_busy && !fill_owed) begin
      owed_source <= compare_source;
      owed_entry <= compare_entry;
    end
  end

  // DATA STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      fill_release <= 1'b0;
    end else begin
      result_valid <= compare_valid;
      fill_release <= compare_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      result_source <= compare_source;
      result_entry <= compare_entry;
      result_tag <= compare_tag;
      result_done <= done;
      result_sleep <= fill_busy || fill_take;
      result_mark <= retry && !compare_marked;
      result_batch <= !serving;
      result_hit <= deliver;
      out_pair <= compare_pair;
    end
  end

  always_comb begin
    result_data = data_rdata[0];
    if (PAIRS > 1 && out_pair) begin
      result_data = data_rdata[PAIRS-1];
    end
  end

  assign pipeline_busy = read_valid || read_fill || compare_valid || compare_fill || result_valid || fill_release;

endmodule
