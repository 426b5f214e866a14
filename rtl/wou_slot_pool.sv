// Staging slot pool
module wou_slot_pool
  import wou_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n_q,

  input  logic                 allocate,
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot
);

  // The offered slot is kept out of the map, so the map holds the other free slots.
  logic [SLOTS-1:0] free_map;
  logic [SLOTS-1:0] taken_mask;
  logic [SLOTS-1:0] released_mask;
  logic candidate_found;
  logic [SLOT_BITS-1:0] candidate;
  logic take;

  wou_first_one #(
    .WIDTH (SLOTS)
  ) u_first (
    .request (free_map),
    .found   (candidate_found),
    .index   (candidate)
  );

  // refill the offer when it is taken or empty
  assign take = allocate | !free_valid;

  always_comb begin
    taken_mask = '0;
    released_mask = '0;
    taken_mask[candidate] = take & candidate_found;
    released_mask[release_slot] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      free_map <= {{(SLOTS-1){1'b1}}, 1'b0};
      free_valid <= 1'b1;
      free_slot <= '0;
    end else begin
      free_map <= (free_map & ~taken_mask) | released_mask;
      if (take) begin
        free_valid <= candidate_found;
        free_slot <= candidate;
      end
    end
  end

endmodule
