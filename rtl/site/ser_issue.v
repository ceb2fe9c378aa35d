// Source control and slot issue: one memory word or the kept first part of the range each cycle.
module ser_issue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        source_start,
  input  wire        source_stop,
  input  wire        trigger,
  input  wire        trigger_mode,    // SRC_CFG bit 8
  input  wire [15:0] repeats,         // R, 0 plays until a stop
  input  wire        setup_busy,
  input  wire        setup_fits,      // on the registers as they are
  output wire        setup_hold,      // a start waits for the set-up
  output wire        setup_resume,    // the waiting start took its range or was stopped
  input  wire [8:0]  setup_first_word,
  input  wire [5:0]  setup_first_offset,
  input  wire [8:0]  setup_last_word,
  input  wire [6:0]  setup_last_bits,
  input  wire        setup_single,
  input  wire [6:0]  setup_single_bits,
  input  wire        setup_merge,
  input  wire        done,            // the packer sent the last word
  output wire        slot_valid,
  output wire        slot_read,
  output wire [8:0]  slot_address,
  output wire [1:0]  slot_kind,
  output wire        slot_merge,
  output wire        slot_final,
  output wire        begin_play,      // clears the packer
  output wire        clear_bubbles,   // the play begins: an accepted start, or the trigger of an armed one
  output wire        flush,           // a stop empties the pipeline
  output wire [5:0]  first_offset,
  output wire [6:0]  last_bits,
  output wire        single,
  output wire [6:0]  single_bits,
  output wire        playing,
  output wire        armed,
  output wire        stopped,
  output wire        accepted,        // a start was taken
  output wire        refused
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] WAIT = 3'd1;     // the play begins once its range is set up
  localparam [2:0] ARMED = 3'd2;
  localparam [2:0] ISSUE = 3'd3;
  localparam [2:0] DRAIN = 3'd4;

  localparam [1:0] FIRST = 2'd0;   // first word of the first pass, kept
  localparam [1:0] MIDDLE = 2'd1;
  localparam [1:0] LAST = 2'd2;    // last word of a pass
  localparam [1:0] KEPT = 2'd3;    // the kept first part, no read

  localparam [1:0] BODY = 2'd1;

  reg [2:0]  state_q;
  reg [1:0]  phase_q;     // FIRST, BODY or KEPT
  reg [8:0]  address_q;
  reg [15:0] passes_q;
  reg        endless_q;
  reg        refused_q;
  reg        range_due_q;  // the range of the accepted start is still being set up

  // RANGE OF THE PLAY
  reg [8:0] first_word_q;
  reg [5:0] first_offset_q;
  reg [8:0] last_word_q;
  reg [6:0] last_bits_q;
  reg       single_q;
  reg [6:0] single_bits_q;
  reg       merge_q;

  // START DECISION
  // A start is judged in its own cycle, on the registers as they are then. A
  // start that meets a running set-up holds it, so that later writes wait.
  wire setup_ready = ~setup_busy;
  wire starting = (state_q == IDLE) & source_start & ~source_stop;
  wire accept = starting & setup_fits;
  wire refuse = starting & ~setup_fits;
  wire range_load = (accept | range_due_q) & setup_ready;
  wire range_ready = ~range_due_q | setup_ready;
  wire play = ~source_stop & range_ready & ((state_q == WAIT) | ((state_q == ARMED) & trigger));

  // SLOT
  wire       body_last = (address_q == last_word_q);
  wire [1:0] kind = (phase_q == FIRST) ? FIRST : (phase_q == KEPT) ? KEPT : (body_last ? LAST : MIDDLE);
  wire       pass_end = single_q ? (kind != MIDDLE) : (kind == LAST);
  wire       final_pass = ~endless_q & (passes_q == 16'd1);
  wire       issuing = (state_q == ISSUE) & ~source_stop;
  wire       final_slot = pass_end & final_pass;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      refused_q <= 1'b0;
      range_due_q <= 1'b0;
      phase_q <= FIRST;
      passes_q <= 16'd0;
      endless_q <= 1'b0;
      address_q <= 9'd0;
    end else if (source_stop) begin
      state_q <= IDLE;
      range_due_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= trigger_mode ? ARMED : WAIT;
          end
        end
        ARMED: begin
          if (trigger) begin
            state_q <= WAIT;
          end
        end
        ISSUE: begin
          if (final_slot) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (done) begin
            state_q <= IDLE;
          end
        end
        default: begin
        end
      endcase

      if (accept || refuse) begin
        refused_q <= refuse;
      end
      if (accept) begin
        range_due_q <= ~setup_ready;
      end else if (setup_ready) begin
        range_due_q <= 1'b0;
      end

      if (accept) begin
        passes_q <= repeats;
        endless_q <= (repeats == 16'd0);
      end

      if (play) begin
        state_q <= ISSUE;
        phase_q <= FIRST;
        address_q <= range_due_q ? setup_first_word : first_word_q;
      end else if (issuing) begin
        if (pass_end && !endless_q) begin
          passes_q <= passes_q - 16'd1;
        end
        if (kind == MIDDLE) begin
          address_q <= address_q + 9'd1;
        end else if (pass_end && (single_q || !merge_q)) begin
          phase_q <= KEPT;
        end else begin
          phase_q <= BODY;
          address_q <= first_word_q + 9'd1;
        end
      end
    end
  end

  // The range is taken from the set-up of the values sampled at the start, so
  // later writes do not change a play
  wire range_clk;

  dss_cg u_range_cg (
    .clk     (clk),
    .en      (range_load),
    .test_en (scan_en),
    .gclk    (range_clk)
  );

  always @(posedge range_clk) begin
    if (range_load) begin
      first_word_q <= setup_first_word;
      first_offset_q <= setup_first_offset;
      last_word_q <= setup_last_word;
      last_bits_q <= setup_last_bits;
      single_q <= setup_single;
      single_bits_q <= setup_single_bits;
      merge_q <= setup_merge;
    end
  end

  assign slot_valid = issuing;
  assign slot_read = issuing & (kind != KEPT);
  assign slot_address = address_q;
  assign slot_kind = kind;
  assign slot_merge = (kind == LAST) & merge_q & ~final_pass;
  assign slot_final = final_slot;
  assign begin_play = play;
  assign clear_bubbles = (accept & ~trigger_mode) | ((state_q == ARMED) & trigger & ~source_stop);
  assign flush = source_stop;
  assign first_offset = first_offset_q;
  assign last_bits = last_bits_q;
  assign single = single_q;
  assign single_bits = single_bits_q;
  assign playing = (state_q == WAIT) | (state_q == ISSUE) | (state_q == DRAIN);
  assign armed = (state_q == ARMED);
  assign stopped = (state_q == IDLE);
  assign accepted = accept;
  assign refused = refused_q;
  assign setup_hold = range_due_q | (accept & ~setup_ready);
  assign setup_resume = range_due_q & (setup_ready | source_stop);

endmodule
