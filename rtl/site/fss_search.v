// Frame-sync search: masked 32-bit compare of the sync pattern at P offsets of the window.
module fss_search #(
  parameter P = 128
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [158:0] window,       // offsets 0 to 127 and the 31 bits after them
  input  wire         window_new,
  input  wire [31:0]  sync_pattern,
  input  wire [31:0]  sync_mask,
  input  wire [11:0]  frame_period,
  input  wire         hunt,            // lock loop is in HUNT
  input  wire         restart,         // a find restarts the frame count
  input  wire [6:0]   restart_offset,
  input  wire         live,            // the compare of this word can be judged
  output wire [11:0]  position,        // frame position of the word searched next
  output wire [P-1:0] match,
  output wire         match_valid,
  output wire [6:0]   match_base
);

  localparam [31:0] STEP_WORD = P;
  localparam [7:0] STEP = STEP_WORD[7:0];
  localparam [6:0] BLOCK_MASK = ~(STEP[6:0] - 7'd1);

  // BLOCK BASE
  // position_q is the frame position of the next word to be searched.
  reg  [6:0]  base_q;
  reg  [6:0]  frame_base_q;
  reg  [11:0] position_q;
  reg         match_valid_q;
  reg [P-1:0] match_q;
  reg [6:0]   match_base_q;

  wire any_match = |match_q;

  wire [11:0] position_next = (position_q >= frame_period - 12'd1) ? 12'd0 : position_q + 12'd1;
  wire [6:0]  base_step = base_q + STEP[6:0];
  wire [6:0]  frame_base_step = frame_base_q + STEP[6:0];

  // Words already searched after the found word: the one in the match
  // register and the one searched now. The count restarts behind them.
  wire [1:0]  in_flight = {1'b0, match_valid_q} + {1'b0, window_new};
  wire [11:0] restart_count = 12'd1 + {10'd0, in_flight};
  wire [11:0] restart_position = (restart_count >= frame_period) ? restart_count - frame_period : restart_count;
  wire [6:0]  found_block = restart_offset & BLOCK_MASK;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= 7'd0;
      frame_base_q <= 7'd0;
      position_q <= 12'd0;
    end else if (restart) begin
      base_q <= found_block;
      frame_base_q <= found_block;
      position_q <= restart_position;
    end else begin
      if (window_new) begin
        position_q <= position_next;
      end

      // A match in HUNT holds the base on its block at once, so the word
      // one frame of two words later is compared in that block.
      if (hunt && match_valid_q && any_match) begin
        base_q <= match_base_q;
      end else if (hunt && window_new && position_next == 12'd0) begin
        base_q <= frame_base_step;
        frame_base_q <= frame_base_step;
      end else if (hunt && window_new) begin
        base_q <= base_step;
      end
    end
  end

  // COMPARE
  // Window bits base..base+P+30, the base being one of 128/P blocks
  wire [P+30:0] segment;
  wire [P+30:0] block_bits [0:128/P-1];

  genvar j;
  generate
    for (j = 0; j < 128 / P; j = j + 1) begin : g_block
      localparam [31:0] BLOCK_WORD = j * P;
      localparam [6:0] BLOCK_BASE = BLOCK_WORD[6:0];
      wire [P+30:0] previous = (j == 0) ? {(P+31){1'b0}} : block_bits[(j == 0) ? 0 : j-1];
      assign block_bits[j] = previous | ({(P+31){(base_q & BLOCK_MASK) == BLOCK_BASE}} & window[j*P +: P+31]);
    end
  endgenerate

  assign segment = block_bits[128/P-1];

  wire [P-1:0] match_d;

  generate
    for (j = 0; j < P; j = j + 1) begin : g_compare
      assign match_d[j] = ~|((segment[j +: 32] ^ sync_pattern) & sync_mask);
    end
  endgenerate

  // MATCH REGISTER
  // Held while the compare is isolated: only words judged in HUNT or at a
  // frame boundary read it.
  wire match_clk;

  dss_cg u_match_cg (
    .clk     (clk),
    .en      (window_new & live),
    .test_en (scan_en),
    .gclk    (match_clk)
  );

  always @(posedge match_clk) begin
    match_q <= match_d;
    match_base_q <= base_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid_q <= 1'b0;
    end else begin
      match_valid_q <= window_new;
    end
  end

  assign position = position_q;
  assign match = match_q;
  assign match_valid = match_valid_q;
  assign match_base = match_base_q;

endmodule
