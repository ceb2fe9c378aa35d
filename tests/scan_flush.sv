// Scan flush of a routed netlist: every chain carries a known pattern from scan_in to scan_out.
`timescale 1ns / 1ps

module scan_flush;

`ifdef SCAN_FLUSH_TOP
  localparam integer CHAINS = 20;
`else
  localparam integer CHAINS = 4;
`endif
  localparam real HALF_PERIOD = 20.0;   // 40 ns shift period
  localparam integer PATTERN = 96;
  localparam integer MARK = 32;         // where the marker starts in the pattern
  localparam [7:0] MARKER = 8'b0001_0111;

  reg clk_core = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // DUT
  // Functional inputs are held at 0; in shift the scan flops take SCD and ignore them.
`ifdef SCAN_FLUSH_TOP
  dss_top dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cap0_data(128'd0),
    .cap1_data(128'd0),
    .cap2_data(128'd0),
    .cap3_data(128'd0),
    .cap0_valid(1'b0),
    .cap1_valid(1'b0),
    .cap2_valid(1'b0),
    .cap3_valid(1'b0),
    .trig_in(1'b0),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hwdata(32'd0),
    .hready(1'b1)
  );
`else
  dss_site dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cap_data(128'd0),
    .cap_valid(1'b0),
    .dn_valid(1'b0),
    .dn_write(1'b0),
    .dn_bcast(1'b0),
    .dn_site(2'd0),
    .dn_space(2'd0),
    .dn_addr(10'd0),
    .dn_wdata(64'd0),
    .dn_stb(5'd0),
    .dn_mask(4'd0),
    .upx_valid(1'b0),
    .upx_site(2'd0),
    .upx_err(1'b0),
    .upx_rdata(32'd0),
    .site_id(2'd0),
    .site_outer(1'b1)
  );
`endif

  // CLOCKS
  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) hclk = ~hclk;

  // PATTERN
  // 0011 repeated, with a marker that no shift by a multiple of four maps onto the repeat
  function pattern_bit(input integer index);
    begin
      if (index >= MARK && index < MARK + 8)
        pattern_bit = MARKER[7 - (index - MARK)];
      else
        pattern_bit = (index % 4) >= 2;
    end
  endfunction

  // CHAIN LENGTHS
  // From the netlist trace, one plusarg a chain: +chain_length_K=N
  integer length [0:CHAINS-1];
  integer longest;
  integer chain;
  reg [8*32-1:0] name;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("scan_flush: no length for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // SHIFT AND COMPARE
  // Before rising edge k the bench samples scan_out and drives scan_in with bit k. A chain of L
  // flops gives back bit k - L there; the first L samples are the chain's unknown start state.
  integer cycle;
  integer errors [0:CHAINS-1];
  integer marker_seen [0:CHAINS-1];
  integer failed;
  reg [7:0] window [0:CHAINS-1];

  initial begin
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      marker_seen[chain] = -1;
      window[chain] = 8'bx;
    end
    #1;
    for (cycle = 0; cycle < longest + PATTERN; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        // Measured length: the cycle at which the marker's last bit comes out
        window[chain] = {window[chain][6:0], scan_out[chain]};
        if (window[chain] === MARKER && marker_seen[chain] < 0)
          marker_seen[chain] = cycle - (MARK + 7);
        if (cycle >= length[chain] && cycle - length[chain] < PATTERN)
          if (scan_out[chain] !== pattern_bit(cycle - length[chain]))
            errors[chain] = errors[chain] + 1;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = cycle < PATTERN ? pattern_bit(cycle) : 1'b0;
    end

    // REPORT
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0 && marker_seen[chain] == length[chain])
        $display("scan_flush: chain %2d length %4d (netlist), marker after %4d cycles, %0d bits compared, pass",
                 chain, length[chain], marker_seen[chain], PATTERN);
      else begin
        $display("scan_flush: chain %2d length %4d (netlist), marker after %4d cycles, %0d of %0d bits wrong, FAIL",
                 chain, length[chain], marker_seen[chain], errors[chain], PATTERN);
        failed = failed + 1;
      end
    end
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
