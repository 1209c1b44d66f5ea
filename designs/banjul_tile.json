{
  "top": "banjul_tile",
  "files": [
    "rtl/banjul_tile.v",
    "rtl/banjul_clock_gate.v",
    "rtl/banjul_window_control.v",
    "rtl/banjul_sample_writer.v",
    "rtl/banjul_param_banks.v",
    "rtl/banjul_forward_feed.v",
    "rtl/banjul_bmu_lane.v",
    "rtl/banjul_reverse_feed.v",
    "rtl/banjul_acs_array.v",
    "rtl/banjul_llr_combiner.v",
    "rtl/banjul_reorder_buffer.v",
    "rtl/banjul_step_select.v",
    "rtl/banjul_modulo_max4.v",
    "rtl/banjul_signed_max4.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "banjul_tile_tb",
    "files": [
      "tb/banjul_tile_memory_model.sv",
      "tb/banjul_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +lane=5",
      "+test=drain",
      "+test=wrap",
      "+test=edges",
      "+test=edges +seed=3 +lane=7",
      "+test=priors",
      "+test=config",
      "+test=config +seed=4 +lane=2",
      "+test=reset",
      "+test=weight_upper +seed=5 +lane=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/banjul_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/tile.tcl",
    "sdc": [
      "constraints/banjul_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
