// Acknowledgment input buffer
module wou_ack_skid import wou_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [ACK_BITS-1:0] in_data,
  output logic                in_ready,
  output logic                head_valid,
  output logic [ACK_BITS-1:0] head_data,
  input  logic                pop
);

  logic                head_valid_q;
  logic                spare_valid_q;
  logic [ACK_BITS-1:0] head_q;
  logic [ACK_BITS-1:0] spare_q;
  logic                push;
  logic [ACK_BITS-1:0] refill;
  logic [ACK_BITS-1:0] keep;

  // Accept while the spare entry is free.
  assign in_ready = rst_n & ~spare_valid_q;
  assign push = in_valid & in_ready;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= push | spare_valid_q | (head_valid_q & ~pop);
      spare_valid_q <= head_valid_q & ~pop & (spare_valid_q | push);
    end
  end

  // Prepare both next heads so that the late pop only makes the last choice.
  assign refill = spare_valid_q ? spare_q : in_data;
  assign keep = head_valid_q ? head_q : in_data;

  always_ff @(posedge clk) begin
    head_q <= pop ? refill : keep;
    if (!spare_valid_q) begin
      spare_q <= in_data;
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = head_q;

endmodule
