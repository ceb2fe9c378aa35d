// Waveform memory with its access register and read-data register, shared by the source and the down bus.
module ser_wave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        slot_read,       // source read, first in priority
  input  wire [8:0]  slot_address,
  input  wire        bus_write,
  input  wire        bus_read,
  input  wire [8:0]  bus_address,
  input  wire [63:0] bus_wdata,
  output wire [63:0] data             // read data, 3 cycles after the request
);

  // ACCESS REGISTER
  reg        enable_q;
  reg        write_q;
  reg [8:0]  address_q;
  reg [63:0] wdata_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= slot_read | bus_write | bus_read;
      write_q <= ~slot_read & bus_write;
    end
  end

  always @(posedge clk) begin
    if (slot_read) begin
      address_q <= slot_address;
    end else if (bus_write || bus_read) begin
      address_q <= bus_address;
    end
  end

  wire wdata_clk;

  dss_cg u_wdata_cg (
    .clk     (clk),
    .en      (bus_write),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always @(posedge wdata_clk) begin
    if (bus_write) begin
      wdata_q <= bus_wdata;
    end
  end

  // MEMORY
  wire [63:0] rdata;

  mem_1p_512x64 u_wave (
    .clk   (clk),
    .en    (enable_q),
    .we    (write_q),
    .addr  (address_q),
    .wdata (wdata_q),
    .rdata (rdata)
  );

  // READ DATA REGISTER
  // The macro's clock-to-output takes most of the period, so its data goes
  // straight into a register with no logic in front.
  // Clocked only in the cycle after a read, through a clock gate: an enable mux
  // would sit between DOUT and the register, and not every kit's macro holds DOUT
  reg        returned_q;
  reg [63:0] data_q;
  wire       data_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_q <= 1'b0;
    end else begin
      returned_q <= enable_q & ~write_q;
    end
  end

  dss_cg u_data_cg (
    .clk     (clk),
    .en      (returned_q),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= rdata;
  end

  assign data = data_q;

endmodule
