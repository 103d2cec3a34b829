// Register reads, the live status register and the drain acknowledge.
module ccu_cen_registers
  import ccu_pkg::*;
#(
  parameter int L1_BANKS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // READ PORT
  input  logic                                   reg_rd_valid,
  input  logic [7:0]                             reg_rd_addr,
  output logic                                   reg_rd_done,
  output logic [31:0]                            reg_rd_data,

  // STATUS SOURCES
  input  logic                                   preload_active,
  input  logic [L1_BANKS-1:0]                    fill_busy,
  input  logic [SLOTS-1:0]                       slot_bound,
  input  logic [SLOTS-1:0][GLOBAL_LINE_BITS-1:0] slot_base,
  input  logic [SLOTS-1:0][SIZE_BITS-1:0]        slot_size,

  // DRAIN
  input  logic                                   hold,
  input  logic                                   idle,
  output logic                                   hold_ack
);

  logic                        read_valid;
  logic                        read_status;
  logic                        read_base_word;
  logic                        read_ctrl_word;
  logic [SLOTS-1:0]            read_select;
  logic                        preload_running;
  logic                        hold_seen;

  logic [2:0]                  fills_outstanding;
  logic [31:0]                 status;
  logic [SLOTS-1:0]            read_bound_select;
  logic                        read_bound;
  logic [GLOBAL_LINE_BITS-1:0] read_base;
  logic [SIZE_BITS-1:0]        read_size;
  logic [31:0]                 read_base_low;
  logic [31:0]                 read_ctrl;
  logic [31:0]                 read_data;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      preload_running <= 1'b0;
      hold_seen <= 1'b0;
    end else begin
      read_valid <= reg_rd_valid;
      preload_running <= preload_active;
      hold_seen <= hold;
    end
  end

  // The address is decoded ahead of its register to keep the read mux flat.
  always_ff @(posedge clk) begin
    if (reg_rd_valid) begin
      read_status <= reg_rd_addr == REG_STATUS;
      read_base_word <= reg_rd_addr[7:4] == REG_SLOT_BASE[7:4];
      read_ctrl_word <= reg_rd_addr[7:4] == REG_SLOT_CTRL[7:4];
      for (int s = 0; s < SLOTS; s++) begin
        read_select[s] <= reg_rd_addr[SLOT_BITS-1:0] == SLOT_BITS'(s);
      end
    end
  end

  // STATUS
  always_comb begin
    fills_outstanding = '0;
    for (int b = 0; b < L1_BANKS; b++) begin
      fills_outstanding = fills_outstanding + 3'(fill_busy[b]);
    end
    status = '0;
    status[STATUS_PRELOAD] = preload_running;
    status[STATUS_FILLS_LSB +: 3] = fills_outstanding;
    status[STATUS_UNBOUND] = 1'b0;
  end

  // SLOT REGISTERS
  // An unbound slot reads as zero, so registers never show data left from reset.
  always_comb begin
    read_bound_select = read_select & slot_bound;
    read_bound = |read_bound_select;
    read_base = '0;
    read_size = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_bound_select[s]) begin
        read_base = read_base | slot_base[s];
        read_size = read_size | slot_size[s];
      end
    end
  end

  assign read_base_low = read_base[31:0];
  assign read_ctrl = {read_bound, 3'b000, read_size, 13'd0, read_base[GLOBAL_LINE_BITS-1:32]};

  always_comb begin
    read_data = '0;
    if (read_status) begin
      read_data = status;
    end
    if (read_base_word) begin
      read_data = read_base_low;
    end
    if (read_ctrl_word) begin
      read_data = read_ctrl;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rd_done <= 1'b0;
    end else begin
      reg_rd_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      reg_rd_data <= read_data;
    end
  end

  // DRAIN ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_ack <= 1'b0;
    end else begin
      hold_ack <= hold_seen && idle;
    end
  end

endmodule
