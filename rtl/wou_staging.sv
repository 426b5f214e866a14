// Flag staging for one port
module wou_staging
  import wou_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n_q,
  input  logic                    scan_en,

  input  logic                    flag_accept,
  input  logic [STREAM_BITS-1:0]  flag_stream,
  input  logic [SLOT_BITS-1:0]    flag_slot,
  input  logic [HEADER_BITS-1:0]  flag_header,
  output logic                    hold_ready,

  input  logic                    payload_valid,
  input  logic                    payload_second,
  input  logic [BEAT_BITS-1:0]    payload_data,

  output logic                    header_pending,
  output logic [SLOT_BITS-1:0]    header_slot,
  output logic [HEADER_BITS-1:0]  header_data,
  input  logic                    header_grant,

  input  logic                    read_valid,
  input  logic [SLOT_BITS-1:0]    read_slot,
  output logic [2*BEAT_BITS-1:0]  read_data,

  output logic                    newest_valid,
  output logic [STREAM_BITS-1:0]  newest_stream,
  output logic [SLOT_BITS-1:0]    newest_slot,
  output logic                    pending_valid,
  output logic [STREAM_BITS-1:0]  pending_stream,
  output logic [SLOT_BITS-1:0]    pending_slot
);

  logic receiving;
  logic first_capture;
  logic second_capture;
  logic payload_write;
  logic header_clock;
  logic first_clock;
  logic second_clock;
  logic [BEAT_BITS-1:0] first_beat;
  logic [BEAT_BITS-1:0] second_beat;

  // newest flag
  always_ff @(posedge clk) begin
    if (flag_accept) begin
      newest_stream <= flag_stream;
      newest_slot <= flag_slot;
    end
  end

  assign newest_valid = header_pending | receiving;
  assign header_slot = newest_slot;

  // header hold
  assign hold_ready = !header_pending | header_grant;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      header_pending <= 1'b0;
    end else begin
      header_pending <= flag_accept | (header_pending & !header_grant);
    end
  end

  wou_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (flag_accept | !reset_n_q),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_data <= flag_header;
  end

  // Payload beats of a flag that was not staged find receiving low and are dropped.
  assign first_capture = payload_valid & !payload_second & receiving;
  assign second_capture = payload_valid & payload_second & receiving;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      receiving <= 1'b0;
    end else begin
      receiving <= flag_accept | (receiving & !second_capture);
    end
  end

  wou_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_capture | !reset_n_q),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  wou_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_capture | !reset_n_q),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_beat <= payload_data;
  end

  always_ff @(posedge second_clock) begin
    second_beat <= payload_data;
  end

  // The payload write waits only for a release read, which comes at most once in
  // three cycles, so it is done before the next flag's second beat arrives.
  assign payload_write = pending_valid & !read_valid;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= second_capture | (pending_valid & !payload_write);
    end
    if (second_capture) begin
      pending_stream <= newest_stream;
      pending_slot <= newest_slot;
    end
  end

  wou_payload_ram u_payload_ram (
    .clk        (clk),
    .enable     (read_valid | payload_write),
    .write      (!read_valid),
    .addr       (read_valid ? read_slot : pending_slot),
    .write_data ({second_beat, first_beat}),
    .read_data  (read_data)
  );

endmodule
