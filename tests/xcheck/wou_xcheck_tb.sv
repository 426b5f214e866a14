// Four-state reset check
`timescale 1ns/1ps
module wou_xcheck_tb;
  import wou_pkg::*;

  localparam int MAX_BEATS = 32;
  localparam int MAX_TAGS = 16;
  localparam int MAX_FLAGS = 4;
  localparam int MAX_ACKS = 64;
  localparam int MAX_PACKETS = 32;
  localparam int ACK_DELAY = 16;
  localparam int HOLD_CYCLES = 90;
  localparam int TRAFFIC_LIMIT = 1000;
  localparam int STALL_LIMIT = 100;
  localparam int REPORT_LIMIT = 3;

  // kinds of scripted request cycle
  localparam int WRITE = 0;
  localparam int HEAD = 1;
  localparam int PAYLOAD = 2;
  localparam int GAP = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [UNIT_PORTS-1:0] req_valid = '0;
  logic [UNIT_PORTS*BEAT_BITS-1:0] req_data = 'x;
  logic [UNIT_PORTS-1:0] req_ready;
  logic [UNIT_PORTS-1:0] tag_valid;
  logic [UNIT_PORTS*TAG_BITS-1:0] tag_data;
  logic [SLICES-1:0] rel_valid;
  logic [SLICES*BEAT_BITS-1:0] rel_data;
  logic [SLICES-1:0] rel_ready = '0;
  logic [UNIT_PORTS-1:0] ack_valid = '0;
  logic [UNIT_PORTS*ACK_BITS-1:0] ack_data = 'x;
  logic [UNIT_PORTS-1:0] ack_ready;
  logic cfg_valid = 1'b0;
  logic [CFG_BITS-1:0] cfg_data = 'x;
  logic cfg_ready;
  logic scan_en = 1'b0;
  logic [UNIT_CHAINS-1:0] scan_in = '0;
  logic [UNIT_CHAINS-1:0] scan_out;

  wou_top dut (.*);

  always #0.5 clk = ~clk;

  // request scripts
  logic [BEAT_BITS-1:0] beat_data [UNIT_PORTS][MAX_BEATS];
  int beat_kind [UNIT_PORTS][MAX_BEATS];
  int beat_total [UNIT_PORTS];
  int beat_next [UNIT_PORTS];
  logic [SEQ_BITS-1:0] open_seq [UNIT_PORTS][STREAMS];

  // expected tags in request order
  logic [TAG_BITS-1:0] tag_expected [UNIT_PORTS][MAX_TAGS];
  bit tag_is_flag [UNIT_PORTS][MAX_TAGS];
  int tag_total [UNIT_PORTS];
  int tags_seen [UNIT_PORTS];

  // flags waiting for release
  logic [STREAM_BITS-1:0] flag_stream [UNIT_PORTS][MAX_FLAGS];
  logic [SEQ_BITS-1:0] flag_seq [UNIT_PORTS][MAX_FLAGS];
  logic [HEADER_BITS-1:0] flag_header [UNIT_PORTS][MAX_FLAGS];
  logic [BEAT_BITS-1:0] flag_first [UNIT_PORTS][MAX_FLAGS];
  logic [BEAT_BITS-1:0] flag_second [UNIT_PORTS][MAX_FLAGS];
  bit flag_released [UNIT_PORTS][MAX_FLAGS];
  int flag_total [UNIT_PORTS];

  // acknowledgment queues, one per input
  logic [ACK_BITS-1:0] ack_word [UNIT_PORTS][MAX_ACKS];
  int ack_due [UNIT_PORTS][MAX_ACKS];
  int ack_head [UNIT_PORTS];
  int ack_tail [UNIT_PORTS];
  int acks_made [UNIT_PORTS];
  int acks_sent = 0;
  int writes_total = 0;

  // configuration packets
  logic [CFG_BITS-1:0] packet_word [MAX_PACKETS];
  int packet_due [MAX_PACKETS];
  int packet_total = 0;
  int packet_next = 0;

  // release channels
  int release_beat [SLICES];
  int release_port [SLICES];
  int release_flag [SLICES];
  int releases [SLICES];
  int releases_expected [SLICES];
  int release_stalls [SLICES];

  // results
  int cycle = 0;
  int traffic_start = 0;
  int last_progress = 0;
  string phase = "reset";
  int unknown_req_ready = 0;
  int unknown_tag_valid = 0;
  int unknown_rel_valid = 0;
  int unknown_ack_ready = 0;
  int unknown_cfg_ready = 0;
  int mismatches = 0;
  logic [31:0] seed = 32'h1d872b41;

  function automatic logic [31:0] random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // build the request scripts
  task automatic add_beat(input int port, input logic [BEAT_BITS-1:0] data, input int kind);
    beat_data[port][beat_total[port]] = data;
    beat_kind[port][beat_total[port]] = kind;
    beat_total[port]++;
  endtask

  task automatic add_tag(input int port, input int stream, input bit is_flag);
    tag_expected[port][tag_total[port]] = {STREAM_BITS'(stream), open_seq[port][stream]};
    tag_is_flag[port][tag_total[port]] = is_flag;
    tag_total[port]++;
  endtask

  task automatic add_write(input int port, input int stream);
    logic [BEAT_BITS-1:0] data;
    data = random_beat();
    data[BEAT_BITS-1] = 1'b0;
    data[BEAT_BITS-2 -: STREAM_BITS] = STREAM_BITS'(stream);
    add_beat(port, data, WRITE);
    add_tag(port, stream, 1'b0);
    writes_total++;
  endtask

  task automatic add_flag(input int port, input int stream, input int gap);
    logic [BEAT_BITS-1:0] data;
    int flag;
    flag = flag_total[port];
    data = random_beat();
    data[BEAT_BITS-1] = 1'b1;
    data[BEAT_BITS-2 -: STREAM_BITS] = STREAM_BITS'(stream);
    add_beat(port, data, HEAD);
    add_tag(port, stream, 1'b1);
    flag_stream[port][flag] = STREAM_BITS'(stream);
    flag_seq[port][flag] = open_seq[port][stream];
    flag_header[port][flag] = data[HEADER_BITS-1:0];
    flag_first[port][flag] = random_beat();
    flag_second[port][flag] = random_beat();
    flag_released[port][flag] = 1'b0;
    flag_total[port]++;
    open_seq[port][stream] = open_seq[port][stream] + SEQ_BITS'(1);
    repeat (gap) add_beat(port, 'x, GAP);
    add_beat(port, flag_first[port][flag], PAYLOAD);
    add_beat(port, flag_second[port][flag], PAYLOAD);
  endtask

  task automatic build_traffic();
    int first;
    int second;
    for (int port = 0; port < UNIT_PORTS; port++) begin
      beat_total[port] = 0;
      beat_next[port] = 0;
      tag_total[port] = 0;
      tags_seen[port] = 0;
      flag_total[port] = 0;
      ack_head[port] = 0;
      ack_tail[port] = 0;
      acks_made[port] = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        open_seq[port][stream] = '0;
      end

      // Close the first stream twice so that a window of 2 stalls its second flag head.
      first = (3 * port) % STREAMS;
      second = (first + 5) % STREAMS;
      repeat (3) add_write(port, first);
      add_flag(port, first, port % 3);
      repeat (2) add_write(port, second);
      repeat (2) add_write(port, first);
      add_flag(port, first, 0);
      add_flag(port, second, 1);
      add_write(port, first);
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      release_beat[slice] = 0;
      releases[slice] = 0;
      release_stalls[slice] = 0;
      releases_expected[slice] = flag_total[2*slice] + flag_total[2*slice+1];
    end
  endtask

  // queue a configuration packet
  task automatic add_packet(input logic [7:0] address, input logic [15:0] value, input int due);
    packet_word[packet_total] = {address, 10'(random_word()), value};
    packet_due[packet_total] = due;
    packet_total++;
  endtask

  // report unknown control outputs
  task automatic report_unknown(inout int count, input string name, input string value);
    count++;
    if (count <= REPORT_LIMIT) begin
      $display("XCHECK unknown %s at cycle %0d in %s: %s", name, cycle, phase, value);
    end
  endtask

  task automatic check_controls();
    if ($isunknown(req_ready)) report_unknown(unknown_req_ready, "req_ready", $sformatf("%b", req_ready));
    if ($isunknown(tag_valid)) report_unknown(unknown_tag_valid, "tag_valid", $sformatf("%b", tag_valid));
    if ($isunknown(rel_valid)) report_unknown(unknown_rel_valid, "rel_valid", $sformatf("%b", rel_valid));
    if ($isunknown(ack_ready)) report_unknown(unknown_ack_ready, "ack_ready", $sformatf("%b", ack_ready));
    if ($isunknown(cfg_ready)) report_unknown(unknown_cfg_ready, "cfg_ready", $sformatf("%b", cfg_ready));
  endtask

  task automatic report_mismatch(input string message);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("XCHECK mismatch at cycle %0d in %s: %s", cycle, phase, message);
    end
  endtask

  // take the tags and queue one acknowledgment per ordinary write
  task automatic observe_tags();
    logic [TAG_BITS-1:0] expected;
    int input_index;
    for (int port = 0; port < UNIT_PORTS; port++) begin
      if (tag_valid[port] === 1'b1) begin
        if (tags_seen[port] >= tag_total[port]) begin
          report_mismatch($sformatf("port %0d returned an extra tag %h", port, tag_data[TAG_BITS*port +: TAG_BITS]));
        end else begin
          expected = tag_expected[port][tags_seen[port]];
          if (tag_data[TAG_BITS*port +: TAG_BITS] !== expected) begin
            report_mismatch($sformatf("port %0d tag %h, expected %h", port, tag_data[TAG_BITS*port +: TAG_BITS], expected));
          end

          // Round the due cycle up so that acknowledgments of one epoch from several inputs meet in the hub.
          if (!tag_is_flag[port][tags_seen[port]]) begin
            input_index = (port + 3 * acks_made[port]) % UNIT_PORTS;
            ack_word[input_index][ack_tail[input_index]] = {4'(port), expected[TAG_BITS-1 -: STREAM_BITS], expected[EPOCH_BITS-1:0], 9'd1};
            ack_due[input_index][ack_tail[input_index]] = ((cycle + ACK_DELAY) / 4 + 1) * 4;
            ack_tail[input_index]++;
            acks_made[port]++;
          end
          tags_seen[port]++;
          last_progress = cycle;
        end
      end
    end
  endtask

  // Idle senders drive unknown data, because no data is of meaning while valid is low.
  task automatic drive_inputs();
    for (int port = 0; port < UNIT_PORTS; port++) begin
      if (phase == "traffic" && beat_next[port] < beat_total[port] && beat_kind[port][beat_next[port]] != GAP) begin
        req_valid[port] = 1'b1;
        req_data[BEAT_BITS*port +: BEAT_BITS] = beat_data[port][beat_next[port]];
      end else begin
        req_valid[port] = 1'b0;
        req_data[BEAT_BITS*port +: BEAT_BITS] = 'x;
      end
    end

    for (int index = 0; index < UNIT_PORTS; index++) begin
      if (ack_head[index] < ack_tail[index] && ack_due[index][ack_head[index]] <= cycle) begin
        ack_valid[index] = 1'b1;
        ack_data[ACK_BITS*index +: ACK_BITS] = ack_word[index][ack_head[index]];
      end else begin
        ack_valid[index] = 1'b0;
        ack_data[ACK_BITS*index +: ACK_BITS] = 'x;
      end
    end

    if (packet_next < packet_total && packet_due[packet_next] <= cycle) begin
      cfg_valid = 1'b1;
      cfg_data = packet_word[packet_next];
    end else begin
      cfg_valid = 1'b0;
      cfg_data = 'x;
    end

    // Hold every receiver off at first so that each slice fills both release registers.
    for (int slice = 0; slice < SLICES; slice++) begin
      if (phase != "traffic") begin
        rel_ready[slice] = 1'b1;
      end else if (cycle < traffic_start + HOLD_CYCLES + 4 * slice) begin
        rel_ready[slice] = 1'b0;
      end else begin
        rel_ready[slice] = random_word() % 5 < 3;
      end
    end
  endtask

  // check one release beat taken at the next edge
  task automatic take_release_beat(input int slice);
    logic [BEAT_BITS-1:0] data;
    logic [HEADER_BITS-1:0] sideband;
    int port;
    int flag;
    data = rel_data[BEAT_BITS*slice +: BEAT_BITS];
    port = release_port[slice];
    flag = release_flag[slice];

    case (release_beat[slice])
      0: begin
        sideband = data[BEAT_BITS-1:HEADER_BITS];
        flag = -1;
        port = 2 * slice + (sideband[0] === 1'b1 ? 1 : 0);
        if (!$isunknown(sideband[18:0])) begin
          for (int index = 0; index < flag_total[port]; index++) begin
            if (!flag_released[port][index] && flag_stream[port][index] == sideband[5:1]
                && flag_seq[port][index] == sideband[12:6]) begin
              flag = index;
            end
          end
        end
        if (flag < 0) begin
          report_mismatch($sformatf("slice %0d released sideband %h, which matches no staged flag", slice, sideband));
        end else if (sideband[63:19] !== '0 || data[HEADER_BITS-1:0] !== flag_header[port][flag]) begin
          report_mismatch($sformatf("slice %0d beat 0 %h, expected header %h", slice, data, flag_header[port][flag]));
        end
        release_port[slice] = port;
        release_flag[slice] = flag;
      end
      1: begin
        if (flag >= 0 && data !== flag_first[port][flag]) begin
          report_mismatch($sformatf("slice %0d beat 1 %h, expected %h", slice, data, flag_first[port][flag]));
        end
      end
      default: begin
        if (flag >= 0 && data !== flag_second[port][flag]) begin
          report_mismatch($sformatf("slice %0d beat 2 %h, expected %h", slice, data, flag_second[port][flag]));
        end
        if (flag >= 0) begin
          flag_released[port][flag] = 1'b1;
        end
        releases[slice]++;
      end
    endcase
    release_beat[slice] = (release_beat[slice] + 1) % 3;
  endtask

  // count the transfers of the next edge, from ready levels that hold until it
  task automatic count_transfers();
    for (int port = 0; port < UNIT_PORTS; port++) begin
      if (phase == "traffic" && beat_next[port] < beat_total[port]) begin
        if (beat_kind[port][beat_next[port]] == GAP || (req_valid[port] && req_ready[port] === 1'b1)) begin
          beat_next[port]++;
          last_progress = cycle;
        end
      end
    end

    for (int index = 0; index < UNIT_PORTS; index++) begin
      if (ack_valid[index] && ack_ready[index] === 1'b1) begin
        ack_head[index]++;
        acks_sent++;
        last_progress = cycle;
      end
    end

    if (cfg_valid && cfg_ready === 1'b1) begin
      packet_next++;
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      if (release_beat[slice] != 0 && rel_valid[slice] !== 1'b1) begin
        report_mismatch($sformatf("slice %0d rel_valid is %b before beat %0d", slice, rel_valid[slice], release_beat[slice]));
      end
      if (rel_valid[slice] === 1'b1 && !rel_ready[slice]) begin
        release_stalls[slice]++;
      end
      if (rel_valid[slice] === 1'b1 && rel_ready[slice]) begin
        take_release_beat(slice);
        last_progress = cycle;
      end
    end
  endtask

  // run one cycle from just after a rising edge
  task automatic step();
    check_controls();
    observe_tags();
    drive_inputs();
    count_transfers();
    @(posedge clk);
    #0.1;
    cycle++;
  endtask

  function automatic int total_tags();
    int sum = 0;
    for (int port = 0; port < UNIT_PORTS; port++) sum += tags_seen[port];
    return sum;
  endfunction

  function automatic int expected_tags();
    int sum = 0;
    for (int port = 0; port < UNIT_PORTS; port++) sum += tag_total[port];
    return sum;
  endfunction

  function automatic int total_releases();
    int sum = 0;
    for (int slice = 0; slice < SLICES; slice++) sum += releases[slice];
    return sum;
  endfunction

  function automatic int expected_releases();
    int sum = 0;
    for (int slice = 0; slice < SLICES; slice++) sum += releases_expected[slice];
    return sum;
  endfunction

  function automatic bit traffic_done();
    for (int port = 0; port < UNIT_PORTS; port++) begin
      if (beat_next[port] < beat_total[port] || tags_seen[port] < tag_total[port] || ack_head[port] < ack_tail[port]) return 1'b0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (releases[slice] < releases_expected[slice] || release_beat[slice] != 0) return 1'b0;
    end
    return acks_sent == writes_total && packet_next == packet_total;
  endfunction

  task automatic report_progress();
    $display("XCHECK cycle %0d: %0d of %0d tags, %0d of %0d acknowledgments, %0d of %0d releases",
             cycle, total_tags(), expected_tags(), acks_sent, writes_total, total_releases(), expected_releases());
  endtask

  int shortfalls = 0;
  int unknown_total;
  logic [31:0] window;

  initial begin
    build_traffic();

    $display("XCHECK reset held for the minimum of two cycles from an unknown state");
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // let both reset registers act
    repeat (3) begin
      @(posedge clk);
      #0.1;
      cycle++;
    end

    phase = "idle";
    $display("XCHECK idle after reset");
    repeat (20) step();

    // Windows include values below 2 and above 16, which the decoder clamps.
    phase = "configuration";
    $display("XCHECK configuration packets");
    add_packet(CFG_ADDR_ENABLE, 16'hffff, cycle);
    for (int port = 0; port < UNIT_PORTS; port++) begin
      window = random_word();
      window[4:0] = 5'((port % 4 == 0) ? port % 3 : 2 + port);
      add_packet(CFG_ADDR_WINDOW | 8'(port), window[15:0], cycle);
    end
    add_packet(8'h05, 16'h0000, cycle);
    add_packet(8'h2f, 16'h1234, cycle);
    while (packet_next < packet_total) step();
    repeat (4) step();

    // Disable port 15 for a while during its traffic.
    phase = "traffic";
    traffic_start = cycle;
    last_progress = cycle;
    $display("XCHECK traffic: %0d writes and %0d flags on %0d ports, rel_ready held low for %0d cycles",
             writes_total, expected_releases(), UNIT_PORTS, HOLD_CYCLES);
    add_packet(CFG_ADDR_ENABLE, 16'h7fff, cycle + 12);
    add_packet(CFG_ADDR_ENABLE, 16'hffff, cycle + 40);
    while (!traffic_done() && cycle - traffic_start < TRAFFIC_LIMIT) begin
      step();
      if ((cycle - traffic_start) % 100 == 0) report_progress();
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("XCHECK traffic stalled for %0d cycles", STALL_LIMIT);
        break;
      end
    end
    report_progress();

    phase = "quiet";
    $display("XCHECK quiet for 30 cycles");
    repeat (30) step();

    // check that the traffic happened
    for (int port = 0; port < UNIT_PORTS; port++) begin
      if (tags_seen[port] != tag_total[port] || beat_next[port] != beat_total[port]) begin
        shortfalls++;
        $display("XCHECK port %0d: %0d of %0d beats sent, %0d of %0d tags", port, beat_next[port], beat_total[port],
                 tags_seen[port], tag_total[port]);
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (releases[slice] != releases_expected[slice] || release_stalls[slice] == 0) begin
        shortfalls++;
        $display("XCHECK slice %0d: %0d of %0d releases, %0d stalled cycles", slice, releases[slice],
                 releases_expected[slice], release_stalls[slice]);
      end
    end
    if (acks_sent != writes_total || packet_next != packet_total) begin
      shortfalls++;
      $display("XCHECK %0d of %0d acknowledgments and %0d of %0d configuration packets sent", acks_sent, writes_total,
               packet_next, packet_total);
    end

    unknown_total = unknown_req_ready + unknown_tag_valid + unknown_rel_valid + unknown_ack_ready + unknown_cfg_ready;
    if (unknown_total == 0 && mismatches == 0 && shortfalls == 0) begin
      $display("XCHECK PASS after %0d cycles: %0d tags, %0d acknowledgments, %0d releases, no unknown control output",
               cycle, total_tags(), acks_sent, total_releases());
    end else begin
      $display("XCHECK unknown samples: req_ready %0d, tag_valid %0d, rel_valid %0d, ack_ready %0d, cfg_ready %0d",
               unknown_req_ready, unknown_tag_valid, unknown_rel_valid, unknown_ack_ready, unknown_cfg_ready);
      $display("XCHECK FAIL with %0d unknown samples, %0d mismatches and %0d shortfalls", unknown_total, mismatches,
               shortfalls);
    end
    $finish;
  end
endmodule
