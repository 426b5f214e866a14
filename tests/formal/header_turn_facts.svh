// Flag timing facts of the design
// The includer defines HEADER_TURN_FACT: the one-copy harness proves these
// facts of the design, and the pair takes them as given for its copy a.

// The interface gives each port a window of 2 to 16.
always_comb
  for (int p = 0; p < 2; p++)
    assume (cfg_window[WINDOW_BITS*p +: WINDOW_BITS] >= 5'd2 && cfg_window[WINDOW_BITS*p +: WINDOW_BITS] <= 5'd16);

// Hold states that the pick spacing and the flag heads allow, whatever the
// turn. A port's hold waits at most three cycles, and a hold in its third
// cycle is granted, so a flag head never waits for its port's hold.
function automatic logic hold_allowed(input logic [1:0] spacing, input logic [2:0] age_0, input logic [2:0] age_1,
                                      input logic [1:0] pending);
  logic [1:0][2:0] age;
  age = {age_1, age_0};
  hold_allowed = spacing != 2'd3;
  if (&pending && !((age_0 == 3'd1 && age_1 == 3'd1) || (spacing == 2'd1 && age_0 <= 3'd2 && age_1 <= 3'd2)))
    hold_allowed = 1'b0;
  for (int p = 0; p < 2; p++) begin
    if (age[p] == 3'd0 || age[p] > 3'd4)
      hold_allowed = 1'b0;
    if (pending[p] && age[p] == 3'd4)
      hold_allowed = 1'b0;
    if (!pending[p] && (age[p] == 3'd1 || (age[p] == 3'd2 && spacing == 2'd1)))
      hold_allowed = 1'b0;
    if (pending[p] && age[p] == 3'd2 && spacing == 2'd0 && !(age[1-p] == 3'd2 || age[1-p] == 3'd3))
      hold_allowed = 1'b0;
    if (pending[p] && age[p] == 3'd2 && spacing == 2'd2 && age[1-p] != 3'd2)
      hold_allowed = 1'b0;
    if (pending[p] && age[p] == 3'd3 && (spacing == 2'd2 || pending[1-p] || !(age[1-p] == 3'd2 || age[1-p] == 3'd3)))
      hold_allowed = 1'b0;
  end
endfunction

// cycles since each port's last flag head was taken, up to 4
logic [1:0][2:0] flag_age;

always_ff @(posedge clk)
  for (int p = 0; p < 2; p++)
    if (!a.reset_n_q)
      flag_age[p] <= 3'd4;
    else if (a.flag_accept[p])
      flag_age[p] <= 3'd1;
    else if (flag_age[p] != 3'd4)
      flag_age[p] <= flag_age[p] + 3'd1;

// pick spacing and holds
always_comb
  if (started) begin
    spacing_fact: `HEADER_TURN_FACT (a.u_release.spacing != 2'd3 && a.u_release.picked == (a.u_release.spacing == 2'd2));
    hold_fact: `HEADER_TURN_FACT (hold_allowed(a.u_release.spacing, flag_age[0], flag_age[1], a.header_pending));
  end

for (genvar p = 0; p < 2; p++) begin : g_flag_timing
  logic flag_head;

  assign flag_head = a.g_port[p].u_input_buffer.beat_valid & !a.g_port[p].u_input_buffer.beat_payload
                     & a.g_port[p].u_input_buffer.beat_data[BEAT_BITS-1];

  always_comb
    if (started) begin

      // A flag head reaches the lookup only after both payload beats of the last one.
      head_fact: `HEADER_TURN_FACT (!flag_head || flag_age[p] >= 3'd3);
      receiving_fact: `HEADER_TURN_FACT (flag_age[p] >= 3'd3 || a.g_port[p].u_staging.receiving);

      // A flag whose payload is staged in its third cycle still blocks its stream as the payload write.
      if (flag_age[p] == 3'd3 && !a.g_port[p].u_staging.receiving)
        staged_fact: `HEADER_TURN_FACT (a.g_port[p].u_staging.pending_valid
                                       && a.g_port[p].u_staging.pending_stream == a.g_port[p].u_staging.newest_stream
                                       && a.g_port[p].u_staging.pending_slot == a.g_port[p].u_staging.newest_slot);

      // No release reads the slot of a flag taken in the last three cycles.
      if (a.u_release.picked && a.u_release.picked_port == 1'(p) && flag_age[p] <= 3'd3)
        read_fact: `HEADER_TURN_FACT (a.u_release.read_slot != a.g_port[p].u_staging.newest_slot);
    end
end
