// Register file model, one read and one write port
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Read the old row contents when a write hits the same edge.
  // An unknown enable returns unknown data in a 4-state simulator.
  always @(posedge rclk)
    if (ren_in !== 1'b0)
      rdata_out <= (ren_in === 1'b1) ? mem[raddr_in] : {64{1'bx}};

  // Write the bits whose mask bit is 1.
  always @(posedge wclk)
    if (wen_in !== 1'b0)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (((wen_in === 1'b1) ? wdata_in : {64{1'bx}}) & wmask_in);

endmodule
