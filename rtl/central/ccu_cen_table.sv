// Binding table of the constant bank slots.
module ccu_cen_table
  import ccu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // WRITE PORT
  input  logic                                   tbl_wr_valid,
  input  logic [SLOT_BITS-1:0]                   tbl_wr_slot,
  input  logic                                   tbl_wr_bound,
  input  logic [GLOBAL_LINE_BITS-1:0]            tbl_wr_base,
  input  logic [SIZE_BITS-1:0]                   tbl_wr_size,
  output logic                                   table_write,

  // SLOTS
  output logic [SLOTS-1:0]                       slot_bound,
  output logic [SLOTS-1:0][GLOBAL_LINE_BITS-1:0] slot_base,
  output logic [SLOTS-1:0][SIZE_BITS-1:0]        slot_size
);

  logic                        write_valid;
  logic [SLOT_BITS-1:0]        write_slot;
  logic                        write_bound;
  logic [GLOBAL_LINE_BITS-1:0] write_base;
  logic [SIZE_BITS-1:0]        write_size;
  logic [SLOTS-1:0]            write_select;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= tbl_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_wr_valid) begin
      write_slot <= tbl_wr_slot;
      write_bound <= tbl_wr_bound;
      write_base <= tbl_wr_base;
      write_size <= tbl_wr_size;
    end
  end

  assign table_write = write_valid;

  // SLOT ENTRIES
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_select[s] = write_valid && (write_slot == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_bound <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_select[s]) begin
          slot_bound[s] <= write_bound;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (write_select[s]) begin
        slot_base[s] <= write_base;
        slot_size[s] <= write_size;
      end
    end
  end

endmodule
