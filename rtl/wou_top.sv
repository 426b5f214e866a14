// Germander-WOU unit top
module wou_top import wou_pkg::*; (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [UNIT_PORTS-1:0]              req_valid,
  input  logic [UNIT_PORTS*BEAT_BITS-1:0]    req_data,
  output logic [UNIT_PORTS-1:0]              req_ready,
  output logic [UNIT_PORTS-1:0]              tag_valid,
  output logic [UNIT_PORTS*TAG_BITS-1:0]     tag_data,
  output logic [SLICES-1:0]                  rel_valid,
  output logic [SLICES*BEAT_BITS-1:0]        rel_data,
  input  logic [SLICES-1:0]                  rel_ready,
  input  logic [UNIT_PORTS-1:0]              ack_valid,
  input  logic [UNIT_PORTS*ACK_BITS-1:0]     ack_data,
  output logic [UNIT_PORTS-1:0]              ack_ready,
  input  logic                               cfg_valid,
  input  logic [CFG_BITS-1:0]                cfg_data,
  output logic                               cfg_ready,
  input  logic                               scan_en,
  // Chains 64 to 67 are stitched in the netlist, so their inputs stay open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [UNIT_CHAINS-1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [UNIT_CHAINS-1:0]             scan_out
);

  logic                                 rst_q;
  logic [UNIT_PORTS-1:0]                slice_ack_valid;
  logic [UNIT_PORTS*SLICE_ACK_BITS-1:0] slice_ack_data;
  logic [UNIT_PORTS-1:0]                port_enable;
  logic [UNIT_PORTS*WINDOW_BITS-1:0]    epoch_window;

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Route and merge the acknowledgments
  wou_ack_hub u_ack_hub (
    .clk          (clk),
    .rst_n        (rst_q),
    .ack_valid    (ack_valid),
    .ack_data     (ack_data),
    .ack_ready    (ack_ready),
    .merged_valid (slice_ack_valid),
    .merged_data  (slice_ack_data)
  );

  // Decode the configuration packets
  wou_cfg_decoder u_cfg_decoder (
    .clk          (clk),
    .rst_n        (rst_q),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .cfg_ready    (cfg_ready),
    .port_enable  (port_enable),
    .epoch_window (epoch_window)
  );

  // Ordering slices, two ports each
  wou_slice u_slice_0 (
    .clk        (clk),
    .rst_n      (rst_q),
    .req_valid  (req_valid[1:0]),
    .req_data   (req_data[255:0]),
    .req_ready  (req_ready[1:0]),
    .tag_valid  (tag_valid[1:0]),
    .tag_data   (tag_data[23:0]),
    .rel_valid  (rel_valid[0]),
    .rel_data   (rel_data[127:0]),
    .rel_ready  (rel_ready[0]),
    .ack_valid  (slice_ack_valid[1:0]),
    .ack_data   (slice_ack_data[43:0]),
    .cfg_enable (port_enable[1:0]),
    .cfg_window (epoch_window[9:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  wou_slice u_slice_1 (
    .clk        (clk),
    .rst_n      (rst_q),
    .req_valid  (req_valid[3:2]),
    .req_data   (req_data[511:256]),
    .req_ready  (req_ready[3:2]),
    .tag_valid  (tag_valid[3:2]),
    .tag_data   (tag_data[47:24]),
    .rel_valid  (rel_valid[1]),
    .rel_data   (rel_data[255:128]),
    .rel_ready  (rel_ready[1]),
    .ack_valid  (slice_ack_valid[3:2]),
    .ack_data   (slice_ack_data[87:44]),
    .cfg_enable (port_enable[3:2]),
    .cfg_window (epoch_window[19:10]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  wou_slice u_slice_2 (
    .clk        (clk),
    .rst_n      (rst_q),
    .req_valid  (req_valid[5:4]),
    .req_data   (req_data[767:512]),
    .req_ready  (req_ready[5:4]),
    .tag_valid  (tag_valid[5:4]),
    .tag_data   (tag_data[71:48]),
    .rel_valid  (rel_valid[2]),
    .rel_data   (rel_data[383:256]),
    .rel_ready  (rel_ready[2]),
    .ack_valid  (slice_ack_valid[5:4]),
    .ack_data   (slice_ack_data[131:88]),
    .cfg_enable (port_enable[5:4]),
    .cfg_window (epoch_window[29:20]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  wou_slice u_slice_3 (
    .clk        (clk),
    .rst_n      (rst_q),
    .req_valid  (req_valid[7:6]),
    .req_data   (req_data[1023:768]),
    .req_ready  (req_ready[7:6]),
    .tag_valid  (tag_valid[7:6]),
    .tag_data   (tag_data[95:72]),
    .rel_valid  (rel_valid[3]),
    .rel_data   (rel_data[511:384]),
    .rel_ready  (rel_ready[3]),
    .ack_valid  (slice_ack_valid[7:6]),
    .ack_data   (slice_ack_data[175:132]),
    .cfg_enable (port_enable[7:6]),
    .cfg_window (epoch_window[39:30]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  wou_slice u_slice_4 (
    .clk        (clk),
    .rst_n      (rst_q),
    .req_valid  (req_valid[9:8]),
    .req_data   (req_data[1279:1024]),
    .req_ready  (req_ready[9:8]),
    .tag_valid  (tag_valid[9:8]),
    .tag_data   (tag_data[119:96]),
    .rel_valid  (rel_valid[4]),
    .rel_data   (rel_data[639:512]),
    .rel_ready  (rel_ready[4]),
    .ack_valid  (slice_ack_valid[9:8]),
    .ack_data   (slice_ack_data[219:176]),
    .cfg_enable (port_enable[9:8]),
    .cfg_window (epoch_window[49:40]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  wou_slice u_slice_5 (
    .clk        (clk),
    .rst_n      (rst_q),
    .req_valid  (req_valid[11:10]),
    .req_data   (req_data[1535:1280]),
    .req_ready  (req_ready[11:10]),
    .tag_valid  (tag_valid[11:10]),
    .tag_data   (tag_data[143:120]),
    .rel_valid  (rel_valid[5]),
    .rel_data   (rel_data[767:640]),
    .rel_ready  (rel_ready[5]),
    .ack_valid  (slice_ack_valid[11:10]),
    .ack_data   (slice_ack_data[263:220]),
    .cfg_enable (port_enable[11:10]),
    .cfg_window (epoch_window[59:50]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  wou_slice u_slice_6 (
    .clk        (clk),
    .rst_n      (rst_q),
    .req_valid  (req_valid[13:12]),
    .req_data   (req_data[1791:1536]),
    .req_ready  (req_ready[13:12]),
    .tag_valid  (tag_valid[13:12]),
    .tag_data   (tag_data[167:144]),
    .rel_valid  (rel_valid[6]),
    .rel_data   (rel_data[895:768]),
    .rel_ready  (rel_ready[6]),
    .ack_valid  (slice_ack_valid[13:12]),
    .ack_data   (slice_ack_data[307:264]),
    .cfg_enable (port_enable[13:12]),
    .cfg_window (epoch_window[69:60]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  wou_slice u_slice_7 (
    .clk        (clk),
    .rst_n      (rst_q),
    .req_valid  (req_valid[15:14]),
    .req_data   (req_data[2047:1792]),
    .req_ready  (req_ready[15:14]),
    .tag_valid  (tag_valid[15:14]),
    .tag_data   (tag_data[191:168]),
    .rel_valid  (rel_valid[7]),
    .rel_data   (rel_data[1023:896]),
    .rel_ready  (rel_ready[7]),
    .ack_valid  (slice_ack_valid[15:14]),
    .ack_data   (slice_ack_data[351:308]),
    .cfg_enable (port_enable[15:14]),
    .cfg_window (epoch_window[79:70]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

  // Tie off the top's own chains, which are stitched in the netlist.
  assign scan_out[UNIT_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
