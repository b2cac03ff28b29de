{
  "top": "ocu_slice",
  "files": [
    "rtl/ocu_pkg.sv",
    "rtl/ocu_clock_gate.sv",
    "rtl/ocu_bank_ram.sv",
    "rtl/ocu_count_rf.sv",
    "rtl/ocu_cull_in.sv",
    "rtl/ocu_bank_xbar.sv",
    "rtl/ocu_cull_lane.sv",
    "rtl/ocu_summary_update.sv",
    "rtl/ocu_slice_verdict.sv",
    "rtl/ocu_slice_init.sv",
    "rtl/ocu_dr_in.sv",
    "rtl/ocu_sample_count.sv",
    "rtl/ocu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ocu_tb",
    "files": [
      "rtl/ocu_reset_pipe.sv",
      "rtl/ocu_cmd_decode.sv",
      "rtl/ocu_config.sv",
      "rtl/ocu_cull_fanout.sv",
      "rtl/ocu_cull_merge.sv",
      "rtl/ocu_retire.sv",
      "rtl/ocu_bv_state.sv",
      "rtl/ocu_spec_table.sv",
      "rtl/ocu_fe_out.sv",
      "rtl/ocu_predicate.sv",
      "rtl/ocu_cluster.sv",
      "tb/ocu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ocu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/ocu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cull_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
