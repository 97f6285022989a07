`timescale 1ps/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam longint PERIOD = 10000;
  localparam int ALTERNATING = 64;
  localparam int MAXIMUM_CYCLES = 16384;
  localparam int RUN_BITS = 4;
  localparam int ERROR_LIMIT = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  logic [31:0] chain_info [0:2*CHAINS-1];
  int length [CHAINS];
  logic parity [CHAINS];
  logic [MAXIMUM_CYCLES-1:0] pattern [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int longest;
  int cycles;
  int shifted;
  int total_errors = 0;
  int failures;
  logic expected;
  logic [31:0] random;
  logic run_value;
  int run;
  string path;

  nabeul_agg dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .record_valid(1'b0),
    .record_ready(record_ready),
    .record_key(32'b0),
    .record_x(64'b0),
    .record_y(64'b0),
    .merge_valid(1'b0),
    .merge_ready(merge_ready),
    .merge_data(128'b0),
    .merge_last(1'b0),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_data(result_data),
    .result_kind(result_kind),
    .result_last(result_last),
    .pass_in_valid(1'b0),
    .pass_in_data(256'b0),
    .pass_in_side(8'b0),
    .pass_credit_out(pass_credit_out),
    .pass_out_valid(pass_out_valid),
    .pass_out_data(pass_out_data),
    .pass_out_side(pass_out_side),
    .pass_credit_in(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_frame(48'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_enable(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains file");
      $finish;
    end
    $readmemh(path, chain_info);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_info[2 * chain];
      parity[chain] = chain_info[2 * chain + 1][0];
      compared[chain] = 0;
      errors[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // pattern: alternating bits, then runs of random length, longer than every chain in all.
    // Every flop of a chain toggles when the input bit changes, and the runs keep that to about one cycle in
    // eight, which saves most of the time spent in the logic behind the flops.
    cycles = 2 * longest + ALTERNATING + 1;
    if (cycles > MAXIMUM_CYCLES) begin
      $display("FAIL: chains of %0d flops need more than %0d cycles", longest, MAXIMUM_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      random = 32'h9e3779b9 * (chain + 1);
      run_value = chain[0];
      run = 0;
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (run == 0) begin
          random ^= random << 13;
          random ^= random >> 17;
          random ^= random << 5;
          run_value = ~run_value;
          run = random[RUN_BITS:1] + 1;
        end
        run--;
        pattern[chain][bit_index] = bit_index < ALTERNATING ? bit_index[0] ^ chain[0] : run_value;
      end
    end

    // shift
    // scan_out before an edge shows the bit that entered length edges earlier, once per flop inverted
    shifted = 0;
    while (shifted < cycles && total_errors < ERROR_LIMIT) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifted >= length[chain]) begin
          expected = pattern[chain][shifted - length[chain]] ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            total_errors++;
            if (errors[chain] <= 3) begin
              $display("FAIL: chain %0d, bit %0d of the pattern: scan_out is %b, expected %b",
                       chain, shifted - length[chain], scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][shifted];
      end
      shifted++;
      #(PERIOD / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    // results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               errors[chain]);
      if (errors[chain] != 0 || (shifted == cycles && compared[chain] <= length[chain])) begin
        failures++;
      end
    end
    if (failures == 0 && shifted == cycles) begin
      $display("PASS: %0d chains shifted %0d cycles at 100 MHz", CHAINS, shifted);
    end
    else begin
      $display("FAIL: %0d of %0d chains wrong, shift stopped after %0d of %0d cycles", failures, CHAINS, shifted,
               cycles);
    end
    $finish;
  end

endmodule
