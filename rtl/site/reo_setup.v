// Record set-up: first address of each bank, step S = 4M mod N, N - S and the check of N and M.
module reo_setup (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        config_write,   // CAP_CFG written
  input  wire        hold,           // a start waits for this set-up
  input  wire        resume,         // the waiting start was armed, refused or ended
  input  wire [10:0] length,         // N
  input  wire [10:0] multiplier,     // M
  output wire        busy,
  output wire        valid,          // N and M make a legal record
  output wire [39:0] first_address,  // bank b in bits 10b+9..10b
  output wire [9:0]  step,
  output wire [10:0] wrap,           // N - S
  output wire        swap            // M mod 4 = 3
);

  localparam [2:0] LANE1 = 3'd0;
  localparam [2:0] LANE2 = 3'd1;
  localparam [2:0] LANE3 = 3'd2;
  localparam [2:0] STEP = 3'd3;
  localparam [2:0] GCD = 3'd4;
  localparam [2:0] DONE = 3'd5;

  reg [2:0]  phase_q;
  reg [10:0] length_q;     // N and M as set up
  reg [10:0] multiplier_q;
  reg [10:0] sum_q;        // (k x M) mod N of the last lane done
  reg [11:0] less_q;       // M - N, negative for a legal pair
  reg [9:0]  lane1_q;
  reg [9:0]  lane2_q;
  reg [9:0]  lane3_q;
  reg [9:0]  step_q;
  reg [10:0] gcd_low_q;    // binary GCD operands, the low one odd
  reg [10:0] gcd_high_q;
  reg        valid_q;

  // RESTART
  // A write while a start waits for this set-up is set up once the start has
  // been armed, refused or ended, so that the start keeps the N and M it
  // sampled.
  reg  again_q;
  wire restart = (config_write & ~hold) | ((again_q | config_write) & resume);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      again_q <= 1'b0;
    end else begin
      again_q <= hold & ~resume & (again_q | config_write);
    end
  end

  // Every register here holds in DONE, until the next restart. The gate opens
  // on any write or deferred write, restart or not, which keeps the start
  // decision off its enable; in DONE without a restart nothing changes.
  wire setup_clk;

  dss_cg u_setup_cg (
    .clk     (clk),
    .en      ((phase_q != DONE) | config_write | again_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (setup_clk)
  );

  // MODULAR SUM
  // sum_q < N and M < N, so one subtraction of N brings the sum below N. The
  // sum with and without it are formed side by side, and the sign of the
  // second chooses.
  wire [10:0] added = sum_q + multiplier_q;
  wire [11:0] beyond = {1'b0, sum_q} + less_q;
  wire [10:0] reduced = beyond[11] ? added : beyond[10:0];

  // RANGE CHECK
  // In LANE1 the registers still hold what the copies take: a write in that
  // cycle restarts the set-up.
  wire legal_length = (length[1:0] == 2'b00) & (length >= 11'd4) & (length <= 11'd1024);
  wire legal_multiplier = (multiplier >= 11'd1) & (multiplier < length) & multiplier[0];

  // BINARY GCD STEP
  // With M odd the low operand stays odd; even factors of N are shifted out.
  wire gcd_high_greater = (gcd_high_q > gcd_low_q);

  always @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= LANE1;
      sum_q <= 11'd0;
      valid_q <= 1'b0;
    end else if (restart) begin
      phase_q <= LANE1;
      sum_q <= 11'd0;
      valid_q <= 1'b0;
    end else begin
      case (phase_q)
        LANE1: begin
          if (legal_length && legal_multiplier) begin
            sum_q <= multiplier;
            phase_q <= LANE2;
          end else begin
            phase_q <= DONE;
          end
        end
        LANE2: begin
          sum_q <= reduced;
          phase_q <= LANE3;
        end
        LANE3: begin
          sum_q <= reduced;
          phase_q <= STEP;
        end
        STEP: begin
          phase_q <= GCD;
        end
        GCD: begin
          if (gcd_high_q == 11'd0) begin
            valid_q <= (gcd_low_q == 11'd1);
            phase_q <= DONE;
          end
        end
        default: begin
          phase_q <= DONE;
        end
      endcase
    end
  end

  always @(posedge setup_clk) begin
    case (phase_q)
      LANE1: begin
        length_q <= length;
        multiplier_q <= multiplier;
        lane1_q <= multiplier[9:0];
        less_q <= {1'b0, multiplier} - {1'b0, length};
      end
      LANE2: begin
        lane2_q <= reduced[9:0];
      end
      LANE3: begin
        lane3_q <= reduced[9:0];
      end
      STEP: begin
        step_q <= reduced[9:0];
        gcd_low_q <= multiplier_q;
        gcd_high_q <= length_q;
      end
      GCD: begin
        if (!gcd_high_q[0]) begin
          gcd_high_q <= {1'b0, gcd_high_q[10:1]};
        end else if (gcd_high_greater) begin
          gcd_high_q <= gcd_high_q - gcd_low_q;
        end else begin
          gcd_high_q <= gcd_low_q - gcd_high_q;
          gcd_low_q <= gcd_high_q;
        end
      end
      default: begin
      end
    endcase
  end

  // BANK ORDER
  // Lane i goes to bank (i x M) mod 4: banks 1 and 3 swap lanes when M mod 4 = 3.
  wire lanes_swap = multiplier_q[1];

  assign first_address[9:0] = 10'd0;
  assign first_address[19:10] = lanes_swap ? lane3_q : lane1_q;
  assign first_address[29:20] = lane2_q;
  assign first_address[39:30] = lanes_swap ? lane1_q : lane3_q;

  assign busy = (phase_q != DONE);
  assign valid = valid_q;
  assign step = step_q;
  assign wrap = length_q - {1'b0, step_q};
  assign swap = lanes_swap;

endmodule
