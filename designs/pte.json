{
  "top": "pte",
  "files": [
    "rtl/pte_sync.sv",
    "rtl/pte_reset_sync.sv",
    "rtl/pte_clock_gate.sv",
    "rtl/pte_free_list.sv",
    "rtl/pte_skid.sv",
    "rtl/pte_fifo.sv",
    "rtl/pte_sram_256x64.sv",
    "rtl/pte_sram_64x256.sv",
    "rtl/pte_crc32c.sv",
    "rtl/pte_flash_if.sv",
    "rtl/pte_fetch_engine.sv",
    "rtl/pte_wb_engine.sv",
    "rtl/pte_apb_regs.sv",
    "rtl/pte_frame_table.sv",
    "rtl/pte_dram_if.sv",
    "rtl/pte_directory.sv",
    "rtl/pte_order.sv",
    "rtl/pte_mmt.sv",
    "rtl/pte_lookup.sv",
    "rtl/pte_host_if.sv",
    "rtl/pte.sv"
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
      "model/pte_model.sv",
      "tb/pte_tb_pkg.sv",
      "tb/pte_host_master.sv",
      "tb/pte_dram_slave.sv",
      "tb/pte_flash_backend.sv",
      "tb/pte_scoreboard.sv",
      "tb/pte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=ordering",
      "+test=errors",
      "+test=tables",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=apb,r3_3_clear_errors,r3_4_rebuild_errors,r3_6_entry_clear_retry,r3_16_base_after_init",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+6",
   "+test=murphi_case_a,murphi_overlap,murphi_write_head,close_window_writes,r2_5_base_across_resets,r3_7_repeated_release",
   "+test=murphi_case_b,murphi_case_b_pipeline,park_list_threshold,r2_4_retry_at_full_table,r3_5_recording_write_error",
   "+test=murphi_error_order,murphi_wb_inflight,fill_clear_error,failed_writeback_queue,r2_6_fetch_behind_failed_writeback"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pte_model.sv",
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
