// Shared top: AHB-Lite slave, bridges, bus master, step sequencer and the four site partitions.
module dss_top (
  // CAPTURE AND SOURCE PORTS
  input  wire [127:0] cap0_data,
  input  wire         cap0_valid,
  input  wire [127:0] cap1_data,
  input  wire         cap1_valid,
  input  wire [127:0] cap2_data,
  input  wire         cap2_valid,
  input  wire [127:0] cap3_data,
  input  wire         cap3_valid,
  output wire [63:0]  src0_data,
  output wire         src0_valid,
  output wire [63:0]  src1_data,
  output wire         src1_valid,
  output wire [63:0]  src2_data,
  output wire         src2_valid,
  output wire [63:0]  src3_data,
  output wire         src3_valid,

  // TRIGGER AND RECORDS
  input  wire         trig_in,
  output wire [3:0]   rec_done,

  // AHB-LITE
  input  wire         hclk,
  input  wire         hsel,
  input  wire [15:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire         hready,
  input  wire [31:0]  hwdata,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,

  // CLOCK, RESET AND TEST
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // TOP CONTROL
  wire        hclk_rst_n;
  wire        core_rst_n;
  wire        core_ready;
  wire        live;
  wire [3:0]  rec_done_seen;
  wire [7:0]  rec_code;
  wire [17:0] reg_wdata;
  wire        events_write;
  wire        top_ctrl_write;
  wire        job_refused;
  wire        read_error;
  wire [31:0] events_value;
  wire [31:0] top_ctrl_value;
  wire        trig_bcast;
  wire        trig_fall;

  top_ctrl u_top_ctrl (
    .hclk           (hclk),
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .hclk_rst_n     (hclk_rst_n),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .live           (live),
    .rec_done       (rec_done),
    .rec_code       (rec_code),
    .rec_done_seen  (rec_done_seen),
    .reg_wdata      (reg_wdata),
    .events_write   (events_write),
    .top_ctrl_write (top_ctrl_write),
    .job_refused    (job_refused),
    .read_error     (read_error),
    .events_value   (events_value),
    .top_ctrl_value (top_ctrl_value),
    .trig_bcast     (trig_bcast),
    .trig_fall      (trig_fall)
  );

  // AHB-LITE SLAVE
  wire        cmd_push;
  wire [78:0] cmd_push_data;
  wire        cmd_full;
  wire        rb_pop;
  wire [31:0] rb_head;
  wire        rb_empty;
  wire [4:0]  rb_level;
  wire        answer_valid;
  wire [31:0] answer_data;

  // htrans[0] only tells SEQ from NONSEQ and IDLE from BUSY, which this slave treats alike
  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .rst_n         (hclk_rst_n),
    .core_ready    (core_ready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans_active (htrans[1]),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .cmd_push      (cmd_push),
    .cmd_data      (cmd_push_data),
    .cmd_full      (cmd_full),
    .rb_pop        (rb_pop),
    .rb_head       (rb_head),
    .rb_empty      (rb_empty),
    .rb_level      (rb_level),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data)
  );

  // COMMAND BRIDGE
  wire        cmd_pop;
  wire [78:0] cmd_head;
  wire        cmd_empty;

  cmd_fifo #(.WIDTH(79), .DEPTH_BITS(2)) u_cmd_fifo (
    .write_clk   (hclk),
    .write_rst_n (hclk_rst_n),
    .scan_en     (scan_en),
    .push        (cmd_push),
    .push_data   (cmd_push_data),
    .full        (cmd_full),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .pop         (cmd_pop),
    .head_data   (cmd_head),
    .empty       (cmd_empty)
  );

  // READBACK BRIDGE
  wire        rb_push;
  wire [31:0] rb_push_data;
  wire [4:0]  rb_read_count;
  wire        answer_load;
  wire [31:0] answer_load_data;

  rbf_fifo #(.WIDTH(32), .DEPTH_BITS(4)) u_rbf_fifo (
    .write_clk   (clk_core),
    .write_rst_n (core_rst_n),
    .scan_en     (scan_en),
    .push        (rb_push),
    .push_data   (rb_push_data),
    .read_count  (rb_read_count),
    .read_clk    (hclk),
    .read_rst_n  (hclk_rst_n),
    .pop         (rb_pop),
    .head_data   (rb_head),
    .empty       (rb_empty),
    .level       (rb_level)
  );

  rbf_resp u_rbf_resp (
    .core_clk     (clk_core),
    .core_rst_n   (core_rst_n),
    .load         (answer_load),
    .load_data    (answer_load_data),
    .host_clk     (hclk),
    .host_rst_n   (hclk_rst_n),
    .answer_valid (answer_valid),
    .answer_data  (answer_data)
  );

  // BUS MASTER
  wire        seq_ctrl_write;
  wire        strobe_write;
  wire        strobe_taken;
  wire [31:0] seq_ctrl_value;
  wire [31:0] seq_status_value;
  wire        step_write;
  wire        step_read;
  wire [8:0]  step_index;
  wire        step_half;
  wire [63:0] step_wdata;
  wire        step_answer;
  wire [31:0] step_rdata;

  // DOWN AND UP BUSES
  // site1 and site2 take the buses from the centre and pass them on to site0 and site3
  wire         site0_dn_valid;
  wire         site0_dn_write;
  wire         site0_dn_bcast;
  wire [1:0]   site0_dn_site;
  wire [1:0]   site0_dn_space;
  wire [9:0]   site0_dn_addr;
  wire [63:0]  site0_dn_wdata;
  wire [4:0]   site0_dn_stb;
  wire [3:0]   site0_dn_mask;
  wire         site0_up_valid;
  wire [1:0]   site0_up_site;
  wire         site0_up_err;
  wire [31:0]  site0_up_rdata;
  wire         site1_dn_valid;
  wire         site1_dn_write;
  wire         site1_dn_bcast;
  wire [1:0]   site1_dn_site;
  wire [1:0]   site1_dn_space;
  wire [9:0]   site1_dn_addr;
  wire [63:0]  site1_dn_wdata;
  wire [4:0]   site1_dn_stb;
  wire [3:0]   site1_dn_mask;
  wire         site1_up_valid;
  wire [1:0]   site1_up_site;
  wire         site1_up_err;
  wire [31:0]  site1_up_rdata;
  wire         site2_dn_valid;
  wire         site2_dn_write;
  wire         site2_dn_bcast;
  wire [1:0]   site2_dn_site;
  wire [1:0]   site2_dn_space;
  wire [9:0]   site2_dn_addr;
  wire [63:0]  site2_dn_wdata;
  wire [4:0]   site2_dn_stb;
  wire [3:0]   site2_dn_mask;
  wire         site2_up_valid;
  wire [1:0]   site2_up_site;
  wire         site2_up_err;
  wire [31:0]  site2_up_rdata;
  wire         site3_dn_valid;
  wire         site3_dn_write;
  wire         site3_dn_bcast;
  wire [1:0]   site3_dn_site;
  wire [1:0]   site3_dn_space;
  wire [9:0]   site3_dn_addr;
  wire [63:0]  site3_dn_wdata;
  wire [4:0]   site3_dn_stb;
  wire [3:0]   site3_dn_mask;
  wire         site3_up_valid;
  wire [1:0]   site3_up_site;
  wire         site3_up_err;
  wire [31:0]  site3_up_rdata;

  bus_master u_bus_master (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .live             (live),
    .cmd_empty        (cmd_empty),
    .cmd_head         (cmd_head),
    .cmd_pop          (cmd_pop),
    .answer_load      (answer_load),
    .answer_data      (answer_load_data),
    .rb_push          (rb_push),
    .rb_push_data     (rb_push_data),
    .rb_read_count    (rb_read_count),
    .reg_wdata        (reg_wdata),
    .seq_ctrl_write   (seq_ctrl_write),
    .strobe_write     (strobe_write),
    .strobe_taken     (strobe_taken),
    .events_write     (events_write),
    .top_ctrl_write   (top_ctrl_write),
    .job_refused      (job_refused),
    .read_error       (read_error),
    .seq_ctrl_value   (seq_ctrl_value),
    .seq_status_value (seq_status_value),
    .events_value     (events_value),
    .top_ctrl_value   (top_ctrl_value),
    .step_write       (step_write),
    .step_read        (step_read),
    .step_index       (step_index),
    .step_half        (step_half),
    .step_wdata       (step_wdata),
    .step_answer      (step_answer),
    .step_rdata       (step_rdata),
    .west_valid       (site1_dn_valid),
    .west_write       (site1_dn_write),
    .west_bcast       (site1_dn_bcast),
    .west_site        (site1_dn_site),
    .west_space       (site1_dn_space),
    .west_addr        (site1_dn_addr),
    .west_wdata       (site1_dn_wdata),
    .east_valid       (site2_dn_valid),
    .east_write       (site2_dn_write),
    .east_bcast       (site2_dn_bcast),
    .east_site        (site2_dn_site),
    .east_space       (site2_dn_space),
    .east_addr        (site2_dn_addr),
    .east_wdata       (site2_dn_wdata),
    .west_up_valid    (site1_up_valid),
    .west_up_err      (site1_up_err),
    .west_up_rdata    (site1_up_rdata),
    .east_up_valid    (site2_up_valid),
    .east_up_err      (site2_up_err),
    .east_up_rdata    (site2_up_rdata)
  );

  // SEQUENCER
  wire       trig_rise;
  wire [4:0] step_kind;
  wire [3:0] step_mask;

  seq_engine u_seq_engine (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ctrl_write   (seq_ctrl_write),
    .ctrl_wdata   (reg_wdata[2:0]),
    .ctrl_value   (seq_ctrl_value),
    .status_value (seq_status_value),
    .step_write   (step_write),
    .step_read    (step_read),
    .step_index   (step_index),
    .step_half    (step_half),
    .step_wdata   (step_wdata),
    .step_answer  (step_answer),
    .step_rdata   (step_rdata),
    .trig_rise    (trig_rise),
    .rec_done     (rec_done_seen),
    .strobe_kind  (step_kind),
    .strobe_mask  (step_mask)
  );

  // STROBE BROADCAST
  stb_bcast u_stb_bcast (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .trig_in      (trig_in),
    .trig_bcast   (trig_bcast),
    .trig_fall    (trig_fall),
    .trig_rise    (trig_rise),
    .step_kind    (step_kind),
    .step_mask    (step_mask),
    .strobe_write (strobe_write),
    .strobe_taken (strobe_taken),
    .strobe_wdata (reg_wdata[8:0]),
    .west_stb     (site1_dn_stb),
    .west_mask    (site1_dn_mask),
    .east_stb     (site2_dn_stb),
    .east_mask    (site2_dn_mask)
  );

  // SITES
  // The outer sites have no site beyond them: upx_* tied low, dnx_* open
  wire [15:0] site_scan_in;
  wire [15:0] site_scan_out;

  dss_site u_site0 (
    .cap_data   (cap0_data),
    .cap_valid  (cap0_valid),
    .src_data   (src0_data),
    .src_valid  (src0_valid),
    .dn_valid   (site0_dn_valid),
    .dn_write   (site0_dn_write),
    .dn_bcast   (site0_dn_bcast),
    .dn_site    (site0_dn_site),
    .dn_space   (site0_dn_space),
    .dn_addr    (site0_dn_addr),
    .dn_wdata   (site0_dn_wdata),
    .dn_stb     (site0_dn_stb),
    .dn_mask    (site0_dn_mask),
    .up_valid   (site0_up_valid),
    .up_site    (site0_up_site),
    .up_err     (site0_up_err),
    .up_rdata   (site0_up_rdata),
    .dnx_valid  (),
    .dnx_write  (),
    .dnx_bcast  (),
    .dnx_site   (),
    .dnx_space  (),
    .dnx_addr   (),
    .dnx_wdata  (),
    .dnx_stb    (),
    .dnx_mask   (),
    .upx_valid  (1'b0),
    .upx_site   (2'd0),
    .upx_err    (1'b0),
    .upx_rdata  (32'd0),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (site_scan_in[3:0]),
    .scan_out   (site_scan_out[3:0]),
    .rec_done   (rec_done[0]),
    .rec_code   (rec_code[1:0]),
    .site_id    (2'd0),
    .site_outer (1'b1)
  );

  dss_site u_site1 (
    .cap_data   (cap1_data),
    .cap_valid  (cap1_valid),
    .src_data   (src1_data),
    .src_valid  (src1_valid),
    .dn_valid   (site1_dn_valid),
    .dn_write   (site1_dn_write),
    .dn_bcast   (site1_dn_bcast),
    .dn_site    (site1_dn_site),
    .dn_space   (site1_dn_space),
    .dn_addr    (site1_dn_addr),
    .dn_wdata   (site1_dn_wdata),
    .dn_stb     (site1_dn_stb),
    .dn_mask    (site1_dn_mask),
    .up_valid   (site1_up_valid),
    .up_site    (site1_up_site),
    .up_err     (site1_up_err),
    .up_rdata   (site1_up_rdata),
    .dnx_valid  (site0_dn_valid),
    .dnx_write  (site0_dn_write),
    .dnx_bcast  (site0_dn_bcast),
    .dnx_site   (site0_dn_site),
    .dnx_space  (site0_dn_space),
    .dnx_addr   (site0_dn_addr),
    .dnx_wdata  (site0_dn_wdata),
    .dnx_stb    (site0_dn_stb),
    .dnx_mask   (site0_dn_mask),
    .upx_valid  (site0_up_valid),
    .upx_site   (site0_up_site),
    .upx_err    (site0_up_err),
    .upx_rdata  (site0_up_rdata),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (site_scan_in[7:4]),
    .scan_out   (site_scan_out[7:4]),
    .rec_done   (rec_done[1]),
    .rec_code   (rec_code[3:2]),
    .site_id    (2'd1),
    .site_outer (1'b0)
  );

  dss_site u_site2 (
    .cap_data   (cap2_data),
    .cap_valid  (cap2_valid),
    .src_data   (src2_data),
    .src_valid  (src2_valid),
    .dn_valid   (site2_dn_valid),
    .dn_write   (site2_dn_write),
    .dn_bcast   (site2_dn_bcast),
    .dn_site    (site2_dn_site),
    .dn_space   (site2_dn_space),
    .dn_addr    (site2_dn_addr),
    .dn_wdata   (site2_dn_wdata),
    .dn_stb     (site2_dn_stb),
    .dn_mask    (site2_dn_mask),
    .up_valid   (site2_up_valid),
    .up_site    (site2_up_site),
    .up_err     (site2_up_err),
    .up_rdata   (site2_up_rdata),
    .dnx_valid  (site3_dn_valid),
    .dnx_write  (site3_dn_write),
    .dnx_bcast  (site3_dn_bcast),
    .dnx_site   (site3_dn_site),
    .dnx_space  (site3_dn_space),
    .dnx_addr   (site3_dn_addr),
    .dnx_wdata  (site3_dn_wdata),
    .dnx_stb    (site3_dn_stb),
    .dnx_mask   (site3_dn_mask),
    .upx_valid  (site3_up_valid),
    .upx_site   (site3_up_site),
    .upx_err    (site3_up_err),
    .upx_rdata  (site3_up_rdata),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (site_scan_in[11:8]),
    .scan_out   (site_scan_out[11:8]),
    .rec_done   (rec_done[2]),
    .rec_code   (rec_code[5:4]),
    .site_id    (2'd2),
    .site_outer (1'b0)
  );

  dss_site u_site3 (
    .cap_data   (cap3_data),
    .cap_valid  (cap3_valid),
    .src_data   (src3_data),
    .src_valid  (src3_valid),
    .dn_valid   (site3_dn_valid),
    .dn_write   (site3_dn_write),
    .dn_bcast   (site3_dn_bcast),
    .dn_site    (site3_dn_site),
    .dn_space   (site3_dn_space),
    .dn_addr    (site3_dn_addr),
    .dn_wdata   (site3_dn_wdata),
    .dn_stb     (site3_dn_stb),
    .dn_mask    (site3_dn_mask),
    .up_valid   (site3_up_valid),
    .up_site    (site3_up_site),
    .up_err     (site3_up_err),
    .up_rdata   (site3_up_rdata),
    .dnx_valid  (),
    .dnx_write  (),
    .dnx_bcast  (),
    .dnx_site   (),
    .dnx_space  (),
    .dnx_addr   (),
    .dnx_wdata  (),
    .dnx_stb    (),
    .dnx_mask   (),
    .upx_valid  (1'b0),
    .upx_site   (2'd0),
    .upx_err    (1'b0),
    .upx_rdata  (32'd0),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (site_scan_in[15:12]),
    .scan_out   (site_scan_out[15:12]),
    .rec_done   (rec_done[3]),
    .rec_code   (rec_code[7:6]),
    .site_id    (2'd3),
    .site_outer (1'b1)
  );

  // TOP SCAN CHAINS
  // Stitched after placement; tied low until then
  assign scan_out[19:16] = 4'd0;

  // SITE SCAN CHAIN ENDS
  // Gated with scan_en as a site gates them inside: a site's timing view carries its scan arcs
  // but not the constant of its own gates, so these hold them off in the functional mode.
  assign site_scan_in = scan_in[15:0] & {16{scan_en}};
  assign scan_out[15:0] = site_scan_out & {16{scan_en}};

endmodule
