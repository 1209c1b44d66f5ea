{
  "top": "banjul_det",
  "files": [
    "rtl/banjul_det.v",
    "rtl/banjul_hub.v",
    "rtl/banjul_spine_stage.v",
    "rtl/banjul_tile.v",
    "rtl/banjul_mem_if.v",
    "rtl/banjul_sram_64x256.v",
    "rtl/banjul_sram_128x64.v",
    "rtl/banjul_reset_tree.v",
    "rtl/banjul_input_buffer.v",
    "rtl/banjul_flow_control.v",
    "rtl/banjul_set_loader.v",
    "rtl/banjul_config_store.v",
    "rtl/banjul_merger.v",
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
    "rtl/banjul_reset_sync.v",
    "rtl/banjul_sram_256x64.v",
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
    "sync": false
  },
  "bench": {
    "top": "banjul_det_tb",
    "files": [
      "tb/banjul_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=weight",
      "+test=drain,between_sectors,behind_flush",
      "+test=reset",
      "+test=wrap",
      "+test=edges",
      "+test=edges +seed=5",
      "+test=priors",
      "+test=config",
      "+test=config +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/banjul_model.py",
  "macros": [
    "banjul_tile",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/top.tcl",
    "sdc": [
      "constraints/banjul_det_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
