// Bus master: executes host commands and the readout job on the west and east down buses.
module bus_master (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        live,            // the 4 quiet cycles after reset are over

  // COMMAND BRIDGE
  input  wire        cmd_empty,
  input  wire [78:0] cmd_head,        // {write, address[15:2], data[63:0]}
  output wire        cmd_pop,

  // RESPONSE PATH
  output wire        answer_load,
  output wire [31:0] answer_data,

  // READBACK BRIDGE
  output wire        rb_push,
  output wire [31:0] rb_push_data,
  input  wire [4:0]  rb_read_count,

  // TOP REGISTERS
  output wire [17:0] reg_wdata,
  output wire        seq_ctrl_write,
  output wire        strobe_write,
  input  wire        strobe_taken,     // else the STROBE write is held and tried again
  output wire        events_write,
  output wire        top_ctrl_write,
  output wire        job_refused,
  output wire        read_error,      // a site answered a read with nothing to read
  input  wire [31:0] seq_ctrl_value,
  input  wire [31:0] seq_status_value,
  input  wire [31:0] events_value,
  input  wire [31:0] top_ctrl_value,

  // STEP TABLE
  output wire        step_write,
  output wire        step_read,
  output wire [8:0]  step_index,
  output wire        step_half,
  output wire [63:0] step_wdata,
  input  wire        step_answer,
  input  wire [31:0] step_rdata,

  // WEST DOWN BUS
  output wire        west_valid,
  output wire        west_write,
  output wire        west_bcast,
  output wire [1:0]  west_site,
  output wire [1:0]  west_space,
  output wire [9:0]  west_addr,
  output wire [63:0] west_wdata,

  // EAST DOWN BUS
  output wire        east_valid,
  output wire        east_write,
  output wire        east_bcast,
  output wire [1:0]  east_site,
  output wire [1:0]  east_space,
  output wire [9:0]  east_addr,
  output wire [63:0] east_wdata,

  // UP BUSES
  input  wire        west_up_valid,
  input  wire        west_up_err,
  input  wire [31:0] west_up_rdata,
  input  wire        east_up_valid,
  input  wire        east_up_err,
  input  wire [31:0] east_up_rdata
);

  // Top register word indices
  localparam [3:0] SEQ_CTRL   = 4'd4;
  localparam [3:0] SEQ_STATUS = 4'd5;
  localparam [3:0] STROBE     = 4'd6;
  localparam [3:0] EVENTS     = 4'd7;
  localparam [3:0] RB_CTRL    = 4'd8;
  localparam [3:0] RB_STATUS  = 4'd9;
  localparam [3:0] TOP_CTRL   = 4'd10;

  // Site registers written by the readout job
  localparam [9:0] RB_OPEN  = 10'd13;
  localparam [9:0] RB_CLOSE = 10'd14;

  // Down-bus address spaces
  localparam [1:0] SPACE_REGISTER = 2'd0;
  localparam [1:0] SPACE_WAVE     = 2'd1;
  localparam [1:0] SPACE_READBACK = 2'd2;

  // Readout job states
  localparam [2:0] JOB_IDLE  = 3'd0;
  localparam [2:0] JOB_OPEN  = 3'd1;
  localparam [2:0] JOB_READ  = 3'd2;
  localparam [2:0] JOB_DRAIN = 3'd3;
  localparam [2:0] JOB_CLOSE = 3'd4;

  // An answer is on the inner site's up_* 8 cycles after issue and in the
  // input register one cycle later, so the issue tag travels 10 stages.
  localparam TAG_STAGES = 10;

  // COMMAND REGISTER
  reg         cmd_valid_q;
  reg         cmd_wait_q;
  reg         cmd_write_q;
  reg  [15:2] cmd_address_q;
  reg  [63:0] cmd_data_q;

  wire        execute;
  wire        top_command;
  wire        step_command;
  wire        site_command;
  wire        site_bcast;
  wire        site_wave;
  wire [3:0]  top_index;

  assign execute = cmd_valid_q & ~cmd_wait_q;
  assign top_command = (cmd_address_q[15:12] == 4'h0);
  assign step_command = (cmd_address_q[15:12] == 4'h1);
  assign site_command = ~top_command & ~step_command;
  assign site_bcast = (cmd_address_q[15:13] == 3'd6);
  assign site_wave = ~cmd_address_q[12];
  assign top_index = cmd_address_q[5:2];

  // HOST COMMAND EXECUTION
  wire host_issue;
  wire host_read_issue;
  wire bcast_read;
  wire top_read;
  wire top_write;
  wire answer_ready;
  wire command_done;

  assign host_issue = execute & site_command & (cmd_write_q | ~site_bcast);
  assign host_read_issue = host_issue & ~cmd_write_q;
  assign bcast_read = execute & site_command & site_bcast & ~cmd_write_q;
  assign top_read = execute & top_command & ~cmd_write_q;
  assign top_write = execute & top_command & cmd_write_q;

  assign step_write = execute & step_command & cmd_write_q;
  assign step_read = execute & step_command & ~cmd_write_q;
  assign step_index = cmd_address_q[11:3];
  assign step_half = cmd_address_q[2];
  assign step_wdata = cmd_data_q;

  assign reg_wdata = cmd_data_q[17:0];
  assign seq_ctrl_write = top_write & (top_index == SEQ_CTRL);
  assign strobe_write = top_write & (top_index == STROBE);
  assign events_write = top_write & (top_index == EVENTS);
  assign top_ctrl_write = top_write & (top_index == TOP_CTRL);

  // ANSWER ROUTING
  reg [TAG_STAGES-1:0] tag_command_q;
  reg [TAG_STAGES-1:0] tag_readback_q;
  reg                  west_up_valid_q;
  reg                  west_up_err_q;
  reg [31:0]           west_up_rdata_q;
  reg                  east_up_valid_q;
  reg                  east_up_err_q;
  reg [31:0]           east_up_rdata_q;

  wire        site_answer;
  wire [31:0] up_rdata;

  assign up_rdata = ({32{west_up_valid_q}} & west_up_rdata_q) | ({32{east_up_valid_q}} & east_up_rdata_q);
  assign site_answer = tag_command_q[TAG_STAGES-1];
  assign answer_ready = cmd_wait_q & (step_command ? step_answer : site_answer);

  assign rb_push = tag_readback_q[TAG_STAGES-1];

  // An answer with up_err still delivers its 0; the error is flagged in EVENTS
  assign read_error = (site_answer | rb_push) & ((west_up_valid_q & west_up_err_q) | (east_up_valid_q & east_up_err_q));
  assign rb_push_data = up_rdata;

  // READ DATA OF TOP REGISTERS
  reg [31:0] top_rdata;
  wire [31:0] rb_status_value;

  always @* begin
    case (top_index)
      SEQ_CTRL:   top_rdata = seq_ctrl_value;
      SEQ_STATUS: top_rdata = seq_status_value;
      EVENTS:     top_rdata = events_value;
      RB_STATUS:  top_rdata = rb_status_value;
      TOP_CTRL:   top_rdata = top_ctrl_value;
      default:    top_rdata = 32'd0;
    endcase
  end

  assign answer_load = top_read | bcast_read | answer_ready;
  assign answer_data = answer_ready ? (step_command ? step_rdata : up_rdata) : (top_read ? top_rdata : 32'd0);

  // COMMAND SEQUENCING
  // A STROBE write whose strobe has to wait holds every command behind it
  assign command_done = (execute & ~host_read_issue & ~step_read & ~(strobe_write & ~strobe_taken)) | answer_ready;
  assign cmd_pop = ~cmd_valid_q & ~cmd_empty & live;

  wire        cmd_valid_d;
  wire        cmd_wait_d;
  wire        cmd_write_d;
  wire [15:2] cmd_address_d;
  wire [63:0] cmd_data_d;

  assign cmd_valid_d = cmd_pop | (cmd_valid_q & ~command_done);
  assign cmd_wait_d = (cmd_wait_q | host_read_issue | step_read) & ~command_done;
  assign cmd_write_d = cmd_pop ? cmd_head[78] : cmd_write_q;
  assign cmd_address_d = cmd_pop ? cmd_head[77:64] : cmd_address_q;
  assign cmd_data_d = cmd_pop ? cmd_head[63:0] : cmd_data_q;

  // READOUT JOB
  reg  [2:0]  job_state_q;
  reg  [1:0]  job_site_q;
  reg  [10:0] job_left_q;
  reg  [9:0]  job_index_q;
  reg  [4:0]  issued_q;         // readback reads issued, modulo 32
  reg  [2:0]  job_state_d;

  wire        rb_ctrl_write;
  wire        job_start;
  wire        credit;
  wire        job_open;
  wire        job_read;
  wire        job_close;
  wire        job_issue;
  wire        readback_in_flight;

  assign rb_ctrl_write = top_write & (top_index == RB_CTRL);
  assign job_start = rb_ctrl_write & (job_state_q == JOB_IDLE);
  assign job_refused = rb_ctrl_write & (job_state_q != JOB_IDLE);

  // Words issued and not yet taken by the host never exceed the FIFO depth of 16:
  // no credit when the issue count leads the host's read count by exactly 16
  assign credit = (issued_q[4] == rb_read_count[4]) | (issued_q[3:0] != rb_read_count[3:0]);

  // A host command takes the cycle; the job waits for the next
  assign job_open = (job_state_q == JOB_OPEN) & ~host_issue;
  assign job_read = (job_state_q == JOB_READ) & ~host_issue & credit;
  assign job_close = (job_state_q == JOB_CLOSE) & ~host_issue;
  assign job_issue = job_open | job_read | job_close;
  assign readback_in_flight = |tag_readback_q;

  always @* begin
    job_state_d = job_state_q;
    case (job_state_q)
      JOB_IDLE:  if (job_start) job_state_d = JOB_OPEN;
      JOB_OPEN:  if (job_open) job_state_d = (job_left_q == 11'd0) ? JOB_DRAIN : JOB_READ;
      JOB_READ:  if (job_read & (job_left_q == 11'd1)) job_state_d = JOB_DRAIN;
      JOB_DRAIN: if (!readback_in_flight) job_state_d = JOB_CLOSE;
      JOB_CLOSE: if (job_close) job_state_d = JOB_IDLE;
      default:   job_state_d = JOB_IDLE;
    endcase
  end

  wire [1:0]  job_site_d;
  wire [10:0] job_left_d;
  wire [9:0]  job_index_d;
  wire [4:0]  issued_d;

  assign job_site_d = job_start ? cmd_data_q[1:0] : job_site_q;
  assign job_left_d = job_start ? cmd_data_q[26:16] : (job_left_q - {10'd0, job_read});
  assign job_index_d = job_start ? 10'd0 : (job_index_q + {9'd0, job_read});
  assign issued_d = issued_q + {4'd0, job_read};

  assign rb_status_value = {5'd0, job_left_q, 15'd0, job_state_q != JOB_IDLE};

  // ISSUE
  wire        issue;
  wire        issue_write;
  wire        issue_bcast;
  wire [1:0]  issue_site;
  wire [1:0]  issue_space;
  wire [9:0]  issue_addr;
  wire [9:0]  host_addr;
  wire [9:0]  job_addr;
  wire        west_load;
  wire        east_load;

  assign host_addr = site_wave ? {cmd_address_q[11:3], cmd_address_q[2]} : {4'd0, cmd_address_q[7:2]};
  assign job_addr = job_read ? job_index_q : (job_open ? RB_OPEN : RB_CLOSE);

  assign issue = host_issue | job_issue;
  assign issue_write = host_issue ? cmd_write_q : ~job_read;
  assign issue_bcast = host_issue & site_bcast;
  assign issue_site = host_issue ? {cmd_address_q[15], cmd_address_q[13]} : job_site_q;
  assign issue_space = host_issue ? (site_wave ? SPACE_WAVE : SPACE_REGISTER) : (job_read ? SPACE_READBACK : SPACE_REGISTER);
  assign issue_addr = host_issue ? host_addr : job_addr;

  // Sites 0 and 1 hang on the west bus, 2 and 3 on the east
  assign west_load = issue & (issue_bcast | ~issue_site[1]);
  assign east_load = issue & (issue_bcast | issue_site[1]);

  reg         west_valid_q;
  reg         west_write_q;
  reg         west_bcast_q;
  reg  [1:0]  west_site_q;
  reg  [1:0]  west_space_q;
  reg  [9:0]  west_addr_q;
  reg  [63:0] west_wdata_q;
  reg         east_valid_q;
  reg         east_write_q;
  reg         east_bcast_q;
  reg  [1:0]  east_site_q;
  reg  [1:0]  east_space_q;
  reg  [9:0]  east_addr_q;
  reg  [63:0] east_wdata_q;

  // REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_wait_q <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_address_q <= 14'd0;
      cmd_data_q <= 64'd0;
      job_state_q <= JOB_IDLE;
      job_site_q <= 2'd0;
      job_left_q <= 11'd0;
      job_index_q <= 10'd0;
      issued_q <= 5'd0;
      tag_command_q <= {TAG_STAGES{1'b0}};
      tag_readback_q <= {TAG_STAGES{1'b0}};
      west_up_valid_q <= 1'b0;
      west_up_err_q <= 1'b0;
      west_up_rdata_q <= 32'd0;
      east_up_valid_q <= 1'b0;
      east_up_err_q <= 1'b0;
      east_up_rdata_q <= 32'd0;
    end else begin
      cmd_valid_q <= cmd_valid_d;
      cmd_wait_q <= cmd_wait_d;
      cmd_write_q <= cmd_write_d;
      cmd_address_q <= cmd_address_d;
      cmd_data_q <= cmd_data_d;
      job_state_q <= job_state_d;
      job_site_q <= job_site_d;
      job_left_q <= job_left_d;
      job_index_q <= job_index_d;
      issued_q <= issued_d;
      tag_command_q <= {tag_command_q[TAG_STAGES-2:0], host_read_issue};
      tag_readback_q <= {tag_readback_q[TAG_STAGES-2:0], job_read};
      west_up_valid_q <= west_up_valid;
      west_up_err_q <= west_up_err;
      west_up_rdata_q <= west_up_rdata;
      east_up_valid_q <= east_up_valid;
      east_up_err_q <= east_up_err;
      east_up_rdata_q <= east_up_rdata;
    end
  end

  // DOWN-BUS OUTPUT REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid_q <= 1'b0;
      west_write_q <= 1'b0;
      west_bcast_q <= 1'b0;
      west_site_q <= 2'd0;
      west_space_q <= 2'd0;
      west_addr_q <= 10'd0;
      west_wdata_q <= 64'd0;
    end else begin
      west_valid_q <= west_load;
      if (west_load) begin
        west_write_q <= issue_write;
        west_bcast_q <= issue_bcast;
        west_site_q <= issue_site;
        west_space_q <= issue_space;
        west_addr_q <= issue_addr;
        west_wdata_q <= cmd_data_q;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid_q <= 1'b0;
      east_write_q <= 1'b0;
      east_bcast_q <= 1'b0;
      east_site_q <= 2'd0;
      east_space_q <= 2'd0;
      east_addr_q <= 10'd0;
      east_wdata_q <= 64'd0;
    end else begin
      east_valid_q <= east_load;
      if (east_load) begin
        east_write_q <= issue_write;
        east_bcast_q <= issue_bcast;
        east_site_q <= issue_site;
        east_space_q <= issue_space;
        east_addr_q <= issue_addr;
        east_wdata_q <= cmd_data_q;
      end
    end
  end

  assign west_valid = west_valid_q;
  assign west_write = west_write_q;
  assign west_bcast = west_bcast_q;
  assign west_site = west_site_q;
  assign west_space = west_space_q;
  assign west_addr = west_addr_q;
  assign west_wdata = west_wdata_q;
  assign east_valid = east_valid_q;
  assign east_write = east_write_q;
  assign east_bcast = east_bcast_q;
  assign east_site = east_site_q;
  assign east_space = east_space_q;
  assign east_addr = east_addr_q;
  assign east_wdata = east_wdata_q;

endmodule
