{
  "top": "dwln_top",
  "files": [
    "rtl/dwln_clock_gate.v",
    "rtl/dwln_feed_port.v",
    "rtl/dwln_lane.v",
    "rtl/dwln_normalizer.v",
    "rtl/dwln_param_port.v",
    "rtl/dwln_psum.v",
    "rtl/dwln_stage_port.v",
    "rtl/dwln_stat_table.v",
    "rtl/dwln_step_control.v",
    "rtl/dwln_tile.v",
    "rtl/dwln_config.v",
    "rtl/dwln_core_control.v",
    "rtl/dwln_feeder.v",
    "rtl/dwln_loop_meter.v",
    "rtl/dwln_out_skid.v",
    "rtl/dwln_param_distributor.v",
    "rtl/dwln_param_store.v",
    "rtl/dwln_pass_stage.v",
    "rtl/dwln_reorder.v",
    "rtl/dwln_reorder_gather.v",
    "rtl/dwln_reset_sync.v",
    "rtl/dwln_rsqrt.v",
    "rtl/dwln_rsqrt_newton.v",
    "rtl/dwln_sram_256x128.v",
    "rtl/dwln_sram_256x256.v",
    "rtl/dwln_stats.v",
    "rtl/dwln_stats_column.v",
    "rtl/dwln_stats_scale.v",
    "rtl/dwln_stats_square.v",
    "rtl/dwln_stats_sum.v",
    "rtl/dwln_sync.v",
    "rtl/dwln_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dwln_tb",
    "files": [
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/dwln_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_pulse",
      "+test=corner",
      "+test=ring",
      "+test=layer_change",
      "+test=power_up +seed=1 +verilator+rand+reset+1",
      "+test=power_up +seed=2 +verilator+rand+reset+2 +verilator+seed+29",
      "+test=apply_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dwln_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "dwln_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dwln_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
