// Capture front end: registers the capture word at the pins and keeps the 256-bit window.
module cfe_window (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [127:0] cap_data,
  input  wire         cap_valid,
  input  wire         search_live,
  input  wire         align_live,
  output wire [158:0] search_window,  // previous word and 31 bits of the current one
  output wire [255:1] align_window,
  output wire         window_new      // previous word is searched in this cycle
);

  // PIN REGISTERS
  reg [127:0] cap_q;
  reg         cap_valid_q;

  always @(posedge clk) begin
    cap_q <= cap_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= cap_valid;
    end
  end

  // WINDOW
  wire window_clk;

  dss_cg u_window_cg (
    .clk     (clk),
    .en      (cap_valid_q),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  reg [127:0] current_q;
  reg [127:0] previous_q;

  always @(posedge window_clk) begin
    previous_q <= current_q;
    current_q <= cap_q;
  end

  // The first word after reset has no predecessor, so it starts no search
  reg have_word_q;
  reg window_new_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_word_q <= 1'b0;
      window_new_q <= 1'b0;
    end else begin
      window_new_q <= cap_valid_q & have_word_q;
      if (cap_valid_q) begin
        have_word_q <= 1'b1;
      end
    end
  end

  // ISOLATION
  // The compare array and the aligner's shifter see zeros while their results
  // can't be used, so the window's toggling stops at these gates.
  wire [255:0] window = {current_q, previous_q};

  assign search_window = window[158:0] & {159{search_live}};
  assign align_window = window[255:1] & {255{align_live}};
  assign window_new = window_new_q;

endmodule
