{
  "top": "nabeul_agg",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/agg_cdc_handshake.sv",
    "rtl/agg_clock_gate.sv",
    "rtl/agg_finalize.sv",
    "rtl/agg_fp_add.sv",
    "rtl/agg_fp_carry_save.sv",
    "rtl/agg_fp_compound_adder.sv",
    "rtl/agg_fp_divsqrt.sv",
    "rtl/agg_fp_divsqrt_select.sv",
    "rtl/agg_fp_divsqrt_step.sv",
    "rtl/agg_fp_divsqrt_unit.sv",
    "rtl/agg_fp_fma.sv",
    "rtl/agg_fp_leading_zeros.sv",
    "rtl/agg_int_to_fp.sv",
    "rtl/agg_issue.sv",
    "rtl/agg_merge_in.sv",
    "rtl/agg_pass.sv",
    "rtl/agg_record_in.sv",
    "rtl/agg_reset_sync.sv",
    "rtl/agg_result_out.sv",
    "rtl/agg_ring_node.sv",
    "rtl/agg_sequencer.sv",
    "rtl/agg_slot_bank.sv",
    "rtl/agg_sram_256x128.sv",
    "rtl/agg_status.sv",
    "rtl/agg_sync.sv",
    "rtl/nabeul_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nabeul_agg_tb",
    "files": [
      "tb/nabeul_agg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=arith",
      "+test=alternate",
      "+test=backpressure",
      "+test=seed",
      "+test=ring",
      "+test=core_reset",
      "+test=merge_reset",
      "+test=ring_reset",
      "+test=reset_sweep",
      "+test=workload",
      "+test=idle",
      "+test=quarter"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agg.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nabeul_agg.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
