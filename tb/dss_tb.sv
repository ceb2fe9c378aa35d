// Self-checking testbench of dss_top against the reference model
`timescale 1ns/1ps
module dss_tb;

  // CLOCKS
  localparam real HCLK_PERIOD_NS = 20.0;

  real core_period_ns;
  real watchdog_us;
  string test_name;
  dss_tb_if bus ();
  dss_bench bench;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 2000.0;
  end

  // the two clocks start apart so that their edges do not meet at once
  initial begin
    bus.clk_core = 1'b0;
    #(1.3);
    forever #(core_period_ns / 2.0) bus.clk_core = ~bus.clk_core;
  end

  initial begin
    bus.hclk = 1'b0;
    #(3.1);
    forever #(HCLK_PERIOD_NS / 2.0) bus.hclk = ~bus.hclk;
  end

  // DUT
  // The bench class only reads the interface; every input of the DUT is driven from here.
  logic rst_n;
  logic [127:0] cap_data [4];
  logic [3:0] cap_valid;
  logic trig_in;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic other_slave_wait;
  wire hready;
  wire [63:0] src_data [4];
  wire [3:0] src_valid;
  wire [3:0] rec_done;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [19:0] scan_out;

  // another slave's wait state, as the bench asks for it, holds hready low too
  assign hready = hreadyout & ~other_slave_wait;
  assign bus.rst_n = rst_n;
  assign bus.hreadyout = hreadyout;
  assign bus.hresp = hresp;
  assign bus.hrdata = hrdata;
  assign bus.rec_done = rec_done;
  assign bus.src_valid = src_valid;
  assign bus.src_data[0] = src_data[0];
  assign bus.src_data[1] = src_data[1];
  assign bus.src_data[2] = src_data[2];
  assign bus.src_data[3] = src_data[3];

  dss_top dut (
    .cap0_data(cap_data[0]), .cap0_valid(cap_valid[0]), .src0_data(src_data[0]), .src0_valid(src_valid[0]),
    .cap1_data(cap_data[1]), .cap1_valid(cap_valid[1]), .src1_data(src_data[1]), .src1_valid(src_valid[1]),
    .cap2_data(cap_data[2]), .cap2_valid(cap_valid[2]), .src2_data(src_data[2]), .src2_valid(src_valid[2]),
    .cap3_data(cap_data[3]), .cap3_valid(cap_valid[3]), .src3_data(src_data[3]), .src3_valid(src_valid[3]),
    .trig_in(trig_in),
    .rec_done(rec_done),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hready(hready),
    .hwdata(hwdata), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .clk_core(bus.clk_core), .hclk(bus.hclk), .rst_n(rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'h0), .scan_out(scan_out)
  );

  initial begin
    rst_n = 1'b0;
    cap_valid = 4'h0;
    trig_in = 1'b0;
    for (int s = 0; s < 4; s++) cap_data[s] = 128'h0;
    hsel = 1'b0;
    haddr = 16'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    other_slave_wait = 1'b0;
  end

  // CAPTURE STREAMS AND TRIGGER
  always @(posedge bus.clk_core) begin
    if (bench != null) begin
      bench.capture_tick();
      for (int s = 0; s < 4; s++) begin
        cap_valid[s] <= bench.tick_valid[s];
        cap_data[s] <= bench.tick_word[s];
      end
      trig_in <= bench.tick_trig;
    end
  end

  // AHB INPUTS
  always @(posedge bus.hclk) begin
    #(1.0);
    if (bench != null) begin
      hsel = bench.drive_hsel;
      haddr = bench.drive_haddr;
      htrans = bench.drive_htrans;
      hwrite = bench.drive_hwrite;
      hsize = bench.drive_hsize;
      hwdata = bench.drive_hwdata;
      other_slave_wait = bench.drive_other_slave_wait;
    end
  end

  // RESET PULSES ASKED FOR BY THE BENCH
  always @(posedge bus.hclk) begin
    if (bench != null && bench.reset_request) begin
      #(bench.reset_delay_ns);
      rst_n = 1'b0;
      bench.monitors_on = 0;
      #(bench.reset_low_ns);
      rst_n = 1'b1;
      bench.reset_request = 0;
    end
  end

  // 1 ns into the core cycle that the bench names, after capture_tick has counted it
  always @(posedge bus.clk_core) begin
    #(1.0);
    if (bench != null && bench.reset_cycle == bench.cycle) begin
      rst_n = 1'b0;
      bench.monitors_on = 0;
      #(bench.reset_low_ns);
      rst_n = 1'b1;
      bench.reset_cycle = -1;
    end
  end

  // MONITORS
  always @(negedge bus.clk_core) begin
    if (bench != null) begin
      bench.source_tick();
      bench.record_tick();
    end
  end

  // WATCHDOG
  initial begin
    #(watchdog_us * 1000.0);
    $display("WATCHDOG: test %s still running after %0.0f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    #(0.1);
    bench = new(bus, test_name, core_period_ns);
    fork
      bench.run();
      begin
        #(100.0);
        rst_n = 1'b1;
      end
    join
    $finish;
  end

endmodule
