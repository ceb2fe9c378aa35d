// Release 2.2's site and the ECO 2 site on one stimulus, compared at every port in every cycle.
`timescale 1ns/1ps
module eco2_compare_tb;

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
  localparam int SRC_STATUS = 12;
  localparam int RB_OPEN = 13;
  localparam int RB_CLOSE = 14;

  localparam int CAPTURE_START = 0;
  localparam int CAPTURE_STOP = 1;
  localparam int SOURCE_START = 2;
  localparam int SOURCE_STOP = 3;
  localparam int TRIGGER = 4;

  // SOURCE CONTROL STATES
  localparam int IDLE = 0;
  localparam int PENDING = 1;
  localparam int ARMED = 2;
  localparam int ISSUE = 3;
  localparam int DRAIN = 4;

  // CLOCK
  logic clk_core = 1'b0;
  always #4 clk_core = ~clk_core;

  // INPUTS, SHARED BY EVERY COPY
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in;
  logic [1:0]   site_id;
  logic         site_outer;

  // OUTPUTS OF ONE COPY
  typedef struct packed {
    logic [63:0] src_data;
    logic        src_valid;
    logic        up_valid;
    logic [1:0]  up_site;
    logic        up_err;
    logic [31:0] up_rdata;
    logic        dnx_valid;
    logic        dnx_write;
    logic        dnx_bcast;
    logic [1:0]  dnx_site;
    logic [1:0]  dnx_space;
    logic [9:0]  dnx_addr;
    logic [63:0] dnx_wdata;
    logic [4:0]  dnx_stb;
    logic [3:0]  dnx_mask;
    logic [3:0]  scan_out;
    logic        rec_done;
    logic [1:0]  rec_code;
  } site_outputs;

`define SITE_PORTS(outputs) \
    .cap_data(cap_data), .cap_valid(cap_valid), .src_data(outputs.src_data), .src_valid(outputs.src_valid), \
    .dn_valid(dn_valid), .dn_write(dn_write), .dn_bcast(dn_bcast), .dn_site(dn_site), .dn_space(dn_space), \
    .dn_addr(dn_addr), .dn_wdata(dn_wdata), .dn_stb(dn_stb), .dn_mask(dn_mask), \
    .up_valid(outputs.up_valid), .up_site(outputs.up_site), .up_err(outputs.up_err), .up_rdata(outputs.up_rdata), \
    .dnx_valid(outputs.dnx_valid), .dnx_write(outputs.dnx_write), .dnx_bcast(outputs.dnx_bcast), \
    .dnx_site(outputs.dnx_site), .dnx_space(outputs.dnx_space), .dnx_addr(outputs.dnx_addr), \
    .dnx_wdata(outputs.dnx_wdata), .dnx_stb(outputs.dnx_stb), .dnx_mask(outputs.dnx_mask), \
    .upx_valid(upx_valid), .upx_site(upx_site), .upx_err(upx_err), .upx_rdata(upx_rdata), \
    .clk_core(clk_core), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), \
    .scan_out(outputs.scan_out), .rec_done(outputs.rec_done), .rec_code(outputs.rec_code), \
    .site_id(site_id), .site_outer(site_outer)

  // COPIES
  // u_ref is release 2.2's RTL, which also drives the stimulus and its counts. u_dut is the ECO:
  // the patched RTL, or with NETLIST the ECO's routed netlist. OLD_NETLIST adds site-48's routed
  // netlist and ECO_RTL the patched RTL, each compared with u_dut.
  wire site_outputs ref_out;
  wire site_outputs dut_out;

  r22_dss_site #(.P(P)) u_ref (`SITE_PORTS(ref_out));

`ifdef NETLIST
  dss_site u_dut (`SITE_PORTS(dut_out));
`else
  dss_site #(.P(P)) u_dut (`SITE_PORTS(dut_out));
`endif

`ifdef OLD_NETLIST
  wire site_outputs old_out;
  r22n_dss_site u_old (`SITE_PORTS(old_out));
`endif

`ifdef ECO_RTL
  wire site_outputs eco_out;
  e2_dss_site #(.P(P)) u_eco (`SITE_PORTS(eco_out));
