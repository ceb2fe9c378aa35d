// Single-port 512 x 64 memory built from two 512 x 32 macros side by side.
module mem_1p_512x64 (
  input  wire        clk,
  input  wire        en,
  input  wire        we,
  input  wire [8:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  // LOW WORD
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (rdata[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // HIGH WORD
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (rdata[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
