{
  "top": "dcu",
  "files": [
    "rtl/dcu_synchronizer.sv",
    "rtl/dcu_reset_synchronizer.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_sram.sv",
    "rtl/dcu_config.sv",
    "rtl/dcu_ring.sv",
    "rtl/dcu_input.sv",
    "rtl/dcu_integrator.sv",
    "rtl/dcu_position.sv",
    "rtl/dcu_sequencer.sv",
    "rtl/dcu_coefficient_bank.sv",
    "rtl/dcu_table_loader.sv",
    "rtl/dcu_lane.sv",
    "rtl/dcu_beam_sum.sv",
    "rtl/dcu_packer.sv",
    "rtl/dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dcu_tb",
    "files": ["tb/dcu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=halfload",
      "+test=idle",
      "+test=table_swap",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=table_errors",
      "+test=overrate",
      "+test=random",
      "+test=table_realign"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcu_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/dcu_func.sdc"]},
  "goal": {"figure": "bench_pixel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
