// One design slice with its staging slot record
module wou_slice_single
  import wou_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   req_valid,
  input  logic [2*BEAT_BITS-1:0]       req_data,
  input  logic                         rel_ready,
  input  logic [1:0]                   ack_valid,
  input  logic [2*SLICE_ACK_BITS-1:0]  ack_data,
  input  logic [1:0]                   cfg_enable,
  input  logic [2*WINDOW_BITS-1:0]     cfg_window,
  input  logic                         scan_en,
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  input  logic [3:0]                   probe_stream_in,
  input  logic [SLOT_BITS-1:0]         probe_slot_in,
  input  logic [SLOT_BITS-1:0]         probe_other_in
);

  wou_slice a (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (),
    .tag_valid  (),
    .tag_data   (),
    .rel_valid  (),
    .rel_data   (),
    .rel_ready  (rel_ready),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .cfg_enable (cfg_enable),
    .cfg_window (cfg_window),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  logic [1:0] cycles = '0;
  logic started;

  // reset as in the pair
  always_ff @(posedge clk) begin
    if (cycles != 2'd3) cycles <= cycles + 2'd1;
  end

  assign started = cycles != 2'd0;

  always_comb begin
    assume (!scan_en);
    if (cycles < 2'd2) assume (!rst_n);
    if (!started) assume (!a.reset_n_q);
  end

  // The probes are taken once at the start and then held, so a probe fact
  // proved in every cycle holds for every stream or slot, and its task may
  // take it for the same stream or slot one cycle earlier.
  logic [3:0] probe_stream;
  logic [SLOT_BITS-1:0] probe_slot;
  logic [SLOT_BITS-1:0] probe_other;

  always_ff @(posedge clk) begin
    if (!started) begin
      probe_stream <= probe_stream_in;
      probe_slot <= probe_slot_in;
      probe_other <= probe_other_in;
    end
  end

  // facts that the pairs take
`define HEADER_TURN_FACT assert
`define SLOT_RECORD_FACT assert
  `include "header_turn_facts.svh"

  for (genvar p = 0; p < 2; p++) begin : g_record
    `include "slot_record.svh"

    // probe views
    logic [3:0] probe_owner;
    logic [SLOT_BITS-1:0] probe_next;
    logic [EPOCH_BITS-1:0] probe_distance;

    assign probe_owner = owner[probe_slot];
    assign probe_next = link[probe_slot];
    assign probe_distance = epoch[probe_slot] - oldest_epoch[probe_owner];

    always_comb
      if (started) begin
        probe_count: assert (closed_count[probe_stream] <= SEQ_BITS'(15));
        if (a.u_release.spacing == '0 && a.u_release.eligible[p][probe_stream])
          probe_eligible: assert (closed_count[probe_stream] != '0);
        if (closed_count[probe_stream] != '0) begin
          probe_head: assert (used[list_head[probe_stream]] && owner[list_head[probe_stream]] == probe_stream
                              && epoch[list_head[probe_stream]] == oldest_epoch[probe_stream]);
          probe_tail: assert (used[list_tail[probe_stream]] && owner[list_tail[probe_stream]] == probe_stream
                              && epoch[list_tail[probe_stream]] == last_epoch[probe_stream]);
        end
        if (used[probe_slot]) begin
          probe_rank: assert (SEQ_BITS'(probe_distance) < closed_count[probe_owner]);
          probe_pool: assert (!free_map[probe_slot] && !(offer_valid && offer_slot == probe_slot));
          if (epoch[probe_slot] != last_epoch[probe_owner])
            probe_link: assert (used[probe_next] && owner[probe_next] == probe_owner
                                && epoch[probe_next] == epoch[probe_slot] + EPOCH_BITS'(1));
        end
      end

    // No other slot in use holds the probe slot's stream and epoch. The
    // slot tasks take this row for the probe slot as given, and the pair
    // task proves it for every two slots through the second probe.
    for (genvar y = 0; y < SLOTS; y++) begin : g_pair_probe
      always_comb
        if (started && probe_slot != SLOT_BITS'(y))
          probe_pair: assert (!(used[probe_slot] && used[y] && owner[y] == probe_owner && epoch[y] == epoch[probe_slot]));
    end

    always_comb
      if (started && probe_slot != probe_other)
        probe_match: assert (!(used[probe_slot] && used[probe_other] && owner[probe_other] == probe_owner
                               && epoch[probe_other] == epoch[probe_slot]));

    // The newest flag is in use, and an eligible stream's head is not a
    // flag taken in the last two cycles.
    always_comb
      if (started && flag_age[p] <= 3'd3)
        timing_newest: assert (a.g_port[p].u_staging.newest_stream < STREAM_BITS'(STREAMS)
                               && used[a.g_port[p].u_staging.newest_slot]
                               && owner[a.g_port[p].u_staging.newest_slot] == a.g_port[p].u_staging.newest_stream[3:0]);

    for (genvar s = 0; s < STREAMS; s++) begin : g_head_timing
      always_comb
        if (started && a.u_release.spacing == '0 && a.u_release.eligible[p][s] && flag_age[p] <= 3'd2)
          timing_head: assert (list_head[s] != a.g_port[p].u_staging.newest_slot);
    end

    always_comb
      if (started && a.u_release.spacing == '0 && a.u_release.eligible[p][probe_stream] && flag_age[p] <= 3'd2)
        probe_timing: assert (list_head[probe_stream] != a.g_port[p].u_staging.newest_slot);
  end

  // three-beat order of the input buffer and the staging
  for (genvar p = 0; p < 2; p++) begin : g_order
    logic first_waiting;
    logic second_waiting;
    logic first_taken;
    logic [1:0] after_head;
    logic [1:0] after_second;

    // first payload beat of a staged flag taken, second not yet
    assign first_waiting = (a.g_port[p].u_input_buffer.beat_valid & a.g_port[p].u_input_buffer.beat_payload
                            & !a.g_port[p].u_input_buffer.beat_second)
                           | (a.g_port[p].u_input_buffer.second_valid & a.g_port[p].u_input_buffer.second_payload
                              & !a.g_port[p].u_input_buffer.second_second);
    assign second_waiting = (a.g_port[p].u_input_buffer.beat_valid & a.g_port[p].u_input_buffer.beat_second)
                            | (a.g_port[p].u_input_buffer.second_valid & a.g_port[p].u_input_buffer.second_second);
    assign first_taken = a.g_port[p].u_staging.receiving & !first_waiting
                         & ((a.g_port[p].u_input_buffer.position == 2'd2) | second_waiting);

    // position of the beat after each entry in its flag write
    assign after_head = a.g_port[p].u_input_buffer.beat_payload
                        ? (a.g_port[p].u_input_buffer.beat_second ? 2'd0 : 2'd2)
                        : (a.g_port[p].u_input_buffer.beat_data[BEAT_BITS-1] ? 2'd1 : 2'd0);
    assign after_second = a.g_port[p].u_input_buffer.second_payload
                          ? (a.g_port[p].u_input_buffer.second_second ? 2'd0 : 2'd2)
                          : (a.g_port[p].u_input_buffer.second_data[BEAT_BITS-1] ? 2'd1 : 2'd0);

    always_comb
      if (started) begin
        order_second: assert (!a.g_port[p].u_input_buffer.second_valid || a.g_port[p].u_input_buffer.beat_valid);
        order_ready: assert (!a.g_port[p].u_input_buffer.second_valid || !a.g_port[p].u_input_buffer.ready_q);
        order_receiving: assert (!a.g_port[p].u_staging.receiving || !a.g_port[p].u_input_buffer.beat_valid
                                 || a.g_port[p].u_input_buffer.beat_payload);
        order_position: assert (!a.g_port[p].u_staging.receiving || a.g_port[p].u_input_buffer.position != 2'd0
                                || second_waiting);
        order_first: assert (!(a.g_port[p].u_staging.receiving && a.g_port[p].u_input_buffer.position == 2'd1)
                             || !a.g_port[p].u_input_buffer.beat_valid);
        order_range: assert (a.g_port[p].u_input_buffer.position != 2'd3);
        order_head: assert (!a.g_port[p].u_input_buffer.beat_valid || a.g_port[p].u_input_buffer.beat_payload
                            || !a.g_port[p].u_input_buffer.beat_second);
        if (a.g_port[p].u_input_buffer.second_valid) begin
          order_after_second: assert (a.g_port[p].u_input_buffer.position == after_second);
          order_entry: assert ({a.g_port[p].u_input_buffer.second_payload, a.g_port[p].u_input_buffer.second_second}
                               == {after_head != 2'd0, after_head == 2'd2});
        end else if (a.g_port[p].u_input_buffer.beat_valid) begin
          order_after_head: assert (a.g_port[p].u_input_buffer.position == after_head);
        end
        if (flag_age[p] == 3'd1)
          order_taken: assert (!first_taken);
      end
  end

endmodule
