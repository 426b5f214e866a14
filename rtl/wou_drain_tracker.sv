// Drained epochs and release eligibility
module wou_drain_tracker
  import wou_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n_q,

  input  logic [STREAMS-1:0][EPOCH_BITS-1:0]  open_slots,
  input  logic [STREAMS-1:0][EPOCH_BITS-1:0]  oldest_slots,
  input  logic [STREAMS-1:0][SLOT_BITS-1:0]   heads,

  input  logic                                close_valid,
  input  logic [STREAM_BITS-1:0]              close_stream,
  input  logic [EPOCH_BITS-1:0]               close_epoch,
  input  logic [COUNT_BITS-1:0]               close_count,

  input  logic                                drain_valid,
  input  logic [STREAM_BITS-1:0]              drain_stream,
  input  logic [EPOCH_BITS-1:0]               drain_epoch,

  input  logic                                newest_valid,
  input  logic [STREAM_BITS-1:0]              newest_stream,
  input  logic [SLOT_BITS-1:0]                newest_slot,
  input  logic                                pending_valid,
  input  logic [STREAM_BITS-1:0]              pending_stream,
  input  logic [SLOT_BITS-1:0]                pending_slot,

  output logic [STREAMS-1:0]                  eligible
);

  localparam int STREAM_SPACE = 1 << STREAM_BITS;

  logic [STREAM_SPACE-1:0][SLOT_BITS-1:0] head_space;
  logic [EPOCHS-1:0] close_mask;
  logic [EPOCHS-1:0] close_set;
  logic [EPOCHS-1:0] drain_mask;
  logic newest_blocks;
  logic pending_blocks;
  logic [STREAMS-1:0] eligible_next;

  assign head_space = (STREAM_SPACE * SLOT_BITS)'(heads);

  // epoch masks
  always_comb begin
    close_mask = '0;
    drain_mask = '0;
    close_mask[close_epoch] = close_valid;
    drain_mask[drain_epoch] = drain_valid;
  end

  assign close_set = (close_count == '0) ? close_mask : '0;

  // A flag that is still being staged holds its stream while it is the oldest closed epoch.
  assign newest_blocks = newest_valid & (head_space[newest_stream] == newest_slot);
  assign pending_blocks = pending_valid & (head_space[pending_stream] == pending_slot);

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [EPOCHS-1:0] drained;
    logic close_row;
    logic drain_row;
    logic blocked;

    assign close_row = close_stream == STREAM_BITS'(s);
    assign drain_row = drain_stream == STREAM_BITS'(s);
    assign blocked = (newest_blocks & (newest_stream == STREAM_BITS'(s))) | (pending_blocks & (pending_stream == STREAM_BITS'(s)));

    // Each bit is written at close and set when the bank count reaches zero.
    always_ff @(posedge clk) begin
      drained <= (drained & ~(close_row ? close_mask : '0)) | (close_row ? close_set : '0) | (drain_row ? drain_mask : '0);
    end

    assign eligible_next[s] = (open_slots[s] != oldest_slots[s]) & drained[oldest_slots[s]] & !blocked;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

endmodule
