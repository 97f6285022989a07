module nabeul_agg #(
  parameter int ISSUE_INTERVAL = 8
) (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  input  logic record_valid,
  output logic record_ready,
  input  logic [31:0] record_key,
  input  logic [63:0] record_x,
  input  logic [63:0] record_y,

  input  logic merge_valid,
  output logic merge_ready,
  input  logic [127:0] merge_data,
  input  logic merge_last,

  output logic result_valid,
  input  logic result_ready,
  output logic [127:0] result_data,
  output logic [1:0] result_kind,
  output logic result_last,

  input  logic pass_in_valid,
  input  logic [255:0] pass_in_data,
  input  logic [7:0] pass_in_side,
  output logic pass_credit_out,
  output logic pass_out_valid,
  output logic [255:0] pass_out_data,
  output logic [7:0] pass_out_side,
  input  logic pass_credit_in,

  input  logic ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic ring_out_valid,
  output logic [47:0] ring_out_frame,

  input  logic scan_enable,
  input  logic test_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  localparam int DIVIDE_LATENCY = agg_pkg::divsqrt_latency(ISSUE_INTERVAL);
  localparam int RECORD_ADD = DIVIDE_LATENCY + 2;
  localparam int WRITE_EARLIEST = RECORD_ADD + ISSUE_INTERVAL + 12;
  localparam int RECORD_WRITE = (WRITE_EARLIEST % ISSUE_INTERVAL == 0) ? WRITE_EARLIEST + 1 : WRITE_EARLIEST;
  localparam int ENTRIES = RECORD_WRITE / ISSUE_INTERVAL + 1;
  localparam int ENTRY_WIDTH = $clog2(ENTRIES);
  localparam int AGE_WIDTH = $clog2(RECORD_WRITE + 1);

  // the flow stitches the chains to these ports
  assign scan_out = '0;

  // resets
  logic reset_early;
  logic reset;
  logic ring_reset_early;
  logic ring_reset;

  agg_reset_sync core_reset_sync (
    .clk(clk),
    .pin_n(rst_n),
    .test_mode(test_mode),
    .reset_early(reset_early),
    .reset(reset)
  );

  agg_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .pin_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_early(ring_reset_early),
    .reset(ring_reset)
  );

  // pass-through bus
  agg_pass pass (
    .clk(clk),
    .scan_enable(scan_enable),
    .pass_in_valid(pass_in_valid),
    .pass_in_data(pass_in_data),
    .pass_in_side(pass_in_side),
    .pass_credit_out(pass_credit_out),
    .pass_out_valid(pass_out_valid),
    .pass_out_data(pass_out_data),
    .pass_out_side(pass_out_side),
    .pass_credit_in(pass_credit_in)
  );

  // register ring and crossings
  logic seed_send;
  logic [31:0] seed_data;
  logic seed_idle;
  logic seed_done;
  logic seed_valid;
  logic [31:0] seed_value;
  logic command_send;
  logic command_idle;
  logic command_done;
  logic command_valid;
  logic command_start;
  logic status_valid;
  logic [228:0] status_data;
  logic [228:0] snapshot;
  logic status_idle;
  logic status_done;

  agg_ring_node ring_node (
    .ring_clk(ring_clk),
    .reset(ring_reset),
    .scan_enable(scan_enable),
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
    .scan_enable(scan_enable),
    .src_send(seed_send),
    .src_data(seed_data),
    .src_idle(seed_idle),
    .src_done(seed_done),
    .dst_clk(clk),
    .dst_reset(reset),
    .dst_valid(seed_valid),
    .dst_data(seed_value)
  );

  agg_cdc_handshake #(
    .WIDTH(1)
  ) command_crossing (
    .src_clk(ring_clk),
    .src_reset(ring_reset),
    .scan_enable(scan_enable),
    .src_send(command_send),
    .src_data(1'b1),
    .src_idle(command_idle),
    .src_done(command_done),
    .dst_clk(clk),
    .dst_reset(reset),
    .dst_valid(command_valid),
    .dst_data(command_start)
  );

  // the status snapshot is sent again as soon as the previous one has been acknowledged
  agg_cdc_handshake #(
    .WIDTH(229)
  ) status_crossing (
    .src_clk(clk),
    .src_reset(reset),
    .scan_enable(scan_enable),
    .src_send(1'b1),
    .src_data(snapshot),
    .src_idle(status_idle),
    .src_done(status_done),
    .dst_clk(ring_clk),
    .dst_reset(ring_reset),
    .dst_valid(status_valid),
    .dst_data(status_data)
  );

  // core counters
  logic record_issued;
  logic record_spilled;
  logic partial_spilled;
  logic partial_merged;
  logic slot_finalized;
  logic slot_claimed;
  logic slot_released;
  logic partial_discarded;
  logic framing_error;
  logic finalize_running;
  logic clearing;
  logic seed_waiting;
  logic work_in_flight;
  logic seed_loaded;
  logic [9:0] occupied;

  agg_status status (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .record_issued(record_issued),
    .record_spilled(record_spilled),
    .partial_spilled(partial_spilled),
    .partial_merged(partial_merged),
    .slot_finalized(slot_finalized),
    .slot_claimed(slot_claimed),
    .slot_released(slot_released),
    .partial_discarded(partial_discarded),
    .framing_error(framing_error),
    .finalize_running(finalize_running),
    .clearing(clearing),
    .seed_waiting(seed_waiting),
    .work_in_flight(work_in_flight),
    .seed_loaded(seed_loaded),
    .occupied(occupied),
    .snapshot(snapshot)
  );

  // record port
  logic inputs_open;
  logic record_head_valid;
  logic [31:0] record_head_key;
  logic [63:0] record_head_x;
  logic [63:0] record_head_y;
  logic record_pop;
  logic record_empty;
  logic record_closed;

  agg_record_in record_in (
    .clk(clk),
    .reset(reset),
    .reset_early(reset_early),
    .scan_enable(scan_enable),
    .open(inputs_open),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_key(record_key),
    .record_x(record_x),
    .record_y(record_y),
    .head_valid(record_head_valid),
    .head_key(record_head_key),
    .head_x(record_head_x),
    .head_y(record_head_y),
    .pop(record_pop),
    .empty(record_empty),
    .closed(record_closed)
  );

  // merge port
  logic merge_complete;
  logic [127:0] beat_first;
  logic [127:0] beat_second;
  logic [127:0] beat_third;
  logic merge_release;
  logic merge_drained;
  logic merge_holding;

  agg_merge_in merge_in (
    .clk(clk),
    .reset(reset),
    .reset_early(reset_early),
    .scan_enable(scan_enable),
    .open(inputs_open),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_data(merge_data),
    .merge_last(merge_last),
    .complete(merge_complete),
    .beat_first(beat_first),
    .beat_second(beat_second),
    .beat_third(beat_third),
    .release_state(merge_release),
    .discarded(partial_discarded),
    .framing_error(framing_error),
    .drained(merge_drained),
    .holding(merge_holding)
  );

  // result port
  logic push_valid;
  logic [127:0] push_data;
  logic [1:0] push_kind;
  logic push_last;
  logic [4:0] free_entries;
  logic result_empty;

  agg_result_out result_out (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_kind(push_kind),
    .push_last(push_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_kind(result_kind),
    .result_last(result_last),
    .free_entries(free_entries),
    .empty(result_empty)
  );

  // issue and in-flight table
  logic read_bank;
  logic [1:0] bank_read;
  logic [1:0] bank_write;
  logic [7:0] bank_address;
  logic write_zero;
  logic write_record;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [383:0] write_data;
  logic [383:0] bank_read_data [2];
  logic [383:0] read_data;
  logic allocate;
  logic [ENTRY_WIDTH-1:0] allocate_entry;
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0][AGE_WIDTH-1:0] entry_age;
  logic [ENTRIES-1:0] entry_spill;
  logic [ENTRIES-1:0] entry_parity;
  logic [ENTRIES-1:0] entry_bypass;
  logic [ENTRIES-1:0][31:0] entry_key;
  logic [ENTRIES-1:0][31:0] entry_count;
  logic [ENTRIES-1:0] entry_successor_valid;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] entry_successor;
  logic link_valid;
  logic [ENTRY_WIDTH-1:0] link_source;
  logic [ENTRY_WIDTH-1:0] link_target;
  logic pull_valid;
  logic [ENTRY_WIDTH-1:0] pull_source;
  logic operation_active;
  logic operation_finalize;
  logic [7:0] operation_age;
  logic operation_run;
  logic operation_spill;
  logic [31:0] operation_count_a;
  logic [31:0] operation_count_total;
  logic operation_write;
  logic operation_done;
  logic walk_start;
  logic walk_step;
  logic [8:0] walk_slot;
  logic walk_last;

  assign read_data = read_bank ? bank_read_data[1] : bank_read_data[0];

  agg_issue #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) issue (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .record_head_valid(record_head_valid),
    .record_head_key(record_head_key),
    .record_empty(record_empty),
    .record_closed(record_closed),
    .record_pop(record_pop),
    .merge_complete(merge_complete),
    .merge_key(beat_first[127:96]),
    .merge_count(beat_first[95:64]),
    .merge_drained(merge_drained),
    .merge_holding(merge_holding),
    .merge_release(merge_release),
    .inputs_open(inputs_open),
    .seed_valid(seed_valid),
    .seed_value(seed_value),
    .command_valid(command_valid),
    .command_start(command_start),
    .free_entries(free_entries),
    .result_push(push_valid),
    .result_empty(result_empty),
    .occupied(occupied),
    .read_tag(read_data[383:352]),
    .read_count(read_data[351:320]),
    .read_bank(read_bank),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .write_zero(write_zero),
    .write_record(write_record),
    .write_entry(write_entry),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .entry_busy(entry_busy),
    .entry_age(entry_age),
    .entry_spill(entry_spill),
    .entry_parity(entry_parity),
    .entry_bypass(entry_bypass),
    .entry_key(entry_key),
    .entry_count(entry_count),
    .entry_successor_valid(entry_successor_valid),
    .entry_successor(entry_successor),
    .link_valid(link_valid),
    .link_source(link_source),
    .link_target(link_target),
    .pull_valid(pull_valid),
    .pull_source(pull_source),
    .operation_active(operation_active),
    .operation_finalize(operation_finalize),
    .operation_age(operation_age),
    .operation_run(operation_run),
    .operation_spill(operation_spill),
    .operation_count_a(operation_count_a),
    .operation_count_total(operation_count_total),
    .operation_write(operation_write),
    .operation_done(operation_done),
    .walk_start(walk_start),
    .walk_step(walk_step),
    .walk_slot(walk_slot),
    .walk_last(walk_last),
    .record_issued(record_issued),
    .record_spilled(record_spilled),
    .partial_spilled(partial_spilled),
    .partial_merged(partial_merged),
    .slot_finalized(slot_finalized),
    .slot_claimed(slot_claimed),
    .slot_released(slot_released),
    .finalize_running(finalize_running),
    .clearing(clearing),
    .seed_waiting(seed_waiting),
    .work_in_flight(work_in_flight),
    .seed_loaded(seed_loaded)
  );

  // slot banks
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    agg_slot_bank slot_bank (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .read_enable(bank_read[bank]),
      .write_enable(bank_write[bank]),
      .address(bank_address),
      .write_data(write_data),
      .read_data(bank_read_data[bank])
    );
  end

  // operation sequencer and arithmetic units
  logic add_valid;
  logic [63:0] add_a;
  logic [63:0] add_b;
  logic add_out_valid;
  logic [63:0] add_y;
  logic fma_valid;
  logic [63:0] fma_a;
  logic [63:0] fma_b;
  logic [63:0] fma_c;
  logic fma_out_valid;
  logic [63:0] fma_y;
  logic divide_valid;
  logic divide_sqrt;
  logic [63:0] divide_a;
  logic [63:0] divide_b;
  logic divide_out_valid;
  logic [63:0] divide_y;
  logic [31:0] convert_a_value;
  logic [63:0] convert_a_y;
  logic [31:0] convert_b_value;
  logic [63:0] convert_b_y;
  logic [63:0] variance_x;
  logic [63:0] variance_y;
  logic [63:0] correlation;
  logic [63:0] slope;
  logic [63:0] intercept;
  logic [1:0] statistics_beat;
  logic [127:0] statistics_data;

  agg_sequencer #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) sequencer (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .head_x(record_head_x),
    .head_y(record_head_y),
    .entry_busy(entry_busy),
    .entry_age(entry_age),
    .entry_spill(entry_spill),
    .entry_parity(entry_parity),
    .entry_bypass(entry_bypass),
    .entry_key(entry_key),
    .entry_count(entry_count),
    .entry_successor_valid(entry_successor_valid),
    .entry_successor(entry_successor),
    .link_valid(link_valid),
    .link_source(link_source),
    .link_target(link_target),
    .pull_valid(pull_valid),
    .pull_source(pull_source),
    .read_data(read_data),
    .write_zero(write_zero),
    .write_record(write_record),
    .write_entry(write_entry),
    .write_data(write_data),
    .beat_first(beat_first),
    .beat_second(beat_second),
    .beat_third(beat_third),
    .operation_active(operation_active),
    .operation_finalize(operation_finalize),
    .operation_age(operation_age),
    .operation_run(operation_run),
    .operation_spill(operation_spill),
    .operation_count_a(operation_count_a),
    .operation_count_total(operation_count_total),
    .operation_write(operation_write),
    .operation_done(operation_done),
    .variance_x(variance_x),
    .variance_y(variance_y),
    .correlation(correlation),
    .slope(slope),
    .intercept(intercept),
    .statistics_beat(statistics_beat),
    .statistics_data(statistics_data),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_kind(push_kind),
    .push_last(push_last),
    .add_valid(add_valid),
    .add_a(add_a),
    .add_b(add_b),
    .add_y(add_y),
    .add_out_valid(add_out_valid),
    .fma_valid(fma_valid),
    .fma_a(fma_a),
    .fma_b(fma_b),
    .fma_c(fma_c),
    .fma_y(fma_y),
    .fma_out_valid(fma_out_valid),
    .divide_valid(divide_valid),
    .divide_sqrt(divide_sqrt),
    .divide_a(divide_a),
    .divide_b(divide_b),
    .divide_y(divide_y),
    .divide_out_valid(divide_out_valid),
    .convert_a_value(convert_a_value),
    .convert_a_y(convert_a_y),
    .convert_b_value(convert_b_value),
    .convert_b_y(convert_b_y)
  );

  agg_fp_add adder (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .in_valid(add_valid),
    .a(add_a),
    .b(add_b),
    .out_valid(add_out_valid),
    .y(add_y)
  );

  agg_fp_fma multiply_add (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .in_valid(fma_valid),
    .a(fma_a),
    .b(fma_b),
    .c(fma_c),
    .out_valid(fma_out_valid),
    .y(fma_y)
  );

  agg_fp_divsqrt #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) divider (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .in_valid(divide_valid),
    .in_sqrt(divide_sqrt),
    .a(divide_a),
    .b(divide_b),
    .out_valid(divide_out_valid),
    .y(divide_y)
  );

  agg_int_to_fp convert_a (
    .value(convert_a_value),
    .y(convert_a_y)
  );

  agg_int_to_fp convert_b (
    .value(convert_b_value),
    .y(convert_b_y)
  );

  // statistics packets
  agg_finalize finalize (
    .clk(clk),
    .reset(reset),
    .walk_start(walk_start),
    .walk_step(walk_step),
    .walk_slot(walk_slot),
    .walk_last(walk_last),
    .read_data(read_data),
    .variance_x(variance_x),
    .variance_y(variance_y),
    .correlation(correlation),
    .slope(slope),
    .intercept(intercept),
    .statistics_beat(statistics_beat),
    .statistics_data(statistics_data)
  );

endmodule
