// Request input buffer
module wou_input_buffer
  import wou_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n_q,
  input  logic                 reset_n_next,
  input  logic                 scan_en,
  input  logic                 port_enable,

  input  logic                 req_valid,
  input  logic [BEAT_BITS-1:0] req_data,
  output logic                 req_ready,

  output logic                 beat_valid,
  output logic                 beat_payload,
  output logic                 beat_second,
  output logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_pop
);

  // Position in the beat sequence of a flag write.
  localparam logic [1:0] AT_HEAD = 2'd0;
  localparam logic [1:0] AT_FIRST = 2'd1;
  localparam logic [1:0] AT_SECOND = 2'd2;

  logic ready_q;
  logic push;
  logic [1:0] position;
  logic [1:0] position_next;
  logic position_after_push;
  logic ready_after_push;
  logic ready_after_idle;

  logic second_valid;
  logic second_payload;
  logic second_second;
  logic [BEAT_BITS-1:0] second_data;

  logic incoming_payload;
  logic incoming_second;
  logic head_load;
  logic second_load;
  logic head_enable;
  logic second_enable;
  logic head_valid_next;
  logic second_valid_next;
  logic head_clock;
  logic second_clock;

  assign req_ready = ready_q;
  assign push = req_valid & req_ready;

  // classify the incoming beat
  assign incoming_payload = position != AT_HEAD;
  assign incoming_second = position == AT_SECOND;

  always_comb begin
    position_next = position;
    if (push) begin
      case (position)
        AT_HEAD: position_next = req_data[BEAT_BITS-1] ? AT_FIRST : AT_HEAD;
        AT_FIRST: position_next = AT_SECOND;
        default: position_next = AT_HEAD;
      endcase
    end
  end

  // next ready with and without a transfer, so that req_valid selects last
  assign position_after_push = (position == AT_HEAD) ? req_data[BEAT_BITS-1] : (position == AT_FIRST);
  assign ready_after_push = !(beat_valid & !beat_pop) & (port_enable | position_after_push);
  assign ready_after_idle = !(second_valid & !beat_pop) & (port_enable | (position != AT_HEAD));

  // shift the two entries
  assign head_load = (push & (!beat_valid | (beat_pop & !second_valid))) | (beat_pop & second_valid);
  assign second_load = push & beat_valid & !beat_pop;
  assign head_valid_next = push | second_valid | (beat_valid & !beat_pop);
  assign second_valid_next = (second_valid & !beat_pop) | second_load;

  // Open the entry gates on req_ready rather than on a push, so that the late
  // req_valid reaches no clock-gate enable. An entry loaded without a push
  // stays invalid, and req_ready is never high while the second entry is
  // valid, so no valid entry is overwritten.
  assign head_enable = (ready_q & (!beat_valid | (beat_pop & !second_valid))) | (beat_pop & second_valid);
  assign second_enable = ready_q & beat_valid & !beat_pop;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      beat_valid <= 1'b0;
      second_valid <= 1'b0;
      position <= AT_HEAD;
      ready_q <= reset_n_next & port_enable;
    end else begin
      beat_valid <= head_valid_next;
      second_valid <= second_valid_next;
      position <= position_next;
      ready_q <= reset_n_next & (push ? ready_after_push : ready_after_idle);
    end
  end

  // entry data
  wou_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable | !reset_n_q),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  wou_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_enable | !reset_n_q),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge head_clock) begin
    if (second_valid) begin
      beat_payload <= second_payload;
      beat_second <= second_second;
      beat_data <= second_data;
    end else begin
      beat_payload <= incoming_payload;
      beat_second <= incoming_second;
      beat_data <= req_data;
    end
  end

  always_ff @(posedge second_clock) begin
    second_payload <= incoming_payload;
    second_second <= incoming_second;
    second_data <= req_data;
  end

endmodule
