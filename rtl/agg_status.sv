module agg_status (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic record_issued,
  input  logic record_spilled,
  input  logic partial_spilled,
  input  logic partial_merged,
  input  logic slot_finalized,
  input  logic slot_claimed,
  input  logic slot_released,
  input  logic partial_discarded,
  input  logic framing_error,
  input  logic finalize_running,
  input  logic clearing,
  input  logic seed_waiting,
  input  logic work_in_flight,
  input  logic seed_loaded,
  output logic [9:0] occupied,
  output logic [228:0] snapshot
);

  logic [31:0] records;
  logic [31:0] spills;
  logic [31:0] merges;
  logic [31:0] finalized;
  logic [31:0] discarded;
  logic [31:0] framing;
  logic [1:0] spill_events;
  logic records_clock;
  logic spills_clock;
  logic merges_clock;
  logic finalized_clock;
  logic discarded_clock;
  logic framing_clock;

  assign spill_events = {1'b0, record_spilled} + {1'b0, partial_spilled};

  // event counters, wrapping
  // each counter is clocked only on its event and in reset, because at idle these are the bulk of the ungated flops
  agg_clock_gate records_gate (
    .clk(clk),
    .enable(record_issued),
    .clear(reset),
    .scan_enable(scan_enable),
    .gated_clk(records_clock)
  );

  always_ff @(posedge records_clock) begin
    if (reset) begin
      records <= '0;
    end
    else begin
      records <= records + 32'd1;
    end
  end

  agg_clock_gate spills_gate (
    .clk(clk),
    .enable(record_spilled || partial_spilled),
    .clear(reset),
    .scan_enable(scan_enable),
    .gated_clk(spills_clock)
  );

  always_ff @(posedge spills_clock) begin
    if (reset) begin
      spills <= '0;
    end
    else begin
      spills <= spills + {30'b0, spill_events};
    end
  end

  agg_clock_gate merges_gate (
    .clk(clk),
    .enable(partial_merged),
    .clear(reset),
    .scan_enable(scan_enable),
    .gated_clk(merges_clock)
  );

  always_ff @(posedge merges_clock) begin
    if (reset) begin
      merges <= '0;
    end
    else begin
      merges <= merges + 32'd1;
    end
  end

  agg_clock_gate finalized_gate (
    .clk(clk),
    .enable(slot_finalized),
    .clear(reset),
    .scan_enable(scan_enable),
    .gated_clk(finalized_clock)
  );

  always_ff @(posedge finalized_clock) begin
    if (reset) begin
      finalized <= '0;
    end
    else begin
      finalized <= finalized + 32'd1;
    end
  end

  agg_clock_gate discarded_gate (
    .clk(clk),
    .enable(partial_discarded),
    .clear(reset),
    .scan_enable(scan_enable),
    .gated_clk(discarded_clock)
  );

  always_ff @(posedge discarded_clock) begin
    if (reset) begin
      discarded <= '0;
    end
    else begin
      discarded <= discarded + 32'd1;
    end
  end

  agg_clock_gate framing_gate (
    .clk(clk),
    .enable(framing_error),
    .clear(reset),
    .scan_enable(scan_enable),
    .gated_clk(framing_clock)
  );

  always_ff @(posedge framing_clock) begin
    if (reset) begin
      framing <= '0;
    end
    else begin
      framing <= framing + 32'd1;
    end
  end

  // occupied slots
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end
    else if (slot_claimed && !slot_released) begin
      occupied <= occupied + 10'd1;
    end
    else if (slot_released && !slot_claimed) begin
      occupied <= occupied - 10'd1;
    end
  end

  assign snapshot = {
    framing,
    discarded,
    22'b0,
    occupied,
    finalized,
    merges,
    spills,
    records,
    seed_loaded,
    work_in_flight,
    seed_waiting,
    clearing,
    finalize_running
  };

endmodule
