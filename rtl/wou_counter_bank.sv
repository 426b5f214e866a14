// Closed-epoch counter bank
module wou_counter_bank
  import wou_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n_q,

  input  logic                          ack_in_valid,
  input  logic [SLICE_ACK_BITS-1:0]     ack_in_data,

  output logic                          ack_valid,
  output logic [STREAM_BITS-1:0]        ack_stream,
  output logic [EPOCH_BITS-1:0]         ack_epoch,
  output logic [MERGED_COUNT_BITS-1:0]  ack_count,
  input  logic                          ack_to_bank,

  input  logic                          close_valid,
  input  logic [STREAM_BITS-1:0]        close_stream,
  input  logic [EPOCH_BITS-1:0]         close_epoch,
  input  logic [COUNT_BITS-1:0]         close_value,
  output logic                          close_full,

  output logic                          drain_valid,
  output logic [STREAM_BITS-1:0]        drain_stream,
  output logic [EPOCH_BITS-1:0]         drain_epoch
);

  localparam int LANES = 64 / COUNT_BITS;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int KEY_BITS = STREAM_BITS + EPOCH_BITS;

  // bank read stage
  logic update_valid;
  logic [KEY_BITS-1:0] update_key;
  logic [MERGED_COUNT_BITS-1:0] update_count;
  logic [63:0] read_data;

  // close buffer, entry 0 is the oldest
  logic [1:0] entry_valid;
  logic [1:0][KEY_BITS-1:0] entry_key;
  logic [1:0][COUNT_BITS-1:0] entry_value;

  // last bank write
  logic written_valid;
  logic [KEY_BITS-1:0] written_key;
  logic [COUNT_BITS-1:0] written_value;

  logic [COUNT_BITS-1:0] lane_value;
  logic match_newer;
  logic match_older;
  logic match_written;
  logic [COUNT_BITS-1:0] current;
  logic [COUNT_BITS:0] current_less_ack;
  logic [COUNT_BITS-1:0] remaining;
  logic emptied;

  logic ack_write;
  logic close_drain;
  logic write_enable;
  logic [KEY_BITS-1:0] write_key;
  logic [COUNT_BITS-1:0] write_value;
  logic [63:0] write_mask;

  logic [KEY_BITS-1:0] close_key;
  logic [1:0][COUNT_BITS-1:0] entry_value_now;
  logic [1:0] entry_valid_next;
  logic [1:0][KEY_BITS-1:0] entry_key_next;
  logic [1:0][COUNT_BITS-1:0] entry_value_next;

  // slice input register
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= ack_in_valid;
    end
    {ack_stream, ack_epoch, ack_count} <= ack_in_data;
  end

  // The read address comes straight from the input register and is registered in the macro.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= ack_to_bank;
    end
    update_key <= {ack_stream, ack_epoch};
    update_count <= ack_count;
  end

  wou_counter_ram u_counter_ram (
    .clk          (clk),
    .read_enable  (ack_valid),
    .read_addr    ({ack_stream, ack_epoch[EPOCH_BITS-1:LANE_BITS]}),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_key[KEY_BITS-1:LANE_BITS]),
    .write_data   ({LANES{write_value}}),
    .write_mask   (write_mask)
  );

  // A read at the edge of a write returns the old row, so the last write and
  // the unwritten close values are matched by lane and take priority, newest first.
  always_comb begin
    lane_value = read_data[COUNT_BITS-1:0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (update_key[LANE_BITS-1:0] == LANE_BITS'(lane)) begin
        lane_value = read_data[COUNT_BITS*lane +: COUNT_BITS];
      end
    end
  end
  assign match_newer = entry_valid[1] & (entry_key[1] == update_key);
  assign match_older = entry_valid[0] & (entry_key[0] == update_key) & !match_newer;
  assign match_written = written_valid & (written_key == update_key);

  always_comb begin
    if (match_newer) begin
      current = entry_value[1];
    end else if (match_older) begin
      current = entry_value[0];
    end else if (match_written) begin
      current = written_value;
    end else begin
      current = lane_value;
    end
  end

  // saturating decrement and zero detect
  assign current_less_ack = {1'b0, current} - (COUNT_BITS + 1)'(update_count);
  assign remaining = current_less_ack[COUNT_BITS] ? '0 : current_less_ack[COUNT_BITS-1:0];
  assign emptied = current <= COUNT_BITS'(update_count);

  assign drain_valid = update_valid & emptied;
  assign drain_stream = update_key[KEY_BITS-1:EPOCH_BITS];
  assign drain_epoch = update_key[EPOCH_BITS-1:0];

  // An acknowledgment that finds its close value still buffered updates the entry instead of the bank.
  assign entry_value_now[0] = (update_valid & match_older) ? remaining : entry_value[0];
  assign entry_value_now[1] = (update_valid & match_newer) ? remaining : entry_value[1];

  // bank write, acknowledgment first, else the oldest close value
  assign ack_write = update_valid & !match_newer & !match_older;
  assign close_drain = !ack_write & entry_valid[0];
  assign write_enable = ack_write | close_drain;
  assign write_key = ack_write ? update_key : entry_key[0];
  assign write_value = ack_write ? remaining : entry_value_now[0];

  // Select lanes by constant slices, because Yosys writes a variable slice as
  // an out-of-range shift that Verilator evaluates differently.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_mask[COUNT_BITS*lane +: COUNT_BITS] = {COUNT_BITS{write_key[LANE_BITS-1:0] == LANE_BITS'(lane)}};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_enable;
    end
    written_key <= write_key;
    written_value <= write_value;
  end

  // close buffer
  assign close_key = {close_stream, close_epoch};
  assign close_full = &entry_valid;

  always_comb begin
    entry_valid_next = entry_valid;
    entry_key_next = entry_key;
    entry_value_next = entry_value_now;
    if (close_drain) begin
      entry_valid_next[0] = entry_valid[1] | close_valid;
      entry_key_next[0] = entry_valid[1] ? entry_key[1] : close_key;
      entry_value_next[0] = entry_valid[1] ? entry_value_now[1] : close_value;
      entry_valid_next[1] = entry_valid[1] & close_valid;
      entry_key_next[1] = close_key;
      entry_value_next[1] = close_value;
    end else if (!entry_valid[0]) begin
      entry_valid_next[0] = close_valid;
      entry_key_next[0] = close_key;
      entry_value_next[0] = close_value;
    end else if (!entry_valid[1]) begin
      entry_valid_next[1] = close_valid;
      entry_key_next[1] = close_key;
      entry_value_next[1] = close_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
    entry_key <= entry_key_next;
    entry_value <= entry_value_next;
  end

endmodule
