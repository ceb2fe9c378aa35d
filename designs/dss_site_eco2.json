{
  "top": "dss_site",
  "files": [
    "build/eco2/src/rtl/common/dss_rst_sync.v",
    "build/eco2/src/rtl/common/dss_sync.v",
    "build/eco2/src/rtl/ihp/dss_cg.v",
    "build/eco2/src/rtl/ihp/mem_1p_512x64.v",
    "build/eco2/src/rtl/ihp/mem_2p_512x32.v",
    "build/eco2/src/rtl/site/aln_select.v",
    "build/eco2/src/rtl/site/bnk_banks.v",
    "build/eco2/src/rtl/site/bnk_record.v",
    "build/eco2/src/rtl/site/cfe_window.v",
    "build/eco2/src/rtl/site/ctl_bus.v",
    "build/eco2/src/rtl/site/ctl_regs.v",
    "build/eco2/src/rtl/site/dss_site.v",
    "build/eco2/src/rtl/site/fll_loop.v",
    "build/eco2/src/rtl/site/fss_encode.v",
    "build/eco2/src/rtl/site/fss_live.v",
    "build/eco2/src/rtl/site/fss_search.v",
    "build/eco2/src/rtl/site/rdb_read.v",
    "build/eco2/src/rtl/site/reo_lanes.v",
    "build/eco2/src/rtl/site/reo_setup.v",
    "build/eco2/src/rtl/site/ser_issue.v",
    "build/eco2/src/rtl/site/ser_packer.v",
    "build/eco2/src/rtl/site/ser_setup.v",
    "build/eco2/src/rtl/site/ser_wave.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "build/eco2/src/rtl/top/ahb_slave.v",
      "build/eco2/src/rtl/top/bus_master.v",
      "build/eco2/src/rtl/top/cmd_fifo.v",
      "build/eco2/src/rtl/top/dss_top.v",
      "build/eco2/src/rtl/top/rbf_fifo.v",
      "build/eco2/src/rtl/top/rbf_resp.v",
      "build/eco2/src/rtl/top/seq_engine.v",
      "build/eco2/src/rtl/top/stb_bcast.v",
      "build/eco2/src/rtl/top/top_ctrl.v",
      "build/eco2/src/tb/dss_model.sv",
      "build/eco2/src/tb/dss_tb_if.sv",
      "build/eco2/src/tb/dss_bench.sv",
      "build/eco2/src/tb/dss_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_site0",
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
  "model": "build/eco2/src/tb/dss_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/site/config.mk",
    "sdc": [
      "sdc/dss_site.sdc"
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
