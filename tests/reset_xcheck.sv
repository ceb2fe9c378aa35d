// Four-state check that no control output of dss_top is unknown after reset.
`timescale 1ns/1ps
module dss_xcheck_tb;

  // clocks and reset
  localparam real CORE_PERIOD_NS = 8.0;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real RESET_NS = 60.0;
  localparam integer SETTLE_CYCLES = 20;
  localparam integer IDLE_CYCLES = 10;

  // CLOCKS
  // Started apart so that their edges do not meet
  reg clk_core = 1'b0;
  reg hclk = 1'b0;

  initial begin
    #(1.3);
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(3.1);
    forever #(FABRIC_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // DUT
  // Every input is known from time 0; nothing inside is given a start value
  reg          rst_n = 1'b0;
  wire [63:0]  src_data [0:3];
  wire [3:0]   src_valid;
  wire [3:0]   rec_done;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire [19:0]  scan_out;

  dss_top dut (
    .cap0_data (128'd0), .cap0_valid (1'b0), .cap1_data (128'd0), .cap1_valid (1'b0),
    .cap2_data (128'd0), .cap2_valid (1'b0), .cap3_data (128'd0), .cap3_valid (1'b0),
    .src0_data (src_data[0]), .src0_valid (src_valid[0]),
    .src1_data (src_data[1]), .src1_valid (src_valid[1]),
    .src2_data (src_data[2]), .src2_valid (src_valid[2]),
    .src3_data (src_data[3]), .src3_valid (src_valid[3]),
    .trig_in (1'b0),
    .rec_done (rec_done),
    .hclk (hclk),
    .hsel (1'b0),
    .haddr (16'd0),
    .htrans (2'b00),
    .hwrite (1'b0),
    .hsize (3'd2),
    .hready (1'b1),
    .hwdata (32'd0),
    .hreadyout (hreadyout),
    .hresp (hresp),
    .hrdata (hrdata),
    .clk_core (clk_core),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (20'd0),
    .scan_out (scan_out)
  );

  // CHECKS
  integer errors = 0;
  integer core_samples = 0;
  integer fabric_samples = 0;
  integer idle_samples = 0;

  // Each control output is sampled at every edge of its own clock in the window
  task automatic check_core;
    begin
      core_samples = core_samples + 1;
      if ($isunknown(rec_done)) begin
        errors = errors + 1;
        $display("%0.1f ns: rec_done = %b is unknown", $realtime, rec_done);
      end
      if ($isunknown(src_valid)) begin
        errors = errors + 1;
        $display("%0.1f ns: src_valid = %b (src3..src0) is unknown", $realtime, src_valid);
      end
    end
  endtask

  task automatic check_fabric;
    begin
      fabric_samples = fabric_samples + 1;
      if ($isunknown(hreadyout)) begin
        errors = errors + 1;
        $display("%0.1f ns: hreadyout = %b is unknown", $realtime, hreadyout);
      end
      if ($isunknown(hresp)) begin
        errors = errors + 1;
        $display("%0.1f ns: hresp = %b is unknown", $realtime, hresp);
      end
    end
  endtask

  // MAIN
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    $display("rst_n released at %0.1f ns after %0.1f ns low", $realtime, RESET_NS);

    fork
      repeat (SETTLE_CYCLES) begin
        @(posedge clk_core);
        check_core;
      end
      repeat (SETTLE_CYCLES) begin
        @(posedge hclk);
        check_fabric;
      end
    join

    // The bus stays idle; the read data must still be known
    repeat (IDLE_CYCLES) begin
      @(posedge hclk);
      check_fabric;
      idle_samples = idle_samples + 1;
      if ($isunknown(hrdata)) begin
        errors = errors + 1;
        $display("%0.1f ns: hrdata = %h is unknown on an idle bus", $realtime, hrdata);
      end
    end

    $display("checked rec_done[3:0] and src0..3_valid at %0d clk_core edges", core_samples);
    $display("checked hreadyout and hresp at %0d hclk edges", fabric_samples);
    $display("checked hrdata[31:0] at %0d hclk edges of an idle bus", idle_samples);
    $display("final values: rec_done %b, src_valid %b, hreadyout %b, hresp %b, hrdata %h",
             rec_done, src_valid, hreadyout, hresp, hrdata);
    $display("%0d unknown values", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
