// Configuration register decoder
module wou_cfg_decoder import wou_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              cfg_valid,
  // The reserved field cfg_data[25:16] is ignored by definition.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_BITS-1:0]               cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              cfg_ready,
  output logic [UNIT_PORTS-1:0]             port_enable,
  output logic [UNIT_PORTS*WINDOW_BITS-1:0] epoch_window
);

  logic                   packet_valid_q;
  logic [7:0]             packet_addr_q;
  logic [15:0]            packet_value_q;
  logic [WINDOW_BITS-1:0] window_field;
  logic [WINDOW_BITS-1:0] window_value;
  logic                   enable_write;
  logic [UNIT_PORTS-1:0]  window_write;

  logic [UNIT_PORTS-1:0]  port_enable_q;
  logic [WINDOW_BITS-1:0] epoch_window_q [UNIT_PORTS];

  assign cfg_ready = rst_n;

  // Register the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid_q <= 1'b0;
    end else begin
      packet_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      packet_addr_q <= cfg_data[CFG_BITS-1 -: 8];
      packet_value_q <= cfg_data[15:0];
    end
  end

  // Decode the address
  assign enable_write = packet_valid_q & (packet_addr_q == CFG_ADDR_ENABLE);

  always_comb begin
    for (int p = 0; p < UNIT_PORTS; p++) begin
      window_write[p] = packet_valid_q & (packet_addr_q == (CFG_ADDR_WINDOW | 8'(p)));
    end
  end

  // Clamp the window to 2..16
  assign window_field = packet_value_q[WINDOW_BITS-1:0];

  always_comb begin
    if (window_field < WINDOW_MIN) begin
      window_value = WINDOW_MIN;
    end else if (window_field > WINDOW_MAX) begin
      window_value = WINDOW_MAX;
    end else begin
      window_value = window_field;
    end
  end

  // Update the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable_q <= '1;
      for (int p = 0; p < UNIT_PORTS; p++) begin
        epoch_window_q[p] <= WINDOW_MAX;
      end
    end else begin
      if (enable_write) begin
        port_enable_q <= packet_value_q;
      end
      for (int p = 0; p < UNIT_PORTS; p++) begin
        if (window_write[p]) begin
          epoch_window_q[p] <= window_value;
        end
      end
    end
  end

  assign port_enable = port_enable_q;

  always_comb begin
    for (int p = 0; p < UNIT_PORTS; p++) begin
      epoch_window[WINDOW_BITS*p +: WINDOW_BITS] = epoch_window_q[p];
    end
  end

endmodule
