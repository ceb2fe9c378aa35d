// Self-checking testbench of one dss_site, for lock, alignment and the down and up buses
`timescale 1ns/1ps
module dss_site_tb;
  import dss_model_pkg::*;

  // P = 16 from the site bench script, else the site as it stands
`ifdef SITE_BENCH_P
  localparam int P = `SITE_BENCH_P;
`else
  localparam int P = 128;
`endif
  localparam int ANSWER_CYCLES = 5;        // dn to up answer of an outer site
  localparam int LATENCY_LIMIT = 5;        // capture port to bank write, cycles
  localparam logic [31:0] SYNC_PATTERN = 32'h0000_00A5;

  // CLOCK AND RESET
  real core_period_ns;
  logic clk_core;
  logic rst_n;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.0;
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // DUT
  logic [127:0] cap_data;
  logic cap_valid;
  wire [63:0] src_data;
  wire src_valid;
  logic dn_valid;
  logic dn_write;
  logic dn_bcast;
  logic [1:0] dn_site;
  logic [1:0] dn_space;
  logic [9:0] dn_addr;
  logic [63:0] dn_wdata;
  logic [4:0] dn_stb;
  logic [3:0] dn_mask;
  wire up_valid;
  wire [1:0] up_site;
  wire up_err;
  wire [31:0] up_rdata;
  wire dnx_valid;
  wire dnx_write;
  wire dnx_bcast;
  wire [1:0] dnx_site;
  wire [1:0] dnx_space;
  wire [9:0] dnx_addr;
  wire [63:0] dnx_wdata;
  wire [4:0] dnx_stb;
  wire [3:0] dnx_mask;
  wire [3:0] scan_out;
  wire rec_done;
  wire [1:0] rec_code;

`ifdef SITE_BENCH_P
  dss_site #(.P(P)) dut (
