+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/dss_sync.v
rtl/common/dss_rst_sync.v
rtl/ihp/dss_cg.v
rtl/ihp/mem_1p_512x64.v
rtl/ihp/mem_2p_512x32.v
rtl/site/aln_select.v
rtl/site/bnk_banks.v
rtl/site/bnk_record.v
rtl/site/cfe_window.v
rtl/site/ctl_bus.v
rtl/site/ctl_regs.v
rtl/site/dss_site.v
rtl/site/fll_loop.v
rtl/site/fss_encode.v
rtl/site/fss_live.v
rtl/site/fss_search.v
rtl/site/rdb_read.v
rtl/site/reo_lanes.v
rtl/site/reo_setup.v
rtl/site/ser_issue.v
rtl/site/ser_packer.v
rtl/site/ser_setup.v
rtl/site/ser_wave.v
tb/dss_model.sv
tb/dss_site_tb.sv
