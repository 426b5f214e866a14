// Scan shift flush testbench
`timescale 1ns/1ps
module scan_flush_tb;
  logic clk = 1'b0;
  logic scan_en = 1'b1;

  `include "scan_flush_dut.svh"

  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] bits;

  initial begin
    string chains_file;
    int file;
    int index;
    int chain_length;
    int chain_invert;
    int longest;
    int cycles;

    // read the traced lengths and polarities
    foreach (length[i]) begin
      length[i] = -1;
      first_bad[i] = -1;
    end
    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "FLUSH ERROR no +chains=<file>");
    file = $fopen(chains_file, "r");
    if (file == 0)
      $fatal(1, "FLUSH ERROR cannot open %s", chains_file);
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_invert) == 3)
      if (index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        invert[index] = chain_invert[0];
      end
    $fclose(file);

    // The pattern first fills the longest chain, then passes out of it completely.
    longest = 0;
    foreach (length[i])
      if (length[i] > longest)
        longest = length[i];
    cycles = 2 * longest + 64;
    pattern = new[cycles];
    $display("FLUSH shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // shift with scan_en held high
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++)
        bits[i] = 1'($urandom);
      pattern[cycle] = bits;
      scan_in = bits;
      shake_inputs();
      #1;
      for (int i = 0; i < CHAINS; i++)
        if (length[i] >= 0 && cycle >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (pattern[cycle - length[i]][i] ^ invert[i])) begin
            if (mismatches[i] == 0)
              first_bad[i] = cycle;
            mismatches[i]++;
          end
        end
      #4 clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle % 256 == 255)
        $display("FLUSH %0d cycles shifted", cycle + 1);
    end

    // report each chain
    for (int i = 0; i < CHAINS; i++)
      $display("CHAIN %0d compared %0d mismatches %0d first %0d", i, compared[i], mismatches[i], first_bad[i]);
    $display("FLUSH DONE");
    $finish;
  end
endmodule
