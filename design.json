{
  "top": "ocu_cluster",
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
    "rtl/ocu_slice.sv",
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
    "rtl/ocu_dr_port.sv",
    "rtl/ocu_cluster.sv"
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
      "tb/ocu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ocu_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random_stall +seed=2 +cluster=1",
      "+test=random_config +seed=3 +cluster=3",
      "+test=reset +seed=4 +cluster=2",
      "+test=cluster +seed=5",
      "+test=meet +seed=6",
      "+test=review +seed=7",
      "+test=predicate +seed=8",
      "+test=backpressure +seed=9",
      "+test=vectors",
      "+test=speculate +seed=12 +cluster=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ocu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "ocu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/ocu_cluster_func.sdc"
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
