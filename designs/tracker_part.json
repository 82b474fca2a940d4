{
  "top": "tracker_part",
  "files": [
    "rtl/clock_gate.v",
    "rtl/accumulator_regfile.v",
    "rtl/tap_memory.v",
    "rtl/error_unit.v",
    "rtl/gradient_lane.v",
    "rtl/tap_updater.v",
    "rtl/stokes_accumulator.v",
    "rtl/tracker_part.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_top",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/sram_hist.v",
      "rtl/top_reset.v",
      "rtl/top_ahb.v",
      "rtl/top_shadow.v",
      "rtl/top_collector.v",
      "rtl/top_rotation.v",
      "rtl/top_broadcast.v",
      "rtl/top_history.v",
      "rtl/tracker_top.v",
      "tb/tb_tracker_pkg.sv",
      "tb/tb_top.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=min_block",
      "+test=converge",
      "+test=rotation +axis=2",
      "+test=rotation +axis=3",
      "+test=idle_gaps",
      "+test=registers",
      "+test=history",
      "+test=random +seed=1",
      "+test=tracking"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tracker_part.mk",
    "sdc": [
      "constraints/tracker_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_obs_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
