// Memory whose address passes a mux selected by a register with an asynchronous reset.
module mem_inputs_cone (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        load,
  input  wire        pick,
  input  wire [8:0]  pointer,
  input  wire [63:0] value,
  output wire [63:0] rdata
);

  // ADDRESS
  reg       select_q;
  reg [8:0] first_q;
  reg [8:0] second_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_q <= 1'b0;
    else
      select_q <= pick;
  end

  always @(posedge clk) begin
    first_q <= pointer;
    second_q <= ~pointer;
  end

  // WRITE DATA
  // The data register is fed by a reset register, which is not in its cone.
  reg        load_q;
  reg [63:0] staged_q;
  reg [63:0] wdata_q;
  wire       wdata_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      staged_q <= 64'd0;
    end else begin
      load_q <= load;
      staged_q <= value;
    end
  end

  dss_cg u_wdata_cg (
    .clk     (clk),
    .en      (load_q),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always @(posedge wdata_clk) begin
    wdata_q <= staged_q;
  end

  // MEMORY
  mem_1p_512x64 u_memory (
    .clk   (clk),
    .en    (load_q | select_q),
    .we    (load_q),
    .addr  (select_q ? second_q : first_q),
    .wdata (wdata_q),
    .rdata (rdata)
  );

endmodule
