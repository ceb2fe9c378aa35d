// Self-checking testbench of one dss_site as an outer and as an inner site: lock, alignment, the buses and start decisions
`timescale 1ns/1ps
module dss_site_tb;
  import dss_model_pkg::*;

  // P = 16 from the site bench script, else the site as it stands
`ifdef SITE_BENCH_P
  localparam int P = `SITE_BENCH_P;
`else
  localparam int P = 128;
`endif
  localparam int OUTER_ANSWER = 5;         // dn to up answer of an outer site
  localparam int INNER_ANSWER = 8;         // and of an inner one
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

  // SITE PLACE
  // The bench runs once as outer site 0, then after a reset as inner site 1.
  logic [1:0] site;
  logic outer;
  int answer_cycles;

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
    .rec_done(rec_done), .rec_code(rec_code), .site_id(site), .site_outer(outer)
  );

  // BOOKKEEPING
  dss_site_model model;
  int errors;
  int checks_lock;
  int checks_sample;
  int checks_record;
  int checks_answer;
  int checks_directed;
  bit monitors_on;
  bit directed;                            // a directed case checks rec_done and src_valid itself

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
    dn_site = site;
    dn_space = 2'd0;
    dn_addr = index[9:0];
    dn_wdata = {32'h0, data};
    @(posedge clk_core);
    #1;
    bus_idle();
    model.write_reg(index, data);
  endtask

  // a read, answered exactly answer_cycles after the command
  task automatic bus_read(logic [1:0] space, int addr, output logic [31:0] data, output logic error);
      longint issued;
    int waited = 0;
    @(posedge clk_core);
    #1;
    dn_valid = 1'b1;
    dn_write = 1'b0;
    dn_site = site;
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
    else if (cycle - issued != answer_cycles) fail($sformatf("answer %0d cycles after the command, expected %0d", cycle - issued, answer_cycles));
    if (up_site !== site) fail($sformatf("answer names site %0d, expected %0d", up_site, site));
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
    dn_mask = 4'h1 << site;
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
  // The model judges each rec_done outside the directed cases. Inside them
  // rec_done, src_valid and the read answers are collected for the case.
  longint done_q [$];
  int code_q [$];
  longint done_cycles [$];
  int done_codes [$];
  longint word_cycles [$];
  logic [63:0] words [$];
  longint answer_at [$];
  logic [31:0] answer_data [$];
  bit answer_error [$];

  always @(negedge clk_core) begin
    if (monitors_on) begin
      if (rec_done === 1'b1 && directed) begin
        done_cycles.push_back(cycle);
        done_codes.push_back(int'(rec_code));
      end else if (rec_done === 1'b1) begin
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
      if (directed) begin
        if (src_valid === 1'b1) begin
          word_cycles.push_back(cycle);
          words.push_back(src_data);
        end else if (src_valid !== 1'b0) begin
          fail("src_valid unknown");
        end
        if (up_valid === 1'b1) begin
          answer_at.push_back(cycle);
          answer_data.push_back(up_rdata);
          answer_error.push_back(up_err);
        end
      end else if (src_valid !== 1'b0) begin
        fail("src_valid with no play");
      end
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
    repeat (3 * answer_cycles) begin
      @(negedge clk_core);
      if (up_valid !== 1'b0) answered = 1;
    end
    checks_answer++;
    if (!passed_on) fail($sformatf("broadcast read of space %0d not passed on at dnx", space));
    if (answered) fail($sformatf("broadcast read of space %0d answered on up_valid", space));
  endtask

  // reads on consecutive cycles, each answered answer_cycles after its own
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
          dn_site = site;
          dn_space = space;
          dn_addr = addrs[i][9:0];
          issued.push_back(cycle);
        end
        @(posedge clk_core);
        #1;
        bus_idle();
      end
      begin
        for (int waited = 0; waited < addrs.size() + 4 * answer_cycles && data.size() < addrs.size(); waited++) begin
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
      if (answered[i] - issued[i] != answer_cycles) fail($sformatf("read %0d of a burst answered %0d cycles after it", i, answered[i] - issued[i]));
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

  // DIRECTED PROGRAMS
  // A program puts commands on dn_* in exact cycles counted from its cycle 0. A
  // register or waveform command and a strobe can share a cycle.
  localparam int DO_WRITE = 0;
  localparam int DO_WAVE_WRITE = 1;
  localparam int DO_READ = 2;
  localparam int DO_STROBE = 3;
  localparam int DO_WAVE_READ = 4;

  localparam int START = 1 << STB_SRC_START;
  localparam int STOP = 1 << STB_SRC_STOP;
  localparam int TRIGGER = 1 << STB_TRIG;
  localparam int CAPTURE = 1 << STB_CAP_START;
  localparam int CAPTURE_STOP = 1 << STB_CAP_STOP;

  // Cycles from a command on the bus master's output, which is one cycle
  // before an outer site's pins and level with an inner site's pins.
  localparam int START_TO_WORD = 9;        // source start to the first src_valid
  localparam int TRIGGER_TO_WORD = 8;      // trigger of an armed source to the first src_valid
  localparam int START_TO_REFUSAL = 4;     // refused capture start to rec_done

  localparam logic [31:0] N16_M3 = {5'h0, 11'd3, 5'h0, 11'd16};
  localparam logic [31:0] N16_M5 = {5'h0, 11'd5, 5'h0, 11'd16};
  localparam logic [31:0] N8_M2 = {5'h0, 11'd2, 5'h0, 11'd8};
  localparam logic [31:0] N64_M7 = {5'h0, 11'd7, 5'h0, 11'd64};
  localparam logic [31:0] N1020_M765 = {5'h0, 11'd765, 5'h0, 11'd1020};  // refused only at the end of the GCD
  localparam logic [31:0] N1024_M1023 = {5'h0, 11'd1023, 5'h0, 11'd1024};
  localparam logic [63:0] SAMPLES_100 = 64'h0019_0019_0019_0019;  // W 16, samples 100 to 103
  localparam logic [63:0] SAMPLES_200 = 64'h0032_0032_0032_0032;
  localparam logic [63:0] NEW_WORD = 64'hC0DE_0007_5EED_0007;

  typedef struct {
    int at;
    int kind;
    int address;
    logic [63:0] data;
  } command_t;

  command_t program_q [$];
  int capture_gaps [14] = '{0, 1, 2, 3, 4, 6, 8, 9, 10, 11, 12, 16, 24, 36};
  longint start_latency;                   // from the site's own pins
  longint trigger_latency;
  longint refusal_latency;
  longint program_start;
  longint read_issued [$];
  logic [31:0] read_data [$];
  bit read_error [$];
  string case_name;
  int case_errors;
  longint outer_seen [string];

  function automatic void plan(int at, int kind, int address, logic [63:0] data);
    command_t command;
    command.at = at;
    command.kind = kind;
    command.address = address;
    command.data = data;
    program_q.push_back(command);
  endfunction

  function automatic void plan_write(int at, int index, logic [31:0] data);
    plan(at, DO_WRITE, index, {32'h0, data});
  endfunction

  function automatic void plan_wave(int at, int word, logic [63:0] data);
    plan(at, DO_WAVE_WRITE, word, data);
  endfunction

  function automatic void plan_read(int at, int index);
    plan(at, DO_READ, index, 64'h0);
  endfunction

  function automatic void plan_wave_read(int at, int word, int half);
    plan(at, DO_WAVE_READ, 2 * word + half, 64'h0);
  endfunction

  function automatic void plan_strobe(int at, int kinds);
    plan(at, DO_STROBE, kinds, 64'h0);
  endfunction

  // the program, then tail cycles, with the read answers in read_data in issue order
  task automatic run_program(int tail);
    int last = 0;
    foreach (program_q[i]) if (program_q[i].at > last) last = program_q[i].at;
    read_issued.delete();
    read_data.delete();
    read_error.delete();
    answer_at.delete();
    answer_data.delete();
    answer_error.delete();
    done_cycles.delete();
    done_codes.delete();
    word_cycles.delete();
    words.delete();
    @(posedge clk_core);
    #1;
    program_start = cycle;
    for (int t = 0; t <= last; t++) begin
      int commands = 0;
      bus_idle();
      foreach (program_q[i]) begin
        command_t command = program_q[i];
        if (command.at != t) continue;
        if (command.kind == DO_STROBE) begin
          dn_stb = dn_stb | command.address[4:0];
          dn_mask = 4'h1 << site;
          continue;
        end
        commands++;
        dn_valid = 1'b1;
        dn_site = site;
        dn_write = command.kind == DO_WRITE || command.kind == DO_WAVE_WRITE;
        dn_space = (command.kind == DO_WAVE_WRITE || command.kind == DO_WAVE_READ) ? 2'd1 : 2'd0;
        dn_addr = (command.kind == DO_WAVE_WRITE) ? {command.address[8:0], 1'b0} : command.address[9:0];
        dn_wdata = command.data;
        if (!dn_write) read_issued.push_back(cycle);
      end
      if (commands > 1) fail($sformatf("%s: two bus commands in program cycle %0d", case_name, t));
      @(posedge clk_core);
      #1;
    end
    bus_idle();
    program_q.delete();
    repeat (tail) @(posedge clk_core);
    foreach (read_issued[i]) begin
      checks_answer++;
      if (i >= answer_at.size()) begin
        fail($sformatf("%s: no answer to program read %0d", case_name, i));
        read_data.push_back(32'hx);
        read_error.push_back(1'b1);
      end else begin
        if (answer_at[i] - read_issued[i] != answer_cycles)
          fail($sformatf("%s: program read %0d answered after %0d cycles, expected %0d", case_name, i, answer_at[i] - read_issued[i], answer_cycles));
        read_data.push_back(answer_data[i]);
        read_error.push_back(answer_error[i]);
      end
    end
  endtask

  // cycle in which the site acts on program cycle x: its dn register at an
  // outer site, the register behind it at an inner one
  function automatic longint act(int x);
    return program_start + x + (outer ? 1 : 2);
  endfunction

  // an event's cycle counted from program cycle x on the bus
  function automatic longint from_bus(longint event_cycle, int x);
    return event_cycle - (program_start + x - (outer ? 1 : 0));
  endfunction

  // The outer pass keeps each figure and the inner pass must match it
  function automatic void same_at_both(string key, longint value);
    checks_directed++;
    $display("SEEN at the %s site: %s %0d", outer ? "outer" : "inner", key, value);
    if (outer) begin
      outer_seen[key] = value;
    end else if (!outer_seen.exists(key)) begin
      fail($sformatf("%s: not seen at the outer site", key));
    end else if (outer_seen[key] != value) begin
      fail($sformatf("%s: %0d at the inner site, %0d at the outer site", key, value, outer_seen[key]));
    end
  endfunction

  // a program read of a register, which is never answered with up_err
  function automatic void expect_read(int index, string what, logic [31:0] expected, logic [31:0] mask);
    checks_directed++;
    if (index >= read_data.size()) fail($sformatf("%s: no program read %0d", case_name, index));
    else if (read_error[index] !== 1'b0) fail($sformatf("%s: %s read with up_err", case_name, what));
    else if ((read_data[index] & mask) !== (expected & mask))
      fail($sformatf("%s: %s 0x%08h, expected 0x%08h (mask 0x%08h)", case_name, what, read_data[index], expected, mask));
  endfunction

  function automatic void expect_value(string what, logic [31:0] seen, logic [31:0] expected, logic [31:0] mask);
    checks_directed++;
    if ((seen & mask) !== (expected & mask))
      fail($sformatf("%s: %s 0x%08h, expected 0x%08h (mask 0x%08h)", case_name, what, seen, expected, mask));
  endfunction

  // the whole play: count words, each of them data
  function automatic void expect_play(int count, logic [63:0] data);
    checks_directed++;
    if (words.size() != count) fail($sformatf("%s: %0d source words, expected %0d", case_name, words.size(), count));
    foreach (words[i]) begin
      if (words[i] !== data) fail($sformatf("%s: source word %0d is 0x%016h, expected 0x%016h", case_name, i, words[i], data));
    end
  endfunction

  function automatic void expect_done(int index, int code);
    checks_directed++;
    if (index >= done_codes.size()) fail($sformatf("%s: no rec_done %0d", case_name, index));
    else if (done_codes[index] != code) fail($sformatf("%s: rec_done %0d with rec_code %0d, expected %0d", case_name, index, done_codes[index], code));
  endfunction

  function automatic void expect_done_count(int count);
    checks_directed++;
    if (done_codes.size() != count) fail($sformatf("%s: %0d rec_done pulses, expected %0d", case_name, done_codes.size(), count));
  endfunction

  task automatic expect_register(int index, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    reg_read(index, data);
    expect_value($sformatf("register %0d", index), data, expected, mask);
  endtask

  task automatic expect_wave(int word, logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;
    logic error;
    bus_read(2'd1, 2 * word, low, error);
    bus_read(2'd1, 2 * word + 1, high, error);
    checks_directed++;
    if ({high, low} !== expected) fail($sformatf("%s: waveform word %0d is 0x%08h%08h, expected 0x%016h", case_name, word, high, low, expected));
  endtask

  // SITE RESET AND SET-UP
  task automatic site_reset();
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    repeat (8) @(posedge clk_core);
    model.reset();
  endtask

  task automatic case_begin(string name);
    case_name = $sformatf("%s at the %s site", name, outer ? "outer" : "inner");
    case_errors = errors;
    site_reset();
    directed = 1;
  endtask

  task automatic case_end();
    gen_budget = 0;
    repeat (4) @(posedge clk_core);
    directed = 0;
    $display("CASE %s: %s", case_name, errors == case_errors ? "PASS" : $sformatf("FAIL, %0d errors", errors - case_errors));
  endtask

  // No CAP_CFG write in the 40 cycles and no SRC_* write in the 14 cycles before cycle 0
  task automatic settle();
    repeat (45) @(posedge clk_core);
  endtask

  task automatic source_setup(logic [31:0] config_word, int first, int length, int passes);
    reg_write(REG_SRC_CFG, config_word);
    reg_write(REG_SRC_START, first);
    reg_write(REG_SRC_LEN, length);
    reg_write(REG_SRC_REPEAT, passes);
  endtask

  // word w holds w in each 16-bit lane, so W 16 sample s reads s / 4
  task automatic wave_fill();
    for (int w = 0; w < 512; w++) begin
      @(posedge clk_core);
      #1;
      dn_valid = 1'b1;
      dn_write = 1'b1;
      dn_site = site;
      dn_space = 2'd1;
      dn_addr = {w[8:0], 1'b0};
      dn_wdata = w * 64'h0001_0001_0001_0001;
    end
    @(posedge clk_core);
    #1;
    bus_idle();
  endtask

  task automatic wave_restore(int word);
    plan_wave(0, word, word * 64'h0001_0001_0001_0001);
    run_program(4);
  endtask

  // SOURCE CASES OF ISSUE 34
  // a: a SRC_START write after the start, while the set-up of the write before
  // it runs, must not change the play
  task automatic case_a();
    case_begin("case a");
    source_setup(16, 0, 4, 1);
    settle();
    plan_write(0, REG_SRC_START, 100);
    plan_strobe(1, START);
    plan_read(2, REG_SRC_STATUS);
    plan_write(4, REG_SRC_START, 200);
    run_program(60);
    expect_read(0, "SRC_STATUS after the start", 32'h1, 32'hF);
    expect_play(1, SAMPLES_100);
    if (words.size() > 0) begin
      checks_directed++;
      if (from_bus(word_cycles[0], 1) < START_TO_WORD) fail($sformatf("%s: first word %0d cycles after the start", case_name, from_bus(word_cycles[0], 1)));
      same_at_both("a: start to first word", from_bus(word_cycles[0], 1));
    end
    expect_register(REG_SRC_STATUS, 32'h0, 32'hFFFF_FFFF);

    // the write behind the start is set up after the play began: a later start plays from 200
    plan_strobe(0, START);
    run_program(40);
    expect_play(1, SAMPLES_200);
    checks_directed++;
    if (words.size() > 0 && from_bus(word_cycles[0], 0) != START_TO_WORD)
      fail($sformatf("%s: the later start's first word %0d cycles after it on the bus, expected %0d", case_name, from_bus(word_cycles[0], 0), START_TO_WORD));
    case_end();
  endtask

  // c: a trigger in the cycle after the arming start starts the play
  task automatic case_c();
    case_begin("case c");
    source_setup(16 | 32'h100, 100, 4, 1);
    settle();
    plan_strobe(0, START);
    plan_read(1, REG_SRC_STATUS);
    plan_strobe(1, TRIGGER);
    plan_read(2, REG_SRC_STATUS);
    run_program(60);
    expect_read(0, "SRC_STATUS in the trigger's cycle", 32'h2, 32'hF);
    expect_read(1, "SRC_STATUS after the trigger", 32'h1, 32'hF);
    expect_play(1, SAMPLES_100);
    if (words.size() > 0) begin
      checks_directed++;
      if (from_bus(word_cycles[0], 1) != TRIGGER_TO_WORD)
        fail($sformatf("%s: first word %0d cycles after the trigger on the bus, expected %0d", case_name, from_bus(word_cycles[0], 1), TRIGGER_TO_WORD));
      trigger_latency = word_cycles[0] - (program_start + 1);
    end
    case_end();
  endtask

  // c': SRC_CFG[8] written in the cycle before the start, the trigger while
  // the set-up of that write runs
  task automatic case_c_prime();
    case_begin("case c'");
    source_setup(16, 100, 4, 1);
    settle();
    plan_write(0, REG_SRC_CFG, 16 | 32'h100);
    plan_strobe(1, START);
    plan_read(2, REG_SRC_STATUS);
    plan_strobe(4, TRIGGER);
    plan_read(5, REG_SRC_STATUS);
    run_program(60);
    expect_read(0, "SRC_STATUS after the start", 32'h2, 32'hF);
    expect_read(1, "SRC_STATUS after the trigger", 32'h1, 32'hF);
    expect_play(1, SAMPLES_100);
    if (words.size() > 0) begin
      checks_directed++;
      if (from_bus(word_cycles[0], 4) < TRIGGER_TO_WORD) fail($sformatf("%s: first word %0d cycles after the trigger", case_name, from_bus(word_cycles[0], 4)));
      same_at_both("c': trigger to first word", from_bus(word_cycles[0], 4));
    end
    case_end();
  endtask

  // f: a refused start followed by a stop keeps the refusal
  task automatic case_f();
    case_begin("case f");
    source_setup(24, 1462, 4, 1);
    settle();
    plan_strobe(0, START);
    plan_strobe(1, STOP);
    plan_read(1, REG_SRC_STATUS);
    run_program(40);
    expect_read(0, "SRC_STATUS in the stop's cycle", 32'h4, 32'hFFFF_FFFF);
    expect_play(0, 64'h0);
    expect_register(REG_SRC_STATUS, 32'h4, 32'hFFFF_FFFF);
    case_end();
  endtask

  // g: an accepted start followed by a stop clears what the last play, an
  // ignored waveform write and a refused start left
  task automatic case_g();
    logic [31:0] status;
    case_begin("case g");

    // twelve passes of 68 bits, a bubble at each pass boundary
    source_setup(17, 0, 4, 12);
    settle();
    plan_strobe(0, START);
    run_program(60);
    expect_register(REG_SRC_STATUS, 32'h000B_0000, 32'hFFFF_FFFF);

    // an ignored waveform write while armed, then a refused start
    source_setup(16 | 32'h100, 100, 4, 1);
    settle();
    plan_strobe(0, START);
    plan_wave(2, 7, NEW_WORD);
    plan_strobe(4, STOP);
    run_program(10);
    reg_write(REG_SRC_LEN, 0);
    settle();
    plan_strobe(0, START);
    run_program(10);
    reg_read(REG_SRC_STATUS, status);
    expect_value("SRC_STATUS before the start", status, 32'h000B_000C, 32'hFFFF_FFFF);

    source_setup(16, 100, 4, 1);
    settle();
    plan_strobe(0, START);
    plan_strobe(1, STOP);
    plan_read(1, REG_SRC_STATUS);
    run_program(40);
    expect_read(0, "SRC_STATUS in the stop's cycle", 32'h1, 32'hF);
    expect_play(0, 64'h0);
    reg_read(REG_SRC_STATUS, status);
    expect_value("SRC_STATUS flags", status, 32'h0, 32'h0000_FFFF);
    expect_value("SRC_STATUS bubble count", status, 32'h0, 32'hFFFF_0000);
    expect_wave(7, 7 * 64'h0001_0001_0001_0001);
    case_end();
  endtask

  // h and h': a waveform write after a start, while the set-up of a SRC_CFG
  // write runs, is judged by the start's outcome
  task automatic case_h(bit accepted);
    case_begin(accepted ? "case h'" : "case h");
    wave_restore(7);
    source_setup(8, 100, accepted ? 4 : 0, 1);
    settle();
    plan_write(0, REG_SRC_CFG, 16);
    plan_strobe(1, START);
    plan_read(2, REG_SRC_STATUS);
    plan_wave(3, 7, NEW_WORD);
    run_program(60);
    expect_read(0, "SRC_STATUS after the start", accepted ? 32'h1 : 32'h4, 32'hFFFF_FFFF);
    expect_play(accepted ? 1 : 0, SAMPLES_100);
    expect_register(REG_SRC_STATUS, accepted ? 32'h8 : 32'h4, 32'hFFFF_FFFF);
    expect_wave(7, accepted ? 7 * 64'h0001_0001_0001_0001 : NEW_WORD);
    wave_restore(7);
    case_end();
  endtask

  // RECORD CASES OF ISSUE 34
  // d and e: a start refused for its N and M, then a stop or a second start
  task automatic case_d_e(bit second_start);
    case_begin(second_start ? "case e" : "case d");
    reg_write(REG_CAP_CFG, N8_M2);
    settle();
    plan_strobe(0, CAPTURE);
    plan_strobe(1, second_start ? CAPTURE : CAPTURE_STOP);
    run_program(40);
    expect_done_count(second_start ? 2 : 1);
    for (int i = 0; i < done_codes.size(); i++) begin
      expect_done(i, CODE_BAD_NM);
      checks_directed++;
      if (from_bus(done_cycles[i], i) != START_TO_REFUSAL)
        fail($sformatf("%s: rec_done %0d is %0d cycles after its start on the bus, expected %0d", case_name, i, from_bus(done_cycles[i], i), START_TO_REFUSAL));
    end
    if (!second_start && done_cycles.size() > 0) refusal_latency = done_cycles[0] - program_start;
    expect_register(REG_REFUSED, second_start ? 32'h0200 : 32'h0100, 32'hFFFF_FFFF);
    expect_register(REG_CAP_STATUS, 32'h0003_0000, 32'h0007_7C00);
    case_end();
  endtask

  // b and b': CAP_CFG written in the cycle before the start and again three
  // cycles after it, on a locked stream
  task automatic case_b(string name, logic [31:0] rewrite);
    case_begin(name);
    reg_write(REG_SYNC_PAT, SYNC_PATTERN);
    reg_write(REG_CAP_CFG, N16_M3);
    lock_and_record(8, 37, 0);
    gen_budget = -1;
    settle();
    plan_write(0, REG_CAP_CFG, N16_M5);
    plan_strobe(1, CAPTURE);
    plan_read(2, REG_CAP_STATUS);
    plan_write(4, REG_CAP_CFG, rewrite);
    run_program(100);
    gen_budget = 0;
    expect_read(0, "CAP_STATUS after the start", 32'h0000_4402, 32'h0000_7C03);
    expect_done_count(1);
    expect_done(0, CODE_DONE);
    expect_register(REG_REFUSED, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_CAP_CFG, rewrite, 32'hFFFF_FFFF);
    if (done_cycles.size() == 0) begin
      case_end();
      return;
    end

    // set-up at most 35 cycles, a frame of 8 words, 4 words, the capture latency
    checks_directed++;
    if (done_cycles[0] > act(0) + 36 + 8 + 4 + LATENCY_LIMIT + 2) fail($sformatf("%s: rec_done %0d cycles after the start acted", case_name, done_cycles[0] - act(1)));

    record_read_check(done_cycles[0], 16, 5);

    // The write behind the start is set up once the start was armed, so a
    // later start takes the N and M written then.
    gen_budget = -1;
    plan_strobe(0, CAPTURE);
    run_program(rewrite == N8_M2 ? 10 : 150);
    gen_budget = 0;
    expect_done_count(1);
    if (rewrite == N8_M2) begin
      expect_done(0, CODE_BAD_NM);
      checks_directed++;
      if (done_cycles.size() > 0 && from_bus(done_cycles[0], 0) != START_TO_REFUSAL)
        fail($sformatf("%s: the later start's rec_done %0d cycles after it on the bus, expected %0d", case_name, from_bus(done_cycles[0], 0), START_TO_REFUSAL));
    end else begin
      expect_done(0, CODE_DONE);
      if (done_cycles.size() > 0) record_read_check(done_cycles[0], int'(rewrite[10:0]), int'(rewrite[26:16]));
    end
    case_end();
  endtask

  // the record that ended at done_cycle, read back by position against the model
  task automatic record_read_check(longint done_cycle, int n, int m);
    logic [31:0] data;
    logic error;
    longint t0;
    dss_record record;
    t0 = model.find_record_start(done_cycle, model.lock_offset, n);
    checks_directed++;
    if (t0 < 0) begin
      fail($sformatf("%s: no sync word in lane 0 before rec_done (N %0d)", case_name, n));
      return;
    end
    record = model.build_record(t0, model.lock_offset, n, m);
    reg_write(REG_RB_OPEN, 32'h1);
    for (int a = 0; a < n; a++) begin
      bus_read(2'd2, a, data, error);
      checks_sample++;
      if (error !== 1'b0 || data !== record.position[a])
        fail($sformatf("%s: position %0d is 0x%08h, expected 0x%08h (N %0d, M %0d)", case_name, a, data, record.position[a], n, m));
    end
    reg_write(REG_RB_CLOSE, 32'h1);
  endtask

  task automatic source_latency();
    case_begin("start latency");
    source_setup(16, 100, 4, 1);
    settle();
    plan_strobe(0, START);
    run_program(40);
    expect_play(1, SAMPLES_100);
    if (words.size() > 0) begin
      checks_directed++;
      start_latency = word_cycles[0] - program_start;
      if (from_bus(word_cycles[0], 0) != START_TO_WORD)
        fail($sformatf("%s: first word %0d cycles after the start on the bus, expected %0d", case_name, from_bus(word_cycles[0], 0), START_TO_WORD));
    end
    case_end();
  endtask

  // WRITES AND STROBES THAT MEET AT A SITE
  // A write and a strobe on the pins in one cycle act in one cycle, and the
  // strobe sees the registers before the write. Every figure is counted from
  // the bus and must be the same at the inner and the outer site.
  task automatic write_then_start(int gap);
    case_begin($sformatf("SRC_START write, source start %0d cycles later", gap));
    source_setup(16, 100, 4, 1);
    settle();
    plan_write(0, REG_SRC_START, 200);
    plan_strobe(gap, START);
    run_program(60);
    expect_play(1, gap == 0 ? SAMPLES_100 : SAMPLES_200);
    if (words.size() > 0) begin
      same_at_both($sformatf("source start %0d cycles after a SRC_START write: first word", gap), from_bus(word_cycles[0], gap));
      checks_directed++;
      if ((gap == 0 || gap > 8) && from_bus(word_cycles[0], gap) != START_TO_WORD)
        fail($sformatf("%s: first word %0d cycles after the start on the bus, expected %0d", case_name, from_bus(word_cycles[0], gap), START_TO_WORD));
    end
    case_end();
  endtask

  task automatic write_then_capture(int gap);
    case_begin($sformatf("CAP_CFG write, capture start %0d cycles later", gap));
    reg_write(REG_CAP_CFG, N16_M5);
    settle();
    plan_write(0, REG_CAP_CFG, N1020_M765);
    plan_strobe(gap, CAPTURE);
    plan_read(gap + 1, REG_CAP_STATUS);
    plan_strobe(gap + 50, CAPTURE_STOP);
    run_program(20);
    expect_done_count(1);
    expect_done(0, gap == 0 ? CODE_EARLY : CODE_BAD_NM);
    same_at_both($sformatf("capture start %0d cycles after a CAP_CFG write: CAP_STATUS", gap), read_data[0]);
    if (gap == 0) expect_read(0, "CAP_STATUS after the start", 32'h0000_4400, 32'h0000_7C00);
    if (gap > 35) expect_read(0, "CAP_STATUS after the start", 32'h0, 32'h0000_7C00);
    if (done_cycles.size() > 0) begin
      same_at_both($sformatf("capture start %0d cycles after a CAP_CFG write: rec_done", gap), from_bus(done_cycles[0], gap));
      checks_directed++;
      if (gap > 35 && from_bus(done_cycles[0], gap) != START_TO_REFUSAL)
        fail($sformatf("%s: rec_done %0d cycles after the start on the bus, expected %0d", case_name, from_bus(done_cycles[0], gap), START_TO_REFUSAL));
      if (gap > 0 && gap <= 35 && done_cycles[0] > act(0) + 35 + 2) fail($sformatf("%s: rec_done %0d cycles after the write acted, over the set-up", case_name, done_cycles[0] - act(0)));
    end
    expect_register(REG_REFUSED, gap == 0 ? 32'h0 : 32'h0100, 32'hFFFF_FFFF);
    case_end();
  endtask

  // STARTS AFTER A WAIT
  // A start that waited for a set-up, then a second start with no write
  // between them. The set-up ended when the first start took its range or was
  // decided, so the second is decided and played at the fixed latency.

  // the play of the waiting start begins 7 cycles after the write, its stop one cycle later
  task automatic start_after_wait(int wait_gap, int restart_gap);
    int restart = 8 + restart_gap;
    case_begin($sformatf("source start %0d cycles after a SRC_START write, stop, start %0d cycles later", wait_gap, restart_gap));
    source_setup(16, 0, 4, 1);
    settle();
    plan_write(0, REG_SRC_START, 100);
    plan_strobe(wait_gap, START);
    plan_strobe(8, STOP);
    plan_strobe(restart, START);
    run_program(30);
    expect_play(1, SAMPLES_100);
    if (words.size() > 0) begin
      checks_directed++;
      if (from_bus(word_cycles[0], restart) != START_TO_WORD)
        fail($sformatf("%s: first word %0d cycles after the second start on the bus, expected %0d", case_name, from_bus(word_cycles[0], restart), START_TO_WORD));
    end
    case_end();
  endtask

  // the waiting capture start is refused when the set-up ends, 11 cycles after the write
  task automatic capture_after_wait(int wait_gap, int restart);
    case_begin($sformatf("capture start %0d cycles after a CAP_CFG write, another in cycle %0d", wait_gap, restart));
    reg_write(REG_CAP_CFG, N16_M5);
    settle();
    plan_write(0, REG_CAP_CFG, N1020_M765);
    plan_strobe(wait_gap, CAPTURE);
    plan_strobe(restart, CAPTURE);
    run_program(20);
    expect_done_count(2);
    expect_done(0, CODE_BAD_NM);
    expect_done(1, CODE_BAD_NM);
    if (done_cycles.size() == 2) begin
      checks_directed++;
      if (from_bus(done_cycles[1], restart) != START_TO_REFUSAL)
        fail($sformatf("%s: second rec_done %0d cycles after its start on the bus, expected %0d", case_name, from_bus(done_cycles[1], restart), START_TO_REFUSAL));
    end
    expect_register(REG_REFUSED, 32'h0200, 32'hFFFF_FFFF);
    case_end();
  endtask

  // LONGEST REORDER SET-UP
  // The set-up is done at most 35 cycles after its CAP_CFG write, and a start
  // that waited begins its record at the first frame boundary after that. So a
  // start one cycle after the write may begin no later than a start 34 cycles
  // after it that finds the set-up done. Both runs begin at the same phase of
  // the frame, and the phases are swept so that one puts a boundary in the
  // cycle after the set-up. Returns the first word's cycle from the program.
  task automatic setup_run(int phase, bit waits, output longint first);
    longint t0;
    first = -1;
    case_begin($sformatf("N 1024, M 1023, capture start %0s, frame phase %0d", waits ? "1 cycle after the write" : "34 cycles after the program begins", phase));
    reg_write(REG_SYNC_PAT, SYNC_PATTERN);
    reg_write(REG_CAP_CFG, N1024_M1023);
    lock_and_record(8, 37, 0);
    gen_budget = -1;
    settle();
    @(negedge clk_core);
    while (gen_phase != phase) @(negedge clk_core);
    if (waits) begin
      plan_write(0, REG_CAP_CFG, N1024_M1023);
      plan_strobe(1, CAPTURE);
    end else begin
      plan_strobe(34, CAPTURE);
    end
    run_program(400);
    gen_budget = 0;
    expect_done_count(1);
    expect_done(0, CODE_DONE);
    if (done_cycles.size() > 0) begin
      t0 = model.find_record_start(done_cycles[0], model.lock_offset, 1024);
      checks_directed++;
      if (t0 < 0) fail($sformatf("%s: no sync word in lane 0 before rec_done", case_name));
      else first = model.stream.cycle(t0) - program_start;
    end
    case_end();
  endtask

  task automatic setup_longest(int phase);
    longint waited;
    longint found;
    setup_run(phase, 0, found);
    setup_run(phase, 1, waited);
    case_begin($sformatf("N 1024, M 1023, waiting start against a start after the set-up, frame phase %0d", phase));
    checks_directed++;
    $display("SEEN at the %s site: frame phase %0d, first record word in program cycle %0d after a waiting start, %0d after a start at 34", outer ? "outer" : "inner", phase, waited, found);
    if (waited < 0 || found < 0) fail($sformatf("%s: a record did not begin", case_name));
    else if (waited > found) fail($sformatf("%s: the record of the waiting start begins in cycle %0d, after the one of a start at 34 (%0d): the set-up took over 35 cycles", case_name, waited, found));
    case_end();
  endtask

  // a register read gap cycles after an accepted start
  task automatic start_then_read(int gap);
    case_begin($sformatf("source start, SRC_STATUS read %0d cycles later", gap));
    source_setup(16, 100, 4, 1);
    settle();
    plan_strobe(0, START);
    plan_read(gap, REG_SRC_STATUS);
    run_program(40);
    expect_read(0, "SRC_STATUS", gap == 0 ? 32'h0 : 32'h1, 32'hFFFF_FFFF);
    expect_play(1, SAMPLES_100);
    case_end();
  endtask

  // a waveform read gap cycles after an accepted start, with up_err while the source plays
  task automatic start_then_wave_read(int gap);
    case_begin($sformatf("source start, waveform read %0d cycles later", gap));
    source_setup(16, 100, 4, 1);
    settle();
    plan_strobe(0, START);
    plan_wave_read(gap, 9, 1);
    run_program(40);
    checks_directed++;
    if (read_error.size() == 0) fail($sformatf("%s: no answer", case_name));
    else if (gap == 0 && (read_error[0] !== 1'b0 || read_data[0] !== 32'h0009_0009))
      fail($sformatf("%s: answer 0x%08h, up_err %0b, expected 0x00090009 without up_err", case_name, read_data[0], read_error[0]));
    else if (gap != 0 && (read_error[0] !== 1'b1 || read_data[0] !== 32'h0))
      fail($sformatf("%s: answer 0x%08h, up_err %0b, expected 0 with up_err", case_name, read_data[0], read_error[0]));
    expect_play(1, SAMPLES_100);
    case_end();
  endtask

  // a waveform write gap cycles after an accepted start
  task automatic start_then_wave(int gap);
    case_begin($sformatf("source start, waveform write %0d cycles later", gap));
    wave_restore(7);
    source_setup(16, 100, 4, 1);
    settle();
    plan_strobe(0, START);
    plan_wave(gap, 7, NEW_WORD);
    run_program(40);
    expect_play(1, SAMPLES_100);
    expect_register(REG_SRC_STATUS, gap == 0 ? 32'h0 : 32'h8, 32'hFFFF_FFFF);
    expect_wave(7, gap == 0 ? NEW_WORD : 7 * 64'h0001_0001_0001_0001);
    wave_restore(7);
    case_end();
  endtask

  function automatic string latency_text(longint pins);
    if (pins < 0) return "not seen";
    return $sformatf("%0d and %0d", pins, pins + (outer ? 1 : 0));
  endfunction

  // every directed case at this site's place
  task automatic directed_cases();
    start_latency = -1;
    trigger_latency = -1;
    refusal_latency = -1;
    wave_fill();
    case_a();
    case_b("case b", N8_M2);
    case_b("case b'", N64_M7);
    case_c();
    case_c_prime();
    case_d_e(0);
    case_d_e(1);
    case_f();
    case_g();
    case_h(0);
    case_h(1);
    source_latency();
    for (int gap = 0; gap <= 10; gap++) write_then_start(gap);
    foreach (capture_gaps[i]) write_then_capture(capture_gaps[i]);

    // A fault that counts the cycles of a wait shows after waits of one parity
    // only, so the window after the set-up is swept after an odd and an even wait.
    for (int wait_gap = 1; wait_gap <= 6; wait_gap++) begin
      for (int gap = 1; gap <= 7; gap++) if (wait_gap <= 2 || gap == 1) start_after_wait(wait_gap, gap);
    end
    for (int wait_gap = 1; wait_gap <= 11; wait_gap++) begin
      for (int restart = 13; restart <= 24; restart++) if (wait_gap <= 2 || restart == 13) capture_after_wait(wait_gap, restart);
    end
    for (int phase = 0; phase < 8; phase++) setup_longest(phase);
    for (int gap = 0; gap <= 1; gap++) start_then_read(gap);
    for (int gap = 0; gap <= 1; gap++) start_then_wave_read(gap);
    for (int gap = 0; gap <= 1; gap++) start_then_wave(gap);
    $display("LATENCY %s site, cycles from its own pins and from the bus: source start to src_valid %s, trigger to src_valid %s, refused capture start to rec_done %s",
             outer ? "outer" : "inner", latency_text(start_latency), latency_text(trigger_latency), latency_text(refusal_latency));
  endtask

  // WATCHDOG
  initial begin
    #(4000.0 * 1000.0);
    $display("WATCHDOG: still running after 4000 us");
    $display("BENCH FAIL");
    $finish;
  end

  // LOCK, RECORD AND BUS CHECKS
  task automatic bus_suite();
    logic [31:0] data;
    int periods [5] = '{5, 7, 8, 16, 9};
    int offsets [4] = '{0, 31, 64, 127};
    reg_read(REG_SITE_ID, data);
    checks_answer++;
    if (data !== site_id_value(site, P)) fail($sformatf("SITE_ID 0x%08h, expected 0x%08h", data, site_id_value(site, P)));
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
    if (data !== site_id_value(site, P)) fail($sformatf("SITE_ID 0x%08h after broadcast reads, expected 0x%08h", data, site_id_value(site, P)));
    consecutive_reads();
  endtask

  // MAIN
  initial begin
    model = new(0);
    model.p = P;
    errors = 0;
    cycle = 0;
    monitors_on = 0;
    directed = 0;
    checks_directed = 0;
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
    site = 2'd0;
    outer = 1'b1;
    answer_cycles = OUTER_ANSWER;
    #(100.0);
    rst_n = 1'b1;
    repeat (8) @(posedge clk_core);
    monitors_on = 1;

    // outer site 0, then inner site 1, switched in reset
    for (int place = 0; place < 2; place++) begin
      rst_n = 1'b0;
      outer = place == 0;
      site = outer ? 2'd0 : 2'd1;
      answer_cycles = outer ? OUTER_ANSWER : INNER_ANSWER;
      site_reset();
      model.site = site;
      bus_suite();
      directed_cases();
    end

    repeat (20) @(posedge clk_core);
    $display("COMPARED lock states %0d, records %0d, samples %0d, answers %0d, directed %0d", checks_lock, checks_record, checks_sample, checks_answer, checks_directed);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
