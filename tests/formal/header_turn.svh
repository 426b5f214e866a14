// Relation for the header-write turn mutant of the release
// The mutant may write a header a cycle or two later than the design, so
// the header memories of the two copies hold the same words only once both
// have written. Both write the same word from the same hold, so it is
// enough that no release reads a word whose write is still waiting in
// either copy. Before the reset both copies still hold the same words.

// The one-copy harness proves these facts of the design first. A bounded
// run checks them here instead.
`ifdef WOU_HEADER_FACTS_CHECKED
`define HEADER_TURN_FACT assert
`else
`define HEADER_TURN_FACT assume
`endif
`include "header_turn_facts.svh"

// Both copies hold alike until the reset, because a flag taken in the
// reset cycle still loads the newest flag.
always_comb
  if (!started) begin
    assert (a.header_pending == b.header_pending);
    assert (a.u_release.header_turn == b.u_release.header_turn);
  end

// The mutant's holds wait no longer than the design's, whatever its turn.
always_comb
  if (started) assert (hold_allowed(a.u_release.spacing, flag_age[0], flag_age[1], b.header_pending));

always_comb
  if (a.u_release.picked) assert (a.u_release.u_header_ram.addr == b.u_release.u_header_ram.addr);

for (genvar p = 0; p < 2; p++) begin : g_relation
  always_comb begin
    if (started && a.u_release.picked && a.u_release.picked_port == 1'(p)) begin
      assert (!(a.g_port[p].u_staging.header_pending && a.g_port[p].u_staging.header_slot == a.u_release.read_slot));
      assert (!(b.g_port[p].u_staging.header_pending && b.g_port[p].u_staging.header_slot == b.u_release.read_slot));
    end
  end
end
