{
  "top": "prs_engine",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_crossing.sv",
    "rtl/report_crossing.sv",
    "rtl/tone_ingest.sv",
    "rtl/sincos.sv",
    "rtl/cordic_vector.sv",
    "rtl/offset_estimator.sv",
    "rtl/cal_loop.sv",
    "rtl/derotator.sv",
    "rtl/twiddle_rom.sv",
    "rtl/butterfly_lane.sv",
    "rtl/bank_network.sv",
    "rtl/fft_control.sv",
    "rtl/transform_engine.sv",
    "rtl/path_search.sv",
    "rtl/output_stream.sv",
    "rtl/occasion_control.sv",
    "rtl/prs_engine.sv"
  ],
  "inc": ["rtl/sine_table.svh", "rtl/twiddle_table.svh"],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8138, "target_ns": 0.8138},
    {"port": "clk_fab", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "prs_engine_tb",
    "files": ["tb/prs_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hops",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=ahb",
      "+test=config",
      "+test=malformed",
      "+test=fullscale",
      "+test=single_tap",
      "+test=no_path"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/prs_engine_func.sdc"]},
  "goal": {"figure": "transform_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
