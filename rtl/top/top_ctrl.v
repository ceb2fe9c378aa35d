// Top control: reset synchronisers, EVENTS and TOP_CTRL, and the site record-done inputs.
module top_ctrl (
  input  wire        hclk,
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        test_mode,
  output wire        hclk_rst_n,
  output wire        core_rst_n,
  output wire        core_ready,      // hclk: the core side is out of reset and live
  output wire        live,            // clk_core: 4 cycles have passed since release

  // SITE RECORDS
  input  wire [3:0]  rec_done,
  input  wire [7:0]  rec_code,        // site i in bits 2i+1:2i
  output wire [3:0]  rec_done_seen,

  // REGISTERS
  input  wire [17:0] reg_wdata,
  input  wire        events_write,
  input  wire        top_ctrl_write,
  input  wire        job_refused,
  input  wire        read_error,
  output wire [31:0] events_value,
  output wire [31:0] top_ctrl_value,
  output wire        trig_bcast,
  output wire        trig_fall
);

  // RESETS
  dss_rst_sync u_hclk_rst_sync (
    .clk        (hclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (hclk_rst_n)
  );

  dss_rst_sync u_core_rst_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // QUIET CYCLES
  // A site's synchroniser may release one cycle after the top's, so the
  // down buses stay quiet for 4 cycles
  reg  [2:0] quiet_q;
  wire [2:0] quiet_d;

  assign live = quiet_q[2];
  assign quiet_d = quiet_q + {2'd0, ~live};

  // The host side holds core-side transfers until the bus master may pop them
  dss_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (live),
    .q     (core_ready)
  );

  // RECORD INPUTS
  reg  [3:0] rec_done_q;
  reg  [7:0] rec_code_q;

  assign rec_done_seen = rec_done_q;

  // EVENTS
  reg  [17:0] events_q;
  reg  [17:0] events_set;
  wire [17:0] events_d;
  integer     site;
  integer     code;

  // Bit 4k + i: site i ended a record with rec_code k
  always @* begin
    events_set[16] = job_refused;
    events_set[17] = read_error;
    for (code = 0; code < 4; code = code + 1)
      for (site = 0; site < 4; site = site + 1)
        events_set[4 * code + site] = rec_done_q[site] & (rec_code_q[2 * site +: 2] == code[1:0]);
  end

  // Set wins over a clear in the same cycle
  assign events_d = (events_q & ~(events_write ? reg_wdata[17:0] : 18'd0)) | events_set;

  // TOP_CTRL
  reg  trig_bcast_q;
  reg  trig_fall_q;
  wire trig_bcast_d;
  wire trig_fall_d;

  assign trig_bcast_d = top_ctrl_write ? reg_wdata[0] : trig_bcast_q;
  assign trig_fall_d = top_ctrl_write ? reg_wdata[1] : trig_fall_q;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet_q <= 3'd0;
      rec_done_q <= 4'd0;
      rec_code_q <= 8'd0;
      events_q <= 18'd0;
      trig_bcast_q <= 1'b0;
      trig_fall_q <= 1'b0;
    end else begin
      quiet_q <= quiet_d;
      rec_done_q <= rec_done;
      rec_code_q <= rec_code;
      events_q <= events_d;
      trig_bcast_q <= trig_bcast_d;
      trig_fall_q <= trig_fall_d;
    end
  end

  assign events_value = {14'd0, events_q};
  assign top_ctrl_value = {30'd0, trig_fall_q, trig_bcast_q};
  assign trig_bcast = trig_bcast_q;
  assign trig_fall = trig_fall_q;

endmodule
