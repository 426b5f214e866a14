// Ordering slice
module wou_slice
  import wou_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [1:0]                      req_valid,
  input  logic [2*BEAT_BITS-1:0]          req_data,
  output logic [1:0]                      req_ready,

  output logic [1:0]                      tag_valid,
  output logic [2*TAG_BITS-1:0]           tag_data,

  output logic                            rel_valid,
  output logic [BEAT_BITS-1:0]            rel_data,
  input  logic                            rel_ready,

  input  logic [1:0]                      ack_valid,
  input  logic [2*SLICE_ACK_BITS-1:0]     ack_data,

  input  logic [1:0]                      cfg_enable,
  input  logic [2*WINDOW_BITS-1:0]        cfg_window,

  input  logic                            scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan_in reaches the chains only when they are stitched in the netlist
  input  logic [SLICE_CHAINS-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]         scan_out
);

  logic reset_n_q;

  // input buffer to lookup
  logic [1:0] beat_valid;
  logic [1:0] beat_payload;
  logic [1:0] beat_second;
  logic [1:0][BEAT_BITS-1:0] beat_data;
  logic [1:0] beat_pop;

  // slice input register to lookup
  logic [1:0] lookup_ack_valid;
  logic [1:0][STREAM_BITS-1:0] lookup_ack_stream;
  logic [1:0][EPOCH_BITS-1:0] lookup_ack_epoch;
  logic [1:0][MERGED_COUNT_BITS-1:0] lookup_ack_count;
  logic [1:0] ack_to_bank;

  // close and staging
  logic [1:0] close_full;
  logic [1:0] hold_ready;
  logic [1:0] flag_accept;
  logic [1:0][EPOCH_BITS-1:0] flag_epoch;
  logic [1:0][COUNT_BITS-1:0] flag_count;
  logic [1:0][SLOT_BITS-1:0] flag_slot;

  // drain tracking
  logic [1:0][STREAMS-1:0][EPOCH_BITS-1:0] open_slots;
  logic [1:0][STREAMS-1:0][EPOCH_BITS-1:0] oldest_slots;
  logic [1:0][STREAMS-1:0][SLOT_BITS-1:0] heads;
  logic [1:0] drain_valid;
  logic [1:0][STREAM_BITS-1:0] drain_stream;
  logic [1:0][EPOCH_BITS-1:0] drain_epoch;
  logic [1:0] newest_valid;
  logic [1:0][STREAM_BITS-1:0] newest_stream;
  logic [1:0][SLOT_BITS-1:0] newest_slot;
  logic [1:0] pending_valid;
  logic [1:0][STREAM_BITS-1:0] pending_stream;
  logic [1:0][SLOT_BITS-1:0] pending_slot;
  logic [1:0][STREAMS-1:0] eligible;

  // release
  logic [1:0] pick_valid;
  logic [STREAM_BITS-1:0] pick_stream;
  logic [1:0][SLOT_BITS-1:0] pick_slot;
  logic [1:0][SEQ_BITS-1:0] pick_seq;
  logic [1:0] header_pending;
  logic [1:0][SLOT_BITS-1:0] header_slot;
  logic [1:0][HEADER_BITS-1:0] header_data;
  logic [1:0] header_grant;
  logic [1:0] read_valid;
  logic [1:0][2*BEAT_BITS-1:0] read_data;

  // The slice takes the top's reset through its own register.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    wou_input_buffer u_input_buffer (
      .clk          (clk),
      .reset_n_q    (reset_n_q),
      .reset_n_next (rst_n),
      .scan_en      (scan_en),
      .port_enable  (cfg_enable[p]),
      .req_valid    (req_valid[p]),
      .req_data     (req_data[BEAT_BITS*p +: BEAT_BITS]),
      .req_ready    (req_ready[p]),
      .beat_valid   (beat_valid[p]),
      .beat_payload (beat_payload[p]),
      .beat_second  (beat_second[p]),
      .beat_data    (beat_data[p]),
      .beat_pop     (beat_pop[p])
    );

    wou_stream_state u_stream_state (
      .clk          (clk),
      .reset_n_q    (reset_n_q),
      .reset_n_next (rst_n),
      .scan_en      (scan_en),
      .cfg_window   (cfg_window[WINDOW_BITS*p +: WINDOW_BITS]),
      .beat_valid   (beat_valid[p]),
      .beat_payload (beat_payload[p]),
      .beat_flag    (beat_data[p][BEAT_BITS-1]),
      .beat_stream  (beat_data[p][BEAT_BITS-2 -: STREAM_BITS]),
      .beat_pop     (beat_pop[p]),
      .tag_valid    (tag_valid[p]),
      .tag_data     (tag_data[TAG_BITS*p +: TAG_BITS]),
      .ack_valid    (lookup_ack_valid[p]),
      .ack_stream   (lookup_ack_stream[p]),
      .ack_epoch    (lookup_ack_epoch[p]),
      .ack_count    (lookup_ack_count[p]),
      .ack_to_bank  (ack_to_bank[p]),
      .close_full   (close_full[p]),
      .hold_ready   (hold_ready[p]),
      .flag_accept  (flag_accept[p]),
      .flag_epoch   (flag_epoch[p]),
      .flag_count   (flag_count[p]),
      .flag_slot    (flag_slot[p]),
      .pick_valid   (pick_valid[p]),
      .pick_stream  (pick_stream),
      .pick_slot    (pick_slot[p]),
      .pick_seq     (pick_seq[p]),
      .open_slots   (open_slots[p]),
      .oldest_slots (oldest_slots[p]),
      .heads        (heads[p])
    );

    wou_counter_bank u_counter_bank (
      .clk          (clk),
      .reset_n_q    (reset_n_q),
      .ack_in_valid (ack_valid[p]),
      .ack_in_data  (ack_data[SLICE_ACK_BITS*p +: SLICE_ACK_BITS]),
      .ack_valid    (lookup_ack_valid[p]),
      .ack_stream   (lookup_ack_stream[p]),
      .ack_epoch    (lookup_ack_epoch[p]),
      .ack_count    (lookup_ack_count[p]),
      .ack_to_bank  (ack_to_bank[p]),
      .close_valid  (flag_accept[p]),
      .close_stream (beat_data[p][BEAT_BITS-2 -: STREAM_BITS]),
      .close_epoch  (flag_epoch[p]),
      .close_value  (flag_count[p]),
      .close_full   (close_full[p]),
      .drain_valid  (drain_valid[p]),
      .drain_stream (drain_stream[p]),
      .drain_epoch  (drain_epoch[p])
    );

    wou_drain_tracker u_drain_tracker (
      .clk            (clk),
      .reset_n_q      (reset_n_q),
      .open_slots     (open_slots[p]),
      .oldest_slots   (oldest_slots[p]),
      .heads          (heads[p]),
      .close_valid    (flag_accept[p]),
      .close_stream   (beat_data[p][BEAT_BITS-2 -: STREAM_BITS]),
      .close_epoch    (flag_epoch[p]),
      .close_count    (flag_count[p]),
      .drain_valid    (drain_valid[p]),
      .drain_stream   (drain_stream[p]),
      .drain_epoch    (drain_epoch[p]),
      .newest_valid   (newest_valid[p]),
      .newest_stream  (newest_stream[p]),
      .newest_slot    (newest_slot[p]),
      .pending_valid  (pending_valid[p]),
      .pending_stream (pending_stream[p]),
      .pending_slot   (pending_slot[p]),
      .eligible       (eligible[p])
    );

    wou_staging u_staging (
      .clk            (clk),
      .reset_n_q      (reset_n_q),
      .scan_en        (scan_en),
      .flag_accept    (flag_accept[p]),
      .flag_stream    (beat_data[p][BEAT_BITS-2 -: STREAM_BITS]),
      .flag_slot      (flag_slot[p]),
      .flag_header    (beat_data[p][HEADER_BITS-1:0]),
      .hold_ready     (hold_ready[p]),
      .payload_valid  (beat_pop[p] & beat_payload[p]),
      .payload_second (beat_second[p]),
      .payload_data   (beat_data[p]),
      .header_pending (header_pending[p]),
      .header_slot    (header_slot[p]),
      .header_data    (header_data[p]),
      .header_grant   (header_grant[p]),
      .read_valid     (read_valid[p]),
      .read_slot      (pick_slot[p]),
      .read_data      (read_data[p]),
      .newest_valid   (newest_valid[p]),
      .newest_stream  (newest_stream[p]),
      .newest_slot    (newest_slot[p]),
      .pending_valid  (pending_valid[p]),
      .pending_stream (pending_stream[p]),
      .pending_slot   (pending_slot[p])
    );
  end

  wou_release u_release (
    .clk            (clk),
    .reset_n_q      (reset_n_q),
    .reset_n_next   (rst_n),
    .scan_en        (scan_en),
    .eligible       (eligible),
    .pick_valid     (pick_valid),
    .pick_stream    (pick_stream),
    .pick_slot      (pick_slot),
    .pick_seq       (pick_seq),
    .header_pending (header_pending),
    .header_slot    (header_slot),
    .header_data    (header_data),
    .header_grant   (header_grant),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_ready      (rel_ready)
  );

  // Scan chains are stitched in the netlist.
  assign scan_out = '0;

endmodule