`endif

  // CYCLE AND VERDICT COUNTS
  longint cycle;
  bit     comparing;
  int     mismatches;
  int     bench_errors;
  longint compared;

  always @(posedge clk_core) cycle <= cycle + 1;

  // RUN
  // Run A masks bit 9 of every SRC_CFG write. Run B lets it through and adds the predicted trigger
  // stops to release 2.2's copy. The unmasked run lets it through with no prediction, which must
  // fail.
  bit pass_bit9;
  bit predict;

  // TRIG_STOP AS RELEASE 2.3 DEFINES IT
  // Kept from release 2.2's register writes and start accepts, which the ECO leaves as they were
  logic trig_stop;         // SRC_CFG bit 9
  logic trig_stop_taken;   // its value when the running play was accepted

  always @(posedge clk_core or negedge u_ref.reset_n) begin
    if (!u_ref.reset_n) begin
      trig_stop <= 1'b0;
      trig_stop_taken <= 1'b0;
    end else begin
      if (u_ref.u_ctl_regs.write && u_ref.u_ctl_regs.index == SRC_CFG) trig_stop <= u_ref.u_ctl_regs.wdata[9];
      if (u_ref.source_accepted) trig_stop_taken <= trig_stop;
    end
  end

  // PREDICTED TRIGGER STOP
  // A trigger strobe at the source control while SRC_STATUS[0] reads playing, with the taken bit
  // 1. Release 2.2 gets a source stop strobe in that cycle: the strobe reaches nothing but the
  // source control, so the stop is added at its input.
  wire trigger_stop = predict & u_ref.strobe[TRIGGER] & u_ref.source_playing & trig_stop_taken;

  // SRC_CFG READ
  // Own answers leave in the order they were decoded. Each register read of SRC_CFG carries the
  // bit as it was in the cycle of the read; release 2.2 reads it as 0. The up-bus register loads
  // and holds as release 2.2's does.
  bit   answer_bit9 [$];
  logic up_bit9;

  always @(posedge clk_core or negedge u_ref.reset_n) begin
    if (!u_ref.reset_n) begin
      answer_bit9.delete();
      up_bit9 <= 1'b0;
    end else begin
      bit bit9;
      bit9 = 1'b0;
      if (u_ref.u_ctl_bus.answer_valid) begin
        if (answer_bit9.size() == 0) begin
          $display("BENCH ERROR cycle %0d: an answer left release 2.2's copy with none decoded", cycle);
          bench_errors++;
        end else begin
          bit9 = answer_bit9.pop_front();
          if (bit9) reach_bin("SRC_CFG read with bit 9 1");
        end
      end
      if (u_ref.u_ctl_bus.read_here)
        answer_bit9.push_back(u_ref.u_ctl_bus.dn_space_q == 2'd0 && u_ref.u_ctl_bus.register_index == SRC_CFG && trig_stop);
      if (u_ref.u_ctl_bus.upx_valid_q || u_ref.u_ctl_bus.answer_valid || u_ref.u_ctl_bus.up_valid_q) up_bit9 <= bit9;
    end
  end

  // RELEASE 2.2 AS THE ECO SHOULD BE
  site_outputs expected;

  always_comb begin
    expected = ref_out;
    expected.up_rdata[9] = ref_out.up_rdata[9] | up_bit9;
  end

  // CAP_STATUS AS READ
  wire [31:0] ref_cap_status = {13'd0, u_ref.u_ctl_regs.last_loss, u_ref.u_ctl_regs.last_code, 1'b0,
    u_ref.u_ctl_regs.record_armed, u_ref.u_ctl_regs.half_state, 1'b0, u_ref.u_ctl_regs.lock_offset,
    u_ref.u_ctl_regs.lock_state};
`ifndef NETLIST
  wire [31:0] dut_cap_status = {13'd0, u_dut.u_ctl_regs.last_loss, u_dut.u_ctl_regs.last_code, 1'b0,
    u_dut.u_ctl_regs.record_armed, u_dut.u_ctl_regs.half_state, 1'b0, u_dut.u_ctl_regs.lock_offset,
    u_dut.u_ctl_regs.lock_state};
