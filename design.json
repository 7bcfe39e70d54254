{
  "top": "okehampton_che",
  "files": [
    "rtl/che_pkg.sv",
    "rtl/loop_arith_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/che_input.sv",
    "rtl/pilot_tracker.sv",
    "rtl/lookahead_buffer.sv",
    "rtl/freq_interpolator.sv",
    "rtl/precombiner.sv",
    "rtl/grid_tile.sv",
    "rtl/correction_loop.sv",
    "rtl/canceller.sv",
    "rtl/cell_output.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/okehampton_che.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.66, "target_ns": 12.66},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "okehampton_che_tb",
    "files": ["tb/okehampton_che_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+case=workload +figure",
      "+case=pattern_8_4",
      "+case=pattern_16_2",
      "+case=pattern_change",
      "+case=config_change",
      "+case=core_reset_one",
      "+case=core_reset_two",
      "+case=ring_reset_one",
      "+case=ring_reset_two",
      "+case=first_cycle",
      "+case=input_error",
      "+case=ring_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/func.sdc", "constraints/okehampton_che.sdc"]
  },
  "goal": {"figure": "bench_cell_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
