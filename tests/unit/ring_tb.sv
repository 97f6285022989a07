`timescale 1ps/1ps
module ring_tb;

  localparam longint CLK_PERIOD = 1176;
  localparam longint RING_PERIOD = 10000;
  localparam longint CORE_RESET_LENGTH = 30000;
  localparam longint RING_RESET_LENGTH = 40000;
  localparam int FINALIZE_CYCLES = 300;
  localparam int SEED_APPLY_CYCLES = 400;
  localparam int CLEAR_CYCLES = 256;
  localparam int POLL_LIMIT = 3000;

  localparam logic [7:0] SEED_ADDRESS = 8'h00;
  localparam logic [7:0] COMMAND_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] RECORDS_ADDRESS = 8'h03;
  localparam logic [7:0] IGNORED_ADDRESS = 8'h0A;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int errors = 0;
  bit traffic_only = 0;
  bit inject_expect;
  bit inject_short_reset;
  longint core_reset_length;
  longint ring_reset_length;

  // clocks: the ring clock starts off the core grid so that no two edges coincide
  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #3101;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // resets
  logic core_reset_early;
  logic core_reset;
  logic ring_reset_early;
  logic ring_reset;

  agg_reset_sync core_reset_sync (
    .clk(clk),
    .pin_n(rst_n),
    .test_mode(1'b0),
    .reset_early(core_reset_early),
    .reset(core_reset)
  );

  agg_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .pin_n(ring_rst_n),
    .test_mode(1'b0),
    .reset_early(ring_reset_early),
    .reset(ring_reset)
  );

  // design under test
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_frame = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;
  logic seed_send;
  logic [31:0] seed_data;
  logic seed_idle;
  logic seed_done;
  logic command_send;
  logic command_idle;
  logic command_done;
  logic status_valid;
  logic [228:0] status_data;
  logic seed_valid;
  logic [31:0] seed_core;
  logic command_valid;
  logic command_core;
  logic status_idle;
  logic status_done;
  logic [228:0] snapshot;
  logic [9:0] occupied;

  agg_ring_node node (
    .ring_clk(ring_clk),
    .reset(ring_reset),
    .scan_enable(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .seed_send(seed_send),
    .seed_data(seed_data),
    .seed_idle(seed_idle),
    .seed_done(seed_done),
    .command_send(command_send),
    .command_idle(command_idle),
    .command_done(command_done),
    .status_valid(status_valid),
    .status_data(status_data)
  );

  agg_cdc_handshake #(
    .WIDTH(32)
  ) seed_crossing (
    .src_clk(ring_clk),
    .src_reset(ring_reset),
    .scan_enable(1'b0),
    .src_send(seed_send),
    .src_data(seed_data),
    .src_idle(seed_idle),
    .src_done(seed_done),
    .dst_clk(clk),
    .dst_reset(core_reset),
    .dst_valid(seed_valid),
    .dst_data(seed_core)
  );

  agg_cdc_handshake #(
    .WIDTH(1)
  ) command_crossing (
    .src_clk(ring_clk),
    .src_reset(ring_reset),
    .scan_enable(1'b0),
    .src_send(command_send),
    .src_data(1'b1),
    .src_idle(command_idle),
    .src_done(command_done),
    .dst_clk(clk),
    .dst_reset(core_reset),
    .dst_valid(command_valid),
    .dst_data(command_core)
  );

  agg_cdc_handshake #(
    .WIDTH(229)
  ) status_crossing (
    .src_clk(clk),
    .src_reset(core_reset),
    .scan_enable(1'b0),
    .src_send(1'b1),
    .src_data(snapshot),
    .src_idle(status_idle),
    .src_done(status_done),
    .dst_clk(ring_clk),
    .dst_reset(ring_reset),
    .dst_valid(status_valid),
    .dst_data(status_data)
  );

  // core stand-in
  logic record_issued = 1'b0;
  logic record_spilled = 1'b0;
  logic partial_spilled = 1'b0;
  logic partial_merged = 1'b0;
  logic slot_finalized = 1'b0;
  logic slot_claimed = 1'b0;
  logic slot_released = 1'b0;
  logic partial_discarded = 1'b0;
  logic framing_error = 1'b0;
  logic seed_loaded;
  logic [31:0] core_seed;
  logic [31:0] core_seed_next;
  int seed_apply_count;
  int finalize_count;
  int clear_count;
  int commands_received = 0;
  int command_overlaps = 0;
  bit events_enable = 0;
  bit work_enable = 0;

  agg_status status (
    .clk(clk),
    .reset(core_reset),
    .scan_enable(1'b0),
    .record_issued(record_issued),
    .record_spilled(record_spilled),
    .partial_spilled(partial_spilled),
    .partial_merged(partial_merged),
    .slot_finalized(slot_finalized),
    .slot_claimed(slot_claimed),
    .slot_released(slot_released),
    .partial_discarded(partial_discarded),
    .framing_error(framing_error),
    .finalize_running(finalize_count != 0),
    .clearing(clear_count != 0),
    .seed_waiting(seed_apply_count != 0),
    .work_in_flight(work_enable),
    .seed_loaded(seed_loaded),
    .occupied(occupied),
    .snapshot(snapshot)
  );

  always @(posedge clk) begin
    if (core_reset) begin
      seed_loaded <= 1'b0;
      core_seed <= '0;
      seed_apply_count <= 0;
      finalize_count <= 0;
      clear_count <= CLEAR_CYCLES;
    end
    else begin
      if (clear_count != 0) begin
        clear_count <= clear_count - 1;
      end
      if (seed_valid) begin
        seed_loaded <= 1'b1;
        core_seed_next <= seed_core;
        seed_apply_count <= SEED_APPLY_CYCLES;
      end
      else if (seed_apply_count == 1) begin
        core_seed <= core_seed_next;
        seed_apply_count <= 0;
      end
      else if (seed_apply_count != 0) begin
        seed_apply_count <= seed_apply_count - 1;
      end
      if (command_valid) begin
        if (finalize_count != 0) begin
          command_overlaps <= command_overlaps + 1;
        end
        commands_received <= commands_received + 1;
        finalize_count <= FINALIZE_CYCLES;
      end
      else if (finalize_count != 0) begin
        finalize_count <= finalize_count - 1;
      end
    end
  end

  // core events and reference counters
  longint unsigned expected_records;
  longint unsigned expected_spills;
  longint unsigned expected_merges;
  longint unsigned expected_finalized;
  longint unsigned expected_occupied;
  longint unsigned expected_discarded;
  longint unsigned expected_framing;

  always @(posedge clk) begin
    if (core_reset) begin
      expected_records <= 0;
      expected_spills <= 0;
      expected_merges <= 0;
      expected_finalized <= 0;
      expected_occupied <= 0;
      expected_discarded <= 0;
      expected_framing <= 0;
    end
    else begin
      expected_records <= expected_records + record_issued;
      expected_spills <= expected_spills + record_spilled + partial_spilled;
      expected_merges <= expected_merges + partial_merged;
      expected_finalized <= expected_finalized + slot_finalized;
      expected_occupied <= expected_occupied + slot_claimed - slot_released;
      expected_discarded <= expected_discarded + partial_discarded;
      expected_framing <= expected_framing + framing_error;
    end
    record_issued <= events_enable && ($urandom_range(0, 3) == 0);
    record_spilled <= events_enable && ($urandom_range(0, 5) == 0);
    partial_spilled <= events_enable && ($urandom_range(0, 6) == 0);
    partial_merged <= events_enable && ($urandom_range(0, 4) == 0);
    slot_finalized <= events_enable && ($urandom_range(0, 7) == 0);
    slot_claimed <= events_enable && ($urandom_range(0, 2) == 0) && (expected_occupied < 500);
    slot_released <= events_enable && ($urandom_range(0, 3) == 0) && (expected_occupied > 2);
    partial_discarded <= events_enable && ($urandom_range(0, 8) == 0);
    framing_error <= events_enable && ($urandom_range(0, 9) == 0);
  end

  always @(posedge clk) begin
    if (!core_reset && occupied != expected_occupied[9:0]) begin
      $display("%0t ERROR occupied %0d, expected %0d", $time, occupied, expected_occupied);
      errors++;
    end
    if (!core_reset && command_overlaps != 0) begin
      $display("%0t ERROR a command reached the core while a finalize ran", $time);
      errors++;
      command_overlaps = 0;
    end
  end

  // crossing monitors
  int seed_errors;
  int command_errors;
  int status_errors;
  int seed_deliveries;
  int command_deliveries;
  int status_deliveries;
  int seed_completions;
  int command_completions;
  int status_completions;
  logic [7:0] seed_src_phases;
  logic [7:0] seed_dst_phases;
  logic [7:0] command_src_phases;
  logic [7:0] command_dst_phases;
  logic [7:0] status_src_phases;
  logic [7:0] status_dst_phases;

  cdc_monitor #(
    .NAME("seed"),
    .DST_PERIOD(CLK_PERIOD)
  ) seed_monitor (
    .src_clk(ring_clk),
    .src_reset(ring_reset),
    .dst_clk(clk),
    .dst_reset(core_reset),
    .start(seed_crossing.start),
    .src_done(seed_done),
    .load(seed_crossing.load),
    .request(seed_crossing.request),
    .request_sync(seed_crossing.request_sync),
    .acknowledge(seed_crossing.acknowledge),
    .acknowledge_sync(seed_crossing.acknowledge_sync),
    .errors(seed_errors),
    .deliveries(seed_deliveries),
    .completions(seed_completions),
    .src_reset_phases(seed_src_phases),
    .dst_reset_phases(seed_dst_phases)
  );

  cdc_monitor #(
    .NAME("command"),
    .DST_PERIOD(CLK_PERIOD)
  ) command_monitor (
    .src_clk(ring_clk),
    .src_reset(ring_reset),
    .dst_clk(clk),
    .dst_reset(core_reset),
    .start(command_crossing.start),
    .src_done(command_done),
    .load(command_crossing.load),
    .request(command_crossing.request),
    .request_sync(command_crossing.request_sync),
    .acknowledge(command_crossing.acknowledge),
    .acknowledge_sync(command_crossing.acknowledge_sync),
    .errors(command_errors),
    .deliveries(command_deliveries),
    .completions(command_completions),
    .src_reset_phases(command_src_phases),
    .dst_reset_phases(command_dst_phases)
  );

  cdc_monitor #(
    .NAME("status"),
    .DST_PERIOD(RING_PERIOD)
  ) status_monitor (
    .src_clk(clk),
    .src_reset(core_reset),
    .dst_clk(ring_clk),
    .dst_reset(ring_reset),
    .start(status_crossing.start),
    .src_done(status_done),
    .load(status_crossing.load),
    .request(status_crossing.request),
    .request_sync(status_crossing.request_sync),
    .acknowledge(status_crossing.acknowledge),
    .acknowledge_sync(status_crossing.acknowledge_sync),
    .errors(status_errors),
    .deliveries(status_deliveries),
    .completions(status_completions),
    .src_reset_phases(status_src_phases),
    .dst_reset_phases(status_dst_phases)
  );

  // ring output checks, sampled before the edge
  logic last_valid = 1'b0;
  logic [47:0] last_frame = '0;
  logic last_reset = 1'b1;

  always @(posedge ring_clk) begin
    if (ring_out_valid !== (last_valid && !last_reset)) begin
      $display("%0t ERROR ring_out_valid %b, expected %b", $time, ring_out_valid, last_valid && !last_reset);
      errors++;
    end
    else if (ring_out_valid) begin
      if (last_frame[46]) begin
        if (ring_out_frame !== last_frame) begin
          $display("%0t ERROR done frame changed: %h -> %h", $time, last_frame, ring_out_frame);
          errors++;
        end
      end
      else if (last_frame[45:40] != 6'd0) begin
        if (ring_out_frame !== {last_frame[47:46], last_frame[45:40] - 6'd1, last_frame[39:0]}) begin
          $display("%0t ERROR forwarded frame %h -> %h", $time, last_frame, ring_out_frame);
          errors++;
        end
      end
      else begin
        if (ring_out_frame[47:32] !== {last_frame[47], 1'b1, 6'd0, last_frame[39:32]}) begin
          $display("%0t ERROR executed frame %h -> %h", $time, last_frame, ring_out_frame);
          errors++;
        end
        if (last_frame[47] && ring_out_frame[31:0] !== last_frame[31:0]) begin
          $display("%0t ERROR write data changed %h -> %h", $time, last_frame, ring_out_frame);
          errors++;
        end
        if (!last_frame[47] && last_frame[39:32] == STATUS_ADDRESS && ring_out_frame[0] !== (|ring_out_frame[6:1])) begin
          $display("%0t ERROR STATUS busy bit %h", $time, ring_out_frame[31:0]);
          errors++;
        end
      end
    end
    last_valid = ring_in_valid;
    last_frame = ring_in_frame;
    last_reset = ring_reset;
  end

  // ring access
  function automatic logic [47:0] frame(input logic write, input logic [5:0] hop, input logic [7:0] address, input logic [31:0] data);
    return {write, 1'b0, hop, address, data};
  endfunction

  task automatic ring_burst(input logic [47:0] frames[$], output logic [47:0] responses[$], output bit complete);
    responses = {};
    complete = 1;
    @(posedge ring_clk);
    #1000;
    foreach (frames[index]) begin
      ring_in_valid = 1'b1;
      ring_in_frame = frames[index];
      @(posedge ring_clk);
      #1000;
      complete &= ring_out_valid;
      responses.push_back(ring_out_frame);
    end
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] responses[$];
    bit complete;
    ring_burst('{frame(1'b0, 6'd0, address, 32'hDEAD_BEEF)}, responses, complete);
    value = responses[0][31:0];
    if (!complete && !traffic_only) begin
      $display("%0t ERROR read of %h got no response", $time, address);
      errors++;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [47:0] responses[$];
    bit complete;
    ring_burst('{frame(1'b1, 6'd0, address, value)}, responses, complete);
    if (!complete && !traffic_only) begin
      $display("%0t ERROR write of %h got no response", $time, address);
      errors++;
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] value, input logic [31:0] expected);
    logic [31:0] target;
    target = inject_expect ? ~expected : expected;
    if (value !== target) begin
      $display("%0t ERROR %s read %h, expected %h", $time, what, value, target);
      errors++;
    end
  endtask

  task automatic wait_idle(output logic [31:0] seen);
    logic [31:0] value;
    int polls;
    seen = '0;
    polls = 0;
    do begin
      ring_read(STATUS_ADDRESS, value);
      seen |= value;
      polls++;
    end while (value[0] && polls < POLL_LIMIT);
    if (value[0]) begin
      $display("%0t ERROR STATUS still busy: %h", $time, value);
      errors++;
    end
  endtask

  task automatic check_consistent(input string where);
    logic [31:0] value;
    logic [31:0] seen;
    events_enable = 0;
    work_enable = 0;
    // STATUS shows a core reset once the first snapshot after it has crossed
    repeat (5) @(posedge ring_clk);
    wait_idle(seen);
    repeat (40) @(posedge ring_clk);
    ring_read(SEED_ADDRESS, value);
    if (!seed_loaded || core_seed !== value) begin
      $display("%0t ERROR %s: core seed %h (loaded %b), ring SEED %h", $time, where, core_seed, seed_loaded, value);
      errors++;
    end
    ring_read(RECORDS_ADDRESS, value);
    expect_value({where, " RECORDS"}, value, expected_records[31:0]);
    ring_read(RECORDS_ADDRESS + 8'd1, value);
    expect_value({where, " SPILLS"}, value, expected_spills[31:0]);
    ring_read(RECORDS_ADDRESS + 8'd2, value);
    expect_value({where, " MERGES"}, value, expected_merges[31:0]);
    ring_read(RECORDS_ADDRESS + 8'd3, value);
    expect_value({where, " FINALIZED"}, value, expected_finalized[31:0]);
    ring_read(RECORDS_ADDRESS + 8'd4, value);
    expect_value({where, " OCCUPIED"}, value, expected_occupied[31:0]);
    ring_read(RECORDS_ADDRESS + 8'd5, value);
    expect_value({where, " DISCARDED"}, value, expected_discarded[31:0]);
    ring_read(RECORDS_ADDRESS + 8'd6, value);
    expect_value({where, " FRAMING"}, value, expected_framing[31:0]);
    ring_read(STATUS_ADDRESS, value);
    expect_value({where, " STATUS"}, value, 32'h0);
  endtask

  // reset pulses at a random time within the window
  task automatic pulse_core_reset(input longint delay);
    #(delay);
    rst_n = 1'b0;
    #(core_reset_length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input longint delay);
    #(delay);
    ring_rst_n = 1'b0;
    #(ring_reset_length);
    ring_rst_n = 1'b1;
  endtask

  // directed tests
  task automatic test_forwarding();
    logic [47:0] frames[$];
    logic [47:0] responses[$];
    bit complete;
    frames = '{
      frame(1'b0, 6'd3, STATUS_ADDRESS, 32'h1234_5678),
      {1'b1, 1'b1, 6'd0, 8'h00, 32'hCAFE_F00D},
      {1'b0, 1'b1, 6'd5, 8'h02, 32'h0000_0001},
      frame(1'b1, 6'd63, SEED_ADDRESS, 32'h5555_AAAA),
      frame(1'b1, 6'd1, SEED_ADDRESS, 32'h0F0F_0F0F),
      frame(1'b0, 6'd0, 8'h40, 32'hFFFF_FFFF),
      frame(1'b1, 6'd0, 8'h7F, 32'h1111_2222),
      frame(1'b0, 6'd0, COMMAND_ADDRESS, 32'hFFFF_FFFF)
    };
    ring_burst(frames, responses, complete);
    if (!complete) begin
      $display("%0t ERROR forwarding burst lost a frame", $time);
      errors++;
    end
    expect_value("unknown address", responses[5][31:0], 32'h0);
    expect_value("COMMAND read", responses[7][31:0], 32'h0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] seen;
    int received;
    ring_write(SEED_ADDRESS, 32'h1357_9BDF);
    ring_read(SEED_ADDRESS, value);
    expect_value("SEED", value, 32'h1357_9BDF);
    ring_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    ring_write(RECORDS_ADDRESS, 32'hFFFF_FFFF);
    ring_write(8'h55, 32'hFFFF_FFFF);
    wait_idle(seen);
    if (core_seed !== 32'h1357_9BDF) begin
      $display("%0t ERROR core seed %h after a SEED write", $time, core_seed);
      errors++;
    end

    // consecutive writes and a STATUS poll right after COMMAND
    begin
      logic [47:0] frames[$];
      logic [47:0] responses[$];
      bit complete;
      received = commands_received;
      frames = '{
        frame(1'b1, 6'd0, SEED_ADDRESS, 32'hAAAA_0001),
        frame(1'b1, 6'd0, SEED_ADDRESS, 32'hBBBB_0002),
        frame(1'b1, 6'd0, COMMAND_ADDRESS, 32'h0000_0001),
        frame(1'b0, 6'd0, STATUS_ADDRESS, 32'h0),
        frame(1'b1, 6'd0, COMMAND_ADDRESS, 32'h0000_0001),
        frame(1'b0, 6'd0, IGNORED_ADDRESS, 32'h0)
      };
      ring_burst(frames, responses, complete);
      expect_value("STATUS after COMMAND", responses[3][31:0] & 32'h19, 32'h19);
      expect_value("IGNORED after a second COMMAND", responses[5][31:0], 32'h1);
    end
    wait_idle(seen);
    if (!seen[1] || !seen[5]) begin
      $display("%0t ERROR finalize running or seed waiting never shown: %h", $time, seen);
      errors++;
    end
    if (core_seed !== 32'hBBBB_0002) begin
      $display("%0t ERROR core seed %h, expected the last write", $time, core_seed);
      errors++;
    end
    if (commands_received != received + 1) begin
      $display("%0t ERROR %0d commands reached the core, expected 1", $time, commands_received - received);
      errors++;
    end

    // COMMAND while a finalize runs, and with bit 0 clear
    received = commands_received;
    ring_write(COMMAND_ADDRESS, 32'h1);
    do begin
      ring_read(STATUS_ADDRESS, value);
    end while (value[4]);
    if (!value[1]) begin
      $display("%0t ERROR finalize not running after the command settled: %h", $time, value);
      errors++;
    end
    ring_write(COMMAND_ADDRESS, 32'h1);
    ring_write(COMMAND_ADDRESS, 32'h0);
    ring_read(IGNORED_ADDRESS, value);
    expect_value("IGNORED", value, 32'h2);
    wait_idle(seen);
    if (commands_received != received + 1) begin
      $display("%0t ERROR %0d commands reached the core, expected 1", $time, commands_received - received);
      errors++;
    end
  endtask

  task automatic test_counters();
    events_enable = 1;
    work_enable = 1;
    repeat (300) @(posedge ring_clk);
    check_consistent("counters");
  endtask

  // counters wrap at 2^32: start two below the wrap
  task automatic test_wrap();
    @(negedge clk);
    force status.records = 32'hFFFF_FFFE;
    force status.framing = 32'hFFFF_FFFF;
    expected_records = 64'hFFFF_FFFE;
    expected_framing = 64'hFFFF_FFFF;
    @(negedge clk);
    release status.records;
    release status.framing;
    test_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    ring_write(SEED_ADDRESS, 32'h2468_ACE0);
    check_consistent("before core reset");
    events_enable = 1;
    fork
      pulse_core_reset(longint'($urandom_range(0, 20000)));
    join
    ring_read(STATUS_ADDRESS, value);
    check_consistent("core reset");
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    events_enable = 1;
    fork
      pulse_ring_reset(longint'($urandom_range(0, 20000)));
    join
    // a STATUS read registered at the first edge after the reset ends
    wait (!ring_reset);
    #1000;
    ring_in_valid = 1'b1;
    ring_in_frame = frame(1'b0, 6'd0, STATUS_ADDRESS, 32'h0);
    @(posedge ring_clk);
    #1000;
    ring_in_valid = 1'b0;
    if (!ring_out_valid) begin
      $display("%0t ERROR no response in the first cycle after ring reset", $time);
      errors++;
    end
    expect_value("STATUS right after ring reset", ring_out_frame[31:0] & 32'h9, 32'h9);
    ring_read(SEED_ADDRESS, value);
    expect_value("SEED after ring reset", value, 32'h0);
    ring_read(IGNORED_ADDRESS, value);
    expect_value("IGNORED after ring reset", value, 32'h0);
    check_consistent("ring reset");
  endtask

  // random traffic with resets of either or both domains at their minimum length
  task automatic stress(input int rounds);
    logic [31:0] value;
    int choice;
    longint delay;
    for (int round = 0; round < rounds; round++) begin
      events_enable = 1;
      work_enable = ($urandom_range(0, 1) == 1);
      choice = $urandom_range(0, 3);
      delay = longint'($urandom_range(0, 200000));
      fork
        begin
          if (choice != 1) begin
            pulse_core_reset(delay);
          end
        end
        begin
          if (choice == 1 || choice == 2) begin
            pulse_ring_reset(longint'($urandom_range(0, 200000)));
          end
          else if (choice == 3) begin
            pulse_ring_reset(delay);
          end
        end
        begin
          traffic_only = 1;
          repeat ($urandom_range(10, 30)) begin
            case ($urandom_range(0, 4))
              0: ring_write(SEED_ADDRESS, $urandom);
              1: ring_write(COMMAND_ADDRESS, 32'h1);
              2: ring_read(STATUS_ADDRESS, value);
              3: ring_read(8'($urandom_range(0, 10)), value);
              default: repeat ($urandom_range(1, 8)) @(posedge ring_clk);
            endcase
          end
          traffic_only = 0;
        end
      join
      check_consistent($sformatf("stress round %0d", round));
    end
  endtask

  // a reset of one domain at every offset, in steps of half a clk cycle, after a SEED or COMMAND
  // write has been executed
  task automatic sweep(input bit command, input bit ring_side);
    for (longint offset = 0; offset < 45000; offset += CLK_PERIOD / 2) begin
      ring_write(command ? COMMAND_ADDRESS : SEED_ADDRESS, command ? 32'h1 : $urandom);
      #(offset);
      if (ring_side) begin
        pulse_ring_reset(0);
      end
      else begin
        pulse_core_reset(0);
      end
      check_consistent($sformatf("sweep %0d %0d at %0d ps", command, ring_side, offset));
    end
  endtask

  task automatic report_phases(input string name, input logic [7:0] source, input logic [7:0] destination);
    $display("%s: phases at source reset %b, at destination reset %b", name, source, destination);
  endtask

  initial begin
    logic [31:0] seen;
    int rounds;
    inject_expect = $test$plusargs("inject_expect");
    inject_short_reset = $test$plusargs("inject_short_reset");
    core_reset_length = inject_short_reset ? 12000 : CORE_RESET_LENGTH;
    void'($value$plusargs("core_reset_length=%d", core_reset_length));
    ring_reset_length = RING_RESET_LENGTH;
    void'($value$plusargs("ring_reset_length=%d", ring_reset_length));
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 150;
    end

    #50000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (!ring_reset);
    wait_idle(seen);

    test_forwarding();
    test_registers();
    test_counters();
    test_wrap();
    test_core_reset();
    test_ring_reset();
    sweep(1'b0, 1'b0);
    sweep(1'b1, 1'b0);
    sweep(1'b0, 1'b1);
    sweep(1'b1, 1'b1);
    stress(rounds);

    errors += seed_errors + command_errors + status_errors;
    $display("deliveries: seed %0d, command %0d, status %0d", seed_deliveries, command_deliveries, status_deliveries);
    report_phases("seed", seed_src_phases, seed_dst_phases);
    report_phases("command", command_src_phases, command_dst_phases);
    report_phases("status", status_src_phases, status_dst_phases);
    if (errors == 0) begin
      $display("PASS ring_tb");
      $finish;
    end
    else begin
      $display("FAIL ring_tb: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
