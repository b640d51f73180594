{
  "top": "lsq_top",
  "files": [
    "build/eco/rtl/lsq_pkg.sv",
    "build/eco/rtl/lsq_age_matrix.sv",
    "build/eco/rtl/lsq_axi_regs.sv",
    "build/eco/rtl/lsq_cache_bank.sv",
    "build/eco/rtl/lsq_clock_gate.sv",
    "build/eco/rtl/lsq_commit_seq.sv",
    "build/eco/rtl/lsq_dep_predictor.sv",
    "build/eco/rtl/lsq_drain.sv",
    "build/eco/rtl/lsq_ingress.sv",
    "build/eco/rtl/lsq_l2_arbiter.sv",
    "build/eco/rtl/lsq_miss_unit.sv",
    "build/eco/rtl/lsq_queue.sv",
    "build/eco/rtl/lsq_regfile_64x64.sv",
    "build/eco/rtl/lsq_request_xbar.sv",
    "build/eco/rtl/lsq_response_xbar.sv",
    "build/eco/rtl/lsq_slice.sv",
    "build/eco/rtl/lsq_slice_age_select.sv",
    "build/eco/rtl/lsq_slice_input.sv",
    "build/eco/rtl/lsq_spine.sv",
    "build/eco/rtl/lsq_spine_counters.sv",
    "build/eco/rtl/lsq_spine_pick.sv",
    "build/eco/rtl/lsq_sram_256x64.sv",
    "build/eco/rtl/lsq_sram_64x21.sv",
    "build/eco/rtl/lsq_store_data.sv",
    "build/eco/rtl/lsq_store_tracker.sv",
    "build/eco/rtl/lsq_sync.sv",
    "build/eco/rtl/lsq_top.sv"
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
      "build/eco/tb/lsq_tb_pkg.sv",
      "build/eco/tb/lsq_l2_model.sv",
      "build/eco/tb/lsq_axi_master.sv",
      "build/eco/tb/lsq_array_model.sv",
      "build/eco/tb/lsq_tb.sv"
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
  "model": "build/eco/tb/lsq_array_model.sv",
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