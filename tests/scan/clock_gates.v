// Clock gates for the scan flush
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable;

  // latch the enable while the clock is low
  /* verilator lint_off LATCH */
  always @(*)
    if (!CLK)
      enable = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable;

  // latch the enable while the clock is low
  /* verilator lint_off LATCH */
  always @(*)
    if (!CLK)
      enable = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable;

  // latch the enable while the clock is low
  /* verilator lint_off LATCH */
  always @(*)
    if (!CLK)
      enable = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable;
endmodule
