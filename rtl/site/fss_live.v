// Enables of the compare array and the aligner, open only where their results can be used.
module fss_live (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [11:0] position,          // frame position of the word searched next
  input  wire [11:0] frame_period,
  input  wire        hunt,
  input  wire        check_ahead,       // the word at the loop next has the pattern at the offset
  input  wire        match_valid,
  input  wire        boundary_ahead,    // the word at the loop next starts a frame
  input  wire        lock_write_ahead,  // SYNC_PAT, SYNC_MASK or LOCK_CFG write at the pins
  input  wire        record_active,     // a record is pending, armed or filling
  output wire        search_live,
  output wire        align_live
);

  // FRAME BOUNDARY
  // Words B - 1 to B + 4 of every frame. A record may start at any boundary,
  // armed as late as the judgement of B, and the loop may leave VERIFY or LOCK
  // on B's judgement, when B + 1 and B + 2 are already compared.
  wire near = (position <= 12'd4) | (position == frame_period - 12'd1);

  // RETURN TO HUNT
  // A miss at the boundary is seen from the held offset's compare a cycle
  // before the loop judges it, and holds the compare open in the next cycle.
  // A write is seen at the pins a cycle before it is performed, and opens the
  // compare at once, since the word compared then is judged in HUNT.
  wire miss_ahead = match_valid & boundary_ahead & ~check_ahead & ~hunt;

  reg miss_q;
  reg lock_write_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_q <= 1'b0;
      lock_write_q <= 1'b0;
    end else begin
      miss_q <= miss_ahead;
      lock_write_q <= lock_write_ahead;
    end
  end

  assign search_live = hunt | near | miss_q | lock_write_ahead | lock_write_q;
  assign align_live = near | record_active;

endmodule
