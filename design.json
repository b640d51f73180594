{
  "top": "lsq_top",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_age_matrix.sv",
    "rtl/lsq_axi_regs.sv",
    "rtl/lsq_cache_bank.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_commit_seq.sv",
    "rtl/lsq_dep_predictor.sv",
    "rtl/lsq_drain.sv",
    "rtl/lsq_ingress.sv",
    "rtl/lsq_l2_arbiter.sv",
    "rtl/lsq_miss_unit.sv",
    "rtl/lsq_queue.sv",
    "rtl/lsq_regfile_64x64.sv",
    "rtl/lsq_request_xbar.sv",
    "rtl/lsq_response_xbar.sv",
    "rtl/lsq_slice.sv",
    "rtl/lsq_slice_age_select.sv",
    "rtl/lsq_slice_input.sv",
    "rtl/lsq_spine.sv",
    "rtl/lsq_spine_counters.sv",
    "rtl/lsq_spine_pick.sv",
    "rtl/lsq_sram_256x64.sv",
    "rtl/lsq_sram_64x21.sv",
    "rtl/lsq_store_data.sv",
    "rtl/lsq_store_tracker.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "lsq_tb",
    "files": [
      "tb/lsq_tb_pkg.sv",
      "tb/lsq_l2_model.sv",
      "tb/lsq_axi_master.sv",
      "tb/lsq_array_model.sv",
      "tb/lsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 11,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=predictor",
      "+test=overflow",
      "+test=misses",
      "+test=resets",
      "+test=registers",
      "+test=directed +part=1",
      "+test=directed +part=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lsq_array_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x21",
    "fakeregfile_64x64",
    "lsq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsq_top/config.mk",
    "sdc": [
      "constraints/lsq_top.func.sdc",
      "constraints/lsq_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
