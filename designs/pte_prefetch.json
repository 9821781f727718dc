{
  "top": "pte",
  "files": [
    "build/prefetch/rtl/pte_sync.sv",
    "build/prefetch/rtl/pte_reset_sync.sv",
    "build/prefetch/rtl/pte_clock_gate.sv",
    "build/prefetch/rtl/pte_free_list.sv",
    "build/prefetch/rtl/pte_skid.sv",
    "build/prefetch/rtl/pte_fifo.sv",
    "build/prefetch/rtl/pte_sram_256x64.sv",
    "build/prefetch/rtl/pte_sram_64x256.sv",
    "build/prefetch/rtl/pte_crc32c.sv",
    "build/prefetch/rtl/pte_flash_if.sv",
    "build/prefetch/rtl/pte_fetch_engine.sv",
    "build/prefetch/rtl/pte_wb_engine.sv",
    "build/prefetch/rtl/pte_apb_regs.sv",
    "build/prefetch/rtl/pte_frame_table.sv",
    "build/prefetch/rtl/pte_dram_if.sv",
    "build/prefetch/rtl/pte_directory.sv",
    "build/prefetch/rtl/pte_order.sv",
    "build/prefetch/rtl/pte_mmt.sv",
    "build/prefetch/rtl/pte_lookup.sv",
    "build/prefetch/rtl/pte_host_if.sv",
    "build/prefetch/rtl/pte_prefetch.sv",
    "build/prefetch/rtl/pte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pte_tb",
    "files": [
      "build/prefetch/model/pte_model.sv",
      "build/prefetch/tb/pte_tb_pkg.sv",
      "build/prefetch/tb/pte_host_master.sv",
      "build/prefetch/tb/pte_dram_slave.sv",
      "build/prefetch/tb/pte_flash_backend.sv",
      "build/prefetch/tb/pte_scoreboard.sv",
      "build/prefetch/tb/pte_tb.sv"
    ],
    "inc": [
      "build/prefetch/tb"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=misses,prefetch_stream,prefetch_off,prefetch_full_table,prefetch_under_misses",
      "+test=ordering,prefetch_merge,dr05_evicted_before_probe,dr05_hit_never_parks",
      "+test=errors",
      "+test=tables",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=apb,r3_3_clear_errors,r3_4_rebuild_errors,r3_6_entry_clear_retry,r3_16_base_after_init",
      "+test=random +seed=1 +prefetch +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=murphi_case_a,murphi_overlap,murphi_write_head,close_window_writes,r2_5_base_across_resets,r3_7_repeated_release",
      "+test=murphi_case_b,murphi_case_b_pipeline,park_list_threshold,r2_4_retry_at_full_table,r3_5_recording_write_error",
      "+test=murphi_error_order,murphi_wb_inflight,fill_clear_error,failed_writeback_queue,r2_6_fetch_behind_failed_writeback"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/prefetch/model/pte_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pte_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
