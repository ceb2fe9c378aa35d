// Reset synchronizer: asserts at once and releases two clk edges after rst_n rises.
module dss_rst_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  reg first_q;
  reg second_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // Bypassed in test mode so the tester holds the reset directly
  assign rst_sync_n = test_mode ? rst_n : second_q;

endmodule
