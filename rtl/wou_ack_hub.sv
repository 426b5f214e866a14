// Acknowledgment hub
module wou_ack_hub import wou_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [UNIT_PORTS-1:0]                ack_valid,
  input  logic [UNIT_PORTS*ACK_BITS-1:0]       ack_data,
  output logic [UNIT_PORTS-1:0]                ack_ready,
  output logic [UNIT_PORTS-1:0]                merged_valid,
  output logic [UNIT_PORTS*SLICE_ACK_BITS-1:0] merged_data
);

  localparam int PORT_BITS = $clog2(UNIT_PORTS);
  localparam int KEY_BITS = STREAM_BITS + EPOCH_BITS;
  localparam int GROUP_BITS = ACK_COUNT_BITS + 2;

  // Set every bit at and above the lowest set bit, in log depth.
  function automatic logic [UNIT_PORTS-1:0] prefix_or(input logic [UNIT_PORTS-1:0] value);
    logic [UNIT_PORTS-1:0] result;
    result = value;
    for (int shift = 1; shift < UNIT_PORTS; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  logic [UNIT_PORTS-1:0]     head_valid;
  logic [ACK_BITS-1:0]       head [UNIT_PORTS];
  logic [PORT_BITS-1:0]      head_port [UNIT_PORTS];
  logic [KEY_BITS-1:0]       head_key [UNIT_PORTS];
  logic [ACK_COUNT_BITS-1:0] head_count [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     pop;

  logic [UNIT_PORTS-1:0]     priority_q [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     masked_prefix [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     request_prefix [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     priority_next [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     masked_any;
  logic [UNIT_PORTS-1:0]     request_any;
  logic [UNIT_PORTS-1:0]     high;
  logic [UNIT_PORTS-1:0]     same_port [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     same_route [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     ahead [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     winner;
  logic [UNIT_PORTS-1:0]     request [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     grant [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]     merged;
  logic [UNIT_PORTS-1:0]     group_member [UNIT_PORTS];
  logic [GROUP_BITS-1:0]     group_sum [UNIT_PORTS];
  logic [PORT_BITS-1:0]      winner_index [UNIT_PORTS];

  logic [UNIT_PORTS-1:0]                arbitrate_valid_q;
  logic [PORT_BITS-1:0]                 arbitrate_winner_q [UNIT_PORTS];
  logic [KEY_BITS-1:0]                  arbitrate_key_q [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]                arbitrate_select_q [UNIT_PORTS];
  logic [UNIT_PORTS*GROUP_BITS-1:0]     arbitrate_sum_q;

  logic [MERGED_COUNT_BITS-1:0]         merge_sum [UNIT_PORTS];
  logic [UNIT_PORTS-1:0]                merge_valid_q;
  logic [SLICE_ACK_BITS-1:0]            merge_data_q [UNIT_PORTS];

  // Buffer each input
  for (genvar i = 0; i < UNIT_PORTS; i++) begin : g_input
    wou_ack_skid u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (ack_valid[i]),
      .in_data    (ack_data[ACK_BITS*i +: ACK_BITS]),
      .in_ready   (ack_ready[i]),
      .head_valid (head_valid[i]),
      .head_data  (head[i]),
      .pop        (pop[i])
    );

    assign head_port[i] = head[i][ACK_BITS-1 -: PORT_BITS];
    assign head_key[i] = head[i][ACK_COUNT_BITS +: KEY_BITS];
    assign head_count[i] = head[i][ACK_COUNT_BITS-1:0];
  end

  // Compare port, stream and epoch of every pair of heads
  always_comb begin
    for (int i = 0; i < UNIT_PORTS; i++) begin
      for (int k = 0; k < UNIT_PORTS; k++) begin
        if (k == i) begin
          same_port[i][k] = 1'b1;
          same_route[i][k] = 1'b1;
        end else if (k > i) begin
          same_port[i][k] = head_port[i] == head_port[k];
          same_route[i][k] = same_port[i][k] && head_key[i] == head_key[k];
        end else begin
          same_port[i][k] = same_port[k][i];
          same_route[i][k] = same_route[k][i];
        end
      end
    end
  end

  // Look up whether each head lies above its output's last winner
  always_comb begin
    for (int i = 0; i < UNIT_PORTS; i++) begin
      high[i] = priority_q[head_port[i]][i];
    end
  end

  // Order the heads of one output round-robin: those above the last winner
  // first, each group by input number. A head wins when no valid head of its
  // output is ahead of it. The pairwise form is used because it is a few gates
  // shallower than a prefix arbiter per output.
  always_comb begin
    for (int i = 0; i < UNIT_PORTS; i++) begin
      for (int k = 0; k < UNIT_PORTS; k++) begin
        if (k < i) begin
          ahead[i][k] = head_valid[k] & same_port[i][k] & (high[k] | ~high[i]);
        end else if (k > i) begin
          ahead[i][k] = head_valid[k] & same_port[i][k] & high[k] & ~high[i];
        end else begin
          ahead[i][k] = 1'b0;
        end
      end
      winner[i] = head_valid[i] & ~|ahead[i];
    end
  end

  // Route each head to its output port
  always_comb begin
    for (int o = 0; o < UNIT_PORTS; o++) begin
      for (int i = 0; i < UNIT_PORTS; i++) begin
        request[o][i] = head_valid[i] & (head_port[i] == PORT_BITS'(o));
        grant[o][i] = winner[i] & request[o][i];
      end
    end
  end

  // Move each output's priority past its winner. The winner is the lowest
  // request above the old priority, or else the lowest request, so the new
  // priority is formed from the requests in parallel with the winner.
  always_comb begin
    for (int o = 0; o < UNIT_PORTS; o++) begin
      masked_prefix[o] = prefix_or(request[o] & priority_q[o]);
      request_prefix[o] = prefix_or(request[o]);
      masked_any[o] = |(request[o] & priority_q[o]);
      request_any[o] = |request[o];
      priority_next[o] = masked_any[o] ? masked_prefix[o] << 1 : request_prefix[o] << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < UNIT_PORTS; o++) begin
        priority_q[o] <= '0;
      end
    end else begin
      for (int o = 0; o < UNIT_PORTS; o++) begin
        if (request_any[o]) begin
          priority_q[o] <= priority_next[o];
        end
      end
    end
  end

  // Merge every head that matches its output's winner
  always_comb begin
    for (int j = 0; j < UNIT_PORTS; j++) begin
      merged[j] = 1'b0;
      for (int i = 0; i < UNIT_PORTS; i++) begin
        merged[j] = merged[j] | (winner[i] & same_route[i][j]);
      end
    end
  end

  assign pop = merged & head_valid;

  // Add the counts of the valid heads above each head in its quad that share
  // its route. A merge always takes every valid head of the winner's route,
  // so no arbitration result is needed. The pair sums are formed while the
  // routes are compared, which leaves one add after the membership bits.
  always_comb begin
    for (int i = 0; i < UNIT_PORTS; i++) begin
      for (int k = 0; k < UNIT_PORTS; k++) begin
        group_member[i][k] = head_valid[k] & same_route[i][k];
      end
    end
  end

  for (genvar q = 0; q < UNIT_PORTS / 4; q++) begin : g_quad
    localparam int B = 4 * q;

    logic [GROUP_BITS-1:0] count0;
    logic [GROUP_BITS-1:0] count1;
    logic [GROUP_BITS-1:0] count2;
    logic [GROUP_BITS-1:0] count3;
    logic [GROUP_BITS-1:0] pair_low;
    logic [GROUP_BITS-1:0] pair_high;
    logic [GROUP_BITS-1:0] upper0;
    logic [GROUP_BITS-1:0] upper1;
    logic [1:0]            upper_member0;
    logic [1:0]            upper_member1;

    assign count0 = GROUP_BITS'(head_count[B]);
    assign count1 = GROUP_BITS'(head_count[B+1]);
    assign count2 = GROUP_BITS'(head_count[B+2]);
    assign count3 = GROUP_BITS'(head_count[B+3]);
    assign pair_low = count0 + count1;
    assign pair_high = count2 + count3;

    // Select the members among inputs 2 and 3
    assign upper_member0 = {group_member[B][B+3], group_member[B][B+2]};
    assign upper_member1 = {group_member[B+1][B+3], group_member[B+1][B+2]};

    always_comb begin
      case (upper_member0)
        2'b01: upper0 = count2;
        2'b10: upper0 = count3;
        2'b11: upper0 = pair_high;
        default: upper0 = '0;
      endcase
      case (upper_member1)
        2'b01: upper1 = count2;
        2'b10: upper1 = count3;
        2'b11: upper1 = pair_high;
        default: upper1 = '0;
      endcase
    end

    assign group_sum[B] = (group_member[B][B+1] ? pair_low : count0) + upper0;
    assign group_sum[B+1] = count1 + upper1;
    assign group_sum[B+2] = group_member[B+2][B+3] ? pair_high : count2;
    assign group_sum[B+3] = count3;
  end

  // Encode the winner of each output
  always_comb begin
    for (int o = 0; o < UNIT_PORTS; o++) begin
      winner_index[o] = '0;
      for (int i = 0; i < UNIT_PORTS; i++) begin
        winner_index[o] = winner_index[o] | (grant[o][i] ? PORT_BITS'(i) : '0);
      end
    end
  end

  // Register the arbitration result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbitrate_valid_q <= '0;
    end else begin
      arbitrate_valid_q <= request_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < UNIT_PORTS; o++) begin
      arbitrate_winner_q[o] <= winner_index[o];
      arbitrate_select_q[o] <= request[o] & pop;
    end
    for (int i = 0; i < UNIT_PORTS; i++) begin
      arbitrate_key_q[i] <= head_key[i];
      arbitrate_sum_q[GROUP_BITS*i +: GROUP_BITS] <= group_sum[i];
    end
  end

  // Add the merged counts
  for (genvar o = 0; o < UNIT_PORTS; o++) begin : g_merge
    wou_ack_sum u_sum (
      .select    (arbitrate_select_q[o]),
      .group_sum (arbitrate_sum_q),
      .sum       (merge_sum[o])
    );
  end

  // Register the merged acknowledgments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= '0;
    end else begin
      merge_valid_q <= arbitrate_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < UNIT_PORTS; o++) begin
      merge_data_q[o] <= {arbitrate_key_q[arbitrate_winner_q[o]], merge_sum[o]};
    end
  end

  always_comb begin
    for (int o = 0; o < UNIT_PORTS; o++) begin
      merged_data[SLICE_ACK_BITS*o +: SLICE_ACK_BITS] = merge_data_q[o];
    end
  end

  assign merged_valid = merge_valid_q;

endmodule
