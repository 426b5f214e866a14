// Staging slot record of one port
// The includer sits in a generate block with the port number p and defines
// SLOT_RECORD_FACT: the one-copy harness proves these facts of the design,
// and a pair takes them as given for its copy a.
logic [STREAMS-1:0][SEQ_BITS-1:0] closed_count;
logic [STREAMS-1:0][EPOCH_BITS-1:0] oldest_epoch;
logic [STREAMS-1:0][EPOCH_BITS-1:0] last_epoch;
logic [STREAMS-1:0][SLOT_BITS-1:0] list_head;
logic [STREAMS-1:0][SLOT_BITS-1:0] list_tail;
logic [SLOTS-1:0][SLOT_BITS-1:0] link;

for (genvar s = 0; s < STREAMS; s++) begin : g_stream_view
  assign closed_count[s] = a.g_port[p].u_stream_state.g_stream[s].open_seq
                           - a.g_port[p].u_stream_state.g_stream[s].oldest_seq;
  assign oldest_epoch[s] = a.g_port[p].u_stream_state.g_stream[s].oldest_seq[EPOCH_BITS-1:0];
  assign last_epoch[s] = a.g_port[p].u_stream_state.g_stream[s].open_seq[EPOCH_BITS-1:0] - EPOCH_BITS'(1);
  assign list_head[s] = a.g_port[p].u_stream_state.g_stream[s].head;
  assign list_tail[s] = a.g_port[p].u_stream_state.g_stream[s].tail;
end

for (genvar x = 0; x < SLOTS; x++) begin : g_link_view
  assign link[x] = a.g_port[p].u_stream_state.g_link[x].next_slot;
end

// stream and epoch of every staging slot in use
logic [SLOTS-1:0] used;
logic [SLOTS-1:0][3:0] owner;
logic [SLOTS-1:0][EPOCH_BITS-1:0] epoch;

logic take_valid;
logic [SLOT_BITS-1:0] take_slot;
logic [3:0] take_stream;
logic [EPOCH_BITS-1:0] take_epoch;
logic release_valid;
logic [SLOT_BITS-1:0] release_slot;
logic [SLOTS-1:0] free_map;
logic offer_valid;
logic [SLOT_BITS-1:0] offer_slot;

assign take_valid = a.g_port[p].u_stream_state.flag_accept;
assign take_slot = a.g_port[p].u_stream_state.free_slot;
assign take_stream = a.g_port[p].u_stream_state.beat_stream[3:0];
assign take_epoch = a.g_port[p].u_stream_state.flag_epoch;
assign release_valid = a.g_port[p].u_stream_state.pick_valid;
assign release_slot = a.g_port[p].u_stream_state.pick_slot;
assign free_map = a.g_port[p].u_stream_state.u_slot_pool.free_map;
assign offer_valid = a.g_port[p].u_stream_state.u_slot_pool.free_valid;
assign offer_slot = a.g_port[p].u_stream_state.u_slot_pool.free_slot;

always_ff @(posedge clk) begin
  if (!a.reset_n_q) begin
    used <= '0;
  end else begin
    if (release_valid) used[release_slot] <= 1'b0;
    if (take_valid) begin
      used[take_slot] <= 1'b1;
      owner[take_slot] <= take_stream;
      epoch[take_slot] <= take_epoch;
    end
  end
end

// lists: the head holds the oldest epoch and the tail the newest
for (genvar s = 0; s < STREAMS; s++) begin : g_stream_record
  always_comb
    if (started) begin
      record_count: `SLOT_RECORD_FACT (closed_count[s] <= SEQ_BITS'(15));
      if (closed_count[s] != '0) begin
        record_head: `SLOT_RECORD_FACT (used[list_head[s]] && owner[list_head[s]] == 4'(s)
                                        && epoch[list_head[s]] == oldest_epoch[s]);
        record_tail: `SLOT_RECORD_FACT (used[list_tail[s]] && owner[list_tail[s]] == 4'(s)
                                        && epoch[list_tail[s]] == last_epoch[s]);
      end
      if (a.u_release.spacing == '0 && a.u_release.eligible[p][s])
        record_eligible: `SLOT_RECORD_FACT (closed_count[s] != '0);
    end
end

// slots: closed, not free, linked to the next epoch
for (genvar x = 0; x < SLOTS; x++) begin : g_slot_record
  logic [3:0] stream;
  logic [SLOT_BITS-1:0] next_slot;
  logic [EPOCH_BITS-1:0] rank;

  assign stream = owner[x];
  assign next_slot = link[x];
  assign rank = epoch[x] - oldest_epoch[stream];

  always_comb
    if (started && used[x]) begin
      record_rank: `SLOT_RECORD_FACT (SEQ_BITS'(rank) < closed_count[stream]);
      record_pool: `SLOT_RECORD_FACT (!free_map[x] && !(offer_valid && offer_slot == SLOT_BITS'(x)));
      if (epoch[x] != last_epoch[stream])
        record_link: `SLOT_RECORD_FACT (used[next_slot] && owner[next_slot] == stream
                                        && epoch[next_slot] == epoch[x] + EPOCH_BITS'(1));
    end
end

// pool, window and pick
always_comb
  if (started) begin
    record_offer: `SLOT_RECORD_FACT (!offer_valid || !free_map[offer_slot]);
    record_window: `SLOT_RECORD_FACT (a.g_port[p].u_stream_state.window_limit <= 4'd14);
    if (a.u_release.picked && a.u_release.picked_port == 1'(p))
      record_pick: `SLOT_RECORD_FACT (a.u_release.picked_stream < STREAM_BITS'(STREAMS)
                                      && closed_count[a.u_release.picked_stream[3:0]] != '0);
  end
