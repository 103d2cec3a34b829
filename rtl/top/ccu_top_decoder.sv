// Configuration packet decoder with the drain and rebind sequence.
module ccu_top_decoder
  import ccu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PACKETS
  input  logic        packet_valid,
  input  logic [63:0] packet,
  output logic        decoder_ready,    // idle in the next cycle
  input  logic        response_valid,

  // PRELOAD SEQUENCER
  input  logic        preload_idle,
  output logic        preload_start,
  output logic [3:0]  preload_slot,
  output logic [10:0] preload_index,
  output logic [11:0] preload_count,

  // DRAIN
  output logic        hold,
  output logic        rebind,
  input  logic [4:0]  hold_ack,         // quadrants 0 to 3, central

  // BINDING TABLE AND REGISTERS
  output logic        tbl_wr_valid,
  output logic [3:0]  tbl_wr_slot,
  output logic        tbl_wr_bound,
  output logic [34:0] tbl_wr_base,
  output logic [11:0] tbl_wr_size,
  output logic        reg_rd_valid,
  output logic [7:0]  reg_rd_addr
);

  typedef enum logic [2:0] {
    IDLE,
    READ_WAIT,
    PRELOAD_WAIT,
    DRAIN_WAIT,
    HOLD_WAIT,
    WALK_WAIT,
    RELEASE_WAIT
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic [3:0] walk_low_q;               // quadrant acknowledge seen low since the rebind
  logic [3:0] opcode;
  logic       is_read;
  logic       is_preload;
  logic       is_bind;
  logic       is_table;
  logic       read_start;
  logic       table_write;
  logic       all_acks_high;
  logic       all_acks_low;
  logic       walks_done;

  // PACKET FIELDS
  assign opcode = packet[63:60];
  assign is_read = opcode == OP_READ;
  assign is_preload = opcode == OP_PRELOAD;
  assign is_bind = opcode == OP_BIND;
  assign is_table = is_bind || opcode == OP_UNBIND;
  assign preload_slot = packet[59:56];
  assign preload_count = packet[55:44];
  assign preload_index = packet[42:32];

  // ACKNOWLEDGES
  // A walk has finished once the quadrant's acknowledge has been seen low and then high
  // again after the rebind. Idle is entered only when every acknowledge is low, so an
  // acknowledge left from one drain can never complete the next.
  assign all_acks_high = &hold_ack;
  assign all_acks_low = ~|hold_ack;
  assign walks_done = &(walk_low_q & hold_ack[3:0]);

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    read_start = 1'b0;
    preload_start = 1'b0;
    table_write = 1'b0;
    case (state_q)
      IDLE: begin
        if (packet_valid && is_read) begin
          read_start = 1'b1;
          state_next = READ_WAIT;
        end
        else if (packet_valid && is_preload && preload_idle)
          preload_start = 1'b1;
        else if (packet_valid && is_preload)
          state_next = PRELOAD_WAIT;
        else if (packet_valid && is_table && preload_idle)
          state_next = HOLD_WAIT;
        else if (packet_valid && is_table)
          state_next = DRAIN_WAIT;
      end
      READ_WAIT: begin
        if (response_valid)
          state_next = IDLE;
      end
      PRELOAD_WAIT: begin
        if (preload_idle) begin
          preload_start = 1'b1;
          state_next = IDLE;
        end
      end
      DRAIN_WAIT: begin
        if (preload_idle)
          state_next = HOLD_WAIT;
      end
      HOLD_WAIT: begin
        if (all_acks_high) begin
          table_write = 1'b1;
          state_next = WALK_WAIT;
        end
      end
      WALK_WAIT: begin
        if (walks_done)
          state_next = RELEASE_WAIT;
      end
      RELEASE_WAIT: begin
        if (all_acks_low)
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign decoder_ready = state_next == IDLE;

  // STATE AND CONTROL OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hold <= 1'b0;
      rebind <= 1'b0;
      tbl_wr_valid <= 1'b0;
      reg_rd_valid <= 1'b0;
      walk_low_q <= '0;
    end
    else begin
      state_q <= state_next;
      hold <= state_next == HOLD_WAIT || state_next == WALK_WAIT;
      rebind <= table_write;
      tbl_wr_valid <= table_write;
      reg_rd_valid <= read_start;
      if (table_write)
        walk_low_q <= '0;
      else
        walk_low_q <= walk_low_q | ~hold_ack[3:0];
    end
  end

  // TABLE WRITE AND REGISTER READ
  // An unbind writes zero base and size, so the slot registers read back as zero.
  always_ff @(posedge clk) begin
    if (table_write) begin
      tbl_wr_slot <= packet[59:56];
      tbl_wr_bound <= is_bind;
      tbl_wr_base <= is_bind ? packet[34:0] : '0;
      tbl_wr_size <= is_bind ? packet[55:44] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start)
      reg_rd_addr <= packet[7:0];
  end

endmodule
