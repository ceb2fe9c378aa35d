// Down and up buses: pin registers, feed-through, command decode, strobe alignment and read answers.
module ctl_bus (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  site_id,
  input  wire        site_outer,
  // DOWN BUS
  input  wire        dn_valid,
  input  wire        dn_write,
  input  wire        dn_bcast,
  input  wire [1:0]  dn_site,
  input  wire [1:0]  dn_space,
  input  wire [9:0]  dn_addr,
  input  wire [63:0] dn_wdata,
  input  wire [4:0]  dn_stb,
  input  wire [3:0]  dn_mask,
  output wire        dnx_valid,
  output wire        dnx_write,
  output wire        dnx_bcast,
  output wire [1:0]  dnx_site,
  output wire [1:0]  dnx_space,
  output wire [9:0]  dnx_addr,
  output wire [63:0] dnx_wdata,
  output wire [4:0]  dnx_stb,
  output wire [3:0]  dnx_mask,
  // UP BUS
  input  wire        upx_valid,
  input  wire [1:0]  upx_site,
  input  wire        upx_err,
  input  wire [31:0] upx_rdata,
  output wire        up_valid,
  output wire [1:0]  up_site,
  output wire        up_err,
  output wire [31:0] up_rdata,
  // COMMANDS
  output wire        register_write,
  output wire [5:0]  register_index,
  output wire [31:0] register_wdata,
  input  wire [31:0] register_rdata,
  input  wire        reading,         // a half is READING
  input  wire        source_stopped,
  input  wire        source_playing,
  output wire        wave_write,
  output wire        wave_read,
  output wire        wave_ignored,
  output wire [8:0]  wave_address,
  output wire [63:0] wave_wdata,
  input  wire [63:0] wave_rdata,      // 3 cycles after wave_read
  output wire        readback_read,
  output wire [9:0]  readback_position,
  input  wire [31:0] readback_rdata,  // 3 cycles after readback_read
  output wire [4:0]  strobe,          // capture start, stop, source start, stop, trigger
  output wire        lock_write_ahead // a write of SYNC_PAT, SYNC_MASK or LOCK_CFG at the pins
);

  localparam [1:0] REGISTERS = 2'd0;
  localparam [1:0] WAVEFORM = 2'd1;
  localparam [1:0] READBACK = 2'd2;

  // DOWN-BUS REGISTER
  reg        dn_valid_q;
  reg        dn_write_q;
  reg        dn_bcast_q;
  reg [1:0]  dn_site_q;
  reg [1:0]  dn_space_q;
  reg [9:0]  dn_addr_q;
  reg [63:0] dn_wdata_q;
  reg [4:0]  dn_stb_q;
  reg [3:0]  dn_mask_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_valid_q <= 1'b0;
      dn_write_q <= 1'b0;
      dn_bcast_q <= 1'b0;
      dn_site_q <= 2'd0;
      dn_space_q <= 2'd0;
      dn_stb_q <= 5'd0;
      dn_mask_q <= 4'd0;
    end else begin
      dn_valid_q <= dn_valid;
      dn_write_q <= dn_write;
      dn_bcast_q <= dn_bcast;
      dn_site_q <= dn_site;
      dn_space_q <= dn_space;
      dn_stb_q <= dn_stb;
      dn_mask_q <= dn_mask;
    end
  end

  always @(posedge clk) begin
    dn_addr_q <= dn_addr;
    dn_wdata_q <= dn_wdata;
  end

  assign dnx_valid = dn_valid_q;
  assign dnx_write = dn_write_q;
  assign dnx_bcast = dn_bcast_q;
  assign dnx_site = dn_site_q;
  assign dnx_space = dn_space_q;
  assign dnx_addr = dn_addr_q;
  assign dnx_wdata = dn_wdata_q;
  assign dnx_stb = dn_stb_q;
  assign dnx_mask = dn_mask_q;

  // ACTING STAGE
  // Every site acts on a command in the same cycle. An outer site acts from its
  // dn register; an inner site from a second register behind it, level with the
  // outer site behind the dnx register. Writes, reads and strobes all take this
  // stage, so a write and a strobe meet alike at all four sites.
  wire       mine_q = dn_valid_q & (dn_bcast_q | (dn_site_q == site_id));
  reg        late_mine_q;
  reg        late_write_q;
  reg        late_bcast_q;
  reg [1:0]  late_space_q;
  reg [9:0]  late_addr_q;
  reg [63:0] late_wdata_q;
  reg [4:0]  late_stb_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_mine_q <= 1'b0;
      late_stb_q <= 5'd0;
    end else begin
      late_mine_q <= mine_q & ~site_outer;
      late_stb_q <= dn_stb_q & {5{dn_mask_q[site_id] & ~site_outer}};
    end
  end

  // Loaded only for a command to an inner site
  wire command_clk;

  dss_cg u_command_cg (
    .clk     (clk),
    .en      (mine_q & ~site_outer),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always @(posedge command_clk) begin
    late_write_q <= dn_write_q;
    late_bcast_q <= dn_bcast_q;
    late_space_q <= dn_space_q;
    late_addr_q <= dn_addr_q;
    late_wdata_q <= dn_wdata_q;
  end

  wire        act_mine = site_outer ? mine_q : late_mine_q;
  wire        act_write = site_outer ? dn_write_q : late_write_q;
  wire        act_bcast = site_outer ? dn_bcast_q : late_bcast_q;
  wire [1:0]  act_space = site_outer ? dn_space_q : late_space_q;
  wire [9:0]  act_addr = site_outer ? dn_addr_q : late_addr_q;
  wire [63:0] act_wdata = site_outer ? dn_wdata_q : late_wdata_q;

  // DECODE
  wire write_here = act_mine & act_write;
  wire read_here = act_mine & ~act_write & ~act_bcast;
  wire wave_write_here = write_here & (act_space == WAVEFORM);
  wire read_error = ((act_space == WAVEFORM) & source_playing) | ((act_space == READBACK) & ~reading);

  assign register_write = write_here & (act_space == REGISTERS);
  assign register_index = act_addr[5:0];
  assign register_wdata = act_wdata[31:0];
  assign wave_write = wave_write_here & source_stopped;
  assign wave_ignored = wave_write_here & ~source_stopped;
  assign wave_read = read_here & (act_space == WAVEFORM) & ~source_playing;
  assign wave_address = act_addr[9:1];
  assign wave_wdata = act_wdata;
  assign readback_read = read_here & (act_space == READBACK) & reading;
  assign readback_position = act_addr;

  // LOCK-CONFIGURATION WRITE AHEAD
  // Decoded a cycle before the register write, because the words judged right
  // after it are compared in that cycle: at the pins of an outer site, from the
  // dn register of an inner one.
  localparam [5:0] SYNC_PAT = 6'd2;
  localparam [5:0] SYNC_MASK = 6'd3;
  localparam [5:0] LOCK_CFG = 6'd4;

  wire pins_mine = dn_valid & dn_write & (dn_bcast | (dn_site == site_id)) & (dn_space == REGISTERS);
  wire pins_ahead = pins_mine & ((dn_addr[5:0] == SYNC_PAT) | (dn_addr[5:0] == SYNC_MASK) | (dn_addr[5:0] == LOCK_CFG));
  wire q_ahead = mine_q & dn_write_q & (dn_space_q == REGISTERS) &
                 ((dn_addr_q[5:0] == SYNC_PAT) | (dn_addr_q[5:0] == SYNC_MASK) | (dn_addr_q[5:0] == LOCK_CFG));

  assign lock_write_ahead = site_outer ? pins_ahead : q_ahead;

  // STROBES
  assign strobe = site_outer ? (dn_stb_q & {5{dn_mask_q[site_id]}}) : late_stb_q;

  // ANSWER PIPELINE
  // Register reads are taken at the decode and carried along, so a write
  // behind a read does not change its answer.
  reg [2:0]  answer_valid_q;
  reg [2:0]  answer_error_q;
  reg [5:0]  answer_space_q;     // stage k in bits 2k + 1 to 2k
  reg [2:0]  answer_high_q;
  reg [95:0] answer_data_q;      // stage k in bits 32k + 31 to 32k

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid_q <= 3'd0;
    end else begin
      answer_valid_q <= {answer_valid_q[1:0], read_here};
    end
  end

  // Each stage is clocked only when an answer moves into it. Its stale contents
  // are never read, since every use of an answer is masked by its valid.
  wire [2:0] answer_load = {answer_valid_q[1:0], read_here};
  wire [2:0] answer_clk;
  wire [1:0] late_load;
  wire [1:0] late_clk;

  genvar stage;
  generate
    for (stage = 0; stage < 3; stage = stage + 1) begin : g_stage
      dss_cg u_answer_cg (
        .clk     (clk),
        .en      (answer_load[stage]),
        .test_en (scan_en),
        .gclk    (answer_clk[stage])
      );
    end
    for (stage = 0; stage < 2; stage = stage + 1) begin : g_late
      dss_cg u_late_cg (
        .clk     (clk),
        .en      (late_load[stage]),
        .test_en (scan_en),
        .gclk    (late_clk[stage])
      );
    end
  endgenerate

  always @(posedge answer_clk[0]) begin
    answer_error_q[0] <= read_error;
    answer_high_q[0] <= act_addr[0];
    answer_space_q[1:0] <= act_space;
    answer_data_q[31:0] <= register_rdata;
  end

  always @(posedge answer_clk[1]) begin
    answer_error_q[1] <= answer_error_q[0];
    answer_high_q[1] <= answer_high_q[0];
    answer_space_q[3:2] <= answer_space_q[1:0];
    answer_data_q[63:32] <= answer_data_q[31:0];
  end

  always @(posedge answer_clk[2]) begin
    answer_error_q[2] <= answer_error_q[1];
    answer_high_q[2] <= answer_high_q[1];
    answer_space_q[5:4] <= answer_space_q[3:2];
    answer_data_q[95:64] <= answer_data_q[63:32];
  end

  reg [31:0] own_data;

  always @(*) begin
    if (answer_error_q[2]) begin
      own_data = 32'd0;
    end else begin
      case (answer_space_q[5:4])
        REGISTERS: own_data = answer_data_q[95:64];
        WAVEFORM: own_data = answer_high_q[2] ? wave_rdata[63:32] : wave_rdata[31:0];
        READBACK: own_data = readback_rdata;
        default: own_data = 32'd0;
      endcase
    end
  end

  // INNER SITE DELAY
  // The read is taken a cycle late, so two stages match the outer site's
  // answer: upx and its own merge.
  reg [1:0]  late_valid_q;
  reg [1:0]  late_error_q;
  reg [63:0] late_data_q;        // stage k in bits 32k + 31 to 32k

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid_q <= 2'd0;
    end else begin
      late_valid_q <= {late_valid_q[0], answer_valid_q[2] & ~site_outer};
    end
  end

  assign late_load = {late_valid_q[0], answer_valid_q[2] & ~site_outer};

  always @(posedge late_clk[0]) begin
    late_error_q[0] <= answer_error_q[2];
    late_data_q[31:0] <= own_data;
  end

  always @(posedge late_clk[1]) begin
    late_error_q[1] <= late_error_q[0];
    late_data_q[63:32] <= late_data_q[31:0];
  end

  wire        answer_valid = site_outer ? answer_valid_q[2] : late_valid_q[1];
  wire        answer_error = site_outer ? answer_error_q[2] : late_error_q[1];
  wire [31:0] answer_data = site_outer ? own_data : late_data_q[63:32];

  // UP-BUS MERGE
  // The bus master keeps answers apart, so the merge is an OR of the two
  // answers, each gated by its valid.
  reg        upx_valid_q;
  reg [1:0]  upx_site_q;
  reg        upx_err_q;
  reg [31:0] upx_rdata_q;
  reg        up_valid_q;
  reg [1:0]  up_site_q;
  reg        up_err_q;
  reg [31:0] up_rdata_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upx_valid_q <= 1'b0;
      up_valid_q <= 1'b0;
    end else begin
      upx_valid_q <= upx_valid;
      up_valid_q <= upx_valid_q | answer_valid;
    end
  end

  // The answer registers load an answer and the zeros after it, then hold zeros
  wire up_clk;
  wire upx_clk;

  dss_cg u_up_cg (
    .clk     (clk),
    .en      (upx_valid_q | answer_valid | up_valid_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (up_clk)
  );

  dss_cg u_upx_cg (
    .clk     (clk),
    .en      (upx_valid),
    .test_en (scan_en),
    .gclk    (upx_clk)
  );

  always @(posedge up_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_site_q <= 2'd0;
      up_err_q <= 1'b0;
      up_rdata_q <= 32'd0;
    end else begin
      up_site_q <= ({2{upx_valid_q}} & upx_site_q) | ({2{answer_valid}} & site_id);
      up_err_q <= (upx_valid_q & upx_err_q) | (answer_valid & answer_error);
      up_rdata_q <= ({32{upx_valid_q}} & upx_rdata_q) | ({32{answer_valid}} & answer_data);
    end
  end

  always @(posedge upx_clk) begin
    upx_site_q <= upx_site;
    upx_err_q <= upx_err;
    upx_rdata_q <= upx_rdata;
  end

  assign up_valid = up_valid_q;
  assign up_site = up_site_q;
  assign up_err = up_err_q;
  assign up_rdata = up_rdata_q;

endmodule
