// Source set-up: bit positions of the range from W, S0 and L, and the check that it fits.
module ser_setup (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        config_write,
  input  wire        hold,           // a start waits for this set-up
  input  wire        resume,         // the waiting start took its range or was stopped
  input  wire [4:0]  width,          // W
  input  wire [11:0] first_sample,   // S0
  input  wire [12:0] samples,        // L
  output wire        busy,
  output wire        fits,           // the range fits, judged on the registers as they are
  output wire [8:0]  first_word,
  output wire [5:0]  first_offset,   // bit of the range start in the first word
  output wire [8:0]  last_word,
  output wire [6:0]  last_bits,      // bits of the range in its last word, 1 to 64
  output wire        single,         // the range lies in one word
  output wire [6:0]  single_bits,    // L x W of a single-word range
  output wire        merge           // last word and first part fit in one 64-bit slot
);

  // RESTART
  // A write while a start waits for this set-up is set up once the start has
  // taken its range, so that the start plays what it sampled.
  reg  again_q;
  wire restart = (config_write & ~hold) | ((again_q | config_write) & resume);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      again_q <= 1'b0;
    end else begin
      again_q <= hold & ~resume & (again_q | config_write);
    end
  end

  // PRODUCTS
  // Shift and add over the five bits of W: S0 x W and (S0 + L) x W. Phase 0
  // loads the operands, phases 1 to 5 add one bit of W each.
  reg [2:0]  phase_q;
  reg [4:0]  width_q;
  reg [16:0] start_term_q;
  reg [18:0] end_term_q;
  reg [16:0] start_bit_q;    // S0 x W
  reg [18:0] end_bit_q;      // (S0 + L) x W

  // Every register here holds once phase 7 is reached, until the next restart.
  // The gate opens on any write or deferred write, which keeps the start
  // decision off its enable; in phase 7 without a restart nothing changes.
  wire setup_clk;

  dss_cg u_setup_cg (
    .clk     (clk),
    .en      ((phase_q != 3'd7) | config_write | again_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (setup_clk)
  );

  always @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
    end else if (restart) begin
      phase_q <= 3'd0;
    end else if (phase_q != 3'd7) begin
      phase_q <= phase_q + 3'd1;
    end
  end

  always @(posedge setup_clk) begin
    if (phase_q == 3'd0) begin
      width_q <= width;
      start_term_q <= {5'd0, first_sample};
      end_term_q <= {7'd0, first_sample} + {6'd0, samples};
      start_bit_q <= 17'd0;
      end_bit_q <= 19'd0;
    end else if (phase_q <= 3'd5) begin
      width_q <= {1'b0, width_q[4:1]};
      start_term_q <= {start_term_q[15:0], 1'b0};
      end_term_q <= {end_term_q[17:0], 1'b0};
      if (width_q[0]) begin
        start_bit_q <= start_bit_q + start_term_q;
        end_bit_q <= end_bit_q + end_term_q;
      end
    end
  end

  // RANGE
  // A range that fits ends at bit 32768 at most, so 15 bits hold its last bit
  wire [14:0] last_bit = end_bit_q[14:0] - 15'd1;
  wire [6:0]  last_count = {1'b0, last_bit[5:0]} + 7'd1;
  wire        one_word = (last_bit[14:6] == start_bit_q[14:6]);

  reg [8:0] first_word_q;
  reg [5:0] first_offset_q;
  reg [8:0] last_word_q;
  reg [6:0] last_bits_q;
  reg       single_q;
  reg [6:0] single_bits_q;
  reg       merge_q;

  always @(posedge setup_clk) begin
    if (phase_q == 3'd6) begin
      first_word_q <= start_bit_q[14:6];
      first_offset_q <= start_bit_q[5:0];
      last_word_q <= last_bit[14:6];
      last_bits_q <= last_count;
      single_q <= one_word;
      single_bits_q <= last_count - {1'b0, start_bit_q[5:0]};
      merge_q <= ~one_word & (last_count <= {1'b0, start_bit_q[5:0]});
    end
  end

  // FIT
  // S0 + L against the samples held, floor(32768 / W), in the cycle of a start
  reg [12:0] held;

  always @(*) begin
    case (width)
      5'd8: held = 13'd4096;
      5'd9: held = 13'd3640;
      5'd10: held = 13'd3276;
      5'd11: held = 13'd2978;
      5'd12: held = 13'd2730;
      5'd13: held = 13'd2520;
      5'd14: held = 13'd2340;
      5'd15: held = 13'd2184;
      5'd16: held = 13'd2048;
      5'd17: held = 13'd1927;
      5'd18: held = 13'd1820;
      5'd19: held = 13'd1724;
      5'd20: held = 13'd1638;
      5'd21: held = 13'd1560;
      5'd22: held = 13'd1489;
      5'd23: held = 13'd1424;
      5'd24: held = 13'd1365;
      default: held = 13'd0;
    endcase
  end

  wire [13:0] range_end = {2'd0, first_sample} + {1'b0, samples};

  assign busy = (phase_q != 3'd7);
  assign fits = (samples != 13'd0) & (held != 13'd0) & (range_end <= {1'b0, held});
  assign first_word = first_word_q;
  assign first_offset = first_offset_q;
  assign last_word = last_word_q;
  assign last_bits = last_bits_q;
  assign single = single_q;
  assign single_bits = single_bits_q;
  assign merge = merge_q;

endmodule
