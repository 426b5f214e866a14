// Small slice for the unit model self-test

module wou_slice (clk, scan_en, req_valid, req_data, ack_ready, rel_valid);
  input clk;
  input scan_en;
  input req_valid;
  input req_data;
  output ack_ready;
  output rel_valid;

  wire clk_local, scan_off, valid_d, valid_q, valid_b;
  wire data_0, data_1, data_2, data_3, data_4, data_5, data_6, data_d, data_q;
  wire spread_0, spread_1, spread_2, spread_3, spread_4, spread_5, spread_6, spread_7, spread_8, spread_9;
  wire spread_10, spread_b;

  // clock
  BUFx4_ASAP7_75t_R clock_buf (.A(clk), .Y(clk_local));

  // valid register, gated by scan_en
  INVx1_ASAP7_75t_R scan_inv (.A(scan_en), .Y(scan_off));
  AND2x2_ASAP7_75t_R valid_gate (.A(req_valid), .B(scan_off), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk_local), .D(valid_d), .QN(valid_q));

  // data register at the end of a long input path
  BUFx2_ASAP7_75t_R data_buf_0 (.A(req_data), .Y(data_0));
  BUFx2_ASAP7_75t_R data_buf_1 (.A(data_0), .Y(data_1));
  BUFx2_ASAP7_75t_R data_buf_2 (.A(data_1), .Y(data_2));
  BUFx2_ASAP7_75t_R data_buf_3 (.A(data_2), .Y(data_3));
  BUFx2_ASAP7_75t_R data_buf_4 (.A(data_3), .Y(data_4));
  BUFx2_ASAP7_75t_R data_buf_5 (.A(data_4), .Y(data_5));
  BUFx2_ASAP7_75t_R data_buf_6 (.A(data_5), .Y(data_6));
  BUFx2_ASAP7_75t_R data_buf_7 (.A(data_6), .Y(data_d));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk_local), .D(data_d), .QN(data_q));

  // acknowledgment from both registers, one path twelve buffers longer
  BUFx2_ASAP7_75t_R valid_out (.A(valid_q), .Y(valid_b));
  BUFx2_ASAP7_75t_R spread_buf_0 (.A(data_q), .Y(spread_0));
  BUFx2_ASAP7_75t_R spread_buf_1 (.A(spread_0), .Y(spread_1));
  BUFx2_ASAP7_75t_R spread_buf_2 (.A(spread_1), .Y(spread_2));
  BUFx2_ASAP7_75t_R spread_buf_3 (.A(spread_2), .Y(spread_3));
  BUFx2_ASAP7_75t_R spread_buf_4 (.A(spread_3), .Y(spread_4));
  BUFx2_ASAP7_75t_R spread_buf_5 (.A(spread_4), .Y(spread_5));
  BUFx2_ASAP7_75t_R spread_buf_6 (.A(spread_5), .Y(spread_6));
  BUFx2_ASAP7_75t_R spread_buf_7 (.A(spread_6), .Y(spread_7));
  BUFx2_ASAP7_75t_R spread_buf_8 (.A(spread_7), .Y(spread_8));
  BUFx2_ASAP7_75t_R spread_buf_9 (.A(spread_8), .Y(spread_9));
  BUFx2_ASAP7_75t_R spread_buf_10 (.A(spread_9), .Y(spread_10));
  BUFx2_ASAP7_75t_R spread_buf_11 (.A(spread_10), .Y(spread_b));
  AND2x2_ASAP7_75t_R ack_gate (.A(valid_b), .B(spread_b), .Y(ack_ready));

  // release
  BUFx2_ASAP7_75t_R rel_buf (.A(valid_q), .Y(rel_valid));
endmodule
