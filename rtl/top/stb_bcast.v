// Strobe broadcast: step, register and trigger strobes onto both down buses, each to its own sites.
module stb_bcast (
  input  wire       clk,
  input  wire       rst_n,

  // TRIGGER INPUT
  input  wire       trig_in,
  input  wire       trig_bcast,       // TOP_CTRL bit 0
  input  wire       trig_fall,        // TOP_CTRL bit 1
  output wire       trig_rise,        // the selected edge, rising or falling

  // STROBE SOURCES
  input  wire [4:0] step_kind,
  input  wire [3:0] step_mask,
  input  wire       strobe_write,
  input  wire [8:0] strobe_wdata,     // STROBE bits 8:0
  output wire       strobe_taken,     // the STROBE write is sent; else the bus master holds it

  // DOWN-BUS STROBES
  output wire [4:0] west_stb,
  output wire [3:0] west_mask,
  output wire [4:0] east_stb,
  output wire [3:0] east_mask
);

  // TRIGGER EDGE
  // The polarity is applied to both samples ahead of the edge gate, so that a change of
  // trig_fall with the pin steady makes no edge and the logic behind trig_rise stays as it was
  reg trig_q;
  reg trig_last_q;

  assign trig_rise = (trig_q ^ trig_fall) & ~(trig_last_q ^ trig_fall);

  // REQUESTS
  // A strobe carries one set of kinds to one set of sites. Two requests share it
  // only where that gives every site what each request names: the same kinds,
  // the same sites, or a request with no kind or no site. Otherwise the trigger
  // of an edge goes in its own cycle, a step's strobe waits for the next cycle
  // and the STROBE write after it. Steps come at least 3 cycles apart and taken
  // edges at most twice in 3 cycles, so a step waits at most 2 cycles.
  // A site takes a start and a stop of one unit in one strobe as the stop
  // alone, so a write on the same sites as the step shares only where neither
  // brings a start against the other's stop. A trigger is neither.
  function clash;
    input [4:0] a;
    input [4:0] b;
    begin
      clash = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[3]) | (a[3] & b[2]);
    end
  endfunction

  wire       trig_strobe;
  reg        step_wait_q;
  reg  [4:0] step_kind_q;
  reg  [3:0] step_mask_q;

  assign trig_strobe = trig_bcast & trig_rise;

  wire [4:0] t_kind = {trig_strobe, 4'b0000};
  wire [3:0] t_mask = {4{trig_strobe}};
  wire [4:0] s_kind = step_wait_q ? step_kind_q : step_kind;
  wire [3:0] s_mask = step_wait_q ? step_mask_q : step_mask;
  wire [4:0] w_kind = strobe_write ? strobe_wdata[8:4] : 5'b00000;
  wire [3:0] w_mask = strobe_write ? strobe_wdata[3:0] : 4'b0000;
  wire       s_live = (|s_kind) & (|s_mask);
  wire       w_live = (|w_kind) & (|w_mask);

  // TRIGGER, THEN STEP
  wire       step_go = ~trig_strobe | ~s_live | (s_kind == t_kind) | (s_mask == t_mask);
  wire       step_sent = step_go & s_live;
  wire [4:0] first_kind = t_kind | (step_sent ? s_kind : 5'b00000);
  wire [3:0] first_mask = t_mask | (step_sent ? s_mask : 4'b0000);

  // THEN THE STROBE WRITE
  // Its sharing is judged against the first strobe with and without the step,
  // side by side, and the step chooses, which keeps the step's decision off
  // the compares.
  wire [4:0] kind_with = t_kind | s_kind;
  wire [3:0] mask_with = t_mask | s_mask;
  wire       share_with = ~w_live | (w_kind == kind_with) | ((w_mask == mask_with) & ~clash(w_kind, kind_with));
  wire       share_alone = ~trig_strobe | ~w_live | (w_kind == t_kind) | (w_mask == t_mask);
  wire       write_go = step_go & (s_live ? share_with : share_alone);
  wire       write_sent = write_go & w_live;
  wire [4:0] kind_d = first_kind | (write_sent ? w_kind : 5'b00000);
  wire [3:0] mask_d = first_mask | (write_sent ? w_mask : 4'b0000);

  assign strobe_taken = write_go | ~w_live;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_wait_q <= 1'b0;
      step_kind_q <= 5'd0;
      step_mask_q <= 4'd0;
    end else begin
      step_wait_q <= s_live & ~step_go;
      step_kind_q <= s_kind;
      step_mask_q <= s_mask;
    end
  end

  // OUTPUT REGISTERS
  // One copy per bus, each placed at its side of the centre
  reg [4:0] west_stb_q;
  reg [3:0] west_mask_q;
  reg [4:0] east_stb_q;
  reg [3:0] east_mask_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_q <= 1'b0;
      trig_last_q <= 1'b0;
      west_stb_q <= 5'd0;
      west_mask_q <= 4'd0;
      east_stb_q <= 5'd0;
      east_mask_q <= 4'd0;
    end else begin
      trig_q <= trig_in;
      trig_last_q <= trig_q;
      west_stb_q <= kind_d;
      west_mask_q <= mask_d;
      east_stb_q <= kind_d;
      east_mask_q <= mask_d;
    end
  end

  assign west_stb = west_stb_q;
  assign west_mask = west_mask_q;
  assign east_stb = east_stb_q;
  assign east_mask = east_mask_q;

endmodule
