// Readback: reads one position of the READING half and registers the data at the macro pins.
module rdb_read (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         request,        // readback read of this site, with a READING half
  input  wire [9:0]   position,
  input  wire         reading_half,
  output wire [3:0]   read_enable,
  output wire [35:0]  read_address,   // bank b in bits 9b+8..9b
  input  wire [127:0] read_data,
  output wire [31:0]  data            // the position's word, 3 cycles after the request
);

  // ADDRESS REGISTERS
  // One register a bank, placed at its pins.
  reg [3:0]  read_enable_q;
  reg [35:0] read_address_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 4'd0;
    end else begin
      read_enable_q[0] <= request & (position[1:0] == 2'd0);
      read_enable_q[1] <= request & (position[1:0] == 2'd1);
      read_enable_q[2] <= request & (position[1:0] == 2'd2);
      read_enable_q[3] <= request & (position[1:0] == 2'd3);
    end
  end

  wire address_clk;

  dss_cg u_address_cg (
    .clk     (clk),
    .en      (request),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always @(posedge address_clk) begin
    if (request) begin
      read_address_q <= {4{reading_half, position[9:2]}};
    end
  end

  // DATA REGISTERS
  // The macro's clock-to-output takes most of the period, so its data goes
  // straight into a register with no logic in front.
  reg [3:0]   returned_q;
  wire [127:0] words;
  reg [1:0]   bank_q;
  reg [1:0]   bank_read_q;
  reg [1:0]   bank_returned_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_q <= 4'd0;
    end else begin
      returned_q <= read_enable_q;
    end
  end

  always @(posedge clk) begin
    if (request) begin
      bank_q <= position[1:0];
    end
    if (|read_enable_q) begin
      bank_read_q <= bank_q;
    end
    if (|returned_q) begin
      bank_returned_q <= bank_read_q;
    end
  end

  // Each bank's register is clocked only in the cycle after its read, through a
  // clock gate: an enable mux would sit between DOUT and the register, and not
  // every kit's macro holds DOUT after the read
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire data_clk;

      dss_cg u_data_cg (
        .clk     (clk),
        .en      (returned_q[b]),
        .test_en (scan_en),
        .gclk    (data_clk)
      );

      reg [31:0] word_q;

      always @(posedge data_clk) begin
        word_q <= read_data[32*b +: 32];
      end

      assign words[32*b +: 32] = word_q;
    end
  endgenerate

  // BANK SELECT
  assign data = words[32*bank_returned_q +: 32];
  assign read_enable = read_enable_q;
  assign read_address = read_address_q;

endmodule
