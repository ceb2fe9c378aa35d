// Two-flip-flop synchronizer for each bit of a signal entering the clk domain.
module dss_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] first_q;
  reg [WIDTH-1:0] second_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= {WIDTH{1'b0}};
      second_q <= {WIDTH{1'b0}};
    end else begin
      first_q <= d;
      second_q <= first_q;
    end
  end

  assign q = second_q;

endmodule
