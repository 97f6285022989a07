`timescale 1ps/1ps
module reset_x_tb;

  localparam int CHECK_CYCLES = 1000;
  localparam int OUTPUTS = 9;
  localparam int PRINT_LIMIT = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pass_in_valid = 1'b0;

  // data inputs, unknown with +unknown_data while every valid stays 0
  logic [31:0] record_key = '0;
  logic [63:0] record_x = '0;
  logic [63:0] record_y = '0;
  logic [127:0] merge_data = '0;
  logic merge_last = 1'b0;
  logic [255:0] pass_in_data = '0;
  logic [7:0] pass_in_side = '0;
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

  string names [OUTPUTS] = '{"record_ready", "merge_ready", "result_valid", "result_last", "result_kind",
                             "pass_out_valid", "pass_credit_out", "ring_out_valid", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] active;
  longint first_known [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int active_samples [OUTPUTS];
  int samples = 0;
  int failures = 0;
  bit checking = 1'b0;
  longint ready_time = -1;
  longint clk_period;
  longint ring_period;
  // late ring_clk phase, so that the ring node is reset only after the core leaves a reset of minimum length
  longint ring_first_edge = 6300;
  longint core_reset;
  longint ring_reset;
  string state;

  nabeul_agg dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .record_valid(1'b0),
    .record_ready(record_ready),
    .record_key(record_key),
    .record_x(record_x),
    .record_y(record_y),
    .merge_valid(1'b0),
    .merge_ready(merge_ready),
    .merge_data(merge_data),
    .merge_last(merge_last),
    .result_valid(result_valid),
    .result_ready(1'b1),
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
    .pass_credit_in(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  // output samples
  // the pass-through has no reset, so its valid and credit are known two edges after their inputs
  always_comb begin
    unknown = {^scan_out === 1'bx, ^ring_out_valid === 1'bx, ^pass_credit_out === 1'bx,
               ^pass_out_valid === 1'bx, ^result_kind === 1'bx, ^result_last === 1'bx,
               ^result_valid === 1'bx, ^merge_ready === 1'bx, ^record_ready === 1'bx};
    active = {scan_out !== 9'b0, ring_out_valid === 1'b1, pass_credit_out === 1'b1,
              pass_out_valid === 1'b1, 1'b0, 1'b0,
              result_valid === 1'b1, 1'b0, 1'b0};
  end

  task automatic sample(input string clock_name);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!unknown[index] && first_known[index] < 0) begin
        first_known[index] = $time;
      end
    end
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index] || active[index]) begin
          if (unknown_samples[index] + active_samples[index] < PRINT_LIMIT) begin
            state = unknown[index] ? "unknown" : "active with idle inputs";
            $display("FAIL: %s is %s at %0d ps (%s, clk cycle %0d after rst_n rose)", names[index], state,
                     $time, clock_name, ($time - core_reset) / clk_period);
          end
          if (unknown[index]) begin
            unknown_samples[index]++;
          end
          else begin
            active_samples[index]++;
          end
        end
      end
      if (ready_time < 0 && record_ready === 1'b1 && merge_ready === 1'b1) begin
        ready_time = $time;
      end
    end
  endtask

  always @(negedge clk) begin
    sample("clk");
  end

  always @(negedge ring_clk) begin
    sample("ring_clk");
  end

  // reset and run
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_known[index] = -1;
      unknown_samples[index] = 0;
      active_samples[index] = 0;
    end
    if ($test$plusargs("unknown_input")) begin
      pass_in_valid = 1'bx;
    end
    if ($test$plusargs("unknown_data")) begin
      record_key = 'x;
      record_x = 'x;
      record_y = 'x;
      merge_data = 'x;
      merge_last = 1'bx;
      pass_in_data = 'x;
      pass_in_side = 'x;
      ring_in_frame = 'x;
    end
    if (!$value$plusargs("clk_period=%d", clk_period) || !$value$plusargs("ring_period=%d", ring_period)
        || !$value$plusargs("core_reset=%d", core_reset) || !$value$plusargs("ring_reset=%d", ring_reset)) begin
      $display("FAIL: clock periods and reset lengths must be given");
      $finish;
    end
    void'($value$plusargs("ring_first_edge=%d", ring_first_edge));

    // clocks
    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(ring_first_edge);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2);
          ring_clk = 1'b0;
          #(ring_period / 2);
        end
      end
    join_none

    $display("reset: rst_n low for %0d ps, ring_rst_n low for %0d ps from time 0 and an unknown state",
             core_reset, ring_reset);
    $display("reset: first ring_clk edge at %0d ps, data inputs %0s", ring_first_edge,
             $test$plusargs("unknown_data") ? "unknown" : "0");
    fork
      #(core_reset) rst_n = 1'b1;
      #(ring_reset) ring_rst_n = 1'b1;
    join
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_known[index] < 0) begin
        $display("first known: %s never", names[index]);
      end
      else begin
        $display("first known: %s at %0d ps", names[index], first_known[index]);
      end
      if (unknown_samples[index] + active_samples[index] != 0) begin
        $display("FAIL: %s unknown at %0d and active at %0d of %0d samples", names[index], unknown_samples[index],
                 active_samples[index], samples);
        failures++;
      end
    end
    if (ready_time < 0) begin
      $display("FAIL: record_ready and merge_ready did not rise within %0d clk cycles", CHECK_CYCLES);
      failures++;
    end
    else begin
      $display("readies: both 1 from clk cycle %0d after rst_n rose", (ready_time - core_reset) / clk_period);
    end
    if (record_ready !== 1'b1 || merge_ready !== 1'b1) begin
      $display("FAIL: record_ready and merge_ready are %b and %b at the end", record_ready, merge_ready);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS: %0d control outputs known and idle at %0d samples over %0d clk cycles after reset", OUTPUTS,
               samples, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
