module agg_issue
  import agg_pkg::*;
#(
  parameter int ISSUE_INTERVAL = 8,
  localparam int DIVIDE_LATENCY = divsqrt_latency(ISSUE_INTERVAL),
  localparam int RECORD_ADD = DIVIDE_LATENCY + 2,
  localparam int WRITE_EARLIEST = RECORD_ADD + ISSUE_INTERVAL + 12,
  localparam int RECORD_WRITE = (WRITE_EARLIEST % ISSUE_INTERVAL == 0) ? WRITE_EARLIEST + 1 : WRITE_EARLIEST,
  localparam int ENTRIES = RECORD_WRITE / ISSUE_INTERVAL + 1,
  localparam int ENTRY_WIDTH = $clog2(ENTRIES),
  localparam int AGE_WIDTH = $clog2(RECORD_WRITE + 1)
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // record source
  input  logic record_head_valid,
  input  logic [31:0] record_head_key,
  input  logic record_empty,
  input  logic record_closed,
  output logic record_pop,

  // merge source
  input  logic merge_complete,
  input  logic [31:0] merge_key,
  input  logic [31:0] merge_count,
  input  logic merge_drained,
  input  logic merge_holding,
  output logic merge_release,

  output logic inputs_open,

  // configuration from the ring
  input  logic seed_valid,
  input  logic [31:0] seed_value,
  input  logic command_valid,
  input  logic command_start,

  // result queue
  input  logic [4:0] free_entries,
  input  logic result_push,
  input  logic result_empty,

  input  logic [9:0] occupied,

  // slot banks
  input  logic [31:0] read_tag,
  input  logic [31:0] read_count,
  output logic read_bank,
  output logic [1:0] bank_read,
  output logic [1:0] bank_write,
  output logic [7:0] bank_address,
  output logic write_zero,
  output logic write_record,
  output logic [ENTRY_WIDTH-1:0] write_entry,

  // in-flight records
  output logic allocate,
  output logic [ENTRY_WIDTH-1:0] allocate_entry,
  output logic [ENTRIES-1:0] entry_busy,
  output logic [ENTRIES-1:0][AGE_WIDTH-1:0] entry_age,
  output logic [ENTRIES-1:0] entry_spill,
  output logic [ENTRIES-1:0] entry_parity,
  output logic [ENTRIES-1:0] entry_bypass,
  output logic [ENTRIES-1:0][31:0] entry_key,
  output logic [ENTRIES-1:0][31:0] entry_count,
  output logic [ENTRIES-1:0] entry_successor_valid,
  output logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] entry_successor,
  output logic link_valid,
  output logic [ENTRY_WIDTH-1:0] link_source,
  output logic [ENTRY_WIDTH-1:0] link_target,
  output logic pull_valid,
  output logic [ENTRY_WIDTH-1:0] pull_source,

  // merge or finalize step
  output logic operation_active,
  output logic operation_finalize,
  output logic [7:0] operation_age,
  output logic operation_run,
  output logic operation_spill,
  output logic [31:0] operation_count_a,
  output logic [31:0] operation_count_total,
  input  logic operation_write,
  input  logic operation_done,

  // finalize walker
  output logic walk_start,
  output logic walk_step,
  input  logic [8:0] walk_slot,
  input  logic walk_last,

  // status
  output logic record_issued,
  output logic record_spilled,
  output logic partial_spilled,
  output logic partial_merged,
  output logic slot_finalized,
  output logic slot_claimed,
  output logic slot_released,
  output logic finalize_running,
  output logic clearing,
  output logic seed_waiting,
  output logic work_in_flight,
  output logic seed_loaded
);

  localparam int DECIDE_PHASE = ISSUE_INTERVAL - 2;
  localparam int PHASE_WIDTH = $clog2(ISSUE_INTERVAL);
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_STEP = 2'd2;

  function automatic logic [8:0] slot_hash(input logic [31:0] key, input logic [31:0] seed);
    logic [31:0] value;
    value = key + seed;
    return value[8:0] ^ value[17:9] ^ value[26:18] ^ {4'b0, value[31:27]};
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] entry_before(input logic [ENTRY_WIDTH-1:0] entry, input int distance);
    int index;
    index = (int'(entry) + ENTRIES - distance) % ENTRIES;
    return ENTRY_WIDTH'(index);
  endfunction

  logic [PHASE_WIDTH-1:0] phase;
  logic decide;
  logic none_busy;
  logic [5:0] reserved;
  logic [5:0] reserve_beats;
  logic [5:0] release_beats;
  logic room_record;
  logic room_merge;
  logic room_step;
  logic record_wanted;
  logic merge_wanted;
  logic prefer_merge;
  logic last_was_record;
  logic record_go;
  logic merge_go;
  logic step_go;
  logic seed_apply;
  logic issue_valid;
  logic [1:0] issue_kind;
  logic issue_last_step;
  logic [8:0] issue_slot;
  logic read_valid;
  logic [8:0] read_slot;
  logic [ENTRY_WIDTH-1:0] next_entry;
  logic [ENTRY_WIDTH-1:0] current_entry;
  logic [ENTRIES-1:0][8:0] entry_slot;
  logic [ENTRIES-1:0] candidate;
  logic match_found;
  logic [ENTRY_WIDTH-1:0] match_index;
  logic match_near;
  logic match_valid;
  logic [ENTRY_WIDTH-1:0] match_entry;
  logic match_adjacent;
  logic record_read;
  logic current_at_resolve;
  logic current_at_link;
  logic [31:0] old_tag;
  logic [31:0] old_count;
  logic record_spill;
  logic record_claim;
  logic [1:0] operation_kind;
  logic [8:0] operation_slot;
  logic operation_last_step;
  logic operation_claim;
  logic [32:0] merged_count;
  logic merge_spill;
  logic [ENTRIES-1:0] write_hot;
  logic [8:0] clear_word;
  logic [31:0] seed;
  logic [31:0] seed_next;
  logic walk_active;
  logic walk_issued_all;
  logic write_hot_any;
  logic [8:0] record_write_slot;
  logic operation_clock;
  logic seed_clock;

  // frame counter
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end
    else if (phase == PHASE_WIDTH'(ISSUE_INTERVAL - 1)) begin
      phase <= '0;
    end
    else begin
      phase <= phase + 1'b1;
    end
  end

  assign decide = phase == PHASE_WIDTH'(DECIDE_PHASE);
  assign none_busy = entry_busy == '0;

  // result queue reservation
  assign room_record = {1'b0, free_entries} >= reserved + 6'd2;
  assign room_merge = {1'b0, free_entries} >= reserved + 6'd3;
  assign room_step = {1'b0, free_entries} >= reserved + 6'd4;

  // arbitration: a record and a complete partial state take turns
  assign record_wanted = record_head_valid && !walk_active;
  assign merge_wanted = merge_complete && !walk_active;
  assign prefer_merge = merge_wanted && (!record_wanted || last_was_record);

  assign seed_apply = decide && seed_waiting && !seed_valid && none_busy && !operation_active && !issue_valid
                      && (occupied == 10'd0) && !clearing;
  assign record_go = decide && record_wanted && !prefer_merge && !operation_active && room_record
                     && !seed_apply && !clearing;
  assign merge_go = decide && prefer_merge && !operation_active && none_busy && room_merge
                    && !seed_apply && !clearing;
  assign step_go = decide && walk_active && !walk_issued_all && !operation_active && none_busy && room_step
                   && !clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_kind <= KIND_RECORD;
      issue_last_step <= 1'b0;
      last_was_record <= 1'b0;
    end
    else begin
      issue_valid <= record_go || merge_go || step_go;
      if (merge_go) begin
        issue_kind <= KIND_MERGE;
      end
      else if (step_go) begin
        issue_kind <= KIND_STEP;
      end
      else begin
        issue_kind <= KIND_RECORD;
      end
      issue_last_step <= walk_last;
      if (record_go) begin
        last_was_record <= 1'b1;
      end
      else if (merge_go) begin
        last_was_record <= 1'b0;
      end
    end
  end

  always_comb begin
    reserve_beats = 6'd0;
    if (record_go) begin
      reserve_beats = 6'd2;
    end
    else if (merge_go) begin
      reserve_beats = 6'd3;
    end
    else if (step_go) begin
      reserve_beats = 6'd4;
    end
  end

  always_comb begin
    release_beats = 6'd0;
    if (current_at_link && !entry_spill[current_entry]) begin
      release_beats = 6'd2;
    end
    else if (operation_active && operation_age == 8'd3 && !operation_finalize && !operation_spill) begin
      release_beats = 6'd3;
    end
    else if (operation_active && operation_age == 8'd3 && operation_finalize && !operation_run) begin
      release_beats = 6'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end
    else begin
      reserved <= reserved + reserve_beats - release_beats - {5'b0, result_push};
    end
  end

  // seeded hash in the cycle before the read
  assign record_pop = issue_valid && issue_kind == KIND_RECORD;
  assign walk_step = issue_valid && issue_kind == KIND_STEP;

  always_comb begin
    if (issue_kind == KIND_STEP) begin
      issue_slot = walk_slot;
    end
    else if (issue_kind == KIND_MERGE) begin
      issue_slot = slot_hash(merge_key, seed);
    end
    else begin
      issue_slot = slot_hash(record_head_key, seed);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      record_read <= 1'b0;
    end
    else begin
      read_valid <= issue_valid;
      record_read <= record_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_slot <= issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
    end
    else if (read_valid) begin
      read_bank <= read_slot[8];
    end
  end

  // in-flight table
  assign allocate = record_pop;
  assign allocate_entry = next_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_entry <= '0;
      current_entry <= '0;
    end
    else if (allocate) begin
      current_entry <= next_entry;
      if (next_entry == ENTRY_WIDTH'(ENTRIES - 1)) begin
        next_entry <= '0;
      end
      else begin
        next_entry <= next_entry + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : table_entry
    assign write_hot[entry] = entry_busy[entry] && entry_age[entry] == AGE_WIDTH'(RECORD_WRITE)
                              && !entry_spill[entry];

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_busy[entry] <= 1'b0;
        entry_age[entry] <= '0;
        entry_spill[entry] <= 1'b0;
        entry_successor_valid[entry] <= 1'b0;
        entry_parity[entry] <= 1'b0;
        entry_bypass[entry] <= 1'b0;
      end
      else if (allocate && next_entry == ENTRY_WIDTH'(entry)) begin
        entry_busy[entry] <= 1'b1;
        entry_age[entry] <= '0;
        entry_spill[entry] <= 1'b0;
        entry_successor_valid[entry] <= 1'b0;
        entry_parity[entry] <= !entry_parity[current_entry];
        entry_bypass[entry] <= 1'b0;
      end
      else begin
        if (entry_busy[entry]) begin
          entry_age[entry] <= entry_age[entry] + 1'b1;
        end
        if (entry_busy[entry] && entry_age[entry] == AGE_WIDTH'(RECORD_WRITE)) begin
          entry_busy[entry] <= 1'b0;
        end
        if (current_at_resolve && current_entry == ENTRY_WIDTH'(entry)) begin
          entry_spill[entry] <= record_spill;
        end
        if (link_valid && link_source == ENTRY_WIDTH'(entry)) begin
          entry_successor_valid[entry] <= 1'b1;
        end
        if (link_valid && link_target == ENTRY_WIDTH'(entry)) begin
          entry_bypass[entry] <= match_adjacent && (ISSUE_INTERVAL == 8);
        end
      end
    end

    // entry fields, clocked only when written
    logic allocate_clock;
    logic resolve_clock;

    agg_clock_gate allocate_gate (
      .clk(clk),
      .enable(allocate && next_entry == ENTRY_WIDTH'(entry)),
      .clear(reset),
      .scan_enable(scan_enable),
      .gated_clk(allocate_clock)
    );

    always_ff @(posedge allocate_clock) begin
      entry_slot[entry] <= issue_slot;
      entry_key[entry] <= record_head_key;
    end

    agg_clock_gate resolve_gate (
      .clk(clk),
      .enable(current_at_resolve && current_entry == ENTRY_WIDTH'(entry)),
      .clear(reset),
      .scan_enable(scan_enable),
      .gated_clk(resolve_clock)
    );

    always_ff @(posedge resolve_clock) begin
      entry_count[entry] <= old_count + 32'd1;
    end

    always_ff @(posedge clk) begin
      if (link_valid && link_source == ENTRY_WIDTH'(entry)) begin
        entry_successor[entry] <= link_target;
      end
    end
  end

  // newest in-flight record of the same slot, spills excluded
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate[entry] = entry_busy[entry] && !entry_spill[entry] && entry_slot[entry] == read_slot;
    end
    match_found = 1'b0;
    match_index = '0;
    for (int distance = 1; distance < ENTRIES; distance++) begin
      if (!match_found && candidate[entry_before(current_entry, distance)]) begin
        match_found = 1'b1;
        match_index = entry_before(current_entry, distance);
      end
    end
    match_near = entry_age[match_index] == AGE_WIDTH'(ISSUE_INTERVAL);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end
    else if (record_read) begin
      match_valid <= match_found;
    end
  end

  always_ff @(posedge clk) begin
    if (record_read) begin
      match_entry <= match_index;
      match_adjacent <= match_near;
    end
  end

  // tag compare and spill decision
  assign current_at_resolve = entry_busy[current_entry] && entry_age[current_entry] == AGE_WIDTH'(2);
  assign current_at_link = entry_busy[current_entry] && entry_age[current_entry] == AGE_WIDTH'(3);
  assign old_tag = match_valid ? entry_key[match_entry] : read_tag;
  assign old_count = match_valid ? entry_count[match_entry] : read_count;
  assign record_spill = (old_count != 32'd0 && old_tag != entry_key[current_entry]) || (old_count == '1);

  always_ff @(posedge clk) begin
    if (current_at_resolve) begin
      record_claim <= old_count == 32'd0;
    end
  end

  assign link_valid = current_at_link && match_valid && !entry_spill[current_entry];
  assign link_source = match_entry;
  assign link_target = current_entry;
  assign pull_valid = match_valid;
  assign pull_source = match_entry;

  // merge or finalize step
  always_ff @(posedge clk) begin
    if (reset) begin
      operation_active <= 1'b0;
      operation_age <= '0;
      operation_kind <= KIND_MERGE;
      operation_last_step <= 1'b0;
    end
    else if (issue_valid && issue_kind != KIND_RECORD) begin
      operation_active <= 1'b1;
      operation_age <= '0;
      operation_kind <= issue_kind;
      operation_last_step <= issue_last_step;
    end
    else begin
      if (operation_active) begin
        operation_age <= operation_age + 8'd1;
      end
      if (operation_done) begin
        operation_active <= 1'b0;
      end
    end
  end

  assign operation_finalize = operation_kind == KIND_STEP;

  always_ff @(posedge clk) begin
    if (issue_valid && issue_kind != KIND_RECORD) begin
      operation_slot <= issue_slot;
    end
  end

  assign merged_count = {1'b0, read_count} + {1'b0, merge_count};
  assign merge_spill = (read_count != 32'd0 && read_tag != merge_key) || merged_count[32];

  always_ff @(posedge clk) begin
    if (reset) begin
      operation_run <= 1'b0;
      operation_spill <= 1'b0;
    end
    else if (operation_active && operation_age == 8'd2) begin
      operation_run <= operation_finalize ? (read_count != 32'd0) : !merge_spill;
      operation_spill <= !operation_finalize && merge_spill;
    end
    else if (operation_done) begin
      operation_run <= 1'b0;
      operation_spill <= 1'b0;
    end
  end

  agg_clock_gate operation_gate (
    .clk(clk),
    .enable(operation_active && operation_age == 8'd2),
    .clear(reset),
    .scan_enable(scan_enable),
    .gated_clk(operation_clock)
  );

  always_ff @(posedge operation_clock) begin
    operation_count_a <= read_count;
    operation_count_total <= merged_count[31:0];
    operation_claim <= read_count == 32'd0;
  end

  assign merge_release = operation_done && !operation_finalize;

  // status events
  assign record_issued = current_at_link;
  assign record_spilled = current_at_link && entry_spill[current_entry];
  assign partial_spilled = operation_active && operation_age == 8'd3 && operation_spill;
  assign partial_merged = operation_active && operation_age == 8'd3 && !operation_finalize && operation_run;
  assign slot_finalized = operation_active && operation_age == 8'd3 && operation_finalize && operation_run;
  assign slot_released = slot_finalized;
  assign slot_claimed = (current_at_link && !entry_spill[current_entry] && record_claim)
                        || (partial_merged && operation_claim);

  // slot bank ports: clear, read at frame offset 0, record write-back, merge or step write-back
  assign write_hot_any = write_hot != '0;

  always_comb begin
    write_entry = '0;
    record_write_slot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write_hot[entry]) begin
        write_entry = ENTRY_WIDTH'(entry);
        record_write_slot = entry_slot[entry];
      end
    end
  end

  always_comb begin
    bank_read = 2'b00;
    bank_write = 2'b00;
    bank_address = read_slot[7:0];
    write_zero = 1'b1;
    write_record = 1'b0;
    if (clearing) begin
      bank_write = reset ? 2'b00 : 2'b11;
      bank_address = clear_word[7:0];
    end
    else if (read_valid) begin
      bank_read[read_slot[8]] = 1'b1;
    end
    else if (write_hot_any) begin
      bank_write[record_write_slot[8]] = 1'b1;
      bank_address = record_write_slot[7:0];
      write_zero = 1'b0;
      write_record = 1'b1;
    end
    else if (operation_write) begin
      bank_write[operation_slot[8]] = 1'b1;
      bank_address = operation_slot[7:0];
      write_zero = operation_finalize;
    end
  end

  // table clear after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end
    else if (clearing) begin
      clear_word <= clear_word + 9'd1;
      if (clear_word == 9'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // seed: the first value after reset loads at once, later ones wait for an empty, idle table
  always_ff @(posedge clk) begin
    if (reset) begin
      seed_waiting <= 1'b0;
      seed_loaded <= 1'b0;
    end
    else if (seed_valid) begin
      seed_loaded <= 1'b1;
      if (seed_loaded) begin
        seed_waiting <= 1'b1;
      end
    end
    else if (seed_apply) begin
      seed_waiting <= 1'b0;
    end
  end

  agg_clock_gate seed_gate (
    .clk(clk),
    .enable(seed_valid || seed_apply),
    .clear(reset),
    .scan_enable(scan_enable),
    .gated_clk(seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    if (reset) begin
      seed <= '0;
      seed_next <= '0;
    end
    else if (seed_valid) begin
      if (!seed_loaded) begin
        seed <= seed_value;
      end
      else begin
        seed_next <= seed_value;
      end
    end
    else if (seed_apply) begin
      seed <= seed_next;
    end
  end

  // finalize: drain accepted work, then walk slots 0 to 511
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_issued_all <= 1'b0;
    end
    else if (walk_start) begin
      walk_issued_all <= 1'b0;
    end
    else if (walk_step && walk_last) begin
      walk_issued_all <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finalize_running <= 1'b0;
      walk_active <= 1'b0;
    end
    else if (!finalize_running) begin
      if (command_valid && command_start) begin
        finalize_running <= 1'b1;
      end
    end
    else if (!walk_active) begin
      if (record_closed && merge_drained && none_busy && !operation_active && !issue_valid && !clearing) begin
        walk_active <= 1'b1;
      end
    end
    else if (operation_done && operation_finalize && operation_last_step) begin
      walk_active <= 1'b0;
      finalize_running <= 1'b0;
    end
  end

  assign walk_start = finalize_running && !walk_active && record_closed && merge_drained && none_busy
                      && !operation_active && !issue_valid && !clearing;

  assign inputs_open = !clearing && seed_loaded && !finalize_running;
  assign work_in_flight = !record_empty || merge_holding || !none_busy || operation_active || issue_valid
                          || !result_empty;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (ISSUE_INTERVAL >= 8 && ISSUE_INTERVAL <= 10)
        else $error("issue interval outside 8 to 10");
      assert (ENTRIES >= 2)
        else $error("in-flight table too small");
      assert (!(read_valid && write_hot_any))
        else $error("record write-back meets a read");
      assert (!(read_valid && operation_write))
        else $error("operation write-back meets a read");
      assert ($countones(write_hot) <= 1)
        else $error("two record write-backs in one cycle");
      assert (reserved <= 6'd16)
        else $error("result reservation out of range");
    end
  end

endmodule
