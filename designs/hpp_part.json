{
  "top": "hpp_part",
  "files": [
    "rtl/common/hpp_clk_div2.sv",
    "rtl/common/hpp_clk_gate.sv",
    "rtl/common/hpp_reset_sync.sv",
    "rtl/common/hpp_sram_2p128x64.sv",
    "rtl/common/hpp_sync2.sv",
    "rtl/part/hpp_part.sv",
    "rtl/part/part_comb_cache.sv",
    "rtl/part/part_evict_fifo.sv",
    "rtl/part/part_evict_read.sv",
    "rtl/part/part_first_one.sv",
    "rtl/part/part_hash.sv",
    "rtl/part/part_min_select.sv",
    "rtl/part/part_retire_in.sv",
    "rtl/part/part_sig_builder.sv",
    "rtl/part/part_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_trc",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_prof",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_trc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_prof_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "rtl/common/hpp_reset_sync_async.sv",
      "rtl/top/hpp_top.sv",
      "rtl/top/top_activity.sv",
      "rtl/top/top_axil.sv",
      "rtl/top/top_bank.sv",
      "rtl/top/top_bank_owed.sv",
      "rtl/top/top_chain_stage.sv",
      "rtl/top/top_export.sv",
      "rtl/top/top_ingress.sv",
      "rtl/top/top_retire_port.sv",
      "rtl/top/top_sweep.sv",
      "rtl/top/top_topk.sv",
      "rtl/top/top_xbar_arb.sv",
      "rtl/macro/fakeregfile_128x64.sv",
      "tb/icg_model.sv",
      "tb/hpp_ref_pkg.sv",
      "tb/hpp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=resets",
      "+test=review",
      "+test=axil",
      "+test=export",
      "+test=start +verilator+rand+reset+2",
      "+test=r2",
      "+test=models",
      "+test=collisions",
      "+test=entries",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hpp_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hpp_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_branches_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
