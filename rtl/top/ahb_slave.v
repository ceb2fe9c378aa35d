// AHB-Lite slave: decodes the address map, answers hclk-side registers and posts core-side commands.
module ahb_slave (
  input  wire        hclk,
  input  wire        rst_n,
  input  wire        core_ready,      // core side out of reset, synchronised

  // AHB-LITE
  input  wire        hsel,
  input  wire [15:0] haddr,
  input  wire        htrans_active,   // htrans[1]: NONSEQ or SEQ
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire        hready,
  input  wire [31:0] hwdata,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,

  // COMMAND BRIDGE
  output wire        cmd_push,
  output wire [78:0] cmd_data,        // {write, address[15:2], data[63:0]}
  input  wire        cmd_full,

  // READBACK BRIDGE
  output wire        rb_pop,
  input  wire [31:0] rb_head,
  input  wire        rb_empty,
  input  wire [4:0]  rb_level,

  // RESPONSE PATH
  input  wire        answer_valid,
  input  wire [31:0] answer_data
);

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] ERROR1    = 3'd1;
  localparam [2:0] ERROR2    = 3'd2;
  localparam [2:0] WRITE     = 3'd3;
  localparam [2:0] READ_PUSH = 3'd4;
  localparam [2:0] READ_WAIT = 3'd5;
  localparam [2:0] READ_DONE = 3'd6;

  localparam [31:0] TOP_ID = 32'h0D55_0005;

  reg  [2:0]  state_q;
  reg  [15:2] address_q;
  reg         wide_q;          // data phase of a 64-bit region (step table, waveform)
  reg  [31:0] low_q;           // held low half of a 64-bit write
  reg  [31:0] hrdata_q;
  reg         underflow_q;     // RB_DATA read empty since the last RB_LEVEL read
  reg  [2:0]  state_d;
  reg  [31:0] hrdata_d;

  // ADDRESS DECODE
  wire accept;
  wire aligned;
  wire top_page;
  wire host_register;
  wire core_register;
  wire step_region;
  wire site_region;
  wire site_wave;
  wire site_register;
  wire core_side;
  wire wide;

  assign accept = hsel & hready & htrans_active;
  assign aligned = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign top_page = (haddr[15:12] == 4'h0);
  assign host_register = top_page & (haddr[11:4] == 8'h00) & (haddr[3:2] != 2'd3);
  assign core_register = top_page & (haddr[11:6] == 6'h00) & (haddr[5:2] >= 4'd4) & (haddr[5:2] <= 4'd10);
  assign step_region = (haddr[15:12] == 4'h1);
  assign site_region = (haddr[15:13] >= 3'd2) & (haddr[15:13] <= 3'd6);
  assign site_wave = site_region & ~haddr[12];
  assign site_register = site_region & haddr[12] & (haddr[11:8] == 4'h0);
  assign core_side = core_register | step_region | site_wave | site_register;
  assign wide = step_region | site_wave;

  // DATA PHASE
  wire low_half;
  wire room;
  wire write_done;
  wire low_done;
  wire take;

  assign low_half = wide_q & ~address_q[2];
  assign room = core_ready & ~cmd_full;
  assign write_done = (state_q == WRITE) & core_ready & (low_half | ~cmd_full);
  assign low_done = write_done & low_half;

  assign hreadyout = (state_q == IDLE) | (state_q == ERROR2) | (state_q == READ_DONE) | write_done;
  assign hresp = (state_q == ERROR1) | (state_q == ERROR2);
  assign take = accept & hreadyout;

  // HCLK-SIDE READ DATA
  reg [31:0] host_rdata;

  always @* begin
    case (haddr[3:2])
      2'd0:    host_rdata = TOP_ID;
      2'd1:    host_rdata = {underflow_q, 26'd0, rb_level};
      2'd2:    host_rdata = rb_empty ? 32'd0 : rb_head;
      default: host_rdata = 32'd0;
    endcase
  end

  wire host_read;
  wire level_read;
  wire data_read;

  assign host_read = take & aligned & ~hwrite & ~core_side;
  assign level_read = host_read & host_register & (haddr[3:2] == 2'd1);
  assign data_read = host_read & host_register & (haddr[3:2] == 2'd2);
  assign rb_pop = data_read & ~rb_empty;

  // NEXT STATE
  always @* begin
    state_d = state_q;
    case (state_q)
      ERROR1:    state_d = ERROR2;
      READ_PUSH: if (room) state_d = READ_WAIT;
      READ_WAIT: if (answer_valid) state_d = READ_DONE;
      default:   state_d = state_q;
    endcase
    if (hreadyout) begin
      if (!take)
        state_d = IDLE;
      else if (!aligned)
        state_d = ERROR1;
      else if (!core_side)
        state_d = IDLE;
      else if (hwrite)
        state_d = WRITE;
      else
        state_d = READ_PUSH;
    end
  end

  always @* begin
    hrdata_d = hrdata_q;
    if (host_read)
      hrdata_d = host_register ? host_rdata : 32'd0;
    else if ((state_q == READ_WAIT) & answer_valid)
      hrdata_d = answer_data;
  end

  wire        address_load;
  wire [15:2] address_d;
  wire        wide_d;
  wire [31:0] low_d;
  wire        underflow_d;

  assign address_load = take;
  assign address_d = address_load ? haddr[15:2] : address_q;
  assign wide_d = address_load ? wide : wide_q;
  assign low_d = low_done ? hwdata : low_q;
  assign underflow_d = (underflow_q & ~level_read) | (data_read & rb_empty);

  always @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      address_q <= 14'd0;
      wide_q <= 1'b0;
      low_q <= 32'd0;
      hrdata_q <= 32'd0;
      underflow_q <= 1'b0;
    end else begin
      state_q <= state_d;
      address_q <= address_d;
      wide_q <= wide_d;
      low_q <= low_d;
      hrdata_q <= hrdata_d;
      underflow_q <= underflow_d;
    end
  end

  assign hrdata = hrdata_q;

  // COMMAND PUSH
  wire high_half;

  assign high_half = wide_q & address_q[2];
  assign cmd_push = (write_done & ~low_half) | ((state_q == READ_PUSH) & room);
  assign cmd_data = {state_q == WRITE, address_q, hwdata, high_half ? low_q : hwdata};

endmodule
