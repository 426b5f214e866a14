// Single-port memory model, 64 words of 256 bits
module fakeram7_64x256 (
  input               clk,
  input               ce_in,
  input               we_in,
  input      [5:0]    addr_in,
  input      [255:0]  wd_in,
  output reg [255:0]  rd_out
);

  reg [255:0] mem [0:63];

  // Write when selected with write enable, otherwise read.
  // rd_out holds its value through writes and idle cycles.
  // An unknown enable corrupts the access in a 4-state simulator.
  always @(posedge clk)
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || we_in !== 1'b0)
        mem[addr_in] <= (ce_in === 1'b1 && we_in === 1'b1) ? wd_in : {256{1'bx}};
      if (ce_in !== 1'b1 || we_in !== 1'b1)
        rd_out <= (ce_in === 1'b1 && we_in === 1'b0) ? mem[addr_in] : {256{1'bx}};
    end

endmodule
