// Signals between the top-level testbench and dss_top
interface dss_tb_if;
  logic clk_core;
  logic hclk;
  logic rst_n;
  logic [63:0] src_data [4];
  logic [3:0] src_valid;
  logic [3:0] rec_done;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
endinterface
