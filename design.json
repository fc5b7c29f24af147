{
  "top": "achillea_lin",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/stats_ram.v",
    "rtl/lane_monitor.v",
    "rtl/lane_receiver.v",
    "rtl/sysref_control.v",
    "rtl/split_multiplier.v",
    "rtl/correction_pipeline.v",
    "rtl/output_stage.v",
    "rtl/stats_engine.v",
    "rtl/accumulator_memory.v",
    "rtl/interval_control.v",
    "rtl/solver_divider.v",
    "rtl/solver_datapath.v",
    "rtl/coefficient_solver.v",
    "rtl/calibration_unit.v",
    "rtl/register_file.v",
    "rtl/readback_sequencer.v",
    "rtl/packet_unit.v",
    "rtl/achillea_lin.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "achillea_lin_tb",
    "files": [
      "tb/kit_cells.v",
      "model/fakeregfile_64x64.v",
      "tb/achillea_lin_reference.sv",
      "tb/achillea_lin_bench.sv",
      "tb/achillea_lin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_lane +seed=3",
      "+test=lane_clock +seed=4",
      "+test=sysref +seed=5",
      "+test=jitter +seed=6",
      "+test=statistics +seed=7",
      "+test=solver +seed=8",
      "+test=sweeps +seed=11",
      "+test=freeze +seed=9",
      "+test=packet +seed=10",
      "+test=cubic_carry +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/achillea_lin_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}