// VCD of one site copy of the top's bench, for the power by site copy.
`ifndef POWER_SITE
`define POWER_SITE u_site0
`endif

module power_dump;
  string file;

  // Two levels take the site's nets and the pins of its cells, and leave out the SRAM models' insides
  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) $fatal(1, "power_dump: no +power_vcd=FILE");
    $dumpfile(file);
    $dumpvars(2, dss_tb.dut.`POWER_SITE);
  end
endmodule
