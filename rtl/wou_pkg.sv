// Germander-WOU shared constants
package wou_pkg;

  // unit sizes
  localparam int UNIT_PORTS = 16;
  localparam int SLICES = 8;
  localparam int STREAMS = 16;
  localparam int STREAM_BITS = 5;
  localparam int EPOCHS = 16;
  localparam int EPOCH_BITS = 4;
  localparam int SEQ_BITS = 7;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;

  // channel widths
  localparam int BEAT_BITS = 128;
  localparam int HEADER_BITS = 64;
  localparam int TAG_BITS = 12;
  localparam int ACK_BITS = 22;
  localparam int ACK_COUNT_BITS = 9;
  localparam int MERGED_COUNT_BITS = 13;
  localparam int COUNT_BITS = 16;
  localparam int CFG_BITS = 34;
  localparam int WINDOW_BITS = 5;

  // slice-side acknowledgment: stream, epoch, merged count
  localparam int SLICE_ACK_BITS = STREAM_BITS + EPOCH_BITS + MERGED_COUNT_BITS;

  // scan chains
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int UNIT_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // configuration registers
  localparam logic [7:0] CFG_ADDR_ENABLE = 8'h00;
  localparam logic [7:0] CFG_ADDR_WINDOW = 8'h10;
  localparam logic [4:0] WINDOW_MIN = 5'd2;
  localparam logic [4:0] WINDOW_MAX = 5'd16;

endpackage
