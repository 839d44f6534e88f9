{
  "top": "conchos_pcd",
  "files": [
    "rtl/conchos_pcd.sv",
    "rtl/pcd_cap.sv",
    "rtl/pcd_chipbuf.sv",
    "rtl/pcd_clk.sv",
    "rtl/pcd_clk_gate.sv",
    "rtl/pcd_clk_mux.sv",
    "rtl/pcd_cor.sv",
    "rtl/pcd_cor_group.sv",
    "rtl/pcd_cor_lane.sv",
    "rtl/pcd_cordic.sv",
    "rtl/pcd_ctl.sv",
    "rtl/pcd_farrow.sv",
    "rtl/pcd_max_select.sv",
    "rtl/pcd_max_stage.sv",
    "rtl/pcd_max_tree.sv",
    "rtl/pcd_reset_sync.sv",
    "rtl/pcd_rpt.sv",
    "rtl/pcd_slc.sv",
    "rtl/pcd_sram_256x128.sv",
    "rtl/pcd_sram_256x64.sv",
    "rtl/pcd_sync.sv",
    "rtl/pcd_trec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "clk_reg",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "conchos_pcd_tb",
    "files": [
      "tb/pcd_tb_pkg.sv",
      "tb/conchos_pcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=gating",
      "+test=config",
      "+test=codes",
      "+test=regs",
      "+test=capture",
      "+test=backpressure",
      "+test=reset_smp",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random",
      "+test=fullscale"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
