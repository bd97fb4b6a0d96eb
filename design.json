{
  "top": "gerenuk_cpe",
  "files": [
    "rtl/cpe_pkg.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_reset_sync.sv",
    "rtl/cpe_bit_sync.sv",
    "rtl/cpe_sram_256x32.sv",
    "rtl/cpe_sram_256x34.sv",
    "rtl/cpe_sram_256x128.sv",
    "rtl/cpe_queue.sv",
    "rtl/cpe_luma_state.sv",
    "rtl/cpe_resolver.sv",
    "rtl/cpe_cost_compare.sv",
    "rtl/cpe_leaf_writer.sv",
    "rtl/cpe_control.sv",
    "rtl/cpe_ref_store.sv",
    "rtl/cpe_ref_prep.sv",
    "rtl/cpe_lm_derive.sv",
    "rtl/cpe_pred_lane.sv",
    "rtl/cpe_satd_lane.sv",
    "rtl/cpe_satd_sum.sv",
    "rtl/cpe_datapath.sv",
    "rtl/cpe_west_loader.sv",
    "rtl/cpe_east_output.sv",
    "rtl/cpe_register_set.sv",
    "rtl/cpe_ring_node.sv",
    "rtl/gerenuk_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gerenuk_cpe_tb",
    "files": [
      "tb/gerenuk_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +seed=1",
      "+case=random +seed=2",
      "+case=bounds +seed=3",
      "+case=edges +seed=4",
      "+case=stalls +seed=5",
      "+case=ring +seed=6",
      "+case=core_reset +seed=7",
      "+case=ring_reset +seed=8",
      "+case=saturation +seed=9",
      "+case=directed +seed=10",
      "+case=pictures +seed=11",
          "+case=edge_roots +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
