{
  "top": "dss_top",
  "files": [
    "rtl/common/dss_rst_sync.v",
    "rtl/common/dss_sync.v",
    "rtl/ihp/dss_cg.v",
    "rtl/ihp/mem_1p_512x64.v",
    "rtl/ihp/mem_2p_512x32.v",
    "rtl/site/aln_select.v",
    "rtl/site/bnk_banks.v",
    "rtl/site/bnk_record.v",
    "rtl/site/cfe_window.v",
    "rtl/site/ctl_bus.v",
    "rtl/site/ctl_regs.v",
    "rtl/site/dss_site.v",
    "rtl/site/fll_loop.v",
    "rtl/site/fss_encode.v",
    "rtl/site/fss_live.v",
    "rtl/site/fss_search.v",
    "rtl/site/rdb_read.v",
    "rtl/site/reo_lanes.v",
    "rtl/site/reo_setup.v",
    "rtl/site/ser_issue.v",
    "rtl/site/ser_packer.v",
    "rtl/site/ser_setup.v",
    "rtl/site/ser_wave.v",
    "rtl/top/ahb_slave.v",
    "rtl/top/bus_master.v",
    "rtl/top/cmd_fifo.v",
    "rtl/top/dss_top.v",
    "rtl/top/rbf_fifo.v",
    "rtl/top/rbf_resp.v",
    "rtl/top/seq_engine.v",
    "rtl/top/stb_bcast.v",
    "rtl/top/top_ctrl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dss_tb",
    "files": [
      "tb/dss_model.sv",
      "tb/dss_tb_if.sv",
      "tb/dss_bench.sv",
      "tb/dss_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=source",
      "+test=capture",
      "+test=lock",
      "+test=refuse",
      "+test=readout",
      "+test=seq",
      "+test=reset",
      "+test=workload",
      "+test=trig_edges",
      "+test=trig_writes",
            "+test=trig_stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dss_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dss_site"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "sdc/dss_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
