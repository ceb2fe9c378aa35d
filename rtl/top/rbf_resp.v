// Register-read response path from clk_core to hclk: one held word and a toggle handshake.
module rbf_resp (
  // CORE SIDE
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        load,
  input  wire [31:0] load_data,

  // HOST SIDE
  input  wire        host_clk,
  input  wire        host_rst_n,
  output wire        answer_valid,
  output wire [31:0] answer_data
);

  // CORE SIDE

  reg  [31:0] held_q;
  reg         toggle_q;
  wire [31:0] held_d;
  wire        toggle_d;

  assign held_d = load ? load_data : held_q;
  assign toggle_d = toggle_q ^ load;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_q <= 32'd0;
      toggle_q <= 1'b0;
    end else begin
      held_q <= held_d;
      toggle_q <= toggle_d;
    end
  end

  // HOST SIDE

  wire toggle_sync;
  reg  seen_q;

  dss_sync #(.WIDTH(1)) u_toggle_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (toggle_q),
    .q     (toggle_sync)
  );

  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n)
      seen_q <= 1'b0;
    else
      seen_q <= toggle_sync;
  end

  assign answer_valid = toggle_sync ^ seen_q;

  // Stable here: the host has one read in flight and the toggle passed two stages
  assign answer_data = held_q;

endmodule
