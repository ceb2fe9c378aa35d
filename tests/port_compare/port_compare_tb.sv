// Release 1.2's site with release 2.4's repair and the site in rtl/ on one stimulus, compared at every output in every cycle.
`timescale 1ns/1ps
module port_compare_tb;

  parameter int P = 128;

  localparam int HUNT = 0;
  localparam int VERIFY = 1;
  localparam int LOCK = 2;

  // REGISTER INDEXES AND STROBES
  localparam int CAP_CFG = 1;
  localparam int SYNC_PAT = 2;
  localparam int SYNC_MASK = 3;
  localparam int LOCK_CFG = 4;
  localparam int HALF_CTRL = 5;
  localparam int CAP_STATUS = 6;
  localparam int SRC_CFG = 8;
  localparam int SRC_START = 9;
  localparam int SRC_LEN = 10;
  localparam int SRC_REPEAT = 11;
  localparam int RB_OPEN = 13;
  localparam int RB_CLOSE = 14;

  localparam int CAPTURE_START = 0;
  localparam int CAPTURE_STOP = 1;
  localparam int SOURCE_START = 2;
  localparam int SOURCE_STOP = 3;
  localparam int TRIGGER = 4;

  // CLOCK
  logic clk_core = 1'b0;
  always #4 clk_core = ~clk_core;

  // INPUTS, SHARED BY BOTH COPIES
  logic         rst_n;
  logic [127:0] cap_data;
  logic         cap_valid;
  logic         dn_valid;
  logic         dn_write;
  logic         dn_bcast;
  logic [1:0]   dn_site;
  logic [1:0]   dn_space;
  logic [9:0]   dn_addr;
  logic [63:0]  dn_wdata;
  logic [4:0]   dn_stb;
  logic [3:0]   dn_mask;
  logic         upx_valid;
  logic [1:0]   upx_site;
  logic         upx_err;
  logic [31:0]  upx_rdata;
  logic [3:0]   scan_in;
  logic [1:0]   site_id;
  logic         site_outer;

  // OUTPUTS OF RELEASE 1.2
  wire [63:0] ref_src_data;
  wire        ref_src_valid;
  wire        ref_up_valid;
  wire [1:0]  ref_up_site;
  wire        ref_up_err;
  wire [31:0] ref_up_rdata;
  wire        ref_dnx_valid;
  wire        ref_dnx_write;
  wire        ref_dnx_bcast;
  wire [1:0]  ref_dnx_site;
  wire [1:0]  ref_dnx_space;
  wire [9:0]  ref_dnx_addr;
  wire [63:0] ref_dnx_wdata;
  wire [4:0]  ref_dnx_stb;
  wire [3:0]  ref_dnx_mask;
  wire [3:0]  ref_scan_out;
  wire        ref_rec_done;
  wire [1:0]  ref_rec_code;

  // OUTPUTS OF THE RTL
  wire [63:0] dut_src_data;
  wire        dut_src_valid;
  wire        dut_up_valid;
  wire [1:0]  dut_up_site;
  wire        dut_up_err;
  wire [31:0] dut_up_rdata;
  wire        dut_dnx_valid;
  wire        dut_dnx_write;
  wire        dut_dnx_bcast;
  wire [1:0]  dut_dnx_site;
  wire [1:0]  dut_dnx_space;
  wire [9:0]  dut_dnx_addr;
  wire [63:0] dut_dnx_wdata;
  wire [4:0]  dut_dnx_stb;
  wire [3:0]  dut_dnx_mask;
  wire [3:0]  dut_scan_out;
  wire        dut_rec_done;
  wire [1:0]  dut_rec_code;

  r12_dss_site #(.P(P)) u_ref (
    .cap_data(cap_data), .cap_valid(cap_valid), .src_data(ref_src_data), .src_valid(ref_src_valid),
    .dn_valid(dn_valid), .dn_write(dn_write), .dn_bcast(dn_bcast), .dn_site(dn_site), .dn_space(dn_space),
    .dn_addr(dn_addr), .dn_wdata(dn_wdata), .dn_stb(dn_stb), .dn_mask(dn_mask),
    .up_valid(ref_up_valid), .up_site(ref_up_site), .up_err(ref_up_err), .up_rdata(ref_up_rdata),
    .dnx_valid(ref_dnx_valid), .dnx_write(ref_dnx_write), .dnx_bcast(ref_dnx_bcast), .dnx_site(ref_dnx_site),
    .dnx_space(ref_dnx_space), .dnx_addr(ref_dnx_addr), .dnx_wdata(ref_dnx_wdata), .dnx_stb(ref_dnx_stb),
    .dnx_mask(ref_dnx_mask),
    .upx_valid(upx_valid), .upx_site(upx_site), .upx_err(upx_err), .upx_rdata(upx_rdata),
    .clk_core(clk_core), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(ref_scan_out),
    .rec_done(ref_rec_done), .rec_code(ref_rec_code), .site_id(site_id), .site_outer(site_outer)
  );

  dss_site #(.P(P)) u_dut (
    .cap_data(cap_data), .cap_valid(cap_valid), .src_data(dut_src_data), .src_valid(dut_src_valid),
    .dn_valid(dn_valid), .dn_write(dn_write), .dn_bcast(dn_bcast), .dn_site(dn_site), .dn_space(dn_space),
    .dn_addr(dn_addr), .dn_wdata(dn_wdata), .dn_stb(dn_stb), .dn_mask(dn_mask),
    .up_valid(dut_up_valid), .up_site(dut_up_site), .up_err(dut_up_err), .up_rdata(dut_up_rdata),
    .dnx_valid(dut_dnx_valid), .dnx_write(dut_dnx_write), .dnx_bcast(dut_dnx_bcast), .dnx_site(dut_dnx_site),
    .dnx_space(dut_dnx_space), .dnx_addr(dut_dnx_addr), .dnx_wdata(dut_dnx_wdata), .dnx_stb(dut_dnx_stb),
    .dnx_mask(dut_dnx_mask),
    .upx_valid(upx_valid), .upx_site(upx_site), .upx_err(upx_err), .upx_rdata(upx_rdata),
    .clk_core(clk_core), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(dut_scan_out),
    .rec_done(dut_rec_done), .rec_code(dut_rec_code), .site_id(site_id), .site_outer(site_outer)
  );

  // CAP_STATUS AS READ
  wire [31:0] ref_cap_status = {13'd0, u_ref.u_ctl_regs.last_loss, u_ref.u_ctl_regs.last_code, 1'b0,
    u_ref.u_ctl_regs.record_armed, u_ref.u_ctl_regs.half_state, 1'b0, u_ref.u_ctl_regs.lock_offset,
    u_ref.u_ctl_regs.lock_state};
  wire [31:0] dut_cap_status = {13'd0, u_dut.u_ctl_regs.last_loss, u_dut.u_ctl_regs.last_code, 1'b0,
    u_dut.u_ctl_regs.record_armed, u_dut.u_ctl_regs.half_state, 1'b0, u_dut.u_ctl_regs.lock_offset,
    u_dut.u_ctl_regs.lock_state};

  // COMPARISON
  longint cycle;
  bit     comparing;
  int     mismatches;
  int     bench_errors;
  longint compared;

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic compare(string name, logic [127:0] expected, logic [127:0] actual);
    if (expected !== actual) begin
      mismatches++;
      $display("MISMATCH cycle %0d %s: release 1.2 %0h, rtl %0h", cycle, name, expected, actual);
    end
  endtask

  always @(negedge clk_core) begin
    if (comparing) begin
      compared++;
      compare("src_data", ref_src_data, dut_src_data);
      compare("src_valid", ref_src_valid, dut_src_valid);
      compare("up_valid", ref_up_valid, dut_up_valid);
      compare("up_site", ref_up_site, dut_up_site);
      compare("up_err", ref_up_err, dut_up_err);
      compare("up_rdata", ref_up_rdata, dut_up_rdata);
      compare("dnx_valid", ref_dnx_valid, dut_dnx_valid);
      compare("dnx_write", ref_dnx_write, dut_dnx_write);
      compare("dnx_bcast", ref_dnx_bcast, dut_dnx_bcast);
      compare("dnx_site", ref_dnx_site, dut_dnx_site);
      compare("dnx_space", ref_dnx_space, dut_dnx_space);
      compare("dnx_addr", ref_dnx_addr, dut_dnx_addr);
      compare("dnx_wdata", ref_dnx_wdata, dut_dnx_wdata);
      compare("dnx_stb", ref_dnx_stb, dut_dnx_stb);
      compare("dnx_mask", ref_dnx_mask, dut_dnx_mask);
      compare("scan_out", ref_scan_out, dut_scan_out);
      compare("rec_done", ref_rec_done, dut_rec_done);
      compare("rec_code", ref_rec_code, dut_rec_code);
      compare("CAP_STATUS", ref_cap_status, dut_cap_status);
      compare("u_fll_loop.state_q", u_ref.u_fll_loop.state_q, u_dut.u_fll_loop.state_q);
      compare("u_fll_loop.offset_q", u_ref.u_fll_loop.offset_q, u_dut.u_fll_loop.offset_q);
      if (u_ref.reset_n === 1'b1 && u_ref.u_ctl_regs.write && u_ref.u_ctl_regs.index == 6'(SRC_CFG) &&
          u_ref.u_ctl_regs.wdata[9] !== 1'b0) begin
        bench_errors++;
        $display("BENCH ERROR cycle %0d: an SRC_CFG write with bit 9 set reached the site", cycle);
      end
      if (mismatches != 0 || bench_errors != 0) finish_run();
    end
  end

  // STREAM STATE
  bit          stream_on;
  int          stream_period;
  int          stream_offset;
  int          stream_phase;
  int          stream_gap_percent;
  int          stream_blank_frames;
  logic [31:0] stream_pattern;
  logic [31:0] stream_mask;
  logic [31:0] stream_carry;
  logic [31:0] stream_carry_mask;

  // EVENT COUNTS
  // Taken from release 1.2's copy, whose internal names are fixed by its commit.
  longint count_words;
  longint count_locks;
  longint count_misses;
  longint count_hunts;
  longint count_writes;
  longint count_arms;
  longint count_records;
  longint count_early_ends;
  longint count_refusals;
  longint count_readback;
  longint count_answers;
  longint count_upx;
  longint count_source_words;
  longint count_resets;
  longint count_strobes;
  int     last_state;

  // Directed cases: the stimulus names each bin it aims at, the monitor marks those it reaches
  int  bins_expected [string];
  int  bins_reached [string];
  string arm_pending;
  string lock_pending;

  function automatic void expect_bin(string name);
    if (!bins_expected.exists(name)) bins_expected[name] = 0;
    bins_expected[name]++;
  endfunction

  function automatic void reach_bin(string name);
    if (!bins_reached.exists(name)) bins_reached[name] = 0;
    bins_reached[name]++;
  endfunction

  function automatic string state_name(int state);
    return state == LOCK ? "LOCK" : state == VERIFY ? "VERIFY" : "HUNT";
  endfunction

  function automatic string register_name(int index);
    return index == LOCK_CFG ? "LOCK_CFG" : index == SYNC_PAT ? "SYNC_PAT" : "SYNC_MASK";
  endfunction

  always @(negedge clk_core) begin
    int state;
    int period;
    state = int'(u_ref.u_fll_loop.state_q);
    period = int'(u_ref.u_fll_loop.frame_period);
    if (comparing) begin
      if (rst_n === 1'b1 && cap_valid === 1'b1) count_words++;
      if (u_ref.reset_n === 1'b1) begin
        if (state == LOCK && last_state != LOCK) begin
          count_locks++;
          reach_bin($sformatf("lock at F = %0d", period));
        end
        if (u_ref.u_fll_loop.verify_fail || u_ref.u_fll_loop.lock_miss) count_misses++;
        if (u_ref.u_fll_loop.verify_fail) reach_bin("miss ends VERIFY");
        if (u_ref.u_fll_loop.lock_miss && !u_ref.u_fll_loop.lock_lost) reach_bin("miss in LOCK below X");
        if (u_ref.u_fll_loop.lock_hit && u_ref.u_fll_loop.misses_q != 0) reach_bin("find clears the miss count");
        if (u_ref.u_fll_loop.lock_lost) reach_bin($sformatf("X = %0d misses end LOCK", u_ref.u_fll_loop.miss_count));
        if (state != HUNT && (u_ref.u_fll_loop.config_write || u_ref.u_fll_loop.verify_fail || u_ref.u_fll_loop.lock_lost)) count_hunts++;
        if (u_ref.u_ctl_regs.write) begin
          int index;
          count_writes++;
          index = int'(u_ref.u_ctl_regs.index);
          if ((index == LOCK_CFG || index == SYNC_PAT || index == SYNC_MASK) && state != HUNT)
            reach_bin($sformatf("%s write in %s, site_outer %0d, F = %0d, position %0d%s%s", register_name(index), state_name(state),
              site_outer, period, u_ref.u_fll_loop.position_q, stream_gap_percent != 0 ? ", gaps" : "",
              stream_period != period ? $sformatf(", sync every %0d words", stream_period) : ""));
        end
        if (u_ref.u_bnk_record.capture_start && !u_ref.u_bnk_record.capture_stop && u_ref.u_bnk_record.record_q == 2'd0) begin
          if (state == LOCK && u_ref.u_bnk_record.free0 && u_ref.u_bnk_record.free1)
            arm_pending = $sformatf("arm in LOCK, site_outer %0d, F = %0d, offset %s, position %0d%s", site_outer, period,
              u_ref.u_fll_loop.offset_q == 0 ? "0" : "other", u_ref.u_fll_loop.position_q,
              stream_gap_percent != 0 ? ", gaps" : "");
          else
            arm_pending = "";
        end
        if (u_ref.u_bnk_record.arm) count_arms++;
        if (u_ref.u_bnk_record.start_now && arm_pending != "") begin
          reach_bin(arm_pending);
          arm_pending = "";
        end
        if (state != LOCK && u_ref.u_fll_loop.enter_lock && !u_ref.u_fll_loop.config_write && u_ref.u_bnk_record.armed)
          lock_pending = $sformatf("record armed as %s turns to LOCK, site_outer %0d, F = %0d, offset %s", state_name(state),
            site_outer, period,
            u_ref.u_fll_loop.find ? (u_ref.u_fll_loop.found_offset == 0 ? "0" : "other") : (u_ref.u_fll_loop.offset_q == 0 ? "0" : "other"));
        if (u_ref.u_bnk_record.start_now && lock_pending != "") reach_bin(lock_pending);
        if (!u_ref.u_bnk_record.armed) lock_pending = "";
        if (u_ref.u_bnk_record.end_early && !u_ref.u_bnk_record.capture_stop) reach_bin("loss of lock ends a record");
        if (u_ref.u_bnk_record.readback_open && (u_ref.u_bnk_record.full0 || u_ref.u_bnk_record.full1)) reach_bin("RB_OPEN of a FULL half");
        if (u_ref.u_bnk_record.due_q && u_ref.u_reo_setup.config_write)
          reach_bin($sformatf("CAP_CFG write while a capture start waits, site_outer %0d", site_outer));
        if (u_ref.u_ser_issue.range_due_q && u_ref.u_ser_setup.config_write)
          reach_bin($sformatf("source write while a source start waits, site_outer %0d", site_outer));
        if (u_ref.u_ctl_bus.readback_read) count_readback++;
        if (u_ref.u_ctl_bus.strobe != 5'd0) count_strobes++;
      end else begin
        arm_pending = "";
        lock_pending = "";
      end
      if (ref_rec_done === 1'b1 && ref_rec_code == 2'd0) begin
        count_records++;
        reach_bin($sformatf("record completed at site_id %0d, site_outer %0d", site_id, site_outer));
      end
      if (ref_rec_done === 1'b1 && ref_rec_code == 2'd1) count_early_ends++;
      if (ref_rec_done === 1'b1 && ref_rec_code[1]) count_refusals++;
      if (ref_up_valid === 1'b1) count_answers++;
      if (u_ref.u_ctl_bus.upx_valid_q === 1'b1) count_upx++;
      if (ref_src_valid === 1'b1) count_source_words++;
    end
    last_state = (u_ref.reset_n === 1'b1) ? state : HUNT;
  end

  // CAPTURE STREAM
  // Every F valid words the sync pattern is written at the stream's bit offset under its mask;
  // the other bits are random. A blanked frame carries the pattern with its lowest compared
  // bit inverted, so it misses at that offset for certain.
  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [31:0] sync_bits();
    logic [31:0] bits;
    bits = (stream_pattern & stream_mask) | ($urandom & ~stream_mask);
    if (stream_blank_frames > 0) begin
      bits = bits ^ (stream_mask & -stream_mask);
      stream_blank_frames--;
    end
    return bits;
  endfunction

  task automatic drive_stream();
    logic [127:0] word;
    word = random_word();
    if (stream_on && $urandom_range(99) >= stream_gap_percent) begin
      for (int i = 0; i < 32; i++) if (stream_carry_mask[i]) word[i] = stream_carry[i];
      stream_carry_mask = 32'd0;
      if (stream_phase == 0) begin
        logic [31:0] bits;
        bits = sync_bits();
        for (int i = 0; i < 32; i++) begin
          if (stream_offset + i < 128) begin
            word[stream_offset + i] = bits[i];
          end else begin
            stream_carry[stream_offset + i - 128] = bits[i];
            stream_carry_mask[stream_offset + i - 128] = 1'b1;
          end
        end
      end
      stream_phase = (stream_phase + 1) % stream_period;
      cap_valid = 1'b1;
    end else begin
      cap_valid = 1'b0;
    end
    cap_data = word;
  endtask

  // UP BUS FROM THE OUTER SIDE
  // Answers on upx_* come only where no answer of this site can be on its way, as the bus
  // master keeps them apart.
  bit     upx_on;
  longint last_read_cycle;

  task automatic drive_upx();
    upx_valid = 1'b0;
    upx_site = 2'($urandom);
    upx_err = 1'($urandom);
    upx_rdata = $urandom;
    if (upx_on && cycle - last_read_cycle > 12 && $urandom_range(19) == 0) upx_valid = 1'b1;
  endtask

  // ONE CYCLE
  // The caller sets dn_* for the coming edge; everything else is driven here. Inputs change
  // 1 ns after the edge and the outputs are compared at the falling edge.
  task automatic bus_idle();
    dn_valid = 1'b0;
    dn_write = 1'($urandom);
    dn_bcast = 1'($urandom);
    dn_site = 2'($urandom);
    dn_space = 2'($urandom);
    dn_addr = 10'($urandom);
    dn_wdata = {$urandom, $urandom};
    dn_stb = 5'd0;
    dn_mask = 4'($urandom);
  endtask

  // Release 1.2 has no SRC_CFG bit 9 (trig_stop), so every SRC_CFG write leaves here with it clear
  longint count_cleared;

  task automatic tick();
    if (dn_valid && !dn_write) last_read_cycle = cycle;
    if (dn_valid && dn_write && dn_space == 2'd0 && dn_addr[5:0] == 6'(SRC_CFG) && dn_wdata[9]) begin
      dn_wdata[9] = 1'b0;
      count_cleared++;
    end
    drive_stream();
    drive_upx();
    scan_in = 4'($urandom);
    @(posedge clk_core);
    #1;
    bus_idle();
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // BUS COMMANDS
  task automatic command(bit write, int space, int address, logic [63:0] data);
    dn_valid = 1'b1;
    dn_write = write;
    dn_bcast = 1'b0;
    dn_site = site_id;
    dn_space = space[1:0];
    dn_addr = address[9:0];
    dn_wdata = data;
  endtask

  task automatic write_register(int index, logic [31:0] data);
    command(1'b1, 0, index, {$urandom, data});
    tick();
  endtask

  task automatic read(int space, int address);
    command(1'b0, space, address, {$urandom, $urandom});
    tick();
  endtask

  task automatic strobe(int kind);
    dn_stb = 5'd1 << kind;
    dn_mask = 4'd1 << site_id;
    tick();
  endtask

  function automatic logic [31:0] lock_config(int period, int verify, int misses);
    return {8'd0, misses[3:0], verify[3:0], 4'd0, period[11:0]};
  endfunction

  // WAITS ON RELEASE 1.2'S STATE
  task automatic wait_state(int state, int limit, output bit reached);
    reached = 0;
    for (int i = 0; i < limit && !reached; i++) begin
      if (int'(u_ref.u_fll_loop.state_q) == state) reached = 1;
      else tick();
    end
  endtask

  // Up to the cycle whose word is judged at a frame boundary
  task automatic wait_boundary(int limit, output bit reached);
    reached = 0;
    for (int i = 0; i < limit && !reached; i++) begin
      #2;
      if (u_ref.u_fll_loop.at_boundary) reached = 1;
      tick();
    end
  endtask

  task automatic wait_record_done(int limit, output bit done);
    done = 0;
    for (int i = 0; i < limit && !done; i++) begin
      if (ref_rec_done === 1'b1) done = 1;
      tick();
    end
  endtask

  function automatic int lock_limit(int period, int verify);
    return (128 / P + verify + 4) * period * 2 + 64;
  endfunction

  // RESET
  // The state is taken as rst_n falls, since the reset clears it at once
  task automatic reset(int length);
    count_resets++;
    reach_bin($sformatf("reset in %s", state_name(int'(u_ref.u_fll_loop.state_q))));
    if (u_ref.u_bnk_record.record_q == 2'd3) reach_bin("reset while a record fills");
    rst_n = 1'b0;
    ticks(length);
    rst_n = 1'b1;
    ticks(3);
  endtask

  // STREAM AND LOCK SET-UP
  logic [31:0] config_pattern;
  logic [31:0] config_mask;
  int          config_length;

  function automatic logic [31:0] random_mask(int zeros);
    logic [31:0] mask = 32'hFFFF_FFFF;
    for (int i = 0; i < zeros; i++) mask[$urandom_range(31)] = 1'b0;
    return mask;
  endfunction

  task automatic stream_setup(int period, int offset, int gap_percent);
    stream_on = 1;
    stream_period = period;
    stream_offset = offset;
    stream_phase = 0;
    stream_gap_percent = gap_percent;
    stream_blank_frames = 0;
    stream_pattern = config_pattern;
    stream_mask = config_mask;
    stream_carry_mask = 32'd0;
  endtask

  // The write lands a cycle after the command, so the state is not looked at before it has
  task automatic write_lock_config(int period, int verify, int misses);
    write_register(LOCK_CFG, lock_config(period, verify, misses));
    ticks(2);
  endtask

  // Words of an earlier stream still in the pipeline can be found after the write and fail
  // their check, so the new stream runs a few words first.
  task automatic lock_up(int period, int offset, int verify, int misses, output bit locked);
    stream_setup(period, offset, 0);
    ticks(8);
    write_lock_config(period, verify, misses);
    wait_state(LOCK, lock_limit(period, verify), locked);
    if (!locked) $display("NOTE cycle %0d: no lock at F = %0d, offset %0d", cycle, period, offset);
  endtask

  task automatic pattern_setup(int zeros);
    config_pattern = $urandom;
    config_mask = random_mask(zeros);
    write_register(SYNC_PAT, config_pattern);
    write_register(SYNC_MASK, config_mask);
  endtask

  function automatic int coprime(int length);
    int multiplier;
    int a;
    int b;
    do begin
      multiplier = 2 * $urandom_range((length - 1) / 2) + 1;
      a = length;
      b = multiplier;
      while (b != 0) begin
        int t = a % b;
        a = b;
        b = t;
      end
    end while (a != 1 || multiplier >= length);
    return multiplier;
  endfunction

  task automatic capture_setup(int length);
    config_length = length;
    write_register(CAP_CFG, {5'd0, 11'(coprime(length)), 5'd0, 11'(length)});
    ticks(40);
  endtask

  // Free both halves and end any record, so that the next start arms
  task automatic halves_free();
    strobe(CAPTURE_STOP);
    write_register(HALF_CTRL, 32'd3);
    ticks(4);
  endtask

  // Opens the FULL half, reads every position of it, some back to back, and closes it
  task automatic readout(int count);
    write_register(RB_OPEN, 32'd1);
    for (int a = 0; a < count; a++) begin
      read(2, a);
      ticks($urandom_range(3) == 0 ? $urandom_range(4) : 0);
    end
    ticks(10);
    write_register(RB_CLOSE, 32'd1);
  endtask

  // DIRECTED: HUNT TO LOCK AT EACH F
  task automatic directed_locks();
    int periods [4] = '{2, 5, 12, 37};
    bit locked;
    foreach (periods[i]) begin
      expect_bin($sformatf("lock at F = %0d", periods[i]));
      lock_up(periods[i], $urandom_range(127), $urandom_range(1, 3), 2, locked);
      ticks(3 * periods[i]);
    end
  endtask

  // DIRECTED: MISSES
  task automatic directed_misses();
    bit reached;
    bit locked;
    int misses;
    // a miss at a boundary in VERIFY
    stream_setup(5, $urandom_range(127), 0);
    ticks(8);
    write_lock_config(5, 8, 2);
    expect_bin("miss ends VERIFY");
    wait_state(VERIFY, lock_limit(5, 8), reached);
    stream_blank_frames = 1;
    wait_state(HUNT, 40, reached);

    // single misses cleared by a find, then X misses in a row with a record filling
    misses = $urandom_range(2, 4);
    capture_setup(1024);
    halves_free();
    lock_up(12, $urandom_range(127), 2, misses, locked);
    strobe(CAPTURE_START);
    ticks(30);
    expect_bin("miss in LOCK below X");
    expect_bin("find clears the miss count");
    stream_blank_frames = 1;
    ticks(3 * 12);
    expect_bin($sformatf("X = %0d misses end LOCK", misses));
    expect_bin("loss of lock ends a record");
    stream_blank_frames = misses;
    wait_state(HUNT, (misses + 2) * 12, reached);
    ticks(20);
  endtask

  // DIRECTED: ONE-BIT SLIP
  // The stream moves its sync by one bit; the loop must miss its way back to HUNT and lock on
  // the new offset.
  task automatic directed_slips();
    int step [2] = '{1, -1};
    bit locked;
    foreach (step[i]) begin
      int offset = $urandom_range(1, 126);
      string name = $sformatf("slip of %0d bit relocked", step[i]);
      lock_up(12, offset, 2, 2, locked);
      capture_setup(128);
      halves_free();
      strobe(CAPTURE_START);
      ticks($urandom_range(12, 40));
      expect_bin(name);
      stream_offset = offset + step[i];
      for (int c = 0; c < lock_limit(12, 2) * 2; c++) begin
        if (u_ref.u_fll_loop.state_q == LOCK && u_ref.u_fll_loop.offset_q == stream_offset) begin
          reach_bin(name);
          break;
        end
        tick();
      end
    end
  endtask

  // DIRECTED: LOCK CONFIGURATION WRITES AT EVERY FRAME POSITION
  // Each write holds its register's value, so it acts only by returning the loop to HUNT. The
  // stream keeps its offset through a sweep: a new offset would leave words of the old one in
  // flight, whose find fails its first check and spoils the aimed state. A sweep steps the delay
  // after a boundary over one frame; with gaps in cap_valid the positions reached are not known
  // ahead, so it sweeps again while a position is missing.
  // A stream with a sync every few words inside the frame makes the word compared just before a
  // write differ from the last one compared before it, so a compare left isolated for that word
  // shows in the find that HUNT then makes. The next LOCK_CFG write waits for that find, since
  // a write in its cycle would drop it.
  function automatic bit all_reached(string names [$]);
    foreach (names[i]) if (!bins_reached.exists(names[i])) return 0;
    return 1;
  endfunction

  task automatic directed_config_writes(int period, int gap_percent, int sync_every = period);
    int registers [3] = '{LOCK_CFG, SYNC_PAT, SYNC_MASK};
    int states [2] = '{VERIFY, LOCK};
    stream_setup(sync_every, $urandom_range(127), gap_percent);
    foreach (registers[r]) begin
      foreach (states[s]) begin
        int verify = states[s] == VERIFY ? 8 : 2;
        logic [31:0] value = registers[r] == LOCK_CFG ? lock_config(period, verify, 2) :
                             registers[r] == SYNC_PAT ? config_pattern : config_mask;
        string names [$];
        for (int position = 0; position < period; position++) begin
          names.push_back($sformatf("%s write in %s, site_outer %0d, F = %0d, position %0d%s%s", register_name(registers[r]),
            state_name(states[s]), site_outer, period, position, gap_percent != 0 ? ", gaps" : "",
            sync_every != period ? $sformatf(", sync every %0d words", sync_every) : ""));
          expect_bin(names[position]);
        end
        for (int sweep = 0; sweep < 8 && !all_reached(names); sweep++) begin
          for (int delay = 0; delay < (gap_percent != 0 ? 2 * period : period); delay++) begin
            bit reached;
            write_lock_config(period, verify, 2);
            wait_state(states[s], 2 * lock_limit(period, verify), reached);
            wait_boundary(4 * period + 4, reached);
            ticks(delay);
            write_register(registers[r], value);
            ticks(3);
          end
        end
      end
    end
    ticks(10);
  endtask

  // DIRECTED: CAPTURE STARTS AT EVERY FRAME POSITION, IN LOCK
  task automatic directed_arms(int period, bit offset_zero, int length, int gap_percent);
    bit locked;
    string names [$];
    capture_setup(length);
    halves_free();
    lock_up(period, offset_zero ? 0 : $urandom_range(1, 127), 2, 2, locked);
    stream_gap_percent = gap_percent;
    for (int position = 0; position < period; position++) begin
      names.push_back($sformatf("arm in LOCK, site_outer %0d, F = %0d, offset %s, position %0d%s", site_outer, period,
        offset_zero ? "0" : "other", position, gap_percent != 0 ? ", gaps" : ""));
      expect_bin(names[position]);
    end
    for (int sweep = 0; sweep < 8 && !all_reached(names); sweep++) begin
      for (int delay = 0; delay < (gap_percent != 0 ? 2 * period : period); delay++) begin
        bit reached;
        bit done;
        halves_free();
        wait_state(LOCK, 2 * lock_limit(period, 2), reached);
        wait_boundary(4 * period + 4, reached);
        ticks(delay);
        strobe(CAPTURE_START);
        wait_record_done(2 * (4 * period + length + 40), done);
        if (done && $urandom_range(1)) readout(length);
      end
    end
  endtask

  // DIRECTED: A RECORD ARMED BEFORE THE LOOP LOCKS
  // The start is taken in HUNT under an inverted SYNC_PAT, which nothing in the stream matches,
  // so the record waits armed; the true pattern then lets the loop lock, and the record starts at
  // the first boundary in LOCK. At offset 0 and small F that boundary follows the lock closely.
  // Words compared under the old pattern are still in the pipeline when the write lands and can
  // lock the loop again, so LOCK_CFG is written once they have passed.
  task automatic directed_armed_lock(int period, bit offset_zero, int verify);
    string name = $sformatf("record armed as %s turns to LOCK, site_outer %0d, F = %0d, offset %s",
      verify == 1 ? "HUNT" : "VERIFY", site_outer, period, offset_zero ? "0" : "other");
    expect_bin(name);
    capture_setup(16);
    for (int attempt = 0; attempt < 4 && !bins_reached.exists(name); attempt++) begin
      bit reached;
      bit done;
      halves_free();
      stream_setup(period, offset_zero ? 0 : $urandom_range(1, 127), 0);
      write_register(SYNC_PAT, ~config_pattern);
      ticks(8);
      write_lock_config(period, verify, 2);
      strobe(CAPTURE_START);
      ticks(8);
      write_register(SYNC_PAT, config_pattern);
      wait_state(LOCK, lock_limit(period, verify), reached);
      wait_record_done(4 * period + 40, done);
      if (done) readout(16);
    end
  endtask

  // DIRECTED: WRITES WHILE A START WAITS FOR ITS SET-UP
  // The write is set up once the start has taken its values, and the next start, with no write
  // before it, must see that set-up.
  task automatic directed_setup_waits();
    bit locked;
    bit done;
    expect_bin($sformatf("CAP_CFG write while a capture start waits, site_outer %0d", site_outer));
    expect_bin($sformatf("source write while a source start waits, site_outer %0d", site_outer));

    // records
    halves_free();
    lock_up(12, $urandom_range(127), 2, 2, locked);
    for (int delay = 0; delay < 10; delay++) begin
      int first = 4 * $urandom_range(1, 16);
      int second = 4 * $urandom_range(1, 16);
      write_register(CAP_CFG, {5'd0, 11'(coprime(first)), 5'd0, 11'(first)});
      ticks(delay);
      strobe(CAPTURE_START);
      ticks($urandom_range(1));
      write_register(CAP_CFG, {5'd0, 11'(coprime(second)), 5'd0, 11'(second)});
      wait_record_done(4 * 12 + first + 80, done);
      halves_free();
      ticks(40);
      strobe(CAPTURE_START);
      wait_record_done(4 * 12 + second + 80, done);
      if (done) readout(second);
      halves_free();
    end
    capture_setup(4 * $urandom_range(1, 16));

    // plays
    strobe(SOURCE_STOP);
    write_register(SRC_CFG, 32'd16);
    write_register(SRC_LEN, 32'd8);
    write_register(SRC_REPEAT, 32'd1);
    for (int address = 0; address < 128; address++) begin
      command(1'b1, 1, 2 * address, {$urandom, $urandom});
      tick();
    end
    for (int delay = 0; delay < 8; delay++) begin
      write_register(SRC_START, $urandom_range(200));
      ticks(delay);
      strobe(SOURCE_START);
      ticks($urandom_range(1));
      write_register(SRC_START, $urandom_range(200, 400));
      ticks(30);
      strobe(SOURCE_START);
      ticks(30);
    end
  endtask

  // DIRECTED: RESETS IN EACH LOOP STATE AND DURING A RECORD
  task automatic directed_resets();
    bit reached;
    bit locked;
    expect_bin("reset in VERIFY");
    expect_bin("reset in LOCK");
    expect_bin("reset while a record fills");
    stream_setup(12, $urandom_range(127), 0);
    ticks(8);
    write_lock_config(12, 8, 2);
    wait_state(VERIFY, lock_limit(12, 8), reached);
    ticks($urandom_range(30));
    reset($urandom_range(2, 5));
    configure();
    capture_setup(512);
    halves_free();
    lock_up(12, $urandom_range(127), 2, 2, locked);
    strobe(CAPTURE_START);
    ticks($urandom_range(40, 90));
    reset($urandom_range(2, 5));
    configure();
  endtask

  // CONFIGURATION AFTER RESET
  task automatic configure();
    pattern_setup($urandom_range(3) == 0 ? $urandom_range(1, 8) : 0);
    capture_setup(4 * $urandom_range(1, 16));
    write_register(SRC_CFG, {23'd0, 1'($urandom_range(3) == 0), 3'd0, 5'($urandom_range(8, 24))});
    write_register(SRC_START, $urandom_range(200));
    write_register(SRC_LEN, $urandom_range(1, 300));
    write_register(SRC_REPEAT, $urandom_range(3));
  endtask

  // RANDOM STIMULUS
  // Register writes that move the lock (LOCK_CFG, SYNC_PAT, SYNC_MASK) are rare and usually
  // agree with the stream, so that the loop locks and records complete between them.
  int     readout_left;
  int     readout_position;

  task automatic random_command();
    int pick = $urandom_range(999);
    int index;
    if (readout_left > 0 && $urandom_range(2) == 0) begin
      read(2, readout_position);
      readout_position++;
      readout_left--;
      if (readout_left == 0) begin
        ticks(10);
        write_register(RB_CLOSE, 32'd1);
      end
      return;
    end
    if (pick < 4) begin
      write_register(LOCK_CFG, lock_config($urandom_range(3) == 0 ? $urandom_range(2, 40) : stream_period,
        $urandom_range(1, 4), $urandom_range(1, 4)));
    end else if (pick < 6) begin
      if ($urandom_range(3) == 0) config_pattern = $urandom;
      stream_pattern = config_pattern;
      write_register(SYNC_PAT, config_pattern);
    end else if (pick < 8) begin
      if ($urandom_range(3) == 0) config_mask = random_mask($urandom_range(12));
      stream_mask = config_mask;
      write_register(SYNC_MASK, config_mask);
    end else if (pick < 20) begin
      if ($urandom_range(9) == 0) write_register(CAP_CFG, $urandom);
      else capture_setup(4 * $urandom_range(1, 32));
    end else if (pick < 60) begin
      write_register(HALF_CTRL, $urandom_range(3));
    end else if (pick < 80) begin
      if (u_ref.u_bnk_record.full0 || u_ref.u_bnk_record.full1) begin
        readout_left = $urandom_range(1, config_length);
        readout_position = 0;
      end
      write_register(RB_OPEN, 32'd1);
    end else if (pick < 90) begin
      write_register(RB_CLOSE, 32'd1);
    end else if (pick < 160) begin
      index = $urandom_range(8, 12);
      write_register(index, index == SRC_CFG ? {23'd0, 1'($urandom_range(1)), 3'd0, 5'($urandom_range(6, 26))} :
                            index == SRC_START ? $urandom_range(400) :
                            index == SRC_LEN ? $urandom_range(0, 400) :
                            index == SRC_REPEAT ? $urandom_range(4) : $urandom);
    end else if (pick < 180) begin
      write_register($urandom_range(63), $urandom);
    end else if (pick < 420) begin
      read(0, $urandom_range(15) == 0 ? $urandom_range(63) : $urandom_range(14));
    end else if (pick < 560) begin
      read(2, $urandom_range(config_length + 3));
    end else if (pick < 720) begin
      command(1'b1, 1, $urandom_range(1023), {$urandom, $urandom});
      tick();
    end else if (pick < 800) begin
      read(1, $urandom_range(1023));
    end else if (pick < 880) begin
      // another site's or a broadcast command
      command($urandom_range(1), $urandom_range(3), $urandom_range(1023), {$urandom, $urandom});
      if ($urandom_range(1)) dn_bcast = 1'b1;
      else dn_site = site_id + 2'($urandom_range(1, 3));
      tick();
    end else begin
      read(0, CAP_STATUS);
    end
  endtask

  task automatic random_strobe();
    int pick = $urandom_range(99);
    dn_mask = ($urandom_range(4) == 0) ? 4'($urandom) : (4'd1 << site_id) | 4'($urandom);
    if (pick < 40) dn_stb = 5'd1 << CAPTURE_START;
    else if (pick < 50) dn_stb = 5'd1 << CAPTURE_STOP;
    else if (pick < 70) dn_stb = 5'd1 << SOURCE_START;
    else if (pick < 78) dn_stb = 5'd1 << SOURCE_STOP;
    else if (pick < 90) dn_stb = 5'd1 << TRIGGER;
    else dn_stb = 5'($urandom);
  endtask

  task automatic random_phase(longint length);
    longint stop_at = cycle + length;
    int slow = $urandom_range(3);
    longint locks = count_locks;
    longint records = count_records;
    longint readback = count_readback;
    longint source_words = count_source_words;
    longint hunts = count_hunts;
    readout_left = 0;
    upx_on = 1;
    while (cycle < stop_at) begin
      if ($urandom_range(29999) == 0) begin
        reset($urandom_range(2, 6));
        configure();
        stream_pattern = config_pattern;
        stream_mask = config_mask;
        write_register(LOCK_CFG, lock_config(stream_period, $urandom_range(1, 4), $urandom_range(1, 4)));
        readout_left = 0;
      end
      if ($urandom_range(7999) == 0) begin
        stream_offset = $urandom_range(127);
        stream_gap_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(60);
      end
      if ($urandom_range(4999) == 0) stream_blank_frames = $urandom_range(1, 5);
      if ($urandom_range(2999) == 0) begin
        if ($urandom_range(1)) stream_offset = (stream_offset + 127 + 2 * $urandom_range(1)) % 128;
        else stream_on = !stream_on;
      end
      if (!stream_on && $urandom_range(199) == 0) stream_on = 1;
      if ($urandom_range(99) < (slow ? 10 : 40)) random_strobe();
      if ($urandom_range(99) < (slow ? 25 : 60)) random_command();
      else tick();
    end
    upx_on = 0;
    $display("RANDOM %0d cycles: %0d locks, %0d returns to HUNT, %0d records completed, %0d readback reads, %0d source words",
      length, count_locks - locks, count_hunts - hunts, count_records - records, count_readback - readback,
      count_source_words - source_words);
  endtask

  // SEGMENT
  // One site_id and site_outer, from reset: the directed cases, then random stimulus.
  bit long_sweeps;

  task automatic segment(int id, bit outer, longint random_cycles);
    bit locked;
    $display("SEGMENT site_id %0d site_outer %0d from cycle %0d", id, outer, cycle);
    rst_n = 1'b0;
    site_id = 2'(id);
    site_outer = outer;
    expect_bin($sformatf("record completed at site_id %0d, site_outer %0d", id, outer));
    expect_bin("RB_OPEN of a FULL half");
    ticks(3);
    rst_n = 1'b1;
    ticks(3);
    configure();
    directed_locks();
    directed_misses();
    directed_slips();
    directed_config_writes(2, 0);
    directed_config_writes(5, 0);
    directed_config_writes(12, 0);
    directed_config_writes(12, 25);
    directed_config_writes(12, 0, 2);
    if (long_sweeps) directed_config_writes(37, 0);
    directed_arms(2, 0, 8, 0);
    directed_arms(2, 1, 8, 0);
    directed_arms(5, 0, 16, 0);
    directed_arms(5, 1, 16, 0);
    directed_arms(12, 0, 32, 0);
    directed_arms(12, 1, 8, 0);
    directed_arms(12, 1, 16, 25);
    directed_arms(37, 0, 64, 0);
    directed_arms(37, 1, 16, 0);
    for (int verify = 1; verify <= 2; verify++) begin
      directed_armed_lock(2, 1, verify);
      directed_armed_lock(2, 0, verify);
      directed_armed_lock(5, 1, verify);
      directed_armed_lock(12, 1, verify);
      directed_armed_lock(12, 0, verify);
    end
    directed_setup_waits();
    directed_resets();
    capture_setup(4 * $urandom_range(1, 32));
    lock_up(37, $urandom_range(127), 2, 2, locked);
    stream_gap_percent = 10;
    random_phase(random_cycles);
    halves_free();
  endtask

  // VERDICT
  // Bins of one sweep differ only in their position and are reported as one case
  function automatic string case_name(string name);
    string key = ", position ";
    for (int i = 0; i + key.len() <= name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) begin
        int j = i + key.len();
        while (j < name.len() && name[j] >= "0" && name[j] <= "9") j++;
        return {name.substr(0, i - 1), j < name.len() ? name.substr(j, name.len() - 1) : ""};
      end
    end
    return name;
  endfunction

  function automatic void finish_run();
    int missing = 0;
    int case_bins [string];
    int case_reached [string];
    longint case_times [string];
    $display("COUNTS cycles %0d, words %0d, locks %0d, misses %0d, returns to HUNT %0d, config writes %0d, arms %0d, records completed %0d, early ends %0d, refused starts %0d, readback reads %0d, answers %0d, upx answers %0d, source words %0d, strobes %0d, resets %0d",
      compared, count_words, count_locks, count_misses, count_hunts, count_writes, count_arms, count_records,
      count_early_ends, count_refusals, count_readback, count_answers, count_upx, count_source_words, count_strobes,
      count_resets);
    $display("COUNTS SRC_CFG bit 9 cleared in %0d writes", count_cleared);
    foreach (bins_expected[name]) begin
      string group = case_name(name);
      if (!case_bins.exists(group)) begin
        case_bins[group] = 0;
        case_reached[group] = 0;
        case_times[group] = 0;
      end
      case_bins[group]++;
      if (bins_reached.exists(name)) begin
        case_reached[group]++;
        case_times[group] += bins_reached[name];
      end else begin
        missing++;
        $display("NOT REACHED %s", name);
      end
    end
    foreach (case_bins[group]) begin
      if (case_bins[group] > 1)
        $display("CASE %s: %0d of %0d positions reached, %0d times", group, case_reached[group], case_bins[group], case_times[group]);
      else
        $display("CASE %s: reached %0d times", group, case_times[group]);
    end
    $display("DIRECTED %0d cases aimed at, %0d reached", bins_expected.num(), bins_expected.num() - missing);
    if (mismatches != 0) begin
      $display("PORT COMPARE FAIL: %0d mismatches in cycle %0d", mismatches, cycle);
      $error("release 1.2 and the RTL differ");
    end else if (bench_errors != 0) begin
      $display("PORT COMPARE FAIL: %0d bench errors in cycle %0d", bench_errors, cycle);
      $error("the stimulus left the compared behaviour");
    end else if (missing != 0 || count_records == 0 || count_readback == 0 || count_source_words == 0 || count_upx == 0 || count_arms == 0) begin
      $display("PORT COMPARE FAIL: the stimulus did not reach every case");
      $error("stimulus short of its cases");
    end else begin
      $display("PORT COMPARE PASS: %0d cycles compared, %0d words, %0d locks, %0d misses, %0d returns to HUNT, %0d config writes, %0d arms, %0d records completed, %0d readback reads",
        compared, count_words, count_locks, count_misses, count_hunts, count_writes, count_arms, count_records, count_readback);
    end
    $finish;
  endfunction

  // MAIN
  initial begin
    int seed;
    int segments;
    longint random_cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("segments=%d", segments)) segments = 4;
    if (!$value$plusargs("random_cycles=%d", random_cycles)) random_cycles = 100000;
    long_sweeps = $test$plusargs("long_sweeps");
    process::self().srandom(seed);
    $display("PORT COMPARE P = %0d, seed %0d, %0d segments of %0d random cycles%s", P, seed, segments, random_cycles,
      long_sweeps ? ", F = 37 write sweep" : "");

    cycle = 0;
    comparing = 0;
    mismatches = 0;
    bench_errors = 0;
    rst_n = 1'b0;
    site_id = 2'd0;
    site_outer = 1'b1;
    stream_on = 0;
    stream_period = 5;
    upx_on = 0;
    last_read_cycle = 0;
    bus_idle();
    #2;
    comparing = 1;

    // Each segment takes the next site_id; site_outer alternates, swapped from the fifth on
    for (int s = 0; s < segments; s++) segment((s + seed) % 4, (s + s / 4) % 2, random_cycles);
    finish_run();
  end

endmodule
