`timescale 1ps/1ps
// Four-state reset check with traffic. The netlist starts from an unknown state, leaves reset and then
// carries records, partial states, pass-through beats, ring accesses and a finalize walk, with each
// reset asserted at its minimum length in mid-traffic: the core reset alone, the ring reset alone and
// both together. Every control output must be known at every sample from the first release of rst_n
// on, and data outputs in every cycle in which their valid is 1. It checks known values only: the
// results' values are the bench's and gatesim's.
module reset_traffic_tb;

  localparam int WAIT_LIMIT = 4000;
  localparam int PRINT_LIMIT = 3;
  localparam int KEYS = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic record_valid = 1'b0;
  logic [31:0] record_key = '0;
  logic [63:0] record_x = '0;
  logic [63:0] record_y = '0;
  logic merge_valid = 1'b0;
  logic [127:0] merge_data = '0;
  logic merge_last = 1'b0;
  logic result_ready = 1'b1;
  logic pass_in_valid = 1'b0;
  logic [255:0] pass_in_data = '0;
  logic [7:0] pass_in_side = '0;
  logic pass_credit_in = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_frame = '0;

  logic record_ready;
  logic merge_ready;
  logic result_valid;
  logic [127:0] result_data;
  logic [1:0] result_kind;
  logic result_last;
  logic pass_credit_out;
  logic pass_out_valid;
  logic [255:0] pass_out_data;
  logic [7:0] pass_out_side;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;
  logic [8:0] scan_out;

  nabeul_agg dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_key(record_key),
    .record_x(record_x),
    .record_y(record_y),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_data(merge_data),
    .merge_last(merge_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_kind(result_kind),
    .result_last(result_last),
    .pass_in_valid(pass_in_valid),
    .pass_in_data(pass_in_data),
    .pass_in_side(pass_in_side),
    .pass_credit_out(pass_credit_out),
    .pass_out_valid(pass_out_valid),
    .pass_out_data(pass_out_data),
    .pass_out_side(pass_out_side),
    .pass_credit_in(pass_credit_in),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  longint clk_period;
  longint ring_period;
  longint core_reset;
  longint ring_reset;
  int seed = 1;
  int rng;
  bit unknown_record = 1'b0;

  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;
  string phase = "power-up";

  // counts of what the traffic did, so that a run that carried nothing is not a pass
  int records_taken = 0;
  int merge_beats_taken = 0;
  int result_beats [4];
  int pass_beats = 0;
  int ring_answers = 0;
  int walk_packets = 0;

  // each miss is counted under its name, printed for its first few samples and summed at the end
  localparam int CONTROL = 0, RESULT_DATA = 1, PASS_DATA = 2, RING_FRAME = 3, TRAFFIC = 4, KINDS = 5;
  string kind_names [KINDS] = '{"control output unknown", "result_data unknown", "pass_out_data unknown",
                                "ring_out_frame unknown", "traffic"};
  int misses [KINDS] = '{0, 0, 0, 0, 0};

  task automatic miss(input int kind, input string message);
    if (misses[kind] < PRINT_LIMIT)
      $display("miss: %s: %s at %0d ps (%s)", kind_names[kind], message, $time, phase);
    misses[kind]++;
    failures++;
  endtask

  task automatic fail(input string message);
    miss(TRAFFIC, message);
  endtask

  // ---------------------------------------------------------------------------------------------
  // output samples, at the falling edges, where every output of the rising edge has settled

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (^{record_ready, merge_ready, result_valid, result_kind, result_last} === 1'bx)
        miss(CONTROL, $sformatf("record_ready %b, merge_ready %b, result_valid %b, result_kind %b or result_last %b",
                       record_ready, merge_ready, result_valid, result_kind, result_last));
      if (^{pass_out_valid, pass_credit_out, scan_out} === 1'bx)
        miss(CONTROL, $sformatf("pass_out_valid %b, pass_credit_out %b or scan_out %b", pass_out_valid,
                       pass_credit_out, scan_out));
      if (result_valid === 1'b1 && ^result_data === 1'bx)
        miss(RESULT_DATA, $sformatf("%h in a beat of kind %b", result_data, result_kind));
      if (pass_out_valid === 1'b1 && ^{pass_out_data, pass_out_side} === 1'bx)
        miss(PASS_DATA, "unknown bits in a valid beat");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      samples++;
      if (^ring_out_valid === 1'bx)
        miss(CONTROL, "ring_out_valid");
      if (ring_out_valid === 1'b1 && ^ring_out_frame === 1'bx)
        miss(RING_FRAME, $sformatf("%h in a valid frame", ring_out_frame));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // senders: each drives at the falling edge, and a beat whose valid and ready were both 1 through
  // the rising edge just passed has been taken

  logic [159:0] record_queue [$];
  logic [128:0] merge_queue [$];
  bit record_ready_seen = 1'b0;
  bit merge_ready_seen = 1'b0;
  bit result_ready_seen = 1'b0;
  bit result_valid_seen = 1'b0;
  logic [1:0] result_kind_seen = 2'b11;
  bit pass_traffic = 1'b0;

  always @(negedge clk) begin
    if (record_valid && record_ready_seen) begin
      void'(record_queue.pop_front());
      records_taken++;
    end
    if (merge_valid && merge_ready_seen) begin
      void'(merge_queue.pop_front());
      merge_beats_taken++;
    end
    if (result_valid_seen && result_ready_seen)
      result_beats[result_kind_seen]++;

    record_valid = record_queue.size() != 0;
    {record_key, record_x, record_y} = record_queue.size() != 0 ? record_queue[0] : '0;
    merge_valid = merge_queue.size() != 0;
    {merge_last, merge_data} = merge_queue.size() != 0 ? merge_queue[0] : '0;
    result_ready = (draw() % 4) != 0;
    pass_in_valid = pass_traffic && (draw() % 3) == 0;
    pass_in_data = pass_in_valid ? {draw(), draw(), draw(), draw(), draw(), draw(), draw(), draw()} : '0;
    pass_in_side = pass_in_valid ? 8'(draw()) : '0;
    pass_credit_in = pass_traffic && (draw() % 2) == 0;
    if (pass_in_valid)
      pass_beats++;

    record_ready_seen = record_ready === 1'b1;
    merge_ready_seen = merge_ready === 1'b1;
    result_ready_seen = result_ready === 1'b1;
    result_valid_seen = result_valid === 1'b1;
    result_kind_seen = result_kind;
  end

  // the bench's own generator, seeded by +seed
  function automatic logic [31:0] draw();
    return $unsigned($random(rng));
  endfunction

  function automatic logic [63:0] value(input int number);
    return $realtobits(real'(number) * 0.25 + 1.0);
  endfunction

  task automatic queue_records(input int count, input int key_base);
    for (int index = 0; index < count; index++) begin
      record_queue.push_back({32'(key_base + index % KEYS), value(index), value(3 * index + 1)});
    end
  endtask

  // a partial state of count 3 for the key, in the slot format
  task automatic queue_merge(input int key);
    merge_queue.push_back({1'b0, 32'(key), 32'd3, value(key)});
    merge_queue.push_back({1'b0, value(key + 1), value(2)});
    merge_queue.push_back({1'b1, value(3), value(1)});
  endtask

  task automatic wait_inputs_sent(input string what);
    int waited = 0;
    while (record_queue.size() != 0 || merge_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d records and %0d merge beats not taken in %0d cycles", what, record_queue.size(),
                       merge_queue.size(), WAIT_LIMIT));
        record_queue.delete();
        merge_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_ready(input string what);
    int waited = 0;
    while (!(record_ready === 1'b1 && merge_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: record_ready and merge_ready not 1 within %0d cycles", what, WAIT_LIMIT));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // ring: one access at a time to this node (hop 0); the frame comes back done one edge later

  logic [47:0] ring_answer;
  bit ring_answered;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_frame[46] === 1'b1) begin
      ring_answer = ring_out_frame;
      ring_answered = 1'b1;
      ring_answers++;
    end
  end

  // returns 1 when the access came back, 0 when the node dropped it (in reset)
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit answered);
    @(negedge ring_clk);
    ring_answered = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_frame = {write, 1'b0, 6'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
    repeat (4) begin
      if (!ring_answered)
        @(negedge ring_clk);
    end
    answered = ring_answered;
    read_data = ring_answered ? ring_answer[31:0] : 'x;
  endtask

  // polls STATUS until the bits of the mask are 0 twice in a row
  task automatic wait_idle(input string what, input logic [31:0] mask);
    logic [31:0] status;
    bit answered;
    int quiet = 0;
    int tries = 0;
    while (quiet < 2) begin
      ring_access(1'b0, 8'h02, 32'h0, status, answered);
      quiet = answered && (status & mask) === 32'h0 ? quiet + 1 : 0;
      tries++;
      if (tries > WAIT_LIMIT / 8) begin
        fail($sformatf("%s: STATUS stays %h", what, status));
        return;
      end
    end
  endtask

  // waits until result_valid has been 0 for 64 cycles in a row
  task automatic wait_results_drained(input string what);
    int quiet = 0;
    int waited = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet = result_valid === 1'b0 ? quiet + 1 : 0;
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: results still leaving after %0d cycles", what, WAIT_LIMIT));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets at their minimum length, started between clock edges

  task automatic pulse_resets(input bit core, input bit ring);
    #(clk_period / 3);
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    fork
      if (core) #(core_reset) rst_n = 1'b1;
      if (ring) #(ring_reset) ring_rst_n = 1'b1;
    join
  endtask

  task automatic read_counters(input string what);
    logic [31:0] data;
    bit answered;
    for (int address = 2; address <= 10; address++) begin
      ring_access(1'b0, 8'(address), 32'h0, data, answered);
      if (!answered)
        fail($sformatf("%s: register %0h not answered", what, address));
      else if (^data === 1'bx)
        fail($sformatf("%s: register %0h reads %h", what, address, data));
    end
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    bit answered;
    int walk_start;
    logic [159:0] record;

    if (!$value$plusargs("clk_period=%d", clk_period) || !$value$plusargs("ring_period=%d", ring_period)
        || !$value$plusargs("core_reset=%d", core_reset) || !$value$plusargs("ring_reset=%d", ring_reset)) begin
      $display("FAIL: clock periods and reset lengths must be given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    unknown_record = $test$plusargs("unknown_record");
    rng = seed;
    for (int kind = 0; kind < 4; kind++)
      result_beats[kind] = 0;

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(ring_period / 3);
        forever #(ring_period / 2) ring_clk = ~ring_clk;
      end
    join_none

    $display("reset: traffic run, seed %0d, rst_n low for %0d ps and ring_rst_n for %0d ps from an unknown state",
             seed, core_reset, ring_reset);
    fork
      #(core_reset) rst_n = 1'b1;
      #(ring_reset) ring_rst_n = 1'b1;
    join
    checking = 1'b1;
    pass_traffic = 1'b1;
    phase = "after power-up";
    wait_ready(phase);

    // core reset alone, after the fourth record has been taken
    phase = "core reset in traffic";
    queue_records(24, 1);
    queue_merge(20);
    queue_merge(21);
    wait (records_taken >= 4);
    pulse_resets(1'b1, 1'b0);
    wait_ready(phase);
    wait_inputs_sent(phase);

    // ring reset alone, with ring reads going on and records flowing
    phase = "ring reset in traffic";
    queue_records(24, 9);
    queue_merge(22);
    fork
      begin
        repeat (6)
          ring_access(1'b0, 8'h03, 32'h0, data, answered);
      end
      begin
        repeat (2) @(posedge ring_clk);
        pulse_resets(1'b0, 1'b1);
      end
    join
    wait_inputs_sent(phase);
    // SEED returns to 0 and waits in the core for a walk or an empty table (STATUS bit 5, and busy)
    wait_idle(phase, 32'h5e);

    // both resets, with a COMMAND write crossing and records flowing
    phase = "both resets in traffic";
    queue_records(24, 1);
    queue_merge(23);
    wait (records_taken >= 52);
    ring_access(1'b1, 8'h01, 32'h1, data, answered);
    pulse_resets(1'b1, 1'b1);
    wait_ready(phase);
    wait_inputs_sent(phase);
    wait_idle(phase, 32'h7f);

    // records and partial states, one record spill, then a finalize walk under back-pressure
    phase = "finalize after the resets";
    queue_records(40, 1);
    if (unknown_record) begin
      record = record_queue[17];
      record[127:64] = 'x;
      record_queue[17] = record;
    end
    record_queue.push_back({32'd512, value(5), value(6)});
    queue_merge(24);
    queue_merge(25);
    wait_inputs_sent(phase);
    wait_idle(phase, 32'h7f);
    walk_start = result_beats[0];
    ring_access(1'b1, 8'h01, 32'h1, data, answered);
    if (!answered)
      fail("COMMAND write not answered");
    repeat (8) @(posedge ring_clk);
    wait_idle(phase, 32'h7f);
    wait_results_drained(phase);
    walk_packets = (result_beats[0] - walk_start) / 4;
    read_counters(phase);
    repeat (16) @(posedge clk);
    checking = 1'b0;

    $display("traffic: %0d records and %0d merge beats taken, %0d pass-through beats, %0d ring answers",
             records_taken, merge_beats_taken, pass_beats, ring_answers);
    $display("traffic: result beats of kind 0 to 3: %0d %0d %0d %0d; the last walk sent %0d statistics packets",
             result_beats[0], result_beats[1], result_beats[2], result_beats[3], walk_packets);
    // the last walk finds at least the 8 record keys and the 2 partial states sent after the last reset
    if (walk_packets < KEYS + 2) begin
      $display("FAIL: the last finalize walk sent %0d statistics packets, fewer than %0d", walk_packets, KEYS + 2);
      failures++;
    end
    if (result_beats[1] == 0) begin
      $display("FAIL: no record spill left the unit");
      failures++;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      if (misses[kind] != 0)
        $display("FAIL: %s %0d times", kind_names[kind], misses[kind]);
    end
    if (failures == 0)
      $display("PASS: outputs known at %0d samples through traffic and three resets in mid-traffic", samples);
    $finish;
  end

endmodule
