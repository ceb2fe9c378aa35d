// Record control: start and refusal, arming, filling, ending, and the four states of each half.
module bnk_record (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        capture_start,
  input  wire        capture_stop,
  input  wire        setup_busy,
  input  wire        setup_valid,
  output wire        setup_hold,       // a start waits for the set-up
  output wire        setup_resume,     // the waiting start was armed, refused or ended
  input  wire [8:0]  record_words,     // N / 4
  input  wire        word_valid,       // a searched word reaches the loop
  input  wire        locked,
  input  wire        locked_after,
  input  wire        boundary,
  input  wire        next_boundary,
  input  wire        loss,
  input  wire        offset_zero,      // the crossbar holds the word after the judged one
  input  wire [1:0]  release_half,     // HALF_CTRL bits
  input  wire        readback_open,
  input  wire        readback_close,
  output wire        load,             // arming: generators take the set-up
  output wire        active,           // a record is armed or filling
  output wire        take,             // the word at the loop is written
  output wire        half,             // half of the record
  output wire [3:0]  half_state,       // half 1 in bits 3:2, half 0 in bits 1:0
  output wire        armed,
  output wire        reading,          // a half is READING
  output wire        reading_half,
  output wire [1:0]  last_code,
  output wire        last_loss,
  output wire [15:0] refused,
  output wire        rec_done,
  output wire [1:0]  rec_code
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] ARMED = 2'd2;
  localparam [1:0] FILLING = 2'd3;

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] FULL = 2'd2;
  localparam [1:0] READING = 2'd3;
  localparam [1:0] FILL = 2'd1;

  reg [1:0] record_q;
  reg       half_q;
  reg [8:0] remaining_q;
  reg [1:0] half0_q;
  reg [1:0] half1_q;
  reg       older_q;        // the half filled first when both are FULL
  reg       complete_q;     // last word is in the write register
  reg       due_q;          // armed while the set-up of its N and M runs
  reg       fresh_q;        // armed in the cycle before
  reg       refuse_half_q;  // a start refused in the cycle before
  reg       refuse_config_q;
  reg [7:0] refused_half_q;
  reg [7:0] refused_config_q;
  reg       rec_done_q;
  reg [1:0] rec_code_q;
  reg [1:0] last_code_q;
  reg       last_loss_q;

  // START DECISION
  // A start is judged in its own cycle on the half states and CAP_CFG as they
  // are then. A start that meets a running set-up is armed at once and waits
  // for it, holding it so that later writes wait; the set-up then arms it or
  // ends it as refused. A refusal is sent in the cycle after, as is the start
  // of an armed record, so that a start keeps its cycle latencies.
  wire free0 = (half0_q == FREE);
  wire free1 = (half1_q == FREE);
  wire setup_ready = ~setup_busy;
  wire starting = (record_q == IDLE) & capture_start & ~capture_stop;
  wire refuse_half = starting & ~free0 & ~free1;
  wire refuse_config = starting & (free0 | free1) & setup_ready & ~setup_valid;
  wire arm = starting & (free0 | free1) & (setup_busy | setup_valid);
  wire arm_half = ~free0;

  // WORDS OF THE RECORD
  // At offset 0 the word in the crossbar register is the next one, so it is
  // judged by the loop state after the current word.
  wire start_late = locked & boundary & ~loss;
  wire start_early = locked_after & next_boundary;
  wire start_now = (record_q == ARMED) & ~due_q & ~fresh_q & word_valid & (offset_zero ? start_early : start_late) & ~capture_stop;
  wire fill_now = (record_q == FILLING) & word_valid & ~loss & ~capture_stop;
  wire taking = start_now | fill_now;
  wire last_word = taking & (remaining_q == 9'd1);
  wire active_now = (record_q == ARMED) | (record_q == FILLING);
  wire end_early = active_now & (capture_stop | loss);
  wire late_load = due_q & setup_ready & setup_valid & ~end_early;
  wire late_refuse = due_q & setup_ready & ~setup_valid & ~end_early;
  wire drop = end_early | late_refuse;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_q <= IDLE;
      complete_q <= 1'b0;
      half_q <= 1'b0;
      remaining_q <= 9'd0;
      due_q <= 1'b0;
      fresh_q <= 1'b0;
      refuse_half_q <= 1'b0;
      refuse_config_q <= 1'b0;
    end else begin
      complete_q <= last_word;
      refuse_half_q <= refuse_half;
      refuse_config_q <= refuse_config;
      fresh_q <= arm;
      if (arm) begin
        due_q <= setup_busy;
      end else if (setup_ready || drop) begin
        due_q <= 1'b0;
      end
      case (record_q)
        IDLE: begin
          if (arm) begin
            record_q <= ARMED;
            half_q <= arm_half;
            remaining_q <= record_words;
          end
        end
        default: begin
          if (drop || last_word) begin
            record_q <= IDLE;
          end else if (taking) begin
            record_q <= FILLING;
            remaining_q <= remaining_q - 9'd1;
          end
        end
      endcase
    end
  end

  // HALF STATES
  // A record completes before an RB_OPEN of the same cycle is applied, so
  // the open sees the new FULL half.
  wire       complete0 = complete_q & ~half_q;
  wire       complete1 = complete_q & half_q;
  wire [1:0] filled0 = complete0 ? FULL : half0_q;
  wire [1:0] filled1 = complete1 ? FULL : half1_q;
  wire       full0 = (filled0 == FULL);
  wire       full1 = (filled1 == FULL);
  wire       any_reading = (half0_q == READING) | (half1_q == READING);
  wire       open_valid = readback_open & ~any_reading & (full0 | full1);
  wire       open_half = (full0 & full1) ? older_q : full1;
  wire       open0 = open_valid & ~open_half;
  wire       open1 = open_valid & open_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half0_q <= FREE;
      half1_q <= FREE;
      older_q <= 1'b0;
    end else begin
      if (complete0) begin
        older_q <= (half1_q == FULL);
      end else if (complete1) begin
        older_q <= ~(half0_q == FULL);
      end

      if (arm && !arm_half) begin
        half0_q <= FILL;
      end else if (drop && !half_q) begin
        half0_q <= FREE;
      end else if (open0) begin
        half0_q <= READING;
      end else if ((release_half[0] && (filled0 == FULL || filled0 == READING)) || (readback_close && filled0 == READING)) begin
        half0_q <= FREE;
      end else begin
        half0_q <= filled0;
      end

      if (arm && arm_half) begin
        half1_q <= FILL;
      end else if (drop && half_q) begin
        half1_q <= FREE;
      end else if (open1) begin
        half1_q <= READING;
      end else if ((release_half[1] && (filled1 == FULL || filled1 == READING)) || (readback_close && filled1 == READING)) begin
        half1_q <= FREE;
      end else begin
        half1_q <= filled1;
      end
    end
  end

  // RECORD END AND REFUSAL COUNTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_done_q <= 1'b0;
      rec_code_q <= 2'd0;
      last_code_q <= 2'd0;
      last_loss_q <= 1'b0;
      refused_half_q <= 8'd0;
      refused_config_q <= 8'd0;
    end else begin
      rec_done_q <= complete_q | end_early | refuse_half_q | refuse_config_q | late_refuse;
      if (complete_q) begin
        rec_code_q <= 2'd0;
        last_code_q <= 2'd0;
      end else if (end_early) begin
        rec_code_q <= 2'd1;
        last_code_q <= 2'd1;
        last_loss_q <= ~capture_stop;
      end else if (refuse_half_q) begin
        rec_code_q <= 2'd2;
        last_code_q <= 2'd2;
      end else if (refuse_config_q || late_refuse) begin
        rec_code_q <= 2'd3;
        last_code_q <= 2'd3;
      end

      if (refuse_half_q && refused_half_q != 8'hFF) begin
        refused_half_q <= refused_half_q + 8'd1;
      end
      if ((refuse_config_q || late_refuse) && refused_config_q != 8'hFF) begin
        refused_config_q <= refused_config_q + 8'd1;
      end
    end
  end

  assign load = (arm & setup_ready) | late_load;
  assign setup_hold = due_q | (arm & setup_busy);
  assign setup_resume = due_q & (setup_ready | drop);
  assign active = (record_q != IDLE);
  assign take = taking;
  assign half = half_q;
  assign half_state = {half1_q, half0_q};
  assign armed = (record_q == ARMED);
  assign reading = any_reading;
  assign reading_half = (half1_q == READING);
  assign last_code = last_code_q;
  assign last_loss = last_loss_q;
  assign refused = {refused_config_q, refused_half_q};
  assign rec_done = rec_done_q;
  assign rec_code = rec_code_q;

endmodule
