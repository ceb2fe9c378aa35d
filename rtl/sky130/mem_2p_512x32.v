// Two-port 512 x 32 memory, port A writes and port B reads.
module mem_2p_512x32 (
  input  wire        clk,
  input  wire        a_en,
  input  wire [8:0]  a_addr,
  input  wire [31:0] a_wdata,
  input  wire        b_en,
  input  wire [8:0]  b_addr,
  output wire [31:0] b_rdata
);

  // The read port drives its data after the falling edge, so it is settled
  // well before the consumer's register samples it at the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~a_en),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (a_addr),
    .din0   (a_wdata),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~b_en),
    .addr1  (b_addr),
    .dout1  (b_rdata)
  );

endmodule
