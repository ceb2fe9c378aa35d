// Coherent-sampling reorder: lane-to-bank crossbar and the four bank address generators.
module reo_lanes (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [127:0] aligned,
  input  wire         aligned_valid,
  input  wire         active,          // a record is pending, armed or filling
  input  wire         load,            // arming: take the record's set-up
  input  wire         swap,            // M mod 4 = 3
  input  wire [39:0]  first_address,
  input  wire [9:0]   step,
  input  wire [10:0]  wrap,
  input  wire         advance,         // the word in the crossbar register is written
  output wire [127:0] bank_data,       // bank b in bits 32b+31..32b
  output wire [31:0]  bank_word        // a[9:2] of bank b in bits 8b+7..8b
);

  // RECORD SET-UP
  reg        swap_q;
  reg [9:0]  step_q;
  reg [10:0] wrap_q;

  wire setup_clk;

  dss_cg u_setup_cg (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (setup_clk)
  );

  always @(posedge setup_clk) begin
    if (load) begin
      swap_q <= swap;
      step_q <= step;
      wrap_q <= wrap;
    end
  end

  // LANE REGISTER
  wire lane_clk;

  dss_cg u_lane_cg (
    .clk     (clk),
    .en      (aligned_valid & active),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  reg [127:0] lane_q;

  always @(posedge lane_clk) begin
    lane_q <= aligned;
  end

  // CROSSBAR
  // Lane i goes to bank (i x M) mod 4: with M odd only lanes 1 and 3 can
  // trade banks. It sits behind the lane register, where the record's M is
  // already sampled.
  assign bank_data[31:0] = lane_q[31:0];
  assign bank_data[63:32] = swap_q ? lane_q[127:96] : lane_q[63:32];
  assign bank_data[95:64] = lane_q[95:64];
  assign bank_data[127:96] = swap_q ? lane_q[63:32] : lane_q[127:96];

  // ADDRESS GENERATORS
  // a + S reaches 2N - 5, so the sum and the compare with N - S are 11 bits.
  reg [9:0] address_q [0:3];
  wire      address_clk;

  dss_cg u_address_cg (
    .clk     (clk),
    .en      (load | advance | ~rst_n),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      // Both results lie below N, so their low 10 bits are exact
      wire [9:0] stepped = address_q[b] + step_q;
      wire [9:0] wrapped = address_q[b] - wrap_q[9:0];
      wire [9:0] next = ({1'b0, address_q[b]} >= wrap_q) ? wrapped : stepped;

      always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
          address_q[b] <= 10'd0;
        end else if (load) begin
          address_q[b] <= first_address[10*b +: 10];
        end else if (advance) begin
          address_q[b] <= next;
        end
      end

      assign bank_word[8*b +: 8] = address_q[b][9:2];
    end
  endgenerate

endmodule
