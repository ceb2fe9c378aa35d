// Test-step sequencer running the active step table while the host reaches the shadow one.
module seq_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // SEQ_CTRL AND STATUS
  input  wire        ctrl_write,
  input  wire [2:0]  ctrl_wdata,     // {swap, halt, run}
  output wire [31:0] ctrl_value,
  output wire [31:0] status_value,

  // HOST ACCESS TO THE SHADOW TABLE
  input  wire        step_write,
  input  wire        step_read,
  input  wire [8:0]  step_index,
  input  wire        step_half,
  input  wire [63:0] step_wdata,
  output wire        step_answer,
  output wire [31:0] step_rdata,

  // EVENTS FROM TRIGGER AND SITES
  input  wire        trig_rise,
  input  wire [3:0]  rec_done,

  // STROBE REQUEST
  output wire [4:0]  strobe_kind,
  output wire [3:0]  strobe_mask
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] START   = 3'd1;
  localparam [2:0] ADDRESS = 3'd2;   // step address at the table pins
  localparam [2:0] READ    = 3'd3;   // step word at the table pins
  localparam [2:0] EXECUTE = 3'd4;   // step word in its register

  localparam [3:0] OP_END       = 4'h0;
  localparam [3:0] OP_CAP_START = 4'h1;
  localparam [3:0] OP_CAP_STOP  = 4'h2;
  localparam [3:0] OP_SRC_START = 4'h3;
  localparam [3:0] OP_SRC_STOP  = 4'h4;
  localparam [3:0] OP_WAIT      = 4'h5;
  localparam [3:0] OP_WAIT_TRIG = 4'h6;
  localparam [3:0] OP_WAIT_DONE = 4'h7;
  localparam [3:0] OP_LOOP      = 4'h8;
  localparam [3:0] OP_TRIG      = 4'h9;

  reg  [2:0]  state_q;
  reg         active_q;          // table the sequencer runs; the other is the shadow
  reg         swap_pending_q;
  reg         halt_pending_q;
  reg  [8:0]  pc_q;
  reg  [15:0] wait_low_q;
  reg  [15:0] wait_high_q;
  reg         wait_carry_q;
  reg         trig_seen_q;
  reg  [3:0]  awaited_q;
  reg         loop_armed_q;
  reg  [15:0] loop_left_q;       // passes left through the loop, the last one falls through
  reg         loop_more_q;       // the next pass jumps

  // TABLE MEMORIES
  reg         table_en_q [0:1];
  reg         table_we_q [0:1];
  reg  [8:0]  table_addr_q [0:1];
  reg  [63:0] table_wdata_q;
  reg  [63:0] table_rdata0_q;
  reg  [63:0] table_rdata1_q;
  reg         table_read_q [0:1];
  wire [63:0] table_rdata [0:1];

  mem_1p_512x64 u_table0 (
    .clk   (clk),
    .en    (table_en_q[0]),
    .we    (table_we_q[0]),
    .addr  (table_addr_q[0]),
    .wdata (table_wdata_q),
    .rdata (table_rdata[0])
  );

  mem_1p_512x64 u_table1 (
    .clk   (clk),
    .en    (table_en_q[1]),
    .we    (table_we_q[1]),
    .addr  (table_addr_q[1]),
    .wdata (table_wdata_q),
    .rdata (table_rdata[1])
  );

  // STEP DECODE
  wire [3:0]  opcode;
  wire [3:0]  mask;
  wire [31:0] argument;
  wire        executing;
  wire        strobe_step;
  reg  [4:0]  step_kind;

  assign opcode = active_q ? table_rdata1_q[63:60] : table_rdata0_q[63:60];
  assign mask = active_q ? table_rdata1_q[59:56] : table_rdata0_q[59:56];
  assign argument = active_q ? table_rdata1_q[31:0] : table_rdata0_q[31:0];
  assign executing = (state_q == EXECUTE);

  always @* begin
    case (opcode)
      OP_CAP_START: step_kind = 5'b00001;
      OP_CAP_STOP:  step_kind = 5'b00010;
      OP_SRC_START: step_kind = 5'b00100;
      OP_SRC_STOP:  step_kind = 5'b01000;
      OP_TRIG:      step_kind = 5'b10000;
      default:      step_kind = 5'b00000;
    endcase
  end

  assign strobe_step = executing & (step_kind != 5'b00000);
  assign strobe_kind = strobe_step ? step_kind : 5'b00000;
  assign strobe_mask = strobe_step ? mask : 4'b0000;

  // STEP COMPLETION
  reg  step_done;
  wire end_step;
  wire loop_jump;
  wire wait_reached0;
  wire wait_reached1;

  assign end_step = (opcode == OP_END) | (opcode > OP_TRIG);

  // The armed count is tested a cycle ahead, in loop_more_q, so that no count chain sits in
  // front of the step-table address
  assign loop_jump = loop_armed_q ? loop_more_q : (argument[31:16] != 16'd0);

  // Each table's word is compared on its own and the result chosen late, to keep the fan-out of
  // active_q off the compare
  assign wait_reached0 = ({wait_high_q, wait_low_q} == table_rdata0_q[31:0]);
  assign wait_reached1 = ({wait_high_q, wait_low_q} == table_rdata1_q[31:0]);

  always @* begin
    case (opcode)
      OP_WAIT:      step_done = active_q ? wait_reached1 : wait_reached0;
      OP_WAIT_TRIG: step_done = trig_seen_q | trig_rise;
      OP_WAIT_DONE: step_done = ((awaited_q & mask) == 4'b0000);
      default:      step_done = 1'b1;
    endcase
  end

  // CONTROL REQUESTS
  wire run_request;
  wire halt_request;
  wire swap_request;
  wire boundary;
  wire stop;
  wire swap_now;
  wire fetch;
  wire [8:0] next_pc;

  assign run_request = ctrl_write & ctrl_wdata[0] & (state_q == IDLE);
  assign halt_request = halt_pending_q | (ctrl_write & ctrl_wdata[1] & (state_q != IDLE));
  assign swap_request = swap_pending_q | (ctrl_write & ctrl_wdata[2]);

  // A halt ends a waiting step at once
  assign boundary = executing & (step_done | halt_request);
  assign stop = boundary & (end_step | halt_request);

  // While idle a swap is taken at once; while running only at a boundary
  assign swap_now = swap_request & ((state_q == IDLE) | boundary);

  // After a swap the next fetch waits a cycle in START, so the host access of
  // this cycle still reaches the old shadow table without meeting the fetch
  assign fetch = (state_q == START) | (boundary & ~stop & ~swap_request);
  assign next_pc = (state_q == START) ? pc_q : (((opcode == OP_LOOP) & loop_jump) ? argument[8:0] : pc_q + 9'd1);

  // NEXT STATE
  reg [2:0] state_d;

  always @* begin
    state_d = state_q;
    case (state_q)
      IDLE:    if (run_request) state_d = START;
      START:   state_d = ADDRESS;
      ADDRESS: state_d = READ;
      READ:    state_d = EXECUTE;
      EXECUTE: if (boundary) state_d = stop ? IDLE : (swap_request ? START : ADDRESS);
      default: state_d = IDLE;
    endcase
  end

  wire        active_d;
  wire        swap_pending_d;
  wire        halt_pending_d;
  wire [8:0]  pc_d;
  wire [15:0] wait_low_d;
  wire [15:0] wait_high_d;
  wire        wait_carry_d;
  wire        trig_seen_d;
  wire [3:0]  awaited_d;
  wire        loop_armed_d;
  wire [15:0] loop_left_d;
  wire        loop_more_d;
  wire        loop_step;
  wire        restart;

  assign active_d = active_q ^ swap_now;
  assign swap_pending_d = swap_request & ~swap_now;
  assign halt_pending_d = halt_request & ~stop;
  assign restart = run_request | (boundary & swap_request);
  assign pc_d = restart ? 9'd0 : (fetch ? next_pc : pc_q);
  // Both restart with every step, independent of its completion, to keep the
  // table read register off the long path
  assign wait_low_d = executing ? wait_low_q + 16'd1 : 16'd0;
  // The count's upper half steps on a carry registered one cycle ahead, so no 32-bit carry
  // chain sits in one cycle
  assign wait_carry_d = executing & (wait_low_q == 16'hFFFE);
  assign wait_high_d = executing ? wait_high_q + {15'd0, wait_carry_q} : 16'd0;
  assign trig_seen_d = trig_rise | (trig_seen_q & (state_q != ADDRESS));

  // A mark and a record end in one cycle: the mark wins, the end belongs to an older record
  assign awaited_d = (awaited_q & ~rec_done) | ((executing & (opcode == OP_CAP_START)) ? mask : 4'b0000);

  assign loop_step = boundary & (opcode == OP_LOOP);
  assign loop_armed_d = restart ? 1'b0 : (loop_step ? loop_jump : loop_armed_q);
  assign loop_left_d = ~loop_step ? loop_left_q : (loop_armed_q ? loop_left_q - 16'd1 : argument[31:16]);
  assign loop_more_d = ~loop_step ? loop_more_q : (loop_armed_q ? (loop_left_q != 16'd2) : (argument[31:16] != 16'd1));

  // HOST READ TRACKING
  reg  [2:0] host_read_q;       // answer in its register at stage 2
  reg        host_table_q;
  reg        host_half_q;
  wire [63:0] host_word;

  assign host_word = host_table_q ? table_rdata1_q : table_rdata0_q;
  assign step_answer = host_read_q[2];
  assign step_rdata = host_half_q ? host_word[63:32] : host_word[31:0];

  // TABLE PORT REQUESTS
  reg        table_en_d [0:1];
  reg        table_we_d [0:1];
  reg  [8:0] table_addr_d [0:1];
  integer    k;

  always @* begin
    for (k = 0; k < 2; k = k + 1) begin
      table_en_d[k] = 1'b0;
      table_we_d[k] = 1'b0;
      table_addr_d[k] = table_addr_q[k];
      if (fetch & (active_q == k[0])) begin
        table_en_d[k] = 1'b1;
        table_addr_d[k] = next_pc;
      end else if ((step_write | step_read) & (active_q != k[0])) begin
        table_en_d[k] = 1'b1;
        table_we_d[k] = step_write;
        table_addr_d[k] = step_index;
      end
    end
  end

  // REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      active_q <= 1'b0;
      swap_pending_q <= 1'b0;
      halt_pending_q <= 1'b0;
      pc_q <= 9'd0;
      wait_low_q <= 16'd0;
      wait_high_q <= 16'd0;
      wait_carry_q <= 1'b0;
      trig_seen_q <= 1'b0;
      awaited_q <= 4'd0;
      loop_armed_q <= 1'b0;
      loop_left_q <= 16'd0;
      loop_more_q <= 1'b0;
      host_read_q <= 3'd0;
      host_table_q <= 1'b0;
      host_half_q <= 1'b0;
    end else begin
      state_q <= state_d;
      active_q <= active_d;
      swap_pending_q <= swap_pending_d;
      halt_pending_q <= halt_pending_d;
      pc_q <= pc_d;
      wait_low_q <= wait_low_d;
      wait_high_q <= wait_high_d;
      wait_carry_q <= wait_carry_d;
      trig_seen_q <= trig_seen_d;
      awaited_q <= awaited_d;
      loop_armed_q <= loop_armed_d;
      loop_left_q <= loop_left_d;
      loop_more_q <= loop_more_d;
      host_read_q <= {host_read_q[1:0], step_read};
      if (step_read) begin
        host_table_q <= ~active_q;
        host_half_q <= step_half;
      end
    end
  end

  // Table inputs straight from registers, read data registered at the pins.
  // The address and write data have no reset: a reset that falls during a
  // write then clears only the enables, and the word written, if any, is the
  // one addressed.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (k = 0; k < 2; k = k + 1) begin
        table_en_q[k] <= 1'b0;
        table_we_q[k] <= 1'b0;
        table_read_q[k] <= 1'b0;
      end
    end else begin
      for (k = 0; k < 2; k = k + 1) begin
        table_en_q[k] <= table_en_d[k];
        table_we_q[k] <= table_we_d[k];
        table_read_q[k] <= table_en_q[k] & ~table_we_q[k];
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 2; k = k + 1) begin
      table_addr_q[k] <= table_addr_d[k];
    end
    if (step_write)
      table_wdata_q <= step_wdata;
  end

  // Each table's read register is clocked only in the cycle after its read, through
  // a clock gate: an enable mux would sit between DOUT and the register, and not
  // every kit's macro holds DOUT after the read
  wire table_clk0;
  wire table_clk1;

  dss_cg u_table_cg0 (
    .clk     (clk),
    .en      (table_read_q[0]),
    .test_en (scan_en),
    .gclk    (table_clk0)
  );

  dss_cg u_table_cg1 (
    .clk     (clk),
    .en      (table_read_q[1]),
    .test_en (scan_en),
    .gclk    (table_clk1)
  );

  always @(posedge table_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata0_q <= 64'd0;
    end else begin
      table_rdata0_q <= table_rdata[0];
    end
  end

  always @(posedge table_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata1_q <= 64'd0;
    end else begin
      table_rdata1_q <= table_rdata[1];
    end
  end

  // STATUS
  wire waiting_done;
  wire waiting_trig;

  assign waiting_done = executing & (opcode == OP_WAIT_DONE);
  assign waiting_trig = executing & (opcode == OP_WAIT_TRIG);

  assign ctrl_value = {29'd0, swap_pending_q, 2'b00};
  assign status_value = {11'd0, waiting_trig, waiting_done ? (awaited_q & mask) : 4'b0000, 3'd0, pc_q, 1'b0, swap_pending_q, active_q, state_q != IDLE};

endmodule
