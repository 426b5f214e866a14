// Relation for the last bank write mutant of port 0
// The mutant matches the last-write register also in cycles without a bank
// write. The register then holds the key of the invalid oldest close entry,
// which is always the open epoch of its stream, and no acknowledgment of an
// open epoch reaches the bank, so no update matches it.
localparam int BANK_PORT = 0;

// The first cycle's update register is free, so the mutant may write the
// bank differently there. Start from the state that a reset cycle leaves.
always_comb
  if (!started) assume (!a.g_port[BANK_PORT].u_counter_bank.update_valid);

// reset register of the cycle before
logic reset_before;

always_ff @(posedge clk)
  reset_before <= a.reset_n_q;

logic [STREAM_BITS-1:0] entry_stream;
logic [EPOCH_BITS-1:0] entry_epoch;

assign {entry_stream, entry_epoch} = a.g_port[BANK_PORT].u_counter_bank.entry_key[0];

always_comb
  if (started) begin
    ack_fact: assert (!a.g_port[BANK_PORT].u_counter_bank.ack_valid || reset_before);

    // An invalid oldest entry holds the last close key, with no flag taken.
    if (reset_before && !a.g_port[BANK_PORT].u_counter_bank.entry_valid[0])
      entry_fact: assert (entry_epoch == a.g_port[BANK_PORT].u_stream_state.open_slot_space[entry_stream]);

    if (a.g_port[BANK_PORT].u_counter_bank.update_valid && !a.g_port[BANK_PORT].u_counter_bank.written_valid)
      written_fact: assert (a.g_port[BANK_PORT].u_counter_bank.written_key != a.g_port[BANK_PORT].u_counter_bank.update_key);
  end
