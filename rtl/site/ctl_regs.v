// Site registers: configuration, status and the commands written to them.
module ctl_regs #(
  parameter P = 128
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write,
  input  wire [5:0]  index,
  input  wire [31:0] wdata,
  output reg  [31:0] rdata,
  input  wire [1:0]  site_id,
  input  wire        site_outer,
  input  wire [1:0]  lock_state,
  input  wire [6:0]  lock_offset,
  input  wire [3:0]  half_state,
  input  wire        record_armed,
  input  wire [1:0]  last_code,
  input  wire        last_loss,
  input  wire [15:0] refused,
  input  wire        source_playing,
  input  wire        source_armed,
  input  wire        source_refused,
  input  wire        source_accepted,  // a start was taken, clears the ignored-write flag
  input  wire        wave_ignored,
  input  wire [15:0] bubbles,
  output wire [10:0] record_length,    // N
  output wire [10:0] multiplier,       // M
  output wire [31:0] sync_pattern,
  output wire [31:0] sync_mask,
  output wire [11:0] frame_period,     // F
  output wire [3:0]  run_count,        // V
  output wire [3:0]  miss_count,       // X
  output wire [4:0]  sample_width,     // W
  output wire        trigger_mode,
  output wire        trig_stop_taken,  // SRC_CFG bit 9 as taken at the start
  output wire [11:0] first_sample,     // S0
  output wire [12:0] samples,          // L
  output wire [15:0] repeats,          // R
  output wire        capture_config_write,
  output wire        lock_config_write,
  output wire        source_config_write,
  output wire [1:0]  release_half,
  output wire        readback_open,
  output wire        readback_close
);

  // REGISTER INDEX
  localparam [5:0] SITE_ID = 6'd0;
  localparam [5:0] CAP_CFG = 6'd1;
  localparam [5:0] SYNC_PAT = 6'd2;
  localparam [5:0] SYNC_MASK = 6'd3;
  localparam [5:0] LOCK_CFG = 6'd4;
  localparam [5:0] HALF_CTRL = 6'd5;
  localparam [5:0] CAP_STATUS = 6'd6;
  localparam [5:0] REFUSED = 6'd7;
  localparam [5:0] SRC_CFG = 6'd8;
  localparam [5:0] SRC_START = 6'd9;
  localparam [5:0] SRC_LEN = 6'd10;
  localparam [5:0] SRC_REPEAT = 6'd11;
  localparam [5:0] SRC_STATUS = 6'd12;
  localparam [5:0] RB_OPEN = 6'd13;
  localparam [5:0] RB_CLOSE = 6'd14;

  localparam [31:0] OFFSETS_WORD = P;
  localparam [7:0] OFFSETS = OFFSETS_WORD[7:0];

  // CONFIGURATION
  reg [10:0] length_q;
  reg [10:0] multiplier_q;
  reg [31:0] pattern_q;
  reg [31:0] mask_q;
  reg [11:0] period_q;
  reg [3:0]  runs_q;
  reg [3:0]  misses_q;
  reg [4:0]  width_q;
  reg        trigger_mode_q;
  reg [11:0] first_sample_q;
  reg [12:0] samples_q;
  reg [15:0] repeats_q;
  reg        ignored_q;

  // Registers with a bit that resets to 1 stay on the free clock. The netlist
  // holds such a bit as its complement behind a clear, and a gate opened by the
  // reset would put the reset on that register's clock too.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q <= 11'd4;
      multiplier_q <= 11'd1;
      mask_q <= 32'hFFFF_FFFF;
      period_q <= 12'd16;
      runs_q <= 4'd2;
      misses_q <= 4'd2;
      width_q <= 5'd8;
      samples_q <= 13'd1;
      repeats_q <= 16'd1;
    end else if (write) begin
      case (index)
        CAP_CFG: begin
          length_q <= wdata[10:0];
          multiplier_q <= wdata[26:16];
        end
        SYNC_MASK: begin
          mask_q <= wdata;
        end
        LOCK_CFG: begin
          period_q <= wdata[11:0];
          runs_q <= wdata[19:16];
          misses_q <= wdata[23:20];
        end
        SRC_CFG: begin
          width_q <= wdata[4:0];
        end
        SRC_LEN: begin
          samples_q <= wdata[12:0];
        end
        SRC_REPEAT: begin
          repeats_q <= wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The gate is also open in reset, so that the registers take their reset
  // values in a simulation whose reset is low from the start, with no edge.
  wire config_clk;

  dss_cg u_config_cg (
    .clk     (clk),
    .en      (write | ~rst_n),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_q <= 32'd0;
      trigger_mode_q <= 1'b0;
      first_sample_q <= 12'd0;
    end else if (write) begin
      case (index)
        SYNC_PAT: begin
          pattern_q <= wdata;
        end
        SRC_CFG: begin
          trigger_mode_q <= wdata[8];
        end
        SRC_START: begin
          first_sample_q <= wdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignored_q <= 1'b0;
    end else if (wave_ignored) begin
      ignored_q <= 1'b1;
    end else if (source_accepted) begin
      ignored_q <= 1'b0;
    end
  end

  // TRIGGER STOP
  // Both bits are on the free clock, as the spare flops that hold them in the
  // metal change are. The taken copy is loaded when a start is accepted.
  reg trig_stop_q;
  reg trig_stop_taken_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_stop_q <= 1'b0;
      trig_stop_taken_q <= 1'b0;
    end else begin
      if (write && (index == SRC_CFG)) begin
        trig_stop_q <= wdata[9];
      end
      if (source_accepted) begin
        trig_stop_taken_q <= trig_stop_q;
      end
    end
  end

  // COMMANDS
  assign capture_config_write = write & (index == CAP_CFG);
  assign lock_config_write = write & ((index == SYNC_PAT) | (index == SYNC_MASK) | (index == LOCK_CFG));
  assign source_config_write = write & ((index == SRC_CFG) | (index == SRC_START) | (index == SRC_LEN));
  assign release_half = {2{write & (index == HALF_CTRL)}} & wdata[1:0];
  assign readback_open = write & (index == RB_OPEN);
  assign readback_close = write & (index == RB_CLOSE);

  // READ
  always @(*) begin
    case (index)
      SITE_ID: rdata = {16'h5173, OFFSETS, 5'd0, site_outer, site_id};
      CAP_CFG: rdata = {5'd0, multiplier_q, 5'd0, length_q};
      SYNC_PAT: rdata = pattern_q;
      SYNC_MASK: rdata = mask_q;
      LOCK_CFG: rdata = {8'd0, misses_q, runs_q, 4'd0, period_q};
      CAP_STATUS: rdata = {13'd0, last_loss, last_code, 1'b0, record_armed, half_state, 1'b0, lock_offset, lock_state};
      REFUSED: rdata = {16'd0, refused};
      SRC_CFG: rdata = {22'd0, trig_stop_q, trigger_mode_q, 3'd0, width_q};
      SRC_START: rdata = {20'd0, first_sample_q};
      SRC_LEN: rdata = {19'd0, samples_q};
      SRC_REPEAT: rdata = {16'd0, repeats_q};
      SRC_STATUS: rdata = {bubbles, 12'd0, ignored_q, source_refused, source_armed, source_playing};
      default: rdata = 32'd0;
    endcase
  end

  assign record_length = length_q;
  assign multiplier = multiplier_q;
  assign sync_pattern = pattern_q;
  assign sync_mask = mask_q;
  assign frame_period = period_q;
  assign run_count = runs_q;
  assign miss_count = misses_q;
  assign sample_width = width_q;
  assign trigger_mode = trigger_mode_q;
  assign trig_stop_taken = trig_stop_taken_q;
  assign first_sample = first_sample_q;
  assign samples = samples_q;
  assign repeats = repeats_q;

endmodule
