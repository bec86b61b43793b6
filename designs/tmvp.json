{
  "top": "tmvp",
  "files": [
    "rtl/tmvp_pkg.sv",
    "rtl/tmvp_async_fifo.sv",
    "rtl/tmvp_axi_master.sv",
    "rtl/tmvp_bank.sv",
    "rtl/tmvp_bank_candidate.sv",
    "rtl/tmvp_bank_refill.sv",
    "rtl/tmvp_bank_scaler.sv",
    "rtl/tmvp_bank_select.sv",
    "rtl/tmvp_cfg_cross.sv",
    "rtl/tmvp_clock_gate.sv",
    "rtl/tmvp_ctrl.sv",
    "rtl/tmvp_engine.sv",
    "rtl/tmvp_engine_address.sv",
    "rtl/tmvp_engine_refill.sv",
    "rtl/tmvp_engine_writeback.sv",
    "rtl/tmvp_fifo_reset_sync.sv",
    "rtl/tmvp_mv_round.sv",
    "rtl/tmvp_packer.sv",
    "rtl/tmvp_regfile.sv",
    "rtl/tmvp_reset_sync.sv",
    "rtl/tmvp_root_gate.sv",
    "rtl/tmvp_router.sv",
    "rtl/tmvp_router_issue.sv",
    "rtl/tmvp_router_lane.sv",
    "rtl/tmvp_router_return.sv",
    "rtl/tmvp_rsp_buffer.sv",
    "rtl/tmvp_sram_128x64.sv",
    "rtl/tmvp_sram_256x64.sv",
    "rtl/tmvp_sync2.sv",
    "rtl/tmvp_top_link.sv",
    "rtl/tmvp_window.sv",
    "rtl/tmvp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/tmvp_ref_pkg.sv",
      "tb/tmvp_bench_pkg.sv",
      "tb/tmvp_axi_memory.sv",
      "tb/tmvp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=center",
      "+test=window",
      "+test=resets",
      "+test=sweep",
      "+test=registers",
      "+test=registers +seed=2",
      "+test=registers +seed=5",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=idle"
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
    "config": "flow/settings/tmvp.tcl",
    "sdc": [
      "constraints/tmvp_func.sdc"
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