`endif

  // COMPARISON
  task automatic compare(string pair, string name, logic [127:0] expected, logic [127:0] actual);
    if (expected !== actual) begin
      mismatches++;
      $display("MISMATCH cycle %0d %s %s: %0h against %0h", cycle, pair, name, expected, actual);
    end
  endtask

  // Every port; scan_out only between two netlists or two RTL copies, since the RTL ties it low
  task automatic compare_ports(string pair, site_outputs expected, site_outputs actual, bit scan);
    compare(pair, "src_data", expected.src_data, actual.src_data);
    compare(pair, "src_valid", expected.src_valid, actual.src_valid);
    compare(pair, "up_valid", expected.up_valid, actual.up_valid);
    compare(pair, "up_site", expected.up_site, actual.up_site);
    compare(pair, "up_err", expected.up_err, actual.up_err);
    compare(pair, "up_rdata", expected.up_rdata, actual.up_rdata);
    compare(pair, "dnx_valid", expected.dnx_valid, actual.dnx_valid);
    compare(pair, "dnx_write", expected.dnx_write, actual.dnx_write);
    compare(pair, "dnx_bcast", expected.dnx_bcast, actual.dnx_bcast);
    compare(pair, "dnx_site", expected.dnx_site, actual.dnx_site);
    compare(pair, "dnx_space", expected.dnx_space, actual.dnx_space);
    compare(pair, "dnx_addr", expected.dnx_addr, actual.dnx_addr);
    compare(pair, "dnx_wdata", expected.dnx_wdata, actual.dnx_wdata);
    compare(pair, "dnx_stb", expected.dnx_stb, actual.dnx_stb);
    compare(pair, "dnx_mask", expected.dnx_mask, actual.dnx_mask);
    if (scan) compare(pair, "scan_out", expected.scan_out, actual.scan_out);
    compare(pair, "rec_done", expected.rec_done, actual.rec_done);
    compare(pair, "rec_code", expected.rec_code, actual.rec_code);
  endtask

  always @(negedge clk_core) begin
    if (comparing) begin
      compared++;
`ifdef NETLIST
      compare_ports("release 2.2 against ECO netlist", expected, dut_out, 1'b0);
`else
      compare_ports("release 2.2 against ECO", expected, dut_out, 1'b1);
      compare("release 2.2 against ECO", "CAP_STATUS", ref_cap_status, dut_cap_status);
      compare("release 2.2 against ECO", "u_fll_loop.state_q", u_ref.u_fll_loop.state_q, u_dut.u_fll_loop.state_q);
      compare("release 2.2 against ECO", "u_fll_loop.offset_q", u_ref.u_fll_loop.offset_q, u_dut.u_fll_loop.offset_q);
      compare("release 2.2 against ECO", "u_ser_issue.state_q", u_ref.u_ser_issue.state_q, u_dut.u_ser_issue.state_q);
`endif
`ifdef OLD_NETLIST
      compare_ports("site-48 netlist against ECO netlist", old_out, dut_out, 1'b1);
`endif
`ifdef ECO_RTL
      compare_ports("patched RTL against ECO netlist", eco_out, dut_out, 1'b0);
`endif
      if (mismatches != 0 || bench_errors != 0) finish_run();
    end
  end

`ifdef OLD_NETLIST
  // SCAN UNLOAD
  // The stitched chains leave through a gate that scan_en opens, so scan_out reads 0 in both
  // netlists while the functional part runs. At the end of run A both netlists shift their
  // chains out, with test_mode at 1 so that no shifted bit reaches the reset. The ECO's stream
  // must be site-48's with the bits of its added flops put in at their places, each of them 0,
  // since run A never sets SRC_CFG bit 9. The places come from the chain trace.
  bit         unloading;
  logic [3:0] old_unload [$];
  logic [3:0] new_unload [$];

  always @(negedge clk_core) begin
    if (unloading) begin
      old_unload.push_back(old_out.scan_out);
      new_unload.push_back(dut_out.scan_out);
    end
  end

  task automatic scan_unload();
    int length [4];
    int added [4];
    int places [4][$];
    int longest = 0;
    for (int chain = 0; chain < 4; chain++) begin
      if (!$value$plusargs($sformatf("chain_%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_%0d_added=%%d", chain), added[chain])) begin
        $display("BENCH ERROR: no trace of chain %0d for the scan unload", chain);
        bench_errors++;
        return;
      end
      for (int index = 0; index < added[chain]; index++) begin
        int place;
        if (!$value$plusargs($sformatf("chain_%0d_added_%0d=%%d", chain, index), place)) begin
          $display("BENCH ERROR: chain %0d lacks the place of its added flop %0d", chain, index);
          bench_errors++;
          return;
        end
        places[chain].push_back(place);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    comparing = 0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    unloading = 1;
    ticks(longest + 16);
    unloading = 0;

    for (int chain = 0; chain < 4; chain++) begin
      int skipped = 0;
      int compared_bits = 0;
      int unknown = 0;
      int ones = 0;
      int differ = 0;
      for (int position = 0; position < new_unload.size(); position++) begin
        logic expected_bit;
        logic actual_bit = new_unload[position][chain];
        bit is_added = 0;
        foreach (places[chain][index]) if (places[chain][index] == position) is_added = 1;
        if (is_added) begin
          expected_bit = 1'b0;
          skipped++;
        end else begin
          expected_bit = old_unload[position - skipped][chain];
        end
        compared_bits++;
        if ($isunknown(actual_bit)) unknown++;
        if (actual_bit === 1'b1) ones++;
        if (expected_bit !== actual_bit) begin
          if (differ < 8) $display("MISMATCH scan unload chain %0d, bit %0d%s: %b against %b", chain, position,
            is_added ? " (added flop)" : "", expected_bit, actual_bit);
          differ++;
        end
      end
      $display("SCAN UNLOAD chain %0d: %0d flops, %0d added, %0d bits compared, %0d ones, %0d unknown, %0d differ",
        chain, length[chain], added[chain], compared_bits, ones, unknown, differ);
      mismatches += differ;
      if (ones == 0 || ones == compared_bits) begin
        $display("BENCH ERROR: chain %0d unloads a constant, so its comparison is empty", chain);
        bench_errors++;
      end
    end
  endtask
`endif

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
  // Taken from release 2.2's copy, which the ECO leaves as it was.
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
            reach_bin($sformatf("%s write in %s, site_outer %0d, F = %0d, position %0d%s", register_name(index), state_name(state),
              site_outer, period, u_ref.u_fll_loop.position_q, stream_gap_percent != 0 ? ", gaps" : ""));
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
        if (u_ref.u_ctl_bus.readback_read) count_readback++;
        if (u_ref.u_ctl_bus.strobe != 5'd0) count_strobes++;
      end else begin
        arm_pending = "";
        lock_pending = "";
      end
      if (ref_out.rec_done === 1'b1 && ref_out.rec_code == 2'd0) begin
        count_records++;
        reach_bin($sformatf("record completed at site_id %0d, site_outer %0d", site_id, site_outer));
      end
      if (ref_out.rec_done === 1'b1 && ref_out.rec_code == 2'd1) count_early_ends++;
      if (ref_out.rec_done === 1'b1 && ref_out.rec_code[1]) count_refusals++;
      if (ref_out.up_valid === 1'b1) count_answers++;
      if (u_ref.u_ctl_bus.upx_valid_q === 1'b1) count_upx++;
      if (ref_out.src_valid === 1'b1) count_source_words++;
    end
    last_state = (u_ref.reset_n === 1'b1) ? state : HUNT;
  end

  // SOURCE MONITOR
  // Each trigger strobe that reaches release 2.2's source control is sorted by the state it meets
  // and by the two bits. In the cycle after a predicted stop that source must read stopped.
  longint count_triggers;
  longint count_trigger_stops;
  bit     stop_due;
  bit     first_cycle;
  bit     play_by_trigger;

  function automatic string source_state_name(int state);
    return state == ARMED ? "armed" : state == PENDING ? "pending" : "stopped";
  endfunction

  always @(negedge clk_core) begin
    if (comparing && u_ref.reset_n === 1'b1) begin
      int state;
      state = int'(u_ref.u_ser_issue.state_q);
      if (stop_due && state != IDLE) begin
        $display("BENCH ERROR cycle %0d: the added stop did not reach release 2.2's source control", cycle);
        bench_errors++;
      end
      if (!pass_bit9 && trig_stop !== 1'b0) begin
        $display("BENCH ERROR cycle %0d: SRC_CFG bit 9 reached the site in run A", cycle);
        bench_errors++;
      end
      if (u_ref.strobe[TRIGGER]) begin
        string with_stop;
        with_stop = u_ref.strobe[SOURCE_STOP] ? ", with a source stop" : "";
        count_triggers++;
        if (u_ref.source_playing) begin
          string moment;
          moment = (state == DRAIN && u_ref.u_ser_issue.done) ? "in the last cycle of a play" :
                   first_cycle ? "in the first cycle of a play" : state == DRAIN ? "in DRAIN" : "in ISSUE";
          reach_bin($sformatf("trigger %s, taken %0d%s", moment, trig_stop_taken, with_stop));
          if (trig_stop != trig_stop_taken)
            reach_bin($sformatf("trigger while playing, taken %0d, SRC_CFG bit 9 written %0d since", trig_stop_taken, trig_stop));
          if (play_by_trigger) reach_bin($sformatf("trigger in a play that a trigger started, taken %0d", trig_stop_taken));
          if (trigger_stop) begin
            count_trigger_stops++;
            reach_bin($sformatf("trigger stop at site_id %0d, site_outer %0d", site_id, site_outer));
          end
        end else begin
          reach_bin($sformatf("trigger while %s, SRC_CFG bit 9 %0d%s", source_state_name(state), trig_stop, with_stop));
        end
      end
      if (u_ref.u_ctl_regs.write && u_ref.u_ctl_regs.index == SRC_CFG) begin
        if (u_ref.u_ctl_bus.dn_bcast_q) reach_bin($sformatf("broadcast write of SRC_CFG bit 9 %0d", u_ref.u_ctl_regs.wdata[9]));
        if (u_ref.source_accepted) reach_bin("start accepted in the cycle of a SRC_CFG write");
      end

      // The trigger stop and play terms are steady from edge to edge, so this is what the next
      // edge takes
      stop_due = trigger_stop;
      first_cycle = u_ref.u_ser_issue.play;
      if (u_ref.u_ser_issue.play) play_by_trigger = (state == ARMED);
    end else begin
      stop_due = 0;
      first_cycle = 0;
      play_by_trigger = 0;
    end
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

  // Run A clears bit 9 of every SRC_CFG write here, which every command passes
  longint count_masked;

  task automatic tick();
    if (dn_valid && !dn_write) last_read_cycle = cycle;
    if (!pass_bit9 && dn_valid && dn_write && dn_space == 2'd0 && dn_addr[5:0] == 6'(SRC_CFG) && dn_wdata[9]) begin
      dn_wdata[9] = 1'b0;
      count_masked++;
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

  // WAITS ON RELEASE 2.2'S STATE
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
      if (ref_out.rec_done === 1'b1) done = 1;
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
  function automatic bit all_reached(string names [$]);
    foreach (names[i]) if (!bins_reached.exists(names[i])) return 0;
    return 1;
  endfunction

  task automatic directed_config_writes(int period, int gap_percent);
    int registers [3] = '{LOCK_CFG, SYNC_PAT, SYNC_MASK};
    int states [2] = '{VERIFY, LOCK};
    stream_setup(period, $urandom_range(127), gap_percent);
    foreach (registers[r]) begin
      foreach (states[s]) begin
        int verify = states[s] == VERIFY ? 8 : 2;
        logic [31:0] value = registers[r] == LOCK_CFG ? lock_config(period, verify, 2) :
                             registers[r] == SYNC_PAT ? config_pattern : config_mask;
        string names [$];
        for (int position = 0; position < period; position++) begin
          names.push_back($sformatf("%s write in %s, site_outer %0d, F = %0d, position %0d%s", register_name(registers[r]),
            state_name(states[s]), site_outer, period, position, gap_percent != 0 ? ", gaps" : ""));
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

  // SOURCE SET-UP
  // Words that no range here passes are left unwritten, so that a read beyond the range stays
  // unknown in every copy.
  task automatic waveform_fill(int words);
    for (int w = 0; w < words; w++) begin
      command(1'b1, 1, 2 * w, {$urandom, $urandom});
      tick();
    end
  endtask

  // W, S0, L and R, then the set-up's eight cycles
  task automatic source_setup(bit stop_bit, bit trigger_mode, int repeats, int samples);
    write_register(SRC_CFG, {22'd0, stop_bit, trigger_mode, 3'd0, 5'($urandom_range(8, 24))});
    write_register(SRC_START, $urandom_range(64));
    write_register(SRC_LEN, samples);
    write_register(SRC_REPEAT, repeats);
    read(0, SRC_CFG);
    ticks(10);
  endtask

  task automatic source_stop_all();
    strobe(SOURCE_STOP);
    ticks(6);
  endtask

  task automatic wait_source(int state, int limit, output bit reached);
    reached = 0;
    for (int i = 0; i < limit && !reached; i++) begin
      if (int'(u_ref.u_ser_issue.state_q) == state) reached = 1;
      else tick();
    end
  endtask

  task automatic strobes(bit [4:0] kinds);
    dn_stb = kinds;
    dn_mask = 4'd1 << site_id;
    tick();
  endtask

  // The bit as the site takes it in this run
  function automatic bit taken_bit(bit stop_bit);
    return pass_bit9 & stop_bit;
  endfunction

  // DIRECTED: A TRIGGER AT EACH CYCLE FROM A START ON
  // Delay -1 puts the trigger in the start's own cycle, where it meets the source stopped; then
  // pending, the first cycle of the play and the play.
  task automatic directed_start_trigger(bit stop_bit);
    bit taken = taken_bit(stop_bit);
    expect_bin($sformatf("trigger while stopped, SRC_CFG bit 9 %0d", taken));
    expect_bin($sformatf("trigger while pending, SRC_CFG bit 9 %0d", taken));
    expect_bin($sformatf("trigger in the first cycle of a play, taken %0d", taken));
    expect_bin($sformatf("trigger in ISSUE, taken %0d", taken));
    source_stop_all();
    source_setup(stop_bit, 1'b0, 0, $urandom_range(20, 200));
    for (int delay = -1; delay < 12; delay++) begin
      if (delay < 0) begin
        strobes((5'd1 << SOURCE_START) | (5'd1 << TRIGGER));
      end else begin
        strobe(SOURCE_START);
        ticks(delay);
        strobe(TRIGGER);
      end
      ticks(8);
      source_stop_all();
    end
  endtask

  // DIRECTED: A TRIGGER AT EACH CYCLE OF ONE PASS
  // A short range with R = 1, so that the sweep reaches DRAIN, the play's last cycle and the
  // stop that follows.
  task automatic directed_play_end(bit stop_bit);
    bit taken = taken_bit(stop_bit);
    bit reached;
    expect_bin($sformatf("trigger in DRAIN, taken %0d", taken));
    expect_bin($sformatf("trigger in the last cycle of a play, taken %0d", taken));
    source_stop_all();
    source_setup(stop_bit, 1'b0, 1, $urandom_range(4, 40));
    for (int delay = 0; delay < 30; delay++) begin
      strobe(SOURCE_START);
      ticks(delay);
      strobe(TRIGGER);
      wait_source(IDLE, 100, reached);
      ticks(4);
    end
  endtask

  // DIRECTED: TRIGGER MODE
  // The trigger that starts an armed source, then a second one at each delay
  task automatic directed_armed_trigger(bit stop_bit);
    bit taken = taken_bit(stop_bit);
    bit reached;
    expect_bin($sformatf("trigger while armed, SRC_CFG bit 9 %0d", taken));
    expect_bin($sformatf("trigger in a play that a trigger started, taken %0d", taken));
    source_stop_all();
    source_setup(stop_bit, 1'b1, 0, $urandom_range(20, 200));
    for (int delay = 0; delay < 8; delay++) begin
      strobe(SOURCE_START);
      wait_source(ARMED, 40, reached);
      ticks($urandom_range(3));
      strobe(TRIGGER);
      ticks(delay);
      strobe(TRIGGER);
      ticks(8);
      source_stop_all();
    end
  endtask

  // DIRECTED: SRC_CFG WRITTEN DURING A PLAY
  // The play keeps the bit it took at its start
  task automatic directed_later_write(bit stop_bit);
    bit reached;
    if (pass_bit9) expect_bin($sformatf("trigger while playing, taken %0d, SRC_CFG bit 9 written %0d since", stop_bit, !stop_bit));
    source_stop_all();
    source_setup(stop_bit, 1'b0, 0, $urandom_range(20, 200));
    strobe(SOURCE_START);
    wait_source(ISSUE, 40, reached);
    write_register(SRC_CFG, {22'd0, !stop_bit, 1'b0, 3'd0, 5'($urandom_range(8, 24))});
    read(0, SRC_CFG);
    ticks($urandom_range(1, 4));
    strobe(TRIGGER);
    ticks(8);
    source_stop_all();
  endtask

  // DIRECTED: A START ACCEPTED AS SRC_CFG IS WRITTEN
  // The taken bit is the one before the write
  task automatic directed_write_at_start();
    string name = "start accepted in the cycle of a SRC_CFG write";
    expect_bin(name);
    for (int delay = 0; delay < 6 && !bins_reached.exists(name); delay++) begin
      bit reached;
      source_stop_all();
      source_setup(1'b0, 1'b0, 0, $urandom_range(20, 200));
      strobe(SOURCE_START);
      ticks(delay);
      write_register(SRC_CFG, {22'd0, 1'b1, 1'b0, 3'd0, 5'($urandom_range(8, 24))});
      wait_source(ISSUE, 40, reached);
      ticks(2);
      strobe(TRIGGER);
      ticks(8);
    end
    source_stop_all();
  endtask

  // DIRECTED: A TRIGGER AND A SOURCE STOP IN ONE CYCLE
  task automatic directed_stop_with_trigger(bit stop_bit);
    bit taken = taken_bit(stop_bit);
    bit reached;
    expect_bin($sformatf("trigger in ISSUE, taken %0d, with a source stop", taken));
    source_stop_all();
    source_setup(stop_bit, 1'b0, 0, $urandom_range(20, 200));
    strobe(SOURCE_START);
    wait_source(ISSUE, 40, reached);
    ticks($urandom_range(2, 6));
    strobes((5'd1 << SOURCE_STOP) | (5'd1 << TRIGGER));
    ticks(8);
  endtask

  // DIRECTED: SRC_CFG WRITTEN BY BROADCAST
  task automatic directed_broadcast(bit stop_bit);
    bit taken = taken_bit(stop_bit);
    bit reached;
    expect_bin($sformatf("broadcast write of SRC_CFG bit 9 %0d", taken));
    source_stop_all();
    source_setup(!stop_bit, 1'b0, 0, $urandom_range(20, 200));
    command(1'b1, 0, SRC_CFG, {$urandom, 22'd0, stop_bit, 1'b0, 3'd0, 5'($urandom_range(8, 24))});
    dn_bcast = 1'b1;
    dn_site = 2'($urandom);
    tick();
    read(0, SRC_CFG);
    ticks(10);
    strobe(SOURCE_START);
    wait_source(ISSUE, 40, reached);
    ticks($urandom_range(1, 6));
    strobe(TRIGGER);
    ticks(8);
    source_stop_all();
  endtask

  task automatic directed_source();
    source_stop_all();
    waveform_fill(160);
    if (pass_bit9) begin
      expect_bin($sformatf("trigger stop at site_id %0d, site_outer %0d", site_id, site_outer));
      expect_bin("SRC_CFG read with bit 9 1");
    end
    for (int stop_bit = 0; stop_bit <= 1; stop_bit++) begin
      directed_start_trigger(stop_bit);
      directed_play_end(stop_bit);
      directed_armed_trigger(stop_bit);
      directed_later_write(stop_bit);
      directed_stop_with_trigger(stop_bit);
      directed_broadcast(stop_bit);
    end
    directed_write_at_start();
  endtask

  // CONFIGURATION AFTER RESET
  task automatic configure();
    pattern_setup($urandom_range(3) == 0 ? $urandom_range(1, 8) : 0);
    capture_setup(4 * $urandom_range(1, 16));
    write_register(SRC_CFG, {22'd0, 1'($urandom_range(1)), 1'($urandom_range(3) == 0), 3'd0, 5'($urandom_range(8, 24))});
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
      write_register(index, index == SRC_CFG ? {22'd0, 2'($urandom_range(3)), 3'd0, 5'($urandom_range(6, 26))} :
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
    directed_resets();
    directed_source();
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
    foreach (bins_reached[name])
      if (!bins_expected.exists(name) && (name.substr(0, 6) == "trigger" || name.substr(0, 6) == "SRC_CFG"))
        $display("CASE %s: reached %0d times, not aimed at", name, bins_reached[name]);
    $display("TRIGGER %0d strobes at the source control, %0d predicted stops, SRC_CFG bit 9 cleared in %0d writes",
      count_triggers, count_trigger_stops, count_masked);
    if (bench_errors != 0) begin
      $display("ECO2 COMPARE FAIL: %0d bench errors in cycle %0d", bench_errors, cycle);
      $error("the bench's own checks failed");
    end else if (mismatches != 0) begin
      $display("ECO2 COMPARE FAIL: %0d mismatches in cycle %0d", mismatches, cycle);
      $error("the copies differ");
    end else if (missing != 0 || count_records == 0 || count_readback == 0 || count_source_words == 0 || count_upx == 0 || count_arms == 0) begin
      $display("ECO2 COMPARE FAIL: the stimulus did not reach every case");
      $error("stimulus short of its cases");
    end else if (predict && count_trigger_stops == 0) begin
      $display("ECO2 COMPARE FAIL: no trigger stop was predicted");
      $error("stimulus short of its cases");
    end else begin
      $display("ECO2 COMPARE PASS: run %s, %0d cycles compared, %0d predicted trigger stops, %0d triggers, %0d source words, %0d locks, %0d records completed, %0d readback reads",
        run_name, compared, count_trigger_stops, count_triggers, count_source_words, count_locks, count_records, count_readback);
    end
    $finish;
  endfunction

  // MAIN
  string run_name;

  initial begin
    int seed;
    int segments;
    longint random_cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("segments=%d", segments)) segments = 4;
    if (!$value$plusargs("random_cycles=%d", random_cycles)) random_cycles = 100000;
    long_sweeps = $test$plusargs("long_sweeps");
    if (!$value$plusargs("run=%s", run_name)) run_name = "A";
    pass_bit9 = run_name != "A";
    predict = run_name == "B";
    if (run_name != "A" && run_name != "B" && run_name != "unmasked") begin
      $display("ECO2 COMPARE FAIL: no run %s", run_name);
      $fatal(1, "unknown run");
    end
    if (predict) force u_ref.u_ser_issue.source_stop = u_ref.strobe[SOURCE_STOP] | trigger_stop;
    process::self().srandom(seed);
    $display("ECO2 COMPARE P = %0d, run %s, seed %0d, %0d segments of %0d random cycles%s", P, run_name, seed, segments,
      random_cycles, long_sweeps ? ", F = 37 write sweep" : "");

    cycle = 0;
    comparing = 0;
    mismatches = 0;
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
`ifdef OLD_NETLIST
    scan_unload();
`endif
    finish_run();
  end

endmodule
