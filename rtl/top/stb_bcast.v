// Strobe broadcast: merges step, register and trigger strobes onto both down buses in one cycle.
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

  // MERGE
  // Sources meeting in one cycle become one strobe to the union of their masks
  wire       trig_strobe;
  wire [4:0] kind_d;
  wire [3:0] mask_d;

  assign trig_strobe = trig_bcast & trig_rise;
  assign kind_d = step_kind | (strobe_write ? strobe_wdata[8:4] : 5'b00000) | {trig_strobe, 4'b0000};
  assign mask_d = step_mask | (strobe_write ? strobe_wdata[3:0] : 4'b0000) | {4{trig_strobe}};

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
