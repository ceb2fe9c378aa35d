// Source packer: cuts each slot's bits from its word and packs them into 64-bit source words.
module ser_packer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,
  input  wire        begin_play,
  input  wire        clear_bubbles,   // the play begins at a start or a trigger strobe
  input  wire        slot_valid,
  input  wire [1:0]  slot_kind,
  input  wire        slot_merge,
  input  wire        slot_final,
  input  wire [63:0] read_data,      // waveform word, 3 cycles after its slot
  input  wire [5:0]  first_offset,
  input  wire [6:0]  last_bits,
  input  wire        single,
  input  wire [6:0]  single_bits,
  output wire        done,
  output wire [15:0] bubbles,
  output wire [63:0] src_data,
  output wire        src_valid
);

  localparam [1:0] FIRST = 2'd0;
  localparam [1:0] MIDDLE = 2'd1;
  localparam [1:0] LAST = 2'd2;

  // SLOT PIPELINE
  // Follows the memory access: access register, macro, read-data register.
  reg [2:0] valid_q;
  reg [1:0] kind_q [0:2];
  reg [2:0] merge_q;
  reg [2:0] final_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
    end else if (flush) begin
      valid_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], slot_valid};
    end
  end

  always @(posedge clk) begin
    kind_q[0] <= slot_kind;
    kind_q[1] <= kind_q[0];
    kind_q[2] <= kind_q[1];
    merge_q <= {merge_q[1:0], slot_merge};
    final_q <= {final_q[1:0], slot_final};
  end

  // CHUNK
  // Every chunk is 1 to 64 bits, packed from bit 0.
  reg [63:0] kept_q;       // range bits of the first word, from the start offset up

  wire [1:0]  kind = kind_q[2];
  wire [63:0] shifted = read_data >> first_offset;
  wire [63:0] last_mask = ~({64{1'b1}} << last_bits);
  wire [63:0] single_mask = ~({64{1'b1}} << single_bits);
  wire [63:0] first_part = single ? (shifted & single_mask) : shifted;
  wire [6:0]  part_bits = single ? single_bits : (7'd64 - {1'b0, first_offset});
  wire [63:0] last_part = (read_data & last_mask) | (merge_q[2] ? (kept_q << last_bits) : 64'd0);
  wire [6:0]  last_count = last_bits + (merge_q[2] ? 7'd64 - {1'b0, first_offset} : 7'd0);

  reg [63:0] chunk;
  reg [6:0]  chunk_bits;

  always @(*) begin
    case (kind)
      FIRST: begin
        chunk = first_part;
        chunk_bits = part_bits;
      end
      MIDDLE: begin
        chunk = read_data;
        chunk_bits = 7'd64;
      end
      LAST: begin
        chunk = last_part;
        chunk_bits = last_count;
      end
      default: begin
        chunk = kept_q;
        chunk_bits = part_bits;
      end
    endcase
  end

  reg        chunk_valid_q;
  reg        chunk_final_q;
  reg [63:0] chunk_q;
  reg [6:0]  chunk_bits_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid_q <= 1'b0;
      chunk_final_q <= 1'b0;
    end else if (flush) begin
      chunk_valid_q <= 1'b0;
      chunk_final_q <= 1'b0;
    end else begin
      chunk_valid_q <= valid_q[2];
      chunk_final_q <= valid_q[2] & final_q[2];
    end
  end

  always @(posedge clk) begin
    if (valid_q[2]) begin
      chunk_q <= chunk;
      chunk_bits_q <= chunk_bits;
    end
  end

  wire kept_clk;

  dss_cg u_kept_cg (
    .clk     (clk),
    .en      (valid_q[2] & (kind == FIRST)),
    .test_en (scan_en),
    .gclk    (kept_clk)
  );

  always @(posedge kept_clk) begin
    if (valid_q[2] && kind == FIRST) begin
      kept_q <= first_part;
    end
  end

  // PACK
  reg [63:0] held_q;       // bits not yet sent, from bit 0
  reg [5:0]  held_bits_q;
  reg        tail_q;       // the held bits end the play
  reg        started_q;    // a word of this play was sent
  reg [15:0] bubbles_q;
  reg [63:0] src_data_q;
  reg        src_valid_q;

  wire [127:0] joined = {64'd0, held_q} | ({64'd0, chunk_q} << held_bits_q);
  wire [7:0]   total = {2'b00, held_bits_q} + {1'b0, chunk_bits_q};
  wire         word_full = (total >= 8'd64);
  wire [7:0]   total_left = total - 8'd64;
  wire         send = chunk_valid_q ? (word_full | chunk_final_q) : tail_q;
  wire         last_send = (chunk_valid_q & chunk_final_q & (~word_full | (total_left == 8'd0))) | (~chunk_valid_q & tail_q);
  wire         bubble = chunk_valid_q & ~send & started_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 64'd0;
      held_bits_q <= 6'd0;
      tail_q <= 1'b0;
      started_q <= 1'b0;
      bubbles_q <= 16'd0;
      src_valid_q <= 1'b0;
    end else if (flush) begin
      held_q <= 64'd0;
      held_bits_q <= 6'd0;
      tail_q <= 1'b0;
      started_q <= 1'b0;
      src_valid_q <= 1'b0;
    end else begin
      src_valid_q <= send;
      if (begin_play) begin
        started_q <= 1'b0;
      end else if (send) begin
        started_q <= ~last_send;
      end

      if (clear_bubbles) begin
        bubbles_q <= 16'd0;
      end else if (bubble && !begin_play && bubbles_q != 16'hFFFF) begin
        bubbles_q <= bubbles_q + 16'd1;
      end

      if (last_send) begin
        held_q <= 64'd0;
        held_bits_q <= 6'd0;
        tail_q <= 1'b0;
      end else if (chunk_valid_q && word_full) begin
        held_q <= joined[127:64];
        held_bits_q <= total_left[5:0];
        tail_q <= chunk_final_q;
      end else if (chunk_valid_q) begin
        held_q <= joined[63:0];
        held_bits_q <= total[5:0];
      end
    end
  end

  // A stop drops the word of its cycle, so src_data keeps the last one sent
  always @(posedge clk) begin
    if (send && !flush) begin
      src_data_q <= chunk_valid_q ? joined[63:0] : held_q;
    end
  end

  assign done = last_send;
  assign bubbles = bubbles_q;
  assign src_data = src_data_q;
  assign src_valid = src_valid_q;

endmodule
