// Merged acknowledgment count adder
module wou_ack_sum import wou_pkg::*; (
  input  logic [UNIT_PORTS-1:0]                    select,
  input  logic [UNIT_PORTS*(ACK_COUNT_BITS+2)-1:0] group_sum,
  output logic [MERGED_COUNT_BITS-1:0]             sum
);

  localparam int GROUP_BITS = ACK_COUNT_BITS + 2;
  localparam int QUADS = UNIT_PORTS / 4;
  localparam int W = MERGED_COUNT_BITS;

  // The total never exceeds 16 x 511, so no row overflows 13 bits and the
  // carries shifted out of bit 12 are always zero.
  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    logic [W-1:0] bit_sum;
    logic [W-2:0] carry;
    bit_sum = a ^ b ^ c;
    carry = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);
    return {carry, 1'b0, bit_sum};
  endfunction

  logic [W-1:0] operand [QUADS];
  logic [W-1:0] row1 [2];
  logic [W-1:0] row2 [2];

  // Take the sum of the lowest selected input of each quad. It already
  // includes the selected inputs above it, since all of them share one route.
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      if (select[4*q]) begin
        operand[q] = W'(group_sum[GROUP_BITS*(4*q) +: GROUP_BITS]);
      end else if (select[4*q+1]) begin
        operand[q] = W'(group_sum[GROUP_BITS*(4*q+1) +: GROUP_BITS]);
      end else if (select[4*q+2]) begin
        operand[q] = W'(group_sum[GROUP_BITS*(4*q+2) +: GROUP_BITS]);
      end else if (select[4*q+3]) begin
        operand[q] = W'(group_sum[GROUP_BITS*(4*q+3) +: GROUP_BITS]);
      end else begin
        operand[q] = '0;
      end
    end
  end

  // Add the quads
  assign {row1[1], row1[0]} = compress(operand[0], operand[1], operand[2]);
  assign {row2[1], row2[0]} = compress(row1[0], row1[1], operand[3]);
  assign sum = row2[0] + row2[1];

endmodule
