{
  "top": "lra",
  "files": [
    "rtl/lra_pkg.sv",
    "rtl/lra_clock_gate.sv",
    "rtl/lra_elastic_buffer.sv",
    "rtl/lra_link_rx.sv",
    "rtl/lra_bank_writer.sv",
    "rtl/lra_slice_bank.sv",
    "rtl/lra_scoreboard.sv",
    "rtl/lra_release.sv",
    "rtl/lra_merge_lane.sv",
    "rtl/lra_position_map.sv",
    "rtl/lra_framer.sv",
    "rtl/lra_monitor.sv",
    "rtl/lra_config.sv",
    "rtl/lra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lra_tb",
    "files": [
      "tb/lra_bench_pkg.sv",
      "tb/lra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=late_sweep",
      "+test=strobes,boundary_read_strobes",
      "+test=settings,boundary_read_phase",
      "+test=bad_frames",
      "+test=desync",
      "+test=distance",
      "+test=reset",
      "+test=map_readback",
      "+test=counters",
      "+test=random_1",
      "+test=random_2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lra_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lra_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
