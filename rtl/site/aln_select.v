// Aligner: selects 128 window bits at the locked offset as four 32-bit lanes.
module aln_select (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [255:1] window,         // bit 0 is never selected
  input  wire         window_new,
  input  wire         live,           // a record can take this word
  input  wire [6:0]   shift,          // (offset - 1) mod 128
  output wire [127:0] aligned,        // offset 0: the current word, else bits o+127..o
  output wire         aligned_valid
);

  // SHIFT
  // At offset 0 the current word is taken, a word ahead of the searched
  // one, so a record at offset 0 needs no word past its own last one.
  // The shift runs from 1 to 128 as (o - 1) mod 128, plus 1.
  wire [254:0] upper = window;
  wire [127:0] selected = upper[{1'b0, shift} +: 128];

  // ALIGNED REGISTER
  wire aligned_clk;

  dss_cg u_aligned_cg (
    .clk     (clk),
    .en      (window_new & live),
    .test_en (scan_en),
    .gclk    (aligned_clk)
  );

  reg [127:0] aligned_q;
  reg         aligned_valid_q;

  always @(posedge aligned_clk) begin
    aligned_q <= selected;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid_q <= 1'b0;
    end else begin
      aligned_valid_q <= window_new;
    end
  end

  assign aligned = aligned_q;
  assign aligned_valid = aligned_valid_q;

endmodule
