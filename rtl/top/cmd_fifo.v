// Command bridge: asynchronous FIFO carrying host commands from hclk to clk_core.
module cmd_fifo #(
  parameter WIDTH = 79,
  parameter DEPTH_BITS = 2
) (
  // WRITE SIDE (hclk)
  input  wire             write_clk,
  input  wire             write_rst_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output wire             full,

  // READ SIDE (clk_core)
  input  wire             read_clk,
  input  wire             read_rst_n,
  input  wire             pop,
  output wire [WIDTH-1:0] head_data,
  output wire             empty
);

  localparam DEPTH = 1 << DEPTH_BITS;
  localparam PTR = DEPTH_BITS + 1;

  // WRITE SIDE

  reg  [WIDTH*DEPTH-1:0] entry_q;   // entry k in bits WIDTH k upwards
  reg  [PTR-1:0]   write_bin_q;
  reg  [PTR-1:0]   write_gray_q;
  reg              full_q;
  wire [PTR-1:0]   write_bin_d;
  wire [PTR-1:0]   write_gray_d;
  wire [PTR-1:0]   read_gray_sync;
  wire             full_d;
  reg  [PTR-1:0]   read_gray_q;

  assign write_bin_d = write_bin_q + {{(PTR-1){1'b0}}, push};
  assign write_gray_d = (write_bin_d >> 1) ^ write_bin_d;

  dss_sync #(.WIDTH(PTR)) u_read_ptr_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  // full when the write pointer laps the read pointer
  assign full_d = (write_gray_d == {~read_gray_sync[PTR-1:PTR-2], read_gray_sync[PTR-3:0]});

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin_q <= {PTR{1'b0}};
      write_gray_q <= {PTR{1'b0}};
      full_q <= 1'b0;
    end else begin
      write_bin_q <= write_bin_d;
      write_gray_q <= write_gray_d;
      full_q <= full_d;
    end
  end

  // ENTRIES
  // Each entry is clocked only when it is written, and in reset, so that a
  // simulation whose reset is low from the start still clears it.
  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire written = push & (write_bin_q[DEPTH_BITS-1:0] == entry);
      wire entry_clk;

      dss_cg u_entry_cg (
        .clk     (write_clk),
        .en      (written | ~write_rst_n),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
          entry_q[entry*WIDTH +: WIDTH] <= {WIDTH{1'b0}};
        end else if (written) begin
          entry_q[entry*WIDTH +: WIDTH] <= push_data;
        end
      end
    end
  endgenerate

  assign full = full_q;

  // READ SIDE

  reg  [PTR-1:0] read_bin_q;
  wire [PTR-1:0] read_bin_d;
  wire [PTR-1:0] read_gray_d;
  wire [PTR-1:0] write_gray_sync;

  assign read_bin_d = read_bin_q + {{(PTR-1){1'b0}}, pop};
  assign read_gray_d = (read_bin_d >> 1) ^ read_bin_d;

  dss_sync #(.WIDTH(PTR)) u_write_ptr_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin_q <= {PTR{1'b0}};
      read_gray_q <= {PTR{1'b0}};
    end else begin
      read_bin_q <= read_bin_d;
      read_gray_q <= read_gray_d;
    end
  end

  assign empty = (read_gray_q == write_gray_sync);

  // The entry is stable here: its pointer was synchronised after it was written
  assign head_data = entry_q[read_bin_q[DEPTH_BITS-1:0]*WIDTH +: WIDTH];

endmodule
