{
  "top": "drs",
  "files": [
    "rtl/drs_pkg.sv",
    "wide/rtl/drs.sv",
    "rtl/drs_append.sv",
    "wide/rtl/drs_bank_arbiter.sv",
    "rtl/drs_clock_gate.sv",
    "rtl/drs_config_decoder.sv",
    "rtl/drs_conn_state.sv",
    "rtl/drs_ecc_correct.sv",
    "rtl/drs_ecc_encode.sv",
    "rtl/drs_ecc_syndrome.sv",
    "rtl/drs_port_buffer.sv",
    "rtl/drs_range_walker.sv",
    "rtl/drs_read_lanes.sv",
    "rtl/drs_read_rotator.sv",
    "wide/rtl/drs_reduction.sv",
    "rtl/drs_reset_tree.sv",
    "wide/rtl/drs_sample_arith.sv",
    "rtl/drs_sample_queue.sv",
    "rtl/drs_segment_table.sv",
    "rtl/drs_slot_geometry.sv",
    "rtl/drs_sram_256x128.sv",
    "rtl/drs_through_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "drs_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/drs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=ecc +case=ecc_eco2",
      "+test=config",
      "+test=review",
      "+test=hazards",
      "+test=zero_interval",
      "+test=reset_stale",
      "+test=random +seed=1 +case=random_eco2",
      "+test=random +seed=2 +case=random_eco2",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drs_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/drs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
