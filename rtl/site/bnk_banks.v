// Capture banks: write registers and the four two-port 512 x 32 memories.
module bnk_banks (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         take,
  input  wire         half,
  input  wire [127:0] bank_data,      // bank b in bits 32b+31..32b
  input  wire [31:0]  bank_word,      // a[9:2] of bank b in bits 8b+7..8b
  input  wire [3:0]   read_enable,
  input  wire [35:0]  read_address,   // bank b in bits 9b+8..9b
  output wire [127:0] read_data       // unregistered macro outputs
);

  // WRITE REGISTERS
  wire write_clk;

  dss_cg u_write_cg (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  reg         write_q;
  reg [35:0]  write_address_q;
  reg [127:0] write_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= take;
    end
  end

  // Word address {half, a[9:2]}: a[1:0] is the bank itself
  always @(posedge write_clk) begin
    write_address_q[8:0] <= {half, bank_word[7:0]};
    write_address_q[17:9] <= {half, bank_word[15:8]};
    write_address_q[26:18] <= {half, bank_word[23:16]};
    write_address_q[35:27] <= {half, bank_word[31:24]};
    write_data_q <= bank_data;
  end

  // BANKS
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      mem_2p_512x32 u_bank (
        .clk     (clk),
        .a_en    (write_q),
        .a_addr  (write_address_q[9*b +: 9]),
        .a_wdata (write_data_q[32*b +: 32]),
        .b_en    (read_enable[b]),
        .b_addr  (read_address[9*b +: 9]),
        .b_rdata (read_data[32*b +: 32])
      );
    end
  endgenerate

endmodule
