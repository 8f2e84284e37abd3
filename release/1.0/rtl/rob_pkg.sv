// Widths shared by the units
package rob_pkg;

  localparam int TAG_W = 16;
  localparam int STATUS_W = 4;
  localparam int DATA_W = 512;
  localparam int HASH_W = 24;
  localparam int CLASS_W = 4;
  localparam int SLOT_W = 8;

  // FIFO word: {status, tag, data}
  localparam int RSP_W = STATUS_W + TAG_W + DATA_W;
  localparam int FIFO_DEPTH = 64;
  localparam int FIFO_PTR_W = 6;
  localparam int FIFO_MACROS = 9;
  localparam int FIFO_MACRO_W = 64;

  // Descriptor word in the crossing: {ordered, hash, tag}
  localparam int DESC_W = 1 + HASH_W + TAG_W;
  localparam int DESC_DEPTH = 8;
  localparam int DESC_PTR_W = 3;

  localparam int CREDIT_W = 6;
  localparam int CREDIT_RESET = 48;

  // Counter indexes, in register order from address 0x10
  localparam int CNT_DESC_ORDERED = 0;
  localparam int CNT_DESC_UNORDERED = 1;
  localparam int CNT_DUP_TAG = 2;
  localparam int CNT_RSP_BYPASSED = 3;
  localparam int CNT_RSP_BUFFERED = 4;
  localparam int CNT_RSP_RELEASED = 5;
  localparam int CNT_BANK_STALL = 6;
  localparam int CNT_CREDIT_ERROR = 7;
  localparam int CNT_SLOTS_IN_USE = 8;
  localparam int COUNTERS = 9;

  // Ring message fields
  localparam int RING_HOP_W = 4;
  localparam int RING_ADDR_W = 8;
  localparam int RING_DATA_W = 32;
  localparam int CLASSES = 16;

endpackage
