// Stream lookup, tagger and per-stream state
module wou_stream_state
  import wou_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n_q,
  input  logic                                  reset_n_next,
  input  logic                                  scan_en,
  input  logic [WINDOW_BITS-1:0]                cfg_window,

  input  logic                                  beat_valid,
  input  logic                                  beat_payload,
  input  logic                                  beat_flag,
  input  logic [STREAM_BITS-1:0]                beat_stream,
  output logic                                  beat_pop,

  output logic                                  tag_valid,
  output logic [TAG_BITS-1:0]                   tag_data,

  input  logic                                  ack_valid,
  input  logic [STREAM_BITS-1:0]                ack_stream,
  input  logic [EPOCH_BITS-1:0]                 ack_epoch,
  input  logic [MERGED_COUNT_BITS-1:0]          ack_count,
  output logic                                  ack_to_bank,

  input  logic                                  close_full,
  input  logic                                  hold_ready,
  output logic                                  flag_accept,
  output logic [EPOCH_BITS-1:0]                 flag_epoch,
  output logic [COUNT_BITS-1:0]                 flag_count,
  output logic [SLOT_BITS-1:0]                  flag_slot,

  input  logic                                  pick_valid,
  input  logic [STREAM_BITS-1:0]                pick_stream,
  output logic [SLOT_BITS-1:0]                  pick_slot,
  output logic [SEQ_BITS-1:0]                   pick_seq,

  output logic [STREAMS-1:0][EPOCH_BITS-1:0]    open_slots,
  output logic [STREAMS-1:0][EPOCH_BITS-1:0]    oldest_slots,
  output logic [STREAMS-1:0][SLOT_BITS-1:0]     heads
);

  localparam int STREAM_SPACE = 1 << STREAM_BITS;
  localparam logic [STREAM_SPACE-1:0] STREAM_PRESENT = {STREAM_SPACE{1'b1}} >> (STREAM_SPACE - STREAMS);
  localparam int COUNT_EXTRA = COUNT_BITS - MERGED_COUNT_BITS;

  // state read views, padded to the stream field
  logic [STREAM_SPACE-1:0][SEQ_BITS-1:0] open_space;
  logic [STREAM_SPACE-1:0][SEQ_BITS-1:0] oldest_space;
  logic [STREAM_SPACE-1:0][EPOCH_BITS-1:0] open_slot_space;
  logic [STREAM_SPACE-1:0][EPOCH_BITS-1:0] oldest_slot_space;
  logic [STREAM_SPACE-1:0][COUNT_BITS-1:0] count_space;
  logic [STREAM_SPACE-1:0][SLOT_BITS-1:0] head_space;
  logic [STREAM_SPACE-1:0][SLOT_BITS-1:0] tail_space;
  logic [SLOTS-1:0][SLOT_BITS-1:0] next_space;

  logic [EPOCH_BITS-1:0] window_limit;
  logic tag_issued;
  logic free_valid;
  logic [SLOT_BITS-1:0] free_slot;

  logic request_present;
  logic [SEQ_BITS-1:0] request_open_seq;
  logic [EPOCH_BITS-1:0] request_open_slot;
  logic [EPOCH_BITS-1:0] request_oldest_slot;
  logic [COUNT_BITS-1:0] request_count;
  logic [SLOT_BITS-1:0] request_tail;
  logic [EPOCH_BITS-1:0] closed_epochs;
  logic list_empty;
  logic window_open;
  logic count_full;
  logic is_write;
  logic is_head;
  logic head_ready;
  logic write_accept;

  logic ack_present;
  logic [EPOCH_BITS-1:0] ack_open_slot;
  logic [EPOCH_BITS-1:0] ack_oldest_slot;
  logic [COUNT_BITS-1:0] ack_open_count;
  logic [EPOCH_BITS-1:0] ack_age;
  logic [EPOCH_BITS-1:0] ack_span;
  logic ack_open;
  logic request_acked;

  logic [COUNT_BITS-1:0] count_plus;
  logic [MERGED_COUNT_BITS:0] ack_less_one;
  logic [COUNT_BITS:0] request_less_ack;
  logic [COUNT_BITS:0] request_less_ack_plus;
  logic [COUNT_BITS:0] open_less_ack;
  logic [COUNT_BITS-1:0] request_drop;
  logic [COUNT_BITS-1:0] request_drop_plus;
  logic [COUNT_BITS-1:0] ack_drop;
  logic [COUNT_BITS-1:0] request_next;
  logic request_count_write;

  logic [COUNT_BITS-1:0] count_write_request;
  logic [COUNT_BITS-1:0] count_write_ack;
  logic [SEQ_BITS-1:0] open_write;
  logic [SEQ_BITS-1:0] oldest_write;
  logic [SLOT_BITS-1:0] head_write_pick;
  logic pick_empties;

  logic [STREAMS-1:0] request_select;
  logic [STREAMS-1:0] ack_select;
  logic [STREAMS-1:0] pick_select;
  logic [STREAMS-1:0] pick_hit;
  logic [STREAMS-1:0] open_enable;
  logic [STREAMS-1:0] count_enable;
  logic [STREAMS-1:0] oldest_enable;
  logic [STREAMS-1:0] head_enable;
  logic [SLOTS-1:0] next_enable;

  // epoch window, less the one to close and the one to open
  always_ff @(posedge clk) begin
    window_limit <= EPOCH_BITS'(cfg_window - WINDOW_MIN);
  end

  // request lookup
  assign request_present = STREAM_PRESENT[beat_stream];
  assign request_open_seq = open_space[beat_stream];
  assign request_open_slot = request_open_seq[EPOCH_BITS-1:0];
  assign request_oldest_slot = oldest_slot_space[beat_stream];
  assign request_count = count_space[beat_stream];
  assign request_tail = tail_space[beat_stream];

  assign closed_epochs = request_open_slot - request_oldest_slot;
  assign list_empty = closed_epochs == '0;
  assign window_open = closed_epochs <= window_limit;
  assign count_full = &request_count;

  // accept or wait
  assign is_write = !beat_payload & !beat_flag;
  assign is_head = !beat_payload & beat_flag;
  assign head_ready = window_open & !close_full & free_valid & hold_ready;
  assign write_accept = beat_valid & request_present & is_write & !count_full;
  assign flag_accept = beat_valid & request_present & is_head & head_ready;
  assign beat_pop = beat_valid & (beat_payload | !request_present | (is_write & !count_full) | (is_head & head_ready));

  // acknowledgment lookup
  assign ack_present = STREAM_PRESENT[ack_stream];
  assign ack_open_slot = open_slot_space[ack_stream];
  assign ack_oldest_slot = oldest_slot_space[ack_stream];
  assign ack_open_count = count_space[ack_stream];
  assign ack_age = ack_epoch - ack_oldest_slot;
  assign ack_span = ack_open_slot - ack_oldest_slot;
  assign ack_open = ack_valid & ack_present & (ack_epoch == ack_open_slot);
  assign ack_to_bank = ack_valid & ack_present & (ack_age < ack_span);
  assign request_acked = ack_open & (ack_stream == beat_stream);

  // Form every outcome of the request stream's count in parallel and pick late,
  // because the write and acknowledgment decisions arrive at the end of the lookup.
  assign count_plus = request_count + COUNT_BITS'(1);
  assign ack_less_one = {1'b0, ack_count} - (MERGED_COUNT_BITS + 1)'(1);
  assign request_less_ack = {1'b0, request_count} - (COUNT_BITS + 1)'(ack_count);
  assign request_less_ack_plus = {1'b0, request_count} - {{COUNT_EXTRA{ack_less_one[MERGED_COUNT_BITS]}}, ack_less_one};
  assign open_less_ack = {1'b0, ack_open_count} - (COUNT_BITS + 1)'(ack_count);

  // saturate at zero
  assign request_drop = request_less_ack[COUNT_BITS] ? '0 : request_less_ack[COUNT_BITS-1:0];
  assign request_drop_plus = request_less_ack_plus[COUNT_BITS] ? '0 : request_less_ack_plus[COUNT_BITS-1:0];
  assign ack_drop = open_less_ack[COUNT_BITS] ? '0 : open_less_ack[COUNT_BITS-1:0];

  always_comb begin
    if (request_acked) begin
      request_next = write_accept ? request_drop_plus : request_drop;
    end else begin
      request_next = write_accept ? count_plus : request_count;
    end
  end

  assign request_count_write = write_accept | flag_accept | request_acked;

  // close the open epoch
  assign flag_epoch = request_open_slot;
  assign flag_count = request_acked ? request_drop : request_count;
  assign flag_slot = free_slot;

  // Shared write values carry zero in reset, when every stream's gate is open.
  assign count_write_request = (flag_accept | !reset_n_q) ? '0 : request_next;
  assign count_write_ack = reset_n_q ? ack_drop : '0;
  assign open_write = reset_n_q ? request_open_seq + SEQ_BITS'(1) : '0;
  assign oldest_write = reset_n_q ? pick_seq + SEQ_BITS'(1) : '0;

  // release pick
  assign pick_slot = head_space[pick_stream];
  assign pick_seq = oldest_space[pick_stream];

  // A flag appended in the cycle that its stream's only closed epoch leaves becomes the head.
  assign pick_empties = flag_accept & (pick_stream == beat_stream) & (request_tail == pick_slot);
  assign head_write_pick = pick_empties ? free_slot : next_space[pick_slot];

  // stream enables
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      request_select[s] = beat_stream == STREAM_BITS'(s);
      ack_select[s] = ack_stream == STREAM_BITS'(s);
      pick_select[s] = pick_stream == STREAM_BITS'(s);
    end
  end

  assign pick_hit = pick_select & {STREAMS{pick_valid}};
  assign open_enable = {STREAMS{!reset_n_q}} | (request_select & {STREAMS{flag_accept}});
  assign count_enable = {STREAMS{!reset_n_q}} | (request_select & {STREAMS{request_count_write}}) | (ack_select & {STREAMS{ack_open}});
  assign oldest_enable = {STREAMS{!reset_n_q}} | pick_hit;
  assign head_enable = {STREAMS{!reset_n_q}} | (request_select & {STREAMS{flag_accept & list_empty}}) | pick_hit;

  // per-stream registers
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic open_clock;
    logic count_clock;
    logic oldest_clock;
    logic head_clock;
    logic [SEQ_BITS-1:0] open_seq;
    logic [SEQ_BITS-1:0] oldest_seq;
    logic [COUNT_BITS-1:0] open_count;
    logic [SLOT_BITS-1:0] head;
    logic [SLOT_BITS-1:0] tail;

    wou_clock_gate u_open_gate (
      .clk       (clk),
      .enable    (open_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (open_clock)
    );

    wou_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (count_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (count_clock)
    );

    wou_clock_gate u_oldest_gate (
      .clk       (clk),
      .enable    (oldest_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (oldest_clock)
    );

    wou_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (head_clock)
    );

    always_ff @(posedge open_clock) begin
      open_seq <= open_write;
      tail <= free_slot;
    end

    always_ff @(posedge count_clock) begin
      open_count <= request_select[s] ? count_write_request : count_write_ack;
    end

    always_ff @(posedge oldest_clock) begin
      oldest_seq <= oldest_write;
    end

    always_ff @(posedge head_clock) begin
      head <= pick_hit[s] ? head_write_pick : free_slot;
    end

    assign open_space[s] = open_seq;
    assign oldest_space[s] = oldest_seq;
    assign open_slot_space[s] = open_seq[EPOCH_BITS-1:0];
    assign oldest_slot_space[s] = oldest_seq[EPOCH_BITS-1:0];
    assign count_space[s] = open_count;
    assign head_space[s] = head;
    assign tail_space[s] = tail;

    assign open_slots[s] = open_seq[EPOCH_BITS-1:0];
    assign oldest_slots[s] = oldest_seq[EPOCH_BITS-1:0];
    assign heads[s] = head;
  end

  // streams beyond the build read as zero
  for (genvar s = STREAMS; s < STREAM_SPACE; s++) begin : g_absent
    assign open_space[s] = '0;
    assign oldest_space[s] = '0;
    assign open_slot_space[s] = '0;
    assign oldest_slot_space[s] = '0;
    assign count_space[s] = '0;
    assign head_space[s] = '0;
    assign tail_space[s] = '0;
  end

  // staging slot links
  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      next_enable[x] = !reset_n_q | (flag_accept & !list_empty & (request_tail == SLOT_BITS'(x)));
    end
  end

  for (genvar x = 0; x < SLOTS; x++) begin : g_link
    logic link_clock;
    logic [SLOT_BITS-1:0] next_slot;

    wou_clock_gate u_link_gate (
      .clk       (clk),
      .enable    (next_enable[x]),
      .scan_en   (scan_en),
      .gated_clk (link_clock)
    );

    always_ff @(posedge link_clock) begin
      next_slot <= free_slot;
    end

    assign next_space[x] = next_slot;
  end

  wou_slot_pool u_slot_pool (
    .clk           (clk),
    .reset_n_q     (reset_n_q),
    .allocate      (flag_accept),
    .release_valid (pick_valid),
    .release_slot  (pick_slot),
    .free_valid    (free_valid),
    .free_slot     (free_slot)
  );

  // tag
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      tag_issued <= 1'b0;
    end else begin
      tag_issued <= reset_n_next & beat_pop & !beat_payload;
    end
    tag_data <= {beat_stream, request_present ? request_open_seq : {SEQ_BITS{1'b1}}};
  end

  assign tag_valid = tag_issued;

endmodule
