// Relation for the tail link enable mutant of port 1
// The mutant also loads the link of slot 9 while that slot is the tail of a
// list with a staged flag. A tail's link is read only by the release that
// empties its list, so the copies may differ there and in the heads of empty
// lists. The induction needs a record of every staging slot of the port in
// the design: its stream and its rank, the number of flags ahead of it.
localparam int LINK_PORT = 1;
localparam int LINK_SLOT = 9;

// The interface gives each port a window of 2 to 16.
always_comb
  for (int p = 0; p < 2; p++)
    assume (cfg_window[WINDOW_BITS*p +: WINDOW_BITS] >= 5'd2 && cfg_window[WINDOW_BITS*p +: WINDOW_BITS] <= 5'd16);

// stream and link registers of the port
logic [STREAMS-1:0][SEQ_BITS-1:0] closed_count;
logic [STREAMS-1:0][3:0] last_rank;
logic [STREAMS-1:0][SLOT_BITS-1:0] list_head;
logic [STREAMS-1:0][SLOT_BITS-1:0] list_tail;
logic [STREAMS-1:0] head_alike;
logic [SLOTS-1:0][SLOT_BITS-1:0] link;

for (genvar s = 0; s < STREAMS; s++) begin : g_stream_view
  assign closed_count[s] = a.g_port[LINK_PORT].u_stream_state.g_stream[s].open_seq
                           - a.g_port[LINK_PORT].u_stream_state.g_stream[s].oldest_seq;
  assign last_rank[s] = closed_count[s][3:0] - 4'd1;
  assign list_head[s] = a.g_port[LINK_PORT].u_stream_state.g_stream[s].head;
  assign list_tail[s] = a.g_port[LINK_PORT].u_stream_state.g_stream[s].tail;
  assign head_alike[s] = a.g_port[LINK_PORT].u_stream_state.g_stream[s].head
                         == b.g_port[LINK_PORT].u_stream_state.g_stream[s].head;
end

for (genvar x = 0; x < SLOTS; x++) begin : g_link_view
  assign link[x] = a.g_port[LINK_PORT].u_stream_state.g_link[x].next_slot;
end

// record of the staging slots in use
logic [SLOTS-1:0] used;
logic [SLOTS-1:0][3:0] owner;
logic [SLOTS-1:0][3:0] rank;
logic stale;

logic release_valid;
logic [SLOT_BITS-1:0] release_slot;
logic [3:0] release_stream;
logic take_valid;
logic [SLOT_BITS-1:0] take_slot;
logic [3:0] take_stream;
logic [SLOTS-1:0] free_map;
logic offer_valid;
logic [SLOT_BITS-1:0] offer_slot;

assign release_valid = a.g_port[LINK_PORT].u_stream_state.pick_valid;
assign release_slot = a.g_port[LINK_PORT].u_stream_state.pick_slot;
assign release_stream = a.g_port[LINK_PORT].u_stream_state.pick_stream[3:0];
assign take_valid = a.g_port[LINK_PORT].u_stream_state.flag_accept;
assign take_slot = a.g_port[LINK_PORT].u_stream_state.free_slot;
assign take_stream = a.g_port[LINK_PORT].u_stream_state.beat_stream[3:0];
assign free_map = a.g_port[LINK_PORT].u_stream_state.u_slot_pool.free_map;
assign offer_valid = a.g_port[LINK_PORT].u_stream_state.u_slot_pool.free_valid;
assign offer_slot = a.g_port[LINK_PORT].u_stream_state.u_slot_pool.free_slot;

