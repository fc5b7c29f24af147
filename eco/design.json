{
  "top": "achillea_lin",
  "files": [
    "build/achillea_lin_eco/source/rtl/sync_2ff.v",
    "build/achillea_lin_eco/source/rtl/clock_gate.v",
    "build/achillea_lin_eco/source/rtl/stats_ram.v",
    "build/achillea_lin_eco/source/rtl/lane_monitor.v",
    "build/achillea_lin_eco/source/rtl/lane_receiver.v",
    "build/achillea_lin_eco/source/rtl/sysref_control.v",
    "build/achillea_lin_eco/source/rtl/split_multiplier.v",
    "build/achillea_lin_eco/source/rtl/correction_pipeline.v",
    "build/achillea_lin_eco/source/rtl/output_stage.v",
    "build/achillea_lin_eco/source/rtl/stats_engine.v",
    "build/achillea_lin_eco/source/rtl/accumulator_memory.v",
    "build/achillea_lin_eco/source/rtl/interval_control.v",
    "build/achillea_lin_eco/source/rtl/solver_divider.v",
    "build/achillea_lin_eco/source/rtl/solver_datapath.v",
    "build/achillea_lin_eco/source/rtl/coefficient_solver.v",
    "build/achillea_lin_eco/source/rtl/calibration_unit.v",
    "build/achillea_lin_eco/source/rtl/register_file.v",
    "build/achillea_lin_eco/source/rtl/readback_sequencer.v",
    "build/achillea_lin_eco/source/rtl/packet_unit.v",
    "build/achillea_lin_eco/source/rtl/achillea_lin.v"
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
      "build/achillea_lin_eco/source/tb/kit_cells.v",
      "model/fakeregfile_64x64.v",
      "build/achillea_lin_eco/source/tb/achillea_lin_reference.sv",
      "build/achillea_lin_eco/source/tb/achillea_lin_bench.sv",
      "build/achillea_lin_eco/source/tb/achillea_lin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2 +overrange_counters",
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
