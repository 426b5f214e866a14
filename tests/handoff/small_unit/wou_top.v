// Small unit for the unit model self-test

module wou_top (clk, scan_en, rst_n, req_valid, req_data, cfg_data, ack_ready, rel_valid, tag_valid);
  input clk;
  input scan_en;
  input rst_n;
  input req_valid;
  input [1:0] req_data;
  input [1:0] cfg_data;
  output ack_ready;
  output [1:0] rel_valid;
  output tag_valid;

  wire clk_0, clk_1, ack_0, ack_1, tag_d, tag_q;
  wire far_0, far_1, far_2, far_3, far_4, far_5, far_6, far_7, far_8, far_9, far_10, far_d;

  // clock to the slices and to the top's own register
  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_0));
  BUFx4_ASAP7_75t_R clock_top (.A(clk_0), .Y(clk_1));

  // req_data[0] crosses the unit before it enters u_slice_0
  BUFx2_ASAP7_75t_R far_buf_0 (.A(req_data[0]), .Y(far_0));
  BUFx2_ASAP7_75t_R far_buf_1 (.A(far_0), .Y(far_1));
  BUFx2_ASAP7_75t_R far_buf_2 (.A(far_1), .Y(far_2));
  BUFx2_ASAP7_75t_R far_buf_3 (.A(far_2), .Y(far_3));
  BUFx2_ASAP7_75t_R far_buf_4 (.A(far_3), .Y(far_4));
  BUFx2_ASAP7_75t_R far_buf_5 (.A(far_4), .Y(far_5));
  BUFx2_ASAP7_75t_R far_buf_6 (.A(far_5), .Y(far_6));
  BUFx2_ASAP7_75t_R far_buf_7 (.A(far_6), .Y(far_7));
  BUFx2_ASAP7_75t_R far_buf_8 (.A(far_7), .Y(far_8));
  BUFx2_ASAP7_75t_R far_buf_9 (.A(far_8), .Y(far_9));
  BUFx2_ASAP7_75t_R far_buf_10 (.A(far_9), .Y(far_10));
  BUFx2_ASAP7_75t_R far_buf_11 (.A(far_10), .Y(far_d));

  // slices
  wou_slice u_slice_0 (.clk(clk_0), .scan_en(scan_en), .req_valid(req_valid), .req_data(far_d), .ack_ready(ack_0),
    .rel_valid(rel_valid[0]));
  wou_slice u_slice_1 (.clk(clk_0), .scan_en(scan_en), .req_valid(req_valid), .req_data(req_data[1]), .ack_ready(ack_1),
    .rel_valid(rel_valid[1]));
  OR2x2_ASAP7_75t_R ack_merge (.A(ack_0), .B(ack_1), .Y(ack_ready));

  // tag register; cfg_data[1] and rst_n are spare and reach nothing
  BUFx2_ASAP7_75t_R tag_buf_in (.A(cfg_data[0]), .Y(tag_d));
  DFFHQNx1_ASAP7_75t_R tag_reg (.CLK(clk_1), .D(tag_d), .QN(tag_q));
  BUFx2_ASAP7_75t_R tag_buf_out (.A(tag_q), .Y(tag_valid));
endmodule