// Follow each flag from its slot's allocation to its release, and mark the
// mutated link while only the mutant has loaded it.
always_ff @(posedge clk) begin
  if (!a.reset_n_q) begin
    used <= '0;
    stale <= 1'b0;
  end else begin
    if (release_valid) begin
      used[release_slot] <= 1'b0;
      for (int x = 0; x < SLOTS; x++)
        if (owner[x] == release_stream) rank[x] <= rank[x] - 4'd1;
    end
    if (take_valid) begin
      used[take_slot] <= 1'b1;
      owner[take_slot] <= take_stream;
      rank[take_slot] <= closed_count[take_stream][3:0] - 4'(release_valid && release_stream == take_stream);
    end
    if (a.g_port[LINK_PORT].u_stream_state.next_enable[LINK_SLOT]) stale <= 1'b0;
    else if (b.g_port[LINK_PORT].u_stream_state.next_enable[LINK_SLOT]) stale <= 1'b1;
  end
end

// lists: a stream's head has rank 0 and its tail the last rank
for (genvar s = 0; s < STREAMS; s++) begin : g_stream_record
  always_comb
    if (started) begin
      count_fact: assert (closed_count[s] <= SEQ_BITS'(15));
      if (closed_count[s] != '0) begin
        head_fact: assert (used[list_head[s]] && owner[list_head[s]] == 4'(s) && rank[list_head[s]] == 4'd0);
        tail_fact: assert (used[list_tail[s]] && owner[list_tail[s]] == 4'(s) && rank[list_tail[s]] == last_rank[s]);
        alike_fact: assert (head_alike[s]);
      end
    end
end

// slots: in use, not free, linked to the next rank
for (genvar x = 0; x < SLOTS; x++) begin : g_slot_record
  logic [3:0] stream;
  logic [SLOT_BITS-1:0] next_slot;

  assign stream = owner[x];
  assign next_slot = link[x];

  always_comb
    if (started && used[x]) begin
      rank_fact: assert (SEQ_BITS'(rank[x]) < closed_count[stream]);
      pool_fact: assert (!free_map[x] && !(offer_valid && offer_slot == SLOT_BITS'(x)));
      if (rank[x] != last_rank[stream])
        next_fact: assert (used[next_slot] && owner[next_slot] == stream && rank[next_slot] == rank[x] + 4'd1);
    end
end

// no two slots in use hold one rank of one stream
for (genvar x = 0; x < SLOTS; x++) begin : g_pair_record
  for (genvar y = x + 1; y < SLOTS; y++) begin : g_other
    always_comb
      if (started) pair_fact: assert (!(used[x] && used[y] && owner[x] == owner[y] && rank[x] == rank[y]));
  end
end

// pool, window and release
always_comb
  if (started) begin
    offer_fact: assert (!offer_valid || !free_map[offer_slot]);
    window_fact: assert (a.g_port[LINK_PORT].u_stream_state.window_limit <= 4'd14);
    spacing_fact: assert (!a.u_release.picked || a.u_release.spacing == 2'd2);
    beat_fact: assert (a.u_release.out_beat != 2'd3);
    if (a.u_release.picked && a.u_release.picked_port == 1'(LINK_PORT))
      pick_fact: assert (a.u_release.picked_stream < STREAM_BITS'(STREAMS)
                         && closed_count[a.u_release.picked_stream[3:0]] != '0);
  end

for (genvar s = 0; s < STREAMS; s++) begin : g_eligible_record
  always_comb
    if (started && a.u_release.spacing == '0 && a.u_release.eligible[LINK_PORT][s])
      eligible_fact: assert (closed_count[s] != '0);
end

// what the mutant changes
always_comb
  if (started) begin
    if (stale)
      stale_fact: assert (!used[LINK_SLOT] || rank[LINK_SLOT] == last_rank[owner[LINK_SLOT]]);
    else
      link_fact: assert (link[LINK_SLOT] == b.g_port[LINK_PORT].u_stream_state.g_link[LINK_SLOT].next_slot);
    if (a.u_release.staged) staged_fact: assert (a.u_release.staged_sideband == b.u_release.staged_sideband);
    if (a.u_release.buffer_valid) buffer_fact: assert (a.u_release.buffer_sideband == b.u_release.buffer_sideband);
    if (a.u_release.out_valid) out_fact: assert (a.u_release.out_data == b.u_release.out_data);
  end
