// Priority encoder of the match vector: the lowest matching offset wins.
module fss_encode #(
  parameter P = 128
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [P-1:0] match,
  input  wire         match_valid,
  input  wire [6:0]   match_base,
  input  wire [6:0]   offset,         // offset of the lock loop
  output wire         found_valid,    // a searched word reaches the lock loop
  output wire         found,
  output wire [6:0]   found_offset,
  output wire         check_hit,      // the pattern is at the loop's offset
  output wire         check_ahead     // check_hit of the next cycle
);

  function integer log2;
    input integer value;
    integer shifted;
    begin
      log2 = 0;
      shifted = value;
      while (shifted > 1) begin
        shifted = shifted / 2;
        log2 = log2 + 1;
      end
    end
  endfunction

  localparam LEVELS = log2(P);

  // ENCODER TREE
  // Node n of level l covers offsets n*2^l to n*2^l + 2^l - 1; its 7-bit
  // index field holds the lowest matching offset within the node.
  wire [P-1:0]   any [0:LEVELS];
  wire [P*7-1:0] index [0:LEVELS];

  assign any[0] = match;
  assign index[0] = {(P*7){1'b0}};

  genvar l;
  genvar n;
  generate
    for (l = 1; l <= LEVELS; l = l + 1) begin : g_level
      for (n = 0; n < (P >> l); n = n + 1) begin : g_node
        wire low_any = any[l-1][2*n];
        wire high_any = any[l-1][2*n+1];
        wire [6:0] low_index = index[l-1][(2*n)*7 +: 7];
        wire [6:0] high_index = index[l-1][(2*n+1)*7 +: 7];
        assign any[l][n] = low_any | high_any;
        assign index[l][n*7 +: 7] = low_any ? low_index : (high_index | (7'd1 << (l-1)));
      end
      for (n = (P >> l); n < P; n = n + 1) begin : g_unused
        assign any[l][n] = 1'b0;
        assign index[l][n*7 +: 7] = 7'd0;
      end
    end
  endgenerate

  wire [6:0] lowest = index[LEVELS][6:0];

  // CHECK AT THE LOOP OFFSET
  // Outside HUNT the search base is held on the block of the offset.
  localparam [31:0] P_WORD = P;
  localparam [6:0]  INDEX_MASK = P_WORD[6:0] - 7'd1;

  wire [LEVELS-1:0] check_index = offset[LEVELS-1:0];
  wire              check_d = match[check_index] & ((offset & ~INDEX_MASK) == match_base);

  // FOUND REGISTER
  // The block base is a multiple of P, so the offset is base OR index.
  reg       found_valid_q;
  reg       found_q;
  reg [6:0] found_offset_q;
  reg       check_hit_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid_q <= 1'b0;
      found_q <= 1'b0;
      check_hit_q <= 1'b0;
    end else begin
      found_valid_q <= match_valid;
      found_q <= match_valid & any[LEVELS][0];
      check_hit_q <= match_valid & check_d;
    end
  end

  always @(posedge clk) begin
    if (match_valid) begin
      found_offset_q <= match_base | lowest;
    end
  end

  assign found_valid = found_valid_q;
  assign found = found_q;
  assign found_offset = found_offset_q;
  assign check_hit = check_hit_q;
  assign check_ahead = match_valid & check_d;

endmodule
