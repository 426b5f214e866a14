// Four-state reset check
`timescale 1ns/1ps
module wou_xcheck_tb;
  import wou_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [UNIT_PORTS-1:0] req_valid = '0;
  logic [UNIT_PORTS*BEAT_BITS-1:0] req_data = '0;
  logic [UNIT_PORTS-1:0] req_ready;
  logic [UNIT_PORTS-1:0] tag_valid;
  logic [UNIT_PORTS*TAG_BITS-1:0] tag_data;
  logic [SLICES-1:0] rel_valid;
  logic [SLICES*BEAT_BITS-1:0] rel_data;
  logic [SLICES-1:0] rel_ready = '1;
  logic [UNIT_PORTS-1:0] ack_valid = '0;
  logic [UNIT_PORTS*ACK_BITS-1:0] ack_data = '0;
  logic [UNIT_PORTS-1:0] ack_ready;
  logic cfg_valid = 1'b0;
  logic [CFG_BITS-1:0] cfg_data = '0;
  logic cfg_ready;
  logic scan_en = 1'b0;
  logic [UNIT_CHAINS-1:0] scan_in = '0;
  logic [UNIT_CHAINS-1:0] scan_out;

  int errors = 0;
  int cycle = 0;

  wou_top dut (.*);

  always #0.5 clk = ~clk;

  // check control outputs once both reset registers have acted
  task automatic check_controls(input string phase);
    if ($isunknown(req_ready) || $isunknown(tag_valid) || $isunknown(rel_valid)
        || $isunknown(ack_ready) || $isunknown(cfg_ready)) begin
      errors++;
      $display("XCHECK unknown control output in %s at cycle %0d: req_ready=%b tag_valid=%b rel_valid=%b ack_ready=%b cfg_ready=%b",
               phase, cycle, req_ready, tag_valid, rel_valid, ack_ready, cfg_ready);
    end
  endtask

  initial begin
    $display("XCHECK reset held for the minimum of two cycles from an unknown state");
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // reset registers settle one and two cycles after release
    repeat (3) begin
      @(posedge clk);
      #0.1;
      cycle++;
    end

    $display("XCHECK idle after reset");
    repeat (20) begin
      check_controls("idle");
      @(posedge clk);
      #0.1;
      cycle++;
    end

    // send one ordinary write and one flag per port, and acknowledge the writes
    $display("XCHECK traffic after reset");
    for (int port = 0; port < UNIT_PORTS; port++) begin
      req_data[port*BEAT_BITS +: BEAT_BITS] = {1'b0, 5'(port), 122'd0};
    end
    req_valid = '1;
    repeat (4) begin
      check_controls("writes");
      @(posedge clk);
      #0.1;
      cycle++;
    end
    req_valid = '0;
    repeat (200) begin
      check_controls("drain");
      @(posedge clk);
      #0.1;
      cycle++;
    end

    if (errors == 0) begin
      $display("XCHECK PASS after %0d cycles", cycle);
    end else begin
      $display("XCHECK FAIL with %0d unknown samples", errors);
    end
    $finish;
  end
endmodule