`else
  dss_site dut (
`endif
    .cap_data(cap_data), .cap_valid(cap_valid), .src_data(src_data), .src_valid(src_valid),
    .dn_valid(dn_valid), .dn_write(dn_write), .dn_bcast(dn_bcast), .dn_site(dn_site), .dn_space(dn_space),
    .dn_addr(dn_addr), .dn_wdata(dn_wdata), .dn_stb(dn_stb), .dn_mask(dn_mask),
    .up_valid(up_valid), .up_site(up_site), .up_err(up_err), .up_rdata(up_rdata),
    .dnx_valid(dnx_valid), .dnx_write(dnx_write), .dnx_bcast(dnx_bcast), .dnx_site(dnx_site), .dnx_space(dnx_space),
    .dnx_addr(dnx_addr), .dnx_wdata(dnx_wdata), .dnx_stb(dnx_stb), .dnx_mask(dnx_mask),
    .upx_valid(1'b0), .upx_site(2'b00), .upx_err(1'b0), .upx_rdata(32'h0),
    .clk_core(clk_core), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'h0), .scan_out(scan_out),
    .rec_done(rec_done), .rec_code(rec_code), .site_id(2'd0), .site_outer(1'b1)
  );

  // BOOKKEEPING
  dss_site_model model;
  int errors;
  int checks_lock;
  int checks_sample;
  int checks_record;
  int checks_answer;
  bit monitors_on;

  function automatic void fail(string message);
      errors++;
    $error("%0t ns cycle %0d: %s", $time, cycle, message);
  endfunction

  // CAPTURE GENERATOR
  // Random bytes are never 0, so the pattern's 24 zero bits appear only where it is written.
  int gen_period;
  int gen_offset;
  int gen_phase;
  int gen_budget;
  logic [31:0] gen_carry;
  int gen_carry_bits;

  always @(posedge clk_core) begin
    logic [127:0] word;
    bit send;
    cycle = cycle + 1;
    send = gen_budget != 0;
    for (int i = 0; i < 4; i++) word[32 * i +: 32] = $urandom;
    if (send) begin
      for (int i = 0; i < 16; i++) begin
        if (word[8 * i +: 8] == 8'h00) word[8 * i +: 8] = 8'h5A;
      end
      for (int i = 0; i < gen_carry_bits; i++) word[i] = gen_carry[i];
      gen_carry_bits = 0;
      if (gen_phase == 0) begin
        for (int i = 0; i < 32; i++) begin
          if (gen_offset + i < 128) word[gen_offset + i] = SYNC_PATTERN[i];
          else gen_carry[gen_offset + i - 128] = SYNC_PATTERN[i];
        end
        gen_carry_bits = (gen_offset + 32 > 128) ? gen_offset + 32 - 128 : 0;
      end
      gen_phase = (gen_phase + 1) % gen_period;
      if (gen_budget > 0) gen_budget--;
      model.stream.push(word, cycle);
    end
    cap_valid <= send;
    cap_data <= word;
  end

  // DOWN BUS
  task automatic bus_idle();
      dn_valid = 1'b0;
    dn_write = 1'b0;
    dn_bcast = 1'b0;
    dn_site = 2'd0;
    dn_space = 2'd0;
    dn_addr = 10'h0;
    dn_wdata = 64'h0;
    dn_stb = 5'h0;
    dn_mask = 4'h0;
  endtask

  task automatic reg_write(int index, logic [31:0] data);
      @(posedge clk_core);
    #1;
    dn_valid = 1'b1;
    dn_write = 1'b1;
    dn_space = 2'd0;
    dn_addr = index[9:0];
    dn_wdata = {32'h0, data};
    @(posedge clk_core);
    #1;
    bus_idle();
    model.write_reg(index, data);
  endtask

  // a read: the outer site answers exactly ANSWER_CYCLES after the command
  task automatic bus_read(logic [1:0] space, int addr, output logic [31:0] data, output logic error);
      longint issued;
    int waited = 0;
    @(posedge clk_core);
    #1;
    dn_valid = 1'b1;
    dn_write = 1'b0;
    dn_space = space;
    dn_addr = addr[9:0];
    issued = cycle;
    @(posedge clk_core);
    #1;
    bus_idle();
    while (1) begin
      @(negedge clk_core);
      if (up_valid === 1'b1) break;
      waited++;
      if (waited > 20) break;
    end
    checks_answer++;
    if (up_valid !== 1'b1) fail("no answer on up_valid");
    else if (cycle - issued != ANSWER_CYCLES) fail($sformatf("answer %0d cycles after the command, expected %0d", cycle - issued, ANSWER_CYCLES));
    if (up_site !== 2'd0) fail($sformatf("answer names site %0d", up_site));
    data = up_rdata;
    error = up_err;
  endtask

  task automatic reg_read(int index, output logic [31:0] data);
      logic error;
    bus_read(2'd0, index, data, error);
    if (error !== 1'b0) fail($sformatf("register %0d read with up_err", index));
  endtask

  task automatic strobe(int kind);
      @(posedge clk_core);
    #1;
    dn_stb = 5'h1 << kind;
    dn_mask = 4'h1;
    @(posedge clk_core);
    #1;
    bus_idle();
  endtask

  task automatic frames(int count);
      gen_budget = count * gen_period;
    wait (gen_budget == 0);
    repeat (16) @(posedge clk_core);
  endtask

  // RECORD MONITOR
  longint done_q [$];
  int code_q [$];

  always @(negedge clk_core) begin
    if (monitors_on) begin
      if (rec_done === 1'b1) begin
        string note;
        int code;
        code = model.record_done(cycle, note);
        if (code < 0) fail("rec_done with no start due");
        else if (rec_code !== code[1:0]) fail($sformatf("rec_code %0d, expected %0d", rec_code, code));
        if (note == "no sync word in lane 0 before rec_done") fail(note);
        if (model.last_latency > LATENCY_LIMIT) fail($sformatf("capture latency %0d cycles, over %0d", model.last_latency, LATENCY_LIMIT));
        done_q.push_back(cycle);
        code_q.push_back(code);
      end else if (rec_done !== 1'b0) begin
        fail("rec_done unknown");
      end
      if (src_valid !== 1'b0) fail("src_valid with no play");
    end
  end

  // LOCK AT ONE FRAME PERIOD AND OFFSET
  // Lock within 128/P frames plus the V = 2 run, then one record of N 16 read back by position.
  task automatic lock_and_record(int period, int offset, bit with_record);
      logic [31:0] status;
    bit done;
    int state = LOCK_HUNT;
    int found = 0;
    int limit = 128 / P + 1;
    gen_period = period;
    gen_offset = offset;
    gen_phase = 0;
    gen_carry_bits = 0;
    model.lock_offset = offset;
    reg_write(REG_LOCK_CFG, {8'h0, 4'd2, 4'd2, 4'h0, period[11:0]});
    for (int frame = 1; frame <= limit + 3 && state != LOCK_LOCKED; frame++) begin
      frames(1);
      reg_read(REG_CAP_STATUS, status);
      if (status[1:0] == 2'd1 && found == 0) begin
        found = frame;
        if (frame > limit) fail($sformatf("F %0d offset %0d: found after %0d frames, over %0d", period, offset, frame, limit));
      end
      state = int'(status[1:0]);
    end
    checks_lock++;
    if (state != LOCK_LOCKED || int'(status[8:2]) != offset) begin
      fail($sformatf("F %0d offset %0d: state %0d offset %0d, expected LOCK", period, offset, state, status[8:2]));
      return;
    end
    if (!with_record) return;
    record_open(done);
    if (!done) begin
      fail($sformatf("F %0d offset %0d: no rec_done", period, offset));
      return;
    end
    for (int a = 0; a < 16; a++) begin
      logic [31:0] data;
      logic error;
      bus_read(2'd2, a, data, error);
      checks_sample++;
      if (error !== 1'b0) fail($sformatf("readback %0d with up_err", a));
      else if (!model.readback_check(a, data)) fail($sformatf("F %0d offset %0d: position %0d is 0x%08h, expected 0x%08h", period, offset, a, data, model.readback(a)));
    end
    record_close();
  endtask

  // one record from a capture start on the running stream, then RB_OPEN; done is 0 without rec_done
  task automatic record_open(output bit done);
    void'(model.capture_start(cycle, 0));
    strobe(STB_CAP_START);
    gen_budget = -1;
    for (int i = 0; i < 400 && done_q.size() == 0; i++) @(posedge clk_core);
    gen_budget = 0;
    done = done_q.size() != 0;
    if (!done) return;
    void'(done_q.pop_front());
    void'(code_q.pop_front());
    reg_write(REG_RB_OPEN, 32'h1);
    void'(model.readback_open());
  endtask

  task automatic record_close();
    reg_write(REG_RB_CLOSE, 32'h1);
    model.readback_close();
    if (model.worst_latency > LATENCY_LIMIT) fail($sformatf("capture latency %0d cycles, over %0d", model.worst_latency, LATENCY_LIMIT));
    checks_record++;
  endtask

  // READS THE TOP NEVER ISSUES
  // A broadcast read goes on at dnx_* one cycle later, and no site answers it.
  task automatic bcast_read_check(logic [1:0] space, int addr);
    bit passed_on = 0;
    bit answered = 0;
    @(posedge clk_core);
    #1;
    dn_valid = 1'b1;
    dn_write = 1'b0;
    dn_bcast = 1'b1;
    dn_space = space;
    dn_addr = addr[9:0];
    @(posedge clk_core);
    #1;
    bus_idle();
    passed_on = dnx_valid === 1'b1 && dnx_bcast === 1'b1 && dnx_write === 1'b0 && dnx_space === space;
    repeat (3 * ANSWER_CYCLES) begin
      @(negedge clk_core);
      if (up_valid !== 1'b0) answered = 1;
    end
    checks_answer++;
    if (!passed_on) fail($sformatf("broadcast read of space %0d not passed on at dnx", space));
    if (answered) fail($sformatf("broadcast read of space %0d answered on up_valid", space));
  endtask

  // reads on consecutive cycles, each answered ANSWER_CYCLES after its own
  task automatic read_burst(logic [1:0] space, int addrs [$], output logic [31:0] data [$], output logic error [$]);
    longint issued [$];
    longint answered [$];
    data.delete();
    error.delete();
    fork
      begin
        foreach (addrs[i]) begin
          @(posedge clk_core);
          #1;
          dn_valid = 1'b1;
          dn_write = 1'b0;
          dn_space = space;
          dn_addr = addrs[i][9:0];
          issued.push_back(cycle);
        end
        @(posedge clk_core);
        #1;
        bus_idle();
      end
      begin
        for (int waited = 0; waited < addrs.size() + 4 * ANSWER_CYCLES && data.size() < addrs.size(); waited++) begin
          @(negedge clk_core);
          if (up_valid === 1'b1) begin
            data.push_back(up_rdata);
            error.push_back(up_err);
            answered.push_back(cycle);
          end else if (up_valid !== 1'b0) begin
            fail("up_valid unknown");
          end
        end
      end
    join
    checks_answer++;
    if (data.size() != addrs.size()) fail($sformatf("%0d answers to %0d reads on consecutive cycles", data.size(), addrs.size()));
    foreach (answered[i]) begin
      if (answered[i] - issued[i] != ANSWER_CYCLES) fail($sformatf("read %0d of a burst answered %0d cycles after it", i, answered[i] - issued[i]));
    end
  endtask

  // Readback reads of one bank on consecutive cycles, bank by bank, then one position three times
  // and the record backwards. The readout job of the top reads positions in order, so a bank
  // sees at most one read in four cycles there.
  task automatic consecutive_reads();
    int addrs [$];
    logic [31:0] data [$];
    logic error [$];
    bit done;
    reg_write(REG_CAP_CFG, {5'h0, 11'd5, 5'h0, 11'd64});
    lock_and_record(9, 37, 0);
    record_open(done);
    if (!done) begin
      fail("record for the read bursts: no rec_done");
      return;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 16; word++) addrs.push_back(4 * word + bank);
    end
    addrs.push_back(6);
    addrs.push_back(6);
    addrs.push_back(6);
    for (int a = 63; a >= 0; a--) addrs.push_back(a);
    read_burst(2'd2, addrs, data, error);
    foreach (data[i]) begin
      checks_sample++;
      if (error[i] !== 1'b0) fail($sformatf("readback %0d of a burst with up_err", addrs[i]));
      else if (!model.readback_check(addrs[i], data[i])) fail($sformatf("burst read %0d: position %0d is 0x%08h, expected 0x%08h", i, addrs[i], data[i], model.readback(addrs[i])));
    end
    record_close();
    reg_write(REG_CAP_CFG, {5'h0, 11'd3, 5'h0, 11'd16});
  endtask

  // WATCHDOG
  initial begin
    #(1000.0 * 1000.0);
    $display("WATCHDOG: still running after 1000 us");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    logic [31:0] data;
    int periods [5] = '{5, 7, 8, 16, 9};
    int offsets [4] = '{0, 31, 64, 127};
    model = new(0);
    model.p = P;
    errors = 0;
    cycle = 0;
    monitors_on = 0;
    gen_period = 5;
    gen_offset = 0;
    gen_phase = 0;
    gen_budget = 0;
    gen_carry = 32'h0;
    gen_carry_bits = 0;
    cap_valid = 1'b0;
    cap_data = 128'h0;
    bus_idle();
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    repeat (8) @(posedge clk_core);
    monitors_on = 1;

    reg_read(REG_SITE_ID, data);
    checks_answer++;
    if (data !== site_id_value(0, P)) fail($sformatf("SITE_ID 0x%08h, expected 0x%08h", data, site_id_value(0, P)));
    reg_write(REG_SYNC_PAT, SYNC_PATTERN);
    reg_write(REG_CAP_CFG, {5'h0, 11'd3, 5'h0, 11'd16});

    // frame periods that are and are not multiples of 128/P, with a record at each
    foreach (periods[f]) begin
      foreach (offsets[o]) lock_and_record(periods[f], offsets[o], 1);
    end

    // every offset at F = 5
    for (int o = 0; o < 128; o++) lock_and_record(5, o, 0);

    // broadcast reads of every space, then a read of this site
    for (int space = 0; space < 3; space++) bcast_read_check(space[1:0], 4);
    reg_read(REG_SITE_ID, data);
    checks_answer++;
    if (data !== site_id_value(0, P)) fail($sformatf("SITE_ID 0x%08h after broadcast reads, expected 0x%08h", data, site_id_value(0, P)));
    consecutive_reads();

    repeat (20) @(posedge clk_core);
    $display("COMPARED lock states %0d, records %0d, samples %0d, answers %0d", checks_lock, checks_record, checks_sample, checks_answer);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
