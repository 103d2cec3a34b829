// Shared widths, packet fields and register addresses of the constant cache.
package ccu_pkg;

  // LOAD REQUEST
  localparam int LANES = 32;
  localparam int WARP_BITS = 6;
  localparam int SLOT_BITS = 4;
  localparam int SLOTS = 16;
  localparam int OFFSET_BITS = 16;
  localparam int WORD_BITS = 32;

  // LINES
  localparam int LINE_BYTES = 32;
  localparam int LINE_DATA_BITS = 256;
  localparam int LINE_INDEX_BITS = 11;        // offset[15:5]
  localparam int LINE_BITS = 15;              // {slot, offset[15:5]}
  localparam int GLOBAL_LINE_BITS = 35;       // 40-bit byte address
  localparam int SIZE_BITS = 12;              // 1 to 2048 lines

  // L0
  localparam int L0_SETS = 32;
  localparam int L0_WAYS = 4;
  localparam int L0_TAG_BITS = 10;            // {slot, offset[15:10]}
  localparam int MISS_ENTRIES = 8;
  localparam int MISS_TAG_BITS = 3;
  localparam int LATE_ENTRIES = 4;

  // L1 LINK
  localparam int L1_CREDITS = 8;
  localparam int PRELOAD_CREDITS = 4;

  // CONFIGURATION PACKET
  localparam logic [3:0] OP_BIND = 4'h1;
  localparam logic [3:0] OP_UNBIND = 4'h2;
  localparam logic [3:0] OP_PRELOAD = 4'h3;
  localparam logic [3:0] OP_READ = 4'h4;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_SLOT_BASE = 8'h10;   // 0x10 + slot
  localparam logic [7:0] REG_SLOT_CTRL = 8'h20;   // 0x20 + slot

  // STATUS REGISTER BITS
  localparam int STATUS_PRELOAD = 0;
  localparam int STATUS_FILLS_LSB = 4;            // 3 bits, fills outstanding
  localparam int STATUS_UNBOUND = 8;              // reserved, reads 0 in the base

endpackage
