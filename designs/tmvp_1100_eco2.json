{
  "top": "tmvp",
  "files": [
    "build/tmvp_eco2/src/rtl/tmvp_pkg.sv",
    "build/tmvp_eco2/src/rtl/tmvp_async_fifo.sv",
    "build/tmvp_eco2/src/rtl/tmvp_axi_master.sv",
    "build/tmvp_eco2/src/rtl/tmvp_bank.sv",
    "build/tmvp_eco2/src/rtl/tmvp_bank_candidate.sv",
    "build/tmvp_eco2/src/rtl/tmvp_bank_refill.sv",
    "build/tmvp_eco2/src/rtl/tmvp_bank_scaler.sv",
    "build/tmvp_eco2/src/rtl/tmvp_bank_select.sv",
    "build/tmvp_eco2/src/rtl/tmvp_cfg_cross.sv",
    "build/tmvp_eco2/src/rtl/tmvp_clock_gate.sv",
    "build/tmvp_eco2/src/rtl/tmvp_ctrl.sv",
    "build/tmvp_eco2/src/rtl/tmvp_engine.sv",
    "build/tmvp_eco2/src/rtl/tmvp_engine_address.sv",
    "build/tmvp_eco2/src/rtl/tmvp_engine_refill.sv",
    "build/tmvp_eco2/src/rtl/tmvp_engine_writeback.sv",
    "build/tmvp_eco2/src/rtl/tmvp_fifo_reset_sync.sv",
    "build/tmvp_eco2/src/rtl/tmvp_mv_round.sv",
    "build/tmvp_eco2/src/rtl/tmvp_packer.sv",
    "build/tmvp_eco2/src/rtl/tmvp_regfile.sv",
    "build/tmvp_eco2/src/rtl/tmvp_reset_sync.sv",
    "build/tmvp_eco2/src/rtl/tmvp_root_gate.sv",
    "build/tmvp_eco2/src/rtl/tmvp_router.sv",
    "build/tmvp_eco2/src/rtl/tmvp_router_issue.sv",
    "build/tmvp_eco2/src/rtl/tmvp_router_lane.sv",
    "build/tmvp_eco2/src/rtl/tmvp_router_return.sv",
    "build/tmvp_eco2/src/rtl/tmvp_rsp_buffer.sv",
    "build/tmvp_eco2/src/rtl/tmvp_sram_128x64.sv",
    "build/tmvp_eco2/src/rtl/tmvp_sram_256x64.sv",
    "build/tmvp_eco2/src/rtl/tmvp_sync2.sv",
    "build/tmvp_eco2/src/rtl/tmvp_top_link.sv",
    "build/tmvp_eco2/src/rtl/tmvp_window.sv",
    "build/tmvp_eco2/src/rtl/tmvp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmvp_tb",
    "files": [
      "build/tmvp_eco2/src/tb/tmvp_ref_pkg.sv",
      "build/tmvp_eco2/src/tb/tmvp_bench_pkg.sv",
      "build/tmvp_eco2/src/tb/tmvp_axi_memory.sv",
      "build/tmvp_eco2/src/tb/tmvp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +period_ns=0.909",
      "+test=mixed +period_ns=0.909",
      "+test=center +period_ns=0.909",
      "+test=window +period_ns=0.909",
      "+test=resets +period_ns=0.909",
      "+test=sweep +period_ns=0.909",
      "+test=registers +period_ns=0.909",
      "+test=queued_fetch +period_ns=0.909",
      "+test=closing_fetch +period_ns=0.909",
      "+test=stress +seed=1 +period_ns=0.909",
      "+test=stress +seed=2 +period_ns=0.909",
      "+test=idle +period_ns=0.909"
    ],
    "data": [
      "tests/cases/tmvp_ref_vectors.hex"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tmvp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "tmvp_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/tmvp_1100.tcl",
    "sdc": [
      "constraints/tmvp_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
