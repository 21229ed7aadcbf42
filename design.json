{
  "top": "mcor",
  "files": [
    "rtl/mcor_clock_gate.sv",
    "rtl/mcor_sram_256x32.sv",
    "rtl/mcor_sram_512x32.sv",
    "rtl/mcor_sync.sv",
    "rtl/mcor_reset_sync.sv",
    "rtl/mcor_ingest.sv",
    "rtl/mcor_fifo_read.sv",
    "rtl/mcor_parser.sv",
    "rtl/mcor_sequencer.sv",
    "rtl/mcor_lane.sv",
    "rtl/mcor_coarse.sv",
    "rtl/mcor_peak.sv",
    "rtl/mcor_fine.sv",
    "rtl/mcor_select_multiplier.sv",
    "rtl/mcor_select.sv",
    "rtl/mcor_result.sv",
    "rtl/mcor.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.82, "target_ns": 12.82},
    {"port": "clk_fab", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mcor_tb",
    "files": ["tb/mcor_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sequence",
      "+test=content",
      "+test=malformed",
      "+test=readback",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=reset_min +scan_mode",
      "+test=reset_fab_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcor_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
