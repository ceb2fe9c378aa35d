// Frame-lock loop: HUNT, VERIFY and LOCK over the searched words, with the frame count.
module fll_loop (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        word_valid,       // a searched word reaches the loop
  input  wire        found,            // search result of that word
  input  wire [6:0]  found_offset,
  input  wire        check_hit,        // pattern at the checked offset of that word
  input  wire [11:0] frame_period,
  input  wire [3:0]  run_count,
  input  wire [3:0]  miss_count,
  input  wire        config_write,     // LOCK_CFG, SYNC_PAT or SYNC_MASK written
  output wire [1:0]  state,
  output wire [6:0]  offset,
  output wire [6:0]  shift,            // aligner shift less one: (offset - 1) mod 128
  output wire        hunt,
  output wire        restart,
  output wire        locked,           // LOCK before this word is judged
  output wire        locked_after,     // LOCK after this word is judged
  output wire        boundary,         // this word starts a frame
  output wire        next_boundary,    // the next word starts a frame
  output wire        boundary_ahead,   // the word judged next starts a frame
  output wire        loss              // the loop leaves LOCK in this cycle
);

  localparam [1:0] HUNT = 2'd0;
  localparam [1:0] VERIFY = 2'd1;
  localparam [1:0] LOCK = 2'd2;

  reg [1:0]  state_q;
  reg [6:0]  offset_q;
  reg [6:0]  shift_q;
  reg [11:0] position_q;   // frame position of the next word
  reg [3:0]  runs_q;
  reg [3:0]  misses_q;

  // JUDGEMENT OF ONE WORD
  wire        at_boundary = word_valid & (position_q == 12'd0);
  wire        find = word_valid & (state_q == HUNT) & found;
  wire        find_taken = find & ~config_write;
  wire        verify_pass = at_boundary & (state_q == VERIFY) & check_hit;
  wire        verify_fail = at_boundary & (state_q == VERIFY) & ~check_hit;
  wire        lock_miss = at_boundary & (state_q == LOCK) & ~check_hit;
  wire        lock_hit = at_boundary & (state_q == LOCK) & check_hit;
  wire [3:0]  runs_next = runs_q + 4'd1;
  wire [3:0]  misses_next = misses_q + 4'd1;
  wire        lock_lost = lock_miss & (misses_next >= miss_count);
  wire [11:0] position_next = (position_q >= frame_period - 12'd1) ? 12'd0 : position_q + 12'd1;
  wire [11:0] position_found = (frame_period <= 12'd1) ? 12'd0 : 12'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HUNT;
      offset_q <= 7'd0;
      shift_q <= 7'd127;
      position_q <= 12'd0;
      runs_q <= 4'd0;
      misses_q <= 4'd0;
    end else begin
      if (word_valid) begin
        position_q <= find_taken ? position_found : position_next;
      end

      if (config_write) begin
        state_q <= HUNT;
      end else if (find) begin
        offset_q <= found_offset;
        shift_q <= found_offset - 7'd1;
        runs_q <= 4'd1;
        misses_q <= 4'd0;
        state_q <= (run_count <= 4'd1) ? LOCK : VERIFY;
      end else if (verify_pass) begin
        runs_q <= runs_next;
        if (runs_next >= run_count) begin
          state_q <= LOCK;
        end
      end else if (verify_fail || lock_lost) begin
        state_q <= HUNT;
      end else if (lock_miss) begin
        misses_q <= misses_next;
      end else if (lock_hit) begin
        misses_q <= 4'd0;
      end
    end
  end

  wire enter_lock = (find & (run_count <= 4'd1)) | (verify_pass & (runs_next >= run_count));
  wire [11:0] position_after = find_taken ? position_found : position_next;

  assign state = state_q;
  assign offset = offset_q;
  assign shift = shift_q;
  assign hunt = (state_q == HUNT);
  assign restart = find_taken;
  assign locked = (state_q == LOCK);
  assign locked_after = ~config_write & (((state_q == LOCK) & ~lock_lost) | enter_lock);
  assign boundary = at_boundary;
  assign next_boundary = (position_after == 12'd0);
  assign boundary_ahead = ((word_valid ? position_after : position_q) == 12'd0);
  assign loss = (state_q == LOCK) & (lock_lost | config_write);

endmodule
