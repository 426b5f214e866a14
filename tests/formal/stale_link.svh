// Relation for a link enable mutant of one staging slot
// The runner defines WOU_LINK_PORT and WOU_LINK_SLOT. The mutant loads that
// slot's link in other cycles than the design: only while the slot is the
// tail of a list (tail_link), or not in the reset (link_reset). A link is
// read only while its slot is the head of a list, and a tail's link only by
// the release that empties its list, so the copies may differ there and in
// the heads of empty lists.
localparam int LINK_PORT = `WOU_LINK_PORT;
localparam int LINK_SLOT = `WOU_LINK_SLOT;

// The interface gives each port a window of 2 to 16.
always_comb
  for (int p = 0; p < 2; p++)
    assume (cfg_window[WINDOW_BITS*p +: WINDOW_BITS] >= 5'd2 && cfg_window[WINDOW_BITS*p +: WINDOW_BITS] <= 5'd16);

// The one-copy harness proves the slot record of the port first. A bounded
// run checks it here instead.
`ifdef WOU_SLOT_FACTS_CHECKED
`define SLOT_RECORD_FACT assert
`else
`define SLOT_RECORD_FACT assume
`endif
for (genvar p = LINK_PORT; p < LINK_PORT + 1; p++) begin : g_record
  `include "slot_record.svh"

  // No other slot in use holds the stream and epoch of the mutated slot.
  // The one copy proves this for every two slots (its pair task).
  for (genvar y = 0; y < SLOTS; y++) begin : g_match
    if (y != LINK_SLOT) begin : g_other
      always_comb
        if (started)
          `SLOT_RECORD_FACT (!(used[LINK_SLOT] && used[y] && owner[y] == owner[LINK_SLOT] && epoch[y] == epoch[LINK_SLOT]));
    end
  end
end

logic slot_used;
logic slot_tail;
logic design_load;
logic mutant_load;
logic stale;

assign slot_used = g_record[LINK_PORT].used[LINK_SLOT];
assign slot_tail = g_record[LINK_PORT].epoch[LINK_SLOT]
                   == g_record[LINK_PORT].last_epoch[g_record[LINK_PORT].owner[LINK_SLOT]];
assign design_load = a.g_port[LINK_PORT].u_stream_state.next_enable[LINK_SLOT];
assign mutant_load = b.g_port[LINK_PORT].u_stream_state.next_enable[LINK_SLOT];

// Mark the link while only one copy has loaded it since both last did.
always_ff @(posedge clk)
  if (design_load && mutant_load)
    stale <= 1'b0;
  else if (design_load || mutant_load)
    stale <= 1'b1;

// what the mutant changes
always_comb
  if (started) begin
    if (stale)
      stale_fact: assert (!slot_used || slot_tail);
    else
      link_fact: assert (a.g_port[LINK_PORT].u_stream_state.g_link[LINK_SLOT].next_slot
                         == b.g_port[LINK_PORT].u_stream_state.g_link[LINK_SLOT].next_slot);
    beat_fact: assert (a.u_release.out_beat != 2'd3);
    if (a.u_release.staged) staged_fact: assert (a.u_release.staged_sideband == b.u_release.staged_sideband);
    if (a.u_release.buffer_valid) buffer_fact: assert (a.u_release.buffer_sideband == b.u_release.buffer_sideband);
    if (a.u_release.out_valid) out_fact: assert (a.u_release.out_data == b.u_release.out_data);
  end

for (genvar s = 0; s < STREAMS; s++) begin : g_head
  always_comb
    if (started && g_record[LINK_PORT].closed_count[s] != '0)
      head_fact: assert (a.g_port[LINK_PORT].u_stream_state.g_stream[s].head
                         == b.g_port[LINK_PORT].u_stream_state.g_stream[s].head);
end
