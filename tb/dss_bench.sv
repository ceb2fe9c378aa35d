// Test procedures of the top-level testbench, driving dss_top through dss_tb_if
`timescale 1ns/1ps
import dss_model_pkg::*;

// Source words of the four sites over one run of a trigger-stop table
class dss_stop_trace;
  longint cycle [4][$];
  logic [63:0] data [4][$];
  int ended_words [4];       // words of the play that the tested strobe ended
  longint ended_last [4];    // cycle of its last word, -1 with none
  longint later_first [4];   // first word of the later play
  logic [31:0] status [4];   // SRC_STATUS after the run
endclass

class dss_bench;
  localparam real HCLK_PERIOD_NS = 20.0;   // 50 MHz fabric clock
  localparam real RESET_MIN_NS = 60.0;     // shortest reset pulse
  localparam int AHB_WAIT_LIMIT = 400;     // hclk cycles: over 40 times the longest read seen, a hang
  localparam int LATENCY_LIMIT = 5;        // capture port to bank write, cycles
  // cycles beyond the argument allowed between the source starts around a WAIT step, the
  // window of the first WAIT 100 check; the two steps take 3 + 3 cycles at least
  localparam int WAIT_SPACING_MAX = 12;

  virtual dss_tb_if vif;
  string test_name;
  real core_period_ns;
  longint cycle;
  bit tick_valid [4];
  logic [127:0] tick_word [4];
  bit tick_trig;

  // MODEL AND BOOKKEEPING
  dss_top_model model;
  int errors;
  int checks_reg;
  int checks_reset_value;
  int checks_error_resp;
  int checks_record_sample;
  int checks_record;
  int checks_refusal;
  int checks_source_word;
  int checks_source_play;
  int checks_lock;
  int checks_sequencer;
  int checks_order;
  int checks_reset;
  int checks_skew;
  int checks_events;
  int checks_trig_stop;
  int ahb_max_read_wait;
  int start_skew_max;
  int design_p;
  bit monitors_on;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check_value(string what, logic [31:0] got, logic [31:0] expected, ref int counter);
    counter++;
    if (got !== expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, expected));
  endfunction

  // CAPTURE GENERATORS
  // Random bytes are never 0, so the pattern's 24 zero bits appear only where it is written.
  localparam logic [31:0] SYNC_PATTERN = 32'h0000_00A5;

  int gen_period [4];
  int gen_offset [4];
  int gen_phase [4];
  bit gen_sync [4];
  int gen_drop [4];
  int gen_budget [4];
  int gen_gap_percent;
  bit gen_same;
  logic [31:0] gen_pattern [4];
  logic [31:0] gen_carry [4];
  int gen_carry_bits [4];
  int trig_hold;
  // words sent as they are, ahead of the generator
  logic [127:0] gen_queue [4][$];

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int i = 0; i < 4; i++) word[32 * i +: 32] = $urandom;
    for (int i = 0; i < 16; i++) begin
      if (word[8 * i +: 8] == 8'h00) word[8 * i +: 8] = 8'h5A;
    end
    return word;
  endfunction

  function automatic logic [127:0] next_word(int s);
    logic [127:0] word = random_word();
    for (int i = 0; i < gen_carry_bits[s]; i++) word[i] = gen_carry[s][i];
    gen_carry_bits[s] = 0;
    if (gen_phase[s] == 0) begin
      if (gen_drop[s] > 0) begin
        gen_drop[s]--;
      end else if (gen_sync[s]) begin
        for (int i = 0; i < 32; i++) begin
          int position = gen_offset[s] + i;
          if (position < 128) word[position] = gen_pattern[s][i];
          else gen_carry[s][position - 128] = gen_pattern[s][i];
        end
        gen_carry_bits[s] = (gen_offset[s] + 32 > 128) ? gen_offset[s] + 32 - 128 : 0;
      end
    end
    gen_phase[s] = (gen_phase[s] + 1) % gen_period[s];
    return word;
  endfunction



  // two stream words with the pattern at each offset of the first; one carries into the second
  task automatic pattern_words(int offsets [$], output logic [127:0] first, output logic [127:0] second);
    logic [255:0] pair = {random_word(), random_word()};
    foreach (offsets[k]) pair[offsets[k] +: 32] = SYNC_PATTERN;
    first = pair[127:0];
    second = pair[255:128];
  endtask

  // wait until every queued word has been sent
  task automatic queue_wait();
    while (gen_queue[0].size() != 0 || gen_queue[1].size() != 0 || gen_queue[2].size() != 0 || gen_queue[3].size() != 0) @(posedge vif.clk_core);
    core_wait(8);
  endtask

  task automatic gen_setup(int period, int offsets [4]);
    for (int s = 0; s < 4; s++) begin
      gen_period[s] = period;
      gen_offset[s] = offsets[s];
      gen_phase[s] = 0;
      gen_drop[s] = 0;
      gen_sync[s] = 1;
      gen_pattern[s] = SYNC_PATTERN;
      gen_carry_bits[s] = 0;
      model.sites[s].lock_offset = offsets[s];
    end
  endtask

  task automatic gen_run(bit run);
    for (int s = 0; s < 4; s++) gen_budget[s] = run ? -1 : 0;
  endtask

  // feed whole frames to every site, then wait with cap_valid low until the pipeline is empty
  task automatic gen_frames(int frames);
    for (int s = 0; s < 4; s++) gen_budget[s] = frames * gen_period[s];
    while (gen_budget[0] != 0 || gen_budget[1] != 0 || gen_budget[2] != 0 || gen_budget[3] != 0) @(posedge vif.clk_core);
    core_wait(16);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge vif.clk_core);
  endtask

  task automatic trigger_pulse();
    @(posedge vif.clk_core);
    trig_hold = 2;
    core_wait(4);
  endtask

  // SOURCE MONITORS
  dss_player player [4];
  bit src_expect [4];
  longint src_first_cycle [4];
  longint src_last_cycle [4];
  longint src_words [4];
  int src_bubbles [4];
  logic [63:0] src_held [4];
  bit src_seen [4];

  task automatic source_expect(int s, dss_player expected);
    player[s] = expected;
    src_expect[s] = 1;
    src_words[s] = 0;
    src_bubbles[s] = 0;
    src_first_cycle[s] = -1;
  endtask


  // RECORD MONITORS
  longint done_cycle_q [4][$];
  int done_code_q [4][$];
  bit rec_done_last [4];


  // wait for the rec_done of every site in the mask; returns the cycles
  task automatic wait_done(logic [3:0] mask, int limit, output longint cycles [4]);
    int waited = 0;
    for (int s = 0; s < 4; s++) cycles[s] = -1;
    while (waited < limit) begin
      bit all = 1;
      for (int s = 0; s < 4; s++) begin
        if (mask[s] && done_cycle_q[s].size() == 0) all = 0;
      end
      if (all) break;
      @(posedge vif.clk_core);
      waited++;
    end
    for (int s = 0; s < 4; s++) begin
      if (mask[s]) begin
        if (done_cycle_q[s].size() == 0) begin
          fail($sformatf("site %0d: no rec_done within %0d cycles", s, limit));
        end else begin
          cycles[s] = done_cycle_q[s].pop_front();
          void'(done_code_q[s].pop_front());
        end
      end
    end
  endtask

  task automatic clear_done();
    for (int s = 0; s < 4; s++) begin
      done_cycle_q[s].delete();
      done_code_q[s].delete();
    end
  endtask

  // AHB-LITE HOST
  typedef struct {
    logic [15:0] addr;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] rdata;
    bit error;
    bit error_first;
    int waits;
  } ahb_transfer_t;

  ahb_transfer_t ahb_q [$];

  function automatic ahb_transfer_t ahb_item(logic [15:0] addr, bit write, logic [31:0] wdata);
    ahb_transfer_t item;
    item.addr = addr;
    item.write = write;
    item.wdata = wdata;
    item.size = 3'd2;
    item.trans = 2'b10;
    item.rdata = 32'h0;
    item.error = 0;
    item.error_first = 0;
    item.waits = 0;
    return item;
  endfunction

  // AHB inputs as the bench drives them; the testbench module copies them to the ports 1 ns
  // after each hclk edge, so a value set at an edge is taken at the next one
  logic drive_hsel;
  logic [15:0] drive_haddr;
  logic [1:0] drive_htrans;
  logic drive_hwrite;
  logic [2:0] drive_hsize;
  logic [31:0] drive_hwdata;
  logic drive_other_slave_wait;

  // Runs ahb_q back to back, the address phase of one beside the data phase of the one before.
  // Inputs are taken 1 ns after the hclk edge and outputs are sampled at the falling edge.
  task automatic ahb_run();
    int issued = 0;
    int active = -1;
    int stall = 0;
    logic ready_seen;
    logic resp_seen;
    logic [31:0] rdata_seen;
    @(posedge vif.hclk);
    while (issued < ahb_q.size() || active >= 0) begin
      if (issued < ahb_q.size()) begin
        drive_hsel = 1'b1;
        drive_haddr = ahb_q[issued].addr;
        drive_htrans = ahb_q[issued].trans;
        drive_hwrite = ahb_q[issued].write;
        drive_hsize = ahb_q[issued].size;
      end else begin
        drive_hsel = 1'b0;
        drive_htrans = 2'b00;
        drive_hwrite = 1'b0;
      end
      drive_hwdata = (active >= 0 && ahb_q[active].write) ? ahb_q[active].wdata : 32'h0;
      @(negedge vif.hclk);
      ready_seen = vif.hreadyout & ~drive_other_slave_wait;
      resp_seen = vif.hresp;
      rdata_seen = vif.hrdata;
      @(posedge vif.hclk);
      if (ready_seen === 1'b1) begin
        if (active >= 0) begin
          ahb_q[active].rdata = rdata_seen;
          ahb_q[active].error = (resp_seen === 1'b1);
        end
        if (issued < ahb_q.size()) begin
          active = issued;
          issued++;
        end else begin
          active = -1;
        end
        stall = 0;
      end else begin
        if (active >= 0) begin
          ahb_q[active].waits++;
          if (resp_seen === 1'b1) ahb_q[active].error_first = 1;
        end
        stall++;
        if (stall > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB transfer to 0x%04h held over %0d cycles", ahb_q[active >= 0 ? active : 0].addr, AHB_WAIT_LIMIT));
          break;
        end
      end
    end
    drive_hsel = 1'b0;
    drive_htrans = 2'b00;
    drive_hwrite = 1'b0;
    drive_hwdata = 32'h0;
    for (int i = 0; i < ahb_q.size(); i++) begin
      if (!ahb_q[i].write && ahb_q[i].waits > ahb_max_read_wait) ahb_max_read_wait = ahb_q[i].waits;
    end
  endtask

  function automatic logic [3:0] source_busy_mask();
    logic [3:0] busy;
    for (int s = 0; s < 4; s++) busy[s] = src_expect[s];
    return busy;
  endfunction

  task automatic ahb_write(int addr, logic [31:0] data);
    ahb_q.delete();
    ahb_q.push_back(ahb_item(addr[15:0], 1, data));
    ahb_run();
    if (ahb_q[0].error) fail($sformatf("write 0x%04h: ERROR response", addr));
    model.write(addr, data, source_busy_mask());
  endtask

  task automatic ahb_read(int addr, output logic [31:0] data);
    ahb_q.delete();
    ahb_q.push_back(ahb_item(addr[15:0], 0, 32'h0));
    ahb_run();
    if (ahb_q[0].error) fail($sformatf("read 0x%04h: ERROR response", addr));
    data = ahb_q[0].rdata;
  endtask

  // read and compare with the model where it fixes the value
  task automatic ahb_check(int addr, string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    ahb_read(addr, data);
    expected = model.read(addr, known);
    if (known) check_value($sformatf("%s at 0x%04h", what, addr), data, expected, checks_reg);
  endtask

  task automatic site_write(int s, int index, logic [31:0] data);
    ahb_write(site_reg_addr(s, index), data);
  endtask

  task automatic bcast_write(int index, logic [31:0] data);
    ahb_write(ADDR_BCAST_REG + 4 * index, data);
  endtask

  task automatic site_read(int s, int index, output logic [31:0] data);
    ahb_read(site_reg_addr(s, index), data);
  endtask

  task automatic strobe(logic [3:0] mask, int kind);
    logic [31:0] value = (32'h1 << (4 + kind)) | mask;
    ahb_write(ADDR_STROBE, value);
  endtask

  // capture start by STROBE; the model decides each site's outcome
  // With a continuous stream of long frames the strobe is issued just after a frame boundary
  // of site 0, so the record must begin at the next one.
  task automatic capture_start(logic [3:0] mask, output int outcome [4]);
    bit timed = gen_budget[0] < 0 && gen_gap_percent == 0 && gen_period[0] >= 32 && gen_sync[0];
    longint issued;
    for (int s = 0; s < 4; s++) outcome[s] = -1;
    if (timed) begin
      while (gen_phase[0] != 1) @(posedge vif.clk_core);
    end
    issued = cycle;
    strobe(mask, STB_CAP_START);
    for (int s = 0; s < 4; s++) begin
      if (mask[s]) begin
        outcome[s] = model.sites[s].capture_start(issued, 0);
        if (outcome[s] == START_ARMED && timed && gen_period[s] == gen_period[0] && (gen_same || gen_phase[s] == gen_phase[0])) model.sites[s].pending[$].first_boundary = 1;
      end
    end
  endtask

  task automatic events_check(string what);
    logic [31:0] data;
    ahb_read(ADDR_EVENTS, data);
    check_value($sformatf("EVENTS %s", what), data, model.events, checks_events);
  endtask

  task automatic events_clear();
    ahb_write(ADDR_EVENTS, 32'hFFFF_FFFF);
  endtask

  // CAP_STATUS fields of the half states, record code and refusals against the model
  task automatic capture_status_check(int s, string what);
    logic [31:0] status;
    logic [31:0] refused;
    site_read(s, REG_CAP_STATUS, status);
    check_value($sformatf("site %0d CAP_STATUS halves %s", s, what), status & 32'h0000_3C00, model.sites[s].half_fields(), checks_reg);
    site_read(s, REG_REFUSED, refused);
    check_value($sformatf("site %0d REFUSED %s", s, what), refused, {16'h0, model.sites[s].refused_nm[7:0], model.sites[s].refused_half[7:0]}, checks_refusal);
  endtask

  // lock state and offset of every site, with cap_valid low
  task automatic lock_read(output int state [4], output int offset [4]);
    for (int s = 0; s < 4; s++) begin
      logic [31:0] status;
      site_read(s, REG_CAP_STATUS, status);
      state[s] = int'(status[1:0]);
      offset[s] = int'(status[8:2]);
    end
  endtask

  // continuous stream until every site is in LOCK at its offset
  task automatic lock_all(int period, int offsets [4], int verify, int misses);
    int state [4];
    int offset [4];
    int frames = 0;
    int limit = (128 / design_p + verify + 3);
    gen_setup(period, offsets);
    bcast_write(REG_SYNC_PAT, SYNC_PATTERN);
    bcast_write(REG_SYNC_MASK, 32'hFFFF_FFFF);
    bcast_write(REG_LOCK_CFG, {8'h0, misses[3:0], verify[3:0], 4'h0, period[11:0]});
    while (1) begin
      bit all = 1;
      gen_frames(2);
      frames += 2;
      lock_read(state, offset);
      for (int s = 0; s < 4; s++) begin
        if (state[s] != LOCK_LOCKED) all = 0;
      end
      if (all || frames > limit) break;
    end
    for (int s = 0; s < 4; s++) begin
      checks_lock++;
      if (state[s] != LOCK_LOCKED || offset[s] != offsets[s]) fail($sformatf("site %0d: lock state %0d offset %0d after %0d frames of %0d words, expected LOCK at offset %0d", s, state[s], offset[s], frames, period, offsets[s]));
    end
  endtask

  // READBACK
  int readout_half;

  task automatic readout_begin(int s, int count);
    readout_half = model.sites[s].readback_open();
    if (readout_half < 0) fail($sformatf("site %0d: readout with no FULL half in the model", s));
    ahb_write(ADDR_RB_CTRL, {5'h0, count[10:0], 14'h0, s[1:0]});
  endtask

  // Takes the job's words from the FIFO and compares them with the model; every interleave
  // words the registers of one site are read in between.
  task automatic readout_drain(int s, int count, int interleave);
    int got = 0;
    int reg_site = 0;
    int idle = 0;
    logic [31:0] data;
    while (got < count) begin
      int level;
      int batch;
      ahb_read(ADDR_RB_LEVEL, data);
      level = int'(data[4:0]);
      checks_order++;
      if (data[30:5] != 0 || level > 16) fail($sformatf("RB_LEVEL 0x%08h out of range", data));
      if (level == 0) begin
        idle++;
        if (idle > 200) begin
          fail($sformatf("site %0d: readout stalled at %0d of %0d", s, got, count));
          break;
        end
        continue;
      end
      idle = 0;
      batch = (level < count - got) ? level : count - got;
      ahb_q.delete();
      for (int i = 0; i < batch; i++) ahb_q.push_back(ahb_item(ADDR_RB_DATA, 0, 32'h0));
      ahb_run();
      for (int i = 0; i < batch; i++) begin
        if (ahb_q[i].error) fail("RB_DATA: ERROR response");
        if (ahb_q[i].waits != 0) fail("RB_DATA: wait state");
        checks_record_sample++;
        if (readout_half >= 0 && model.sites[s].readback_known(got)) begin
          if (!model.sites[s].readback_check(got, ahb_q[i].rdata)) fail($sformatf("site %0d: readback position %0d is 0x%08h, expected 0x%08h", s, got, ahb_q[i].rdata, model.sites[s].readback(got)));
        end else if (readout_half >= 0) begin
          fail($sformatf("site %0d: readback position %0d has no expected value", s, got));
        end
        got++;
      end
      if (interleave > 0 && got % interleave < batch) begin
        reg_check_site(reg_site);
        reg_site = (reg_site + 1) % 4;
      end
    end
    readout_wait_idle();
    model.sites[s].readback_close();
    checks_record++;
  endtask

  task automatic readout(int s, int count, int interleave);
    readout_begin(s, count);
    readout_drain(s, count, interleave);
  endtask

  task automatic readout_wait_idle();
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDR_RB_STATUS, data);
      if (data[0] == 1'b0) return;
    end
    fail("RB_STATUS still running 100 reads after the last word");
  endtask

  // register reads of one site that must return its own values
  task automatic reg_check_site(int s);
    ahb_check(site_reg_addr(s, REG_SITE_ID), $sformatf("site %0d SITE_ID", s));
    ahb_check(site_reg_addr(s, REG_CAP_CFG), $sformatf("site %0d CAP_CFG", s));
    ahb_check(site_reg_addr(s, REG_SRC_START), $sformatf("site %0d SRC_START", s));
  endtask

  // WAVEFORM AND SOURCE
  task automatic wave_load(int s, int words);
    ahb_q.delete();
    for (int w = 0; w < words; w++) begin
      logic [63:0] value = {$urandom, $urandom};
      int base = (s < 4) ? site_wave_addr(s, w) : ADDR_BCAST_WAVE + 8 * w;
      ahb_q.push_back(ahb_item(base[15:0], 1, value[31:0]));
      ahb_q.push_back(ahb_item(base[15:0] + 16'd4, 1, value[63:32]));
    end
    ahb_run();
    for (int i = 0; i < ahb_q.size(); i++) begin
      if (ahb_q[i].error) fail("waveform write: ERROR response");
      model.write(ahb_q[i].addr, ahb_q[i].wdata, source_busy_mask());
    end
  endtask

  task automatic source_config(int s, int w, int first, int length, int passes, bit on_trigger);
    site_write(s, REG_SRC_CFG, {23'h0, on_trigger, 3'h0, w[4:0]});
    site_write(s, REG_SRC_START, first);
    site_write(s, REG_SRC_LEN, length);
    site_write(s, REG_SRC_REPEAT, passes);
  endtask

  function automatic dss_player source_player(int s);
    dss_site_model site = model.sites[s];
    dss_player expected = new(site.wave, int'(site.regs[REG_SRC_CFG][4:0]), int'(site.regs[REG_SRC_START]), int'(site.regs[REG_SRC_LEN]), int'(site.regs[REG_SRC_REPEAT]));
    return expected;
  endfunction

  // wait until the plays of the mask have ended; checks the bubble counters
  task automatic source_wait(logic [3:0] mask, int limit);
    int waited = 0;
    while (waited < limit && (mask & source_busy_mask()) != 0) begin
      @(posedge vif.clk_core);
      waited++;
    end
    for (int s = 0; s < 4; s++) begin
      if (mask[s]) begin
        logic [31:0] status;
        checks_source_play++;
        if (src_expect[s]) begin
          fail($sformatf("site %0d: play not over after %0d cycles, %0d words", s, limit, src_words[s]));
          src_expect[s] = 0;
        end
        model.sites[s].bubbles += src_bubbles[s];
        core_wait(2);
        site_read(s, REG_SRC_STATUS, status);
        check_value($sformatf("site %0d SRC_STATUS playing and armed after the play", s), status & 32'h3, 32'h0, checks_source_play);
        // the count is cleared when a play begins
        checks_source_play++;
        if (status[31:16] != src_bubbles[s]) fail($sformatf("site %0d: SRC_STATUS counts %0d bubbles, %0d seen in this play (W %0d L %0d R %0d)", s, status[31:16], src_bubbles[s], player[s].w, player[s].length, player[s].repeat_count));
      end
    end
  endtask

  // spread of the first source word over the sites of the mask
  task automatic skew_check(logic [3:0] mask, string what);
    longint first = -1;
    longint last = -1;
    for (int s = 0; s < 4; s++) begin
      if (mask[s]) begin
        if (first < 0 || src_first_cycle[s] < first) first = src_first_cycle[s];
        if (src_first_cycle[s] > last) last = src_first_cycle[s];
      end
    end
    checks_skew++;
    if (last - first > start_skew_max) start_skew_max = int'(last - first);
    if (last != first) fail($sformatf("%s: src_valid rises spread over %0d cycles", what, last - first));
  endtask

  function automatic int skew_of(longint cycles [4], logic [3:0] mask);
    longint first = -1;
    longint last = -1;
    for (int s = 0; s < 4; s++) begin
      if (mask[s]) begin
        if (first < 0 || cycles[s] < first) first = cycles[s];
        if (cycles[s] > last) last = cycles[s];
      end
    end
    return int'(last - first);
  endfunction

  // SEQUENCER
  task automatic step_write(int j, logic [63:0] step);
    ahb_q.delete();
    ahb_q.push_back(ahb_item(ADDR_STEP + 8 * j, 1, step[31:0]));
    ahb_q.push_back(ahb_item(ADDR_STEP + 8 * j + 4, 1, step[63:32]));
    ahb_run();
    for (int i = 0; i < 2; i++) begin
      if (ahb_q[i].error) fail("step write: ERROR response");
      model.write(ahb_q[i].addr, ahb_q[i].wdata, source_busy_mask());
    end
  endtask

  task automatic table_write(logic [63:0] steps [$]);
    foreach (steps[j]) step_write(j, steps[j]);
  endtask

  task automatic seq_status(output logic [31:0] status);
    ahb_read(ADDR_SEQ_STATUS, status);
  endtask

  task automatic seq_swap_idle();
    logic [31:0] status;
    ahb_write(ADDR_SEQ_CTRL, 32'h4);
    model.swap();
    seq_status(status);
    check_value("SEQ_STATUS after a swap while idle", status & 32'h7, {29'h0, 1'b0, model.active[0], 1'b0}, checks_sequencer);
  endtask

  task automatic seq_wait_idle(int limit_reads);
    logic [31:0] status;
    for (int i = 0; i < limit_reads; i++) begin
      seq_status(status);
      if (status[0] == 1'b0) return;
      core_wait(20);
    end
    fail("sequencer still running");
  endtask

  // the active table's strobes as the model expands them
  function automatic int trace_count(dss_step_trace trace, int op, int site);
    int count = 0;
    foreach (trace.op[i]) begin
      if (trace.op[i] == op && trace.mask[i][site]) count++;
    end
    return count;
  endfunction

  // RESET
  // The testbench module pulls rst_n low delay_ns after the next hclk edge, for low_ns, or 1 ns
  // into core cycle reset_cycle when that is set.
  bit reset_request;
  real reset_delay_ns;
  real reset_low_ns;
  longint reset_cycle;

  task automatic reset_pulse(real delay_ns, real low_ns);
    reset_delay_ns = delay_ns;
    reset_low_ns = low_ns;
    reset_request = 1;
    while (reset_request) #(1.0);
  endtask

  task automatic bench_reset_state();
    model.reset();
    model.set_p(design_p);
    trace_now = null;
    for (int s = 0; s < 4; s++) begin
      src_expect[s] = 0;
      src_seen[s] = 0;
      player[s] = null;
      rec_done_last[s] = 0;
    end
    clear_done();
  endtask

  // after the release: every register at its reset value
  task automatic reset_values_check(string what);
    logic [31:0] data;
    ahb_read(ADDR_TOP_ID, data);
    check_value({what, " TOP_ID"}, data, TOP_ID_VALUE, checks_reset_value);
    ahb_read(ADDR_RB_LEVEL, data);
    check_value({what, " RB_LEVEL"}, data, 32'h0, checks_reset_value);
    ahb_read(ADDR_SEQ_CTRL, data);
    check_value({what, " SEQ_CTRL"}, data, 32'h0, checks_reset_value);
    ahb_read(ADDR_SEQ_STATUS, data);
    check_value({what, " SEQ_STATUS"}, data, 32'h0, checks_reset_value);
    ahb_read(ADDR_EVENTS, data);
    check_value({what, " EVENTS"}, data, 32'h0, checks_reset_value);
    ahb_read(ADDR_RB_STATUS, data);
    check_value({what, " RB_STATUS"}, data, 32'h0, checks_reset_value);
    ahb_read(ADDR_TOP_CTRL, data);
    check_value({what, " TOP_CTRL"}, data, 32'h0, checks_reset_value);
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 16; r++) begin
        if (site_reg_write_only(r)) continue;
        site_read(s, r, data);
        if (r == REG_SITE_ID) check_value($sformatf("%s site %0d SITE_ID", what, s), data, site_id_value(s, design_p), checks_reset_value);
        else check_value($sformatf("%s site %0d register %0d", what, s, r), data, site_reg_reset(r), checks_reset_value);
      end
    end
  endtask

  // one core cycle of the capture generators and the trigger, for the edge that starts it
  function void capture_tick();
    bit send [4];
    logic [127:0] word [4];
    cycle = cycle + 1;
    for (int s = 0; s < 4; s++) begin
      if (gen_same && s > 0) begin
        send[s] = send[0];
        word[s] = word[0];
        gen_budget[s] = gen_budget[0];
      end else begin
        send[s] = gen_budget[s] != 0 && ($urandom_range(99) >= gen_gap_percent);
        if (gen_queue[s].size() > 0) begin
          send[s] = 1;
          word[s] = gen_queue[s].pop_front();
        end else if (send[s]) begin
          word[s] = next_word(s);
          if (gen_budget[s] > 0) gen_budget[s]--;
        end else begin
          word[s] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      tick_valid[s] = send[s];
      tick_word[s] = word[s];
      if (send[s] && model != null) model.sites[s].stream.push(word[s], cycle);
    end
    tick_trig = trig_level ^ (trig_hold > 0);
    if (trig_hold > 0) trig_hold--;
    core_edge_ns = $realtime;
  endfunction

  // source words at the falling edge
  function void source_tick();
    if (monitors_on) begin
      for (int s = 0; s < 4; s++) begin
        if (vif.src_valid[s] === 1'b1) begin
          if (trace_now != null) begin
            trace_now.cycle[s].push_back(cycle);
            trace_now.data[s].push_back(vif.src_data[s]);
          end else if (!src_expect[s] || player[s] == null) begin
            fail($sformatf("site %0d: src_valid with no play due", s));
          end else begin
            logic [63:0] expected = player[s].next_word();
            if (src_words[s] == 0) begin
              src_first_cycle[s] = cycle;
            end else if (cycle - src_last_cycle[s] > 1) begin
              src_bubbles[s] += int'(cycle - src_last_cycle[s] - 1);
              if (player[s].whole_words()) fail($sformatf("site %0d: bubble in a whole-word range (W %0d L %0d) before word %0d", s, player[s].w, player[s].length, src_words[s]));
              else if (src_bubbles[s] > player[s].boundaries_through(src_words[s])) fail($sformatf("site %0d: %0d bubbles by word %0d, more than the pass boundaries", s, src_bubbles[s], src_words[s]));
            end
            checks_source_word++;
            if (vif.src_data[s] !== expected) fail($sformatf("site %0d: source word %0d is 0x%016h, expected 0x%016h (W %0d S0 %0d L %0d R %0d)", s, src_words[s], vif.src_data[s], expected, player[s].w, player[s].first, player[s].length, player[s].repeat_count));
            src_words[s]++;
            src_last_cycle[s] = cycle;
            if (player[s].total_words() == src_words[s]) src_expect[s] = 0;
          end
          src_held[s] = vif.src_data[s];
          src_seen[s] = 1;
        end else if (vif.src_valid[s] !== 1'b0) begin
          fail($sformatf("site %0d: src_valid unknown", s));
        end else if (src_seen[s] && vif.src_data[s] !== src_held[s]) begin
          fail($sformatf("site %0d: src_data changed while src_valid low", s));
          src_held[s] = vif.src_data[s];
        end
      end
    end
  endfunction

  // rec_done and hreadyout at the falling edge
  function void record_tick();
    if (monitors_on) begin
      for (int s = 0; s < 4; s++) begin
        if (vif.rec_done[s] === 1'b1) begin
          string note;
          int code;
          if (rec_done_last[s]) fail($sformatf("site %0d: rec_done high for more than one cycle", s));
          code = model.record_done(s, cycle, note);
          if (code < 0) fail($sformatf("site %0d: rec_done with no start due", s));
          if (note == "no sync word in lane 0 before rec_done" || note.substr(0, 11) == "record began") fail($sformatf("site %0d: %s", s, note));
          if (model.sites[s].last_latency > LATENCY_LIMIT) fail($sformatf("site %0d: capture latency %0d cycles, over %0d", s, model.sites[s].last_latency, LATENCY_LIMIT));
          done_cycle_q[s].push_back(cycle);
          done_code_q[s].push_back(code);
          rec_done_last[s] = 1;
        end else begin
          if (vif.rec_done[s] !== 1'b0) fail($sformatf("site %0d: rec_done unknown", s));
          rec_done_last[s] = 0;
        end
      end
      if (vif.hreadyout !== 1'b0 && vif.hreadyout !== 1'b1) fail("hreadyout unknown");
    end
  endfunction

  // TESTS
  function automatic logic [31:0] lock_cfg(int period, int verify, int misses);
    return {8'h0, misses[3:0], verify[3:0], 4'h0, period[11:0]};
  endfunction

  function automatic logic [31:0] cap_cfg(int n, int m);
    return {5'h0, m[10:0], 5'h0, n[10:0]};
  endfunction

  // one transfer alone, with the two-cycle ERROR response expected
  task automatic error_check(logic [15:0] addr, bit write, logic [2:0] size, string what);
    ahb_q.delete();
    ahb_q.push_back(ahb_item(addr, write, 32'hFFFF_FFFF));
    ahb_q[0].size = size;
    ahb_run();
    checks_error_resp++;
    if (!ahb_q[0].error || !ahb_q[0].error_first || ahb_q[0].waits != 1) fail($sformatf("%s: no two-cycle ERROR (error %0d, first cycle %0d, waits %0d)", what, ahb_q[0].error, ahb_q[0].error_first, ahb_q[0].waits));
  endtask

  // REGISTER MAP
  task automatic test_regs();
    logic [31:0] data;
    int outcome [4];
    longint cycles [4];
    int unmapped [$] = '{'h000C, 'h002C, 'h0100, 'h0FFC, 'h2000, 'h3FFC, 'h5100, 'h5FFC, 'h7100, 'hB100, 'hE000, 'hFFFC};
    int rw_regs [$] = '{REG_CAP_CFG, REG_SYNC_PAT, REG_SYNC_MASK, REG_LOCK_CFG, REG_SRC_CFG, REG_SRC_START, REG_SRC_LEN, REG_SRC_REPEAT};

    // reset values
    reset_values_check("reset value");
    for (int s = 0; s < 4; s++) begin
      for (int r = 15; r < 64; r += 16) ahb_check(site_reg_addr(s, r), $sformatf("site %0d unlisted index %0d", s, r));
      ahb_check(site_reg_addr(s, 63), $sformatf("site %0d unlisted index 63", s));
    end

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) ahb_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) ahb_check(unmapped[i], "unmapped");
    ahb_check(ADDR_BCAST_WAVE, "broadcast waveform read");
    ahb_check(ADDR_BCAST_WAVE + 'h0FFC, "broadcast waveform read");
    ahb_check(ADDR_BCAST_REG + 4 * REG_CAP_CFG, "broadcast register read");
    ahb_check(ADDR_BCAST_REG + 4 * REG_SITE_ID, "broadcast register read");
    ahb_check(ADDR_TOP_ID, "TOP_ID after unmapped writes");
    reset_values_check("after unmapped writes");

    // write and read back every read/write site register
    for (int s = 0; s < 4; s++) begin
      foreach (rw_regs[i]) begin
        site_write(s, rw_regs[i], $urandom);
        ahb_check(site_reg_addr(s, rw_regs[i]), $sformatf("site %0d register %0d random", s, rw_regs[i]));
        site_write(s, rw_regs[i], 32'hFFFF_FFFF);
        ahb_check(site_reg_addr(s, rw_regs[i]), $sformatf("site %0d register %0d ones", s, rw_regs[i]));
        site_write(s, rw_regs[i], 32'h0);
        ahb_check(site_reg_addr(s, rw_regs[i]), $sformatf("site %0d register %0d zeros", s, rw_regs[i]));
      end
      for (int s2 = 0; s2 < 4; s2++) begin
        if (s2 != s) ahb_check(site_reg_addr(s2, REG_SRC_START), $sformatf("site %0d register untouched by site %0d writes", s2, s));
      end
    end

    // broadcast writes reach every site
    foreach (rw_regs[i]) begin
      bcast_write(rw_regs[i], $urandom);
      for (int s = 0; s < 4; s++) ahb_check(site_reg_addr(s, rw_regs[i]), $sformatf("site %0d register %0d by broadcast", s, rw_regs[i]));
    end
    foreach (rw_regs[i]) bcast_write(rw_regs[i], site_reg_reset(rw_regs[i]));
    ahb_check(ADDR_BCAST_REG + 4 * REG_CAP_CFG, "broadcast register read after writes");

    // TOP_CTRL and SEQ_CTRL
    ahb_write(ADDR_TOP_CTRL, 32'hFFFF_FFFF);
    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL ones");
    ahb_write(ADDR_TOP_CTRL, 32'h0);
    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL zeros");
    ahb_read(ADDR_SEQ_CTRL, data);
    check_value("SEQ_CTRL idle", data, 32'h0, checks_reg);

    // step table: a high half alone after reset takes 0 as its low half
    ahb_write(ADDR_STEP + 8 * 3 + 4, 32'h9000_0000);
    ahb_check(ADDR_STEP + 8 * 3, "step 3 low half after a high-half write alone");
    ahb_check(ADDR_STEP + 8 * 3 + 4, "step 3 high half");
    for (int j = 0; j < 512; j += 73) begin
      step_write(j, {$urandom, $urandom});
      ahb_check(ADDR_STEP + 8 * j, $sformatf("step %0d low half", j));
      ahb_check(ADDR_STEP + 8 * j + 4, $sformatf("step %0d high half", j));
    end
    step_write(511, {$urandom, $urandom});
    ahb_check(ADDR_STEP + 8 * 511, "step 511 low half");
    ahb_check(ADDR_STEP + 8 * 511 + 4, "step 511 high half");

    // a low half alone commits nothing; a high half alone reuses the held low half
    ahb_write(ADDR_STEP + 8 * 5, 32'h1234_5678);
    ahb_check(ADDR_STEP + 8 * 5, "step 5 low half before its high half");
    ahb_write(ADDR_STEP + 8 * 5 + 4, 32'h1111_2222);
    ahb_write(ADDR_STEP + 8 * 6 + 4, 32'h3333_4444);
    ahb_check(ADDR_STEP + 8 * 6, "step 6 low half from the held value");
    ahb_check(ADDR_STEP + 8 * 5, "step 5 low half");

    // swap while idle exchanges what the step window shows
    step_write(0, 64'hA5A5_0000_0000_0001);
    seq_swap_idle();
    step_write(0, 64'h5A5A_0000_0000_0002);
    ahb_check(ADDR_STEP, "step 0 of the second table");
    seq_swap_idle();
    ahb_check(ADDR_STEP, "step 0 of the first table again");
    ahb_check(ADDR_STEP + 4, "step 0 high half of the first table again");

    // waveform words by site and by broadcast
    for (int s = 0; s < 4; s++) begin
      int w = 7 * s + 1;
      ahb_write(site_wave_addr(s, w), $urandom);
      ahb_write(site_wave_addr(s, w) + 4, $urandom);
      ahb_check(site_wave_addr(s, w), $sformatf("site %0d waveform word %0d low", s, w));
      ahb_check(site_wave_addr(s, w) + 4, $sformatf("site %0d waveform word %0d high", s, w));
      ahb_write(site_wave_addr(s, 511), $urandom);
      ahb_write(site_wave_addr(s, 511) + 4, $urandom);
      ahb_check(site_wave_addr(s, 511), $sformatf("site %0d waveform word 511 low", s));
      ahb_check(site_wave_addr(s, 511) + 4, $sformatf("site %0d waveform word 511 high", s));
    end
    ahb_write(ADDR_BCAST_WAVE + 8 * 40, $urandom);
    ahb_write(ADDR_BCAST_WAVE + 8 * 40 + 4, $urandom);
    for (int s = 0; s < 4; s++) begin
      ahb_check(site_wave_addr(s, 40), $sformatf("site %0d broadcast waveform word low", s));
      ahb_check(site_wave_addr(s, 40) + 4, $sformatf("site %0d broadcast waveform word high", s));
      ahb_check(site_wave_addr(s, 7 * s + 1), $sformatf("site %0d own waveform word after broadcast", s));
    end

    // EVENTS: refused starts set their bits, write 1 clears, write 0 keeps
    bcast_write(REG_CAP_CFG, cap_cfg(12, 3));
    capture_start(4'hF, outcome);
    wait_done(4'hF, 200, cycles);
    for (int s = 0; s < 4; s++) begin
      checks_refusal++;
      if (outcome[s] != START_REFUSED_NM) fail("model: N 12 M 3 not refused");
      site_read(s, REG_CAP_STATUS, data);
      check_value($sformatf("site %0d CAP_STATUS last rec_code after a refusal for N and M", s), data & 32'h0003_0000, 32'h0003_0000, checks_refusal);
      capture_status_check(s, "after a refusal for N and M");
    end
    events_check("after refusals");
    ahb_write(ADDR_EVENTS, 32'h0000_5000);
    events_check("after clearing bits 12 and 14");
    ahb_write(ADDR_EVENTS, 32'h0);
    events_check("after writing 0");
    ahb_write(ADDR_EVENTS, 32'hFFFF_FFFF);
    events_check("after clearing all");
    bcast_write(REG_CAP_CFG, site_reg_reset(REG_CAP_CFG));

    // ERROR on a size other than word or an unaligned address, with no effect
    for (logic [2:0] size = 0; size < 4; size++) begin
      if (size == 2) continue;
      error_check(ADDR_TOP_CTRL, 1, size, $sformatf("write of size %0d", size));
      error_check(site_reg_addr(1, REG_SYNC_PAT), 1, size, $sformatf("site write of size %0d", size));
      error_check(ADDR_TOP_ID, 0, size, $sformatf("read of size %0d", size));
    end
    for (int low = 1; low < 4; low++) begin
      error_check(ADDR_TOP_CTRL + low, 1, 3'd2, $sformatf("write at offset %0d", low));
      error_check(site_reg_addr(2, REG_SYNC_PAT) + low, 1, 3'd2, $sformatf("site write at offset %0d", low));
      error_check(ADDR_STEP + 4 + low, 1, 3'd2, $sformatf("step write at offset %0d", low));
      error_check(ADDR_RB_LEVEL + low, 0, 3'd2, $sformatf("read at offset %0d", low));
    end
    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL after ERROR writes");
    ahb_check(site_reg_addr(1, REG_SYNC_PAT), "site 1 SYNC_PAT after ERROR writes");
    ahb_check(site_reg_addr(2, REG_SYNC_PAT), "site 2 SYNC_PAT after ERROR writes");

    // an ERROR followed at once by a normal read
    ahb_q.delete();
    ahb_q.push_back(ahb_item(ADDR_TOP_CTRL + 2, 1, 32'h1));
    ahb_q.push_back(ahb_item(ADDR_TOP_ID, 0, 32'h0));
    ahb_run();
    checks_error_resp++;
    if (!ahb_q[0].error || ahb_q[1].error) fail("ERROR then read: responses wrong");
    check_value("TOP_ID right after an ERROR", ahb_q[1].rdata, TOP_ID_VALUE, checks_reg);

    // IDLE and BUSY: zero-wait OKAY, no effect
    ahb_q.delete();
    ahb_q.push_back(ahb_item(ADDR_TOP_CTRL, 1, 32'h1));
    ahb_q[0].trans = 2'b00;
    ahb_q.push_back(ahb_item(ADDR_TOP_CTRL, 1, 32'h1));
    ahb_q[1].trans = 2'b01;
    ahb_q.push_back(ahb_item(ADDR_EVENTS, 0, 32'h0));
    ahb_q[2].trans = 2'b00;
    ahb_run();
    for (int i = 0; i < 3; i++) begin
      checks_error_resp++;
      if (ahb_q[i].error || ahb_q[i].waits != 0) fail($sformatf("IDLE or BUSY transfer %0d: not a zero-wait OKAY", i));
    end
    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL after IDLE and BUSY writes");

    // an address phase while another slave holds hready low is not taken
    @(posedge vif.hclk);
    drive_other_slave_wait = 1'b1;
    drive_hsel = 1'b1;
    drive_haddr = ADDR_TOP_CTRL;
    drive_htrans = 2'b10;
    drive_hwrite = 1'b1;
    drive_hsize = 3'd2;
    @(posedge vif.hclk);
    drive_other_slave_wait = 1'b0;
    drive_hsel = 1'b0;
    drive_htrans = 2'b00;
    drive_hwrite = 1'b0;
    drive_hwdata = 32'h1;
    @(posedge vif.hclk);
    drive_hwdata = 32'h0;
    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL after an address phase with hready low");

    // reads right behind posted writes see them
    begin
      logic [31:0] pattern = $urandom;
      ahb_q.delete();
      ahb_q.push_back(ahb_item(site_reg_addr(3, REG_SYNC_PAT), 1, pattern));
      ahb_q.push_back(ahb_item(site_reg_addr(3, REG_SYNC_PAT), 0, 32'h0));
      ahb_q.push_back(ahb_item(site_reg_addr(0, REG_SRC_START), 1, 32'h0000_0ABC));
      ahb_q.push_back(ahb_item(site_reg_addr(2, REG_SRC_LEN), 1, 32'h0000_0123));
      ahb_q.push_back(ahb_item(site_reg_addr(1, REG_SRC_REPEAT), 1, 32'h0000_4567));
      ahb_q.push_back(ahb_item(site_reg_addr(0, REG_SRC_START), 0, 32'h0));
      ahb_q.push_back(ahb_item(site_reg_addr(2, REG_SRC_LEN), 0, 32'h0));
      ahb_q.push_back(ahb_item(site_reg_addr(1, REG_SRC_REPEAT), 0, 32'h0));
      ahb_q.push_back(ahb_item(ADDR_STEP + 8 * 9, 1, 32'hCAFE_0009));
      ahb_q.push_back(ahb_item(ADDR_STEP + 8 * 9 + 4, 1, 32'h1F00_0000));
      ahb_q.push_back(ahb_item(ADDR_STEP + 8 * 9 + 4, 0, 32'h0));
      ahb_q.push_back(ahb_item(ADDR_STEP + 8 * 9, 0, 32'h0));
      ahb_q.push_back(ahb_item(ADDR_TOP_CTRL, 1, 32'h1));
      ahb_q.push_back(ahb_item(ADDR_TOP_CTRL, 0, 32'h0));
      ahb_q.push_back(ahb_item(ADDR_TOP_CTRL, 1, 32'h0));
      ahb_run();
      checks_order += 6;
      check_value("read behind a posted site write", ahb_q[1].rdata, pattern, checks_reg);
      check_value("read behind three posted writes (site 0)", ahb_q[5].rdata, 32'h0000_0ABC, checks_reg);
      check_value("read behind three posted writes (site 2)", ahb_q[6].rdata, 32'h0000_0123, checks_reg);
      check_value("read behind three posted writes (site 1)", ahb_q[7].rdata, 32'h0000_4567, checks_reg);
      check_value("step high half read behind its commit", ahb_q[10].rdata, 32'h1F00_0000, checks_reg);
      check_value("step low half read behind its commit", ahb_q[11].rdata, 32'hCAFE_0009, checks_reg);
      check_value("TOP_CTRL read behind its write", ahb_q[13].rdata, 32'h1, checks_reg);
      if (ahb_q[0].waits != 0 || ahb_q[2].waits != 0) fail("posted write with wait states while the bridge has room");
      for (int i = 0; i < ahb_q.size(); i++) begin
        if (ahb_q[i].error) fail($sformatf("posted sequence transfer %0d: ERROR", i));
        if (ahb_q[i].write) model.write(ahb_q[i].addr, ahb_q[i].wdata, 4'h0);
      end
    end

    // readback FIFO empty: RB_DATA reads 0 and flags it in RB_LEVEL[31] until RB_LEVEL is read
    ahb_read(ADDR_RB_DATA, data);
    check_value("RB_DATA read empty", data, 32'h0, checks_order);
    ahb_read(ADDR_RB_LEVEL, data);
    check_value("RB_LEVEL after an empty read", data, 32'h8000_0000, checks_order);
    ahb_read(ADDR_RB_LEVEL, data);
    check_value("RB_LEVEL read again", data, 32'h0, checks_order);
  endtask

  // SOURCE SERIALIZER (DR-01)
  task automatic test_source();
    logic [31:0] data;
    logic [3:0] mask;
    wave_load(4, 512);

    // every W from 8 to 24: a whole-word range plays a word every cycle
    for (int base = 8; base <= 24; base += 4) begin
      mask = 4'h0;
      for (int s = 0; s < 4; s++) begin
        int w = base + s;
        int unit;
        int length;
        int first;
        if (w > 24) continue;
        unit = 64 / gcd(w, 64);
        length = unit * (1 + $urandom_range(1));
        first = $urandom_range(32768 / w - length);
        source_config(s, w, first, length, 1 + $urandom_range(2), 0);
        mask[s] = 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (mask[s]) source_expect(s, source_player(s));
      end
      strobe(mask, STB_SRC_START);
      source_wait(mask, 2000);
    end

    // ranges with a bubble a pass; a zero-filled last word
    source_config(0, 12, 3, 5, 4, 0);
    source_config(1, 24, 1000, 3, 3, 0);
    source_config(2, 10, 17, 7, 5, 0);
    source_config(3, 17, 1, 1, 9, 0);
    for (int s = 0; s < 4; s++) source_expect(s, source_player(s));
    strobe(4'hF, STB_SRC_START);
    source_wait(4'hF, 2000);
    source_config(0, 12, 0, 5, 1, 0);
    source_expect(0, source_player(0));
    strobe(4'h1, STB_SRC_START);
    source_wait(4'h1, 200);

    // a range inside one memory word keeps its length when SRC_LEN is written during the play
    for (int s = 0; s < 4; s++) begin
      source_config(s, 12, 2, 3, 300, 0);
      source_expect(s, source_player(s));
    end
    strobe(4'hF, STB_SRC_START);
    bcast_write(REG_SRC_LEN, 5);
    source_wait(4'hF, 400);

    // 8193 passes of one word each: bit 13 of the pass count
    for (int s = 0; s < 4; s++) begin
      source_config(s, 16, 4 * s, 4, 8193, 0);
      source_expect(s, source_player(s));
    end
    strobe(4'hF, STB_SRC_START);
    source_wait(4'hF, 8400);
    for (int s = 0; s < 4; s++) begin
      checks_source_play++;
      if (src_words[s] != 8193) fail($sformatf("site %0d: %0d words for 8193 passes of one word", s, src_words[s]));
    end

    // W 16 from sample 1, L 8, repeated: a word every cycle, every site in the same cycle
    for (int s = 0; s < 4; s++) begin
      source_config(s, 16, 1, 8, 10, 0);
      source_expect(s, source_player(s));
    end
    strobe(4'hF, STB_SRC_START);
    source_wait(4'hF, 500);
    skew_check(4'hF, "broadcast source start");

    // play until a stop; a start and a stop in one strobe play nothing
    for (int s = 0; s < 4; s++) begin
      source_config(s, 8 + 5 * s, 64 * s, 8 * (s + 1), 0, 0);
      source_expect(s, source_player(s));
    end
    strobe(4'hF, STB_SRC_START);
    core_wait(120);
    ahb_write(site_wave_addr(2, 5), 32'h1111_1111);
    ahb_write(site_wave_addr(2, 5) + 4, 32'h2222_2222);
    // a waveform read while the source plays gets up_err: it returns 0 and sets EVENTS[17],
    // on an outer and an inner site of each bus
    model.playing = 4'hF;
    events_clear();
    for (int s = 0; s < 4; s++) begin
      ahb_check(site_wave_addr(s, 3), $sformatf("site %0d waveform read while the source plays", s));
      events_check($sformatf("after a waveform read of site %0d while it plays", s));
      events_clear();
    end
    model.playing = 4'h0;
    strobe(4'hF, STB_SRC_STOP);
    core_wait(20);
    for (int s = 0; s < 4; s++) begin
      checks_source_play++;
      if (src_words[s] < 100) fail($sformatf("site %0d: only %0d words before the stop", s, src_words[s]));
      src_expect[s] = 0;
    end
    site_read(2, REG_SRC_STATUS, data);
    check_value("site 2 SRC_STATUS waveform write ignored", data & 32'h8, 32'h8, checks_source_play);
    ahb_check(site_wave_addr(2, 5), "site 2 waveform word 5 after an ignored write");
    ahb_check(site_wave_addr(2, 5) + 4, "site 2 waveform word 5 high after an ignored write");
    ahb_write(ADDR_STROBE, 32'h0000_00CF);
    core_wait(40);

    // start on a trigger: armed first, then plays on the trigger strobe
    for (int s = 0; s < 4; s++) source_config(s, 20, 7, 16, 2, 1);
    strobe(4'hF, STB_SRC_START);
    for (int s = 0; s < 4; s++) source_expect(s, source_player(s));
    core_wait(30);
    for (int s = 0; s < 4; s++) begin
      site_read(s, REG_SRC_STATUS, data);
      check_value($sformatf("site %0d SRC_STATUS armed", s), data & 32'h3, 32'h2, checks_source_play);
      checks_source_play++;
      if (src_words[s] != 0) fail($sformatf("site %0d: armed source played", s));
    end
    ahb_write(site_wave_addr(0, 9) + 4, 32'h5555_5555);
    strobe(4'hF, STB_TRIG);
    source_wait(4'hF, 500);
    skew_check(4'hF, "trigger strobe start");
    ahb_check(site_wave_addr(0, 9) + 4, "site 0 waveform word written while armed");

    // refused ranges
    source_config(0, 7, 0, 8, 1, 0);
    source_config(1, 25, 0, 8, 1, 0);
    source_config(2, 24, 32768 / 24 - 3, 4, 1, 0);
    source_config(3, 8, 4095, 4096, 1, 0);
    strobe(4'hF, STB_SRC_START);
    core_wait(40);
    for (int s = 0; s < 4; s++) begin
      site_read(s, REG_SRC_STATUS, data);
      check_value($sformatf("site %0d SRC_STATUS refused range", s), data & 32'h7, 32'h4, checks_source_play);
    end

    // the last sample held, its range accepted
    source_config(2, 24, 32768 / 24 - 4, 4, 2, 0);
    source_config(3, 8, 0, 4096, 1, 0);
    for (int s = 2; s < 4; s++) source_expect(s, source_player(s));
    strobe(4'hC, STB_SRC_START);
    source_wait(4'hC, 800);

    // each site plays its own memory
    for (int s = 0; s < 4; s++) wave_load(s, 40);
    for (int s = 0; s < 4; s++) begin
      source_config(s, 9 + s, 0, 64, 2, 0);
      source_expect(s, source_player(s));
    end
    strobe(4'hF, STB_SRC_START);
    source_wait(4'hF, 500);
    for (int s = 0; s < 4; s++) ahb_check(site_wave_addr(s, 20), $sformatf("site %0d own waveform word", s));

    source_broadcast_rounds();
    source_start_behind();
  endtask

  // idle transfer of one hclk cycle
  function automatic ahb_transfer_t ahb_idle();
    ahb_transfer_t item = ahb_item(ADDR_TOP_ID, 0, 32'h0);
    item.trans = 2'b00;
    return item;
  endfunction

  // ahb_q run, its writes from index first on given to the model
  task automatic ahb_run_writes(int first, string what);
    ahb_run();
    foreach (ahb_q[k]) begin
      if (ahb_q[k].error) fail($sformatf("%s: ERROR response", what));
      if (k >= first && ahb_q[k].trans == 2'b10) model.write(ahb_q[k].addr, ahb_q[k].wdata, 4'h0);
    end
  endtask

  // A broadcast SRC_CFG and SRC_START write and STROBE 0x4F behind them, with 0 to 5 idle hclk
  // cycles before the strobe and at both hclk phases, so that the start lands at each cycle of
  // the set-up and after it. Every site must play its first word in one cycle.
  task automatic source_broadcast_rounds();
    bcast_write(REG_SRC_LEN, 8);
    bcast_write(REG_SRC_REPEAT, 2);
    for (int round = 0; round < 12; round++) begin
      string what = $sformatf("broadcast SRC_CFG and SRC_START, STROBE 0x4F %0d idle cycles behind", round % 6);
      trig_phase_align();
      ahb_q.delete();
      if (round >= 6) ahb_q.push_back(ahb_idle());
      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_CFG, 1, 32'd16));
      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_START, 1, 32'd4 * round));
      for (int i = 0; i < round % 6; i++) ahb_q.push_back(ahb_idle());
      ahb_q.push_back(ahb_item(ADDR_STROBE, 1, (32'h1 << (4 + STB_SRC_START)) | 32'hF));
      foreach (ahb_q[k]) begin
        if (ahb_q[k].trans == 2'b10) model.write(ahb_q[k].addr, ahb_q[k].wdata, 4'h0);
      end
      for (int s = 0; s < 4; s++) source_expect(s, source_player(s));
      ahb_run_writes(ahb_q.size(), what);
      source_wait(4'hF, 200);
      skew_check(4'hF, what);
    end
  endtask

  // A host writes the next play's SRC_START right behind its STROBE start. The play keeps the
  // SRC_START written before the strobe.
  task automatic source_start_behind();
    bcast_write(REG_SRC_CFG, 32'd16);
    bcast_write(REG_SRC_LEN, 4);
    bcast_write(REG_SRC_REPEAT, 1);
    for (int round = 0; round < 4; round++) begin
      string what = $sformatf("SRC_START written %0d idle cycles behind a STROBE start", round % 2);
      trig_phase_align();
      ahb_q.delete();
      if (round >= 2) ahb_q.push_back(ahb_idle());
      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_START, 1, 32'd100 + round));
      ahb_q.push_back(ahb_item(ADDR_STROBE, 1, (32'h1 << (4 + STB_SRC_START)) | 32'hF));
      for (int i = 0; i < round % 2; i++) ahb_q.push_back(ahb_idle());
      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_START, 1, 32'd200 + round));
      model.write(ADDR_BCAST_REG + 4 * REG_SRC_START, 32'd100 + round, 4'h0);
      for (int s = 0; s < 4; s++) source_expect(s, source_player(s));
      ahb_run_writes(ahb_q.size() - 1, what);
      source_wait(4'hF, 200);
      skew_check(4'hF, what);
    end
  endtask

  // CAPTURE RECORDS (DR-02, DR-07)
  task automatic test_capture();
    int offsets [4] = '{0, 31, 64, 127};
    int outcome [4];
    longint cycles [4];
    lock_all(40, offsets, 2, 2);
    gen_run(1);
    site_write(0, REG_CAP_CFG, cap_cfg(1000, 401));
    site_write(1, REG_CAP_CFG, cap_cfg(1020, 7));
    site_write(2, REG_CAP_CFG, cap_cfg(1024, 511));
    site_write(3, REG_CAP_CFG, cap_cfg(4, 3));

    // first records into half 0
    capture_start(4'hF, outcome);
    wait_done(4'hF, 2000, cycles);
    events_check("after the first records");
    events_clear();
    for (int s = 0; s < 4; s++) capture_status_check(s, "after the first records");

    // half 1 fills while half 0 of site 0 is read out
    capture_start(4'hF, outcome);
    readout(0, 1000, 0);
    wait_done(4'hF, 2000, cycles);
    readout(1, 1020, 0);
    readout(2, 1024, 0);
    readout(3, 4, 0);
    for (int s = 0; s < 4; s++) capture_status_check(s, "with half 1 full");

    // N 12 M 5 into half 0, so both halves are full and half 1 is the older
    bcast_write(REG_CAP_CFG, cap_cfg(12, 5));
    capture_start(4'hF, outcome);
    wait_done(4'hF, 200, cycles);
    for (int s = 0; s < 4; s++) capture_status_check(s, "with both halves full");
    for (int s = 0; s < 3; s++) readout(s, 16, 0);
    readout(3, 4, 0);
    for (int s = 0; s < 4; s++) readout(s, 12, 0);
    for (int s = 0; s < 4; s++) capture_status_check(s, "after all readouts");
    events_check("after the last records");

    // a CAP_CFG write while a record fills changes neither its N nor its M: M 3 swaps lanes 1
    // and 3 at the banks, M 5 does not
    bcast_write(REG_CAP_CFG, cap_cfg(1024, 3));
    capture_start(4'hF, outcome);
    bcast_write(REG_CAP_CFG, cap_cfg(512, 5));
    wait_done(4'hF, 2000, cycles);
    for (int s = 0; s < 4; s++) readout(s, 256, 0);

    // a record at each offset of one bit set and at 0, on every site
    begin
      int single_bits [8] = '{0, 1, 2, 4, 8, 16, 32, 64};
      bcast_write(REG_CAP_CFG, cap_cfg(16, 3));
      for (int round = 0; round < 8; round++) begin
        gen_run(0);
        core_wait(20);
        for (int s = 0; s < 4; s++) offsets[s] = single_bits[(round + 2 * s) % 8];
        lock_all(12, offsets, 1, 2);
        gen_run(1);
        capture_start(4'hF, outcome);
        wait_done(4'hF, 300, cycles);
        for (int s = 0; s < 4; s++) readout(s, 16, 0);
      end
      gen_run(0);
    end
    events_check("after records at offsets of one bit");
    events_clear();
    capture_broadcast_rounds();
    capture_config_behind();
  endtask

  // One broadcast CAP_CFG write and STROBE 0x1F behind it, with F 6 and the same stream at
  // every site. N 1024 and M 1023 take the longest set-up, 35 cycles. The write starts at each
  // hclk edge of the 30 cycles after a frame boundary that meets the aligned phase, so that the
  // set-up ends at each word of a frame, and the strobe follows 0 to 11 idle hclk cycles later
  // (3 to 30 cycles). The four rec_done must come in one cycle.
  task automatic capture_broadcast_rounds();
    int offsets [4] = '{45, 45, 45, 45};
    gen_same = 1;
    lock_all(6, offsets, 2, 2);
    gen_run(1);
    for (int round = 0; round < 12; round++) begin
      longint cycles [4];
      string what = $sformatf("broadcast CAP_CFG at hclk edge %0d of the frame, STROBE 0x1F %0d idle cycles behind", round, round);
      do trig_phase_align(); while (gen_phase[0] != 0);
      repeat (round) @(posedge vif.hclk);
      ahb_q.delete();
      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_CAP_CFG, 1, cap_cfg(1024, 1023)));
      for (int i = 0; i < round; i++) ahb_q.push_back(ahb_idle());
      ahb_q.push_back(ahb_item(ADDR_STROBE, 1, (32'h1 << (4 + STB_CAP_START)) | 32'hF));
      model.write(ADDR_BCAST_REG + 4 * REG_CAP_CFG, cap_cfg(1024, 1023), 4'h0);
      for (int s = 0; s < 4; s++) begin
        checks_record++;
        if (model.sites[s].capture_start(cycle, 0) != START_ARMED) fail($sformatf("%s: site %0d start not armed in the model", what, s));
      end
      ahb_run_writes(ahb_q.size(), what);
      wait_done(4'hF, 600, cycles);
      checks_skew++;
      if (skew_of(cycles, 4'hF) != 0) fail($sformatf("%s: rec_done in cycles %0d %0d %0d %0d", what, cycles[0], cycles[1], cycles[2], cycles[3]));
      bcast_write(REG_HALF_CTRL, 32'h3);
    end
    gen_run(0);
    core_wait(20);
  endtask

  // A host writes the next record's CAP_CFG right behind its STROBE start. The record keeps the
  // N 16 and M 5 written before the strobe, whether the later write is longer (N 64, M 7) or
  // would be refused (N 8, M 2).
  task automatic capture_config_behind();
    logic [31:0] later [2];
    later[0] = cap_cfg(64, 7);
    later[1] = cap_cfg(8, 2);
    gen_run(1);
    for (int round = 0; round < 2; round++) begin
      longint cycles [4];
      logic [31:0] status;
      string what = $sformatf("CAP_CFG N %0d M %0d written behind a STROBE start", later[round][10:0], later[round][26:16]);
      ahb_q.delete();
      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_CAP_CFG, 1, cap_cfg(16, 5)));
      ahb_q.push_back(ahb_item(ADDR_STROBE, 1, (32'h1 << (4 + STB_CAP_START)) | 32'hF));
      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_CAP_CFG, 1, later[round]));
      model.write(ADDR_BCAST_REG + 4 * REG_CAP_CFG, cap_cfg(16, 5), 4'h0);
      for (int s = 0; s < 4; s++) void'(model.sites[s].capture_start(cycle, 0));
      ahb_run_writes(2, what);
      wait_done(4'hF, 300, cycles);
      for (int s = 0; s < 4; s++) begin
        site_read(s, REG_CAP_STATUS, status);
        check_value($sformatf("%s: site %0d CAP_STATUS last rec_code", what, s), status & 32'h0003_0000, 32'h0, checks_record);
        capture_status_check(s, what);
      end
      for (int s = 0; s < 4; s++) readout(s, 16, 0);
    end
    gen_run(0);
    gen_same = 0;
    core_wait(20);
  endtask

  // LOCK, LOSS AND EARLY ENDS (DR-05 at the design's P, DR-06)
  task automatic lock_step(int frames, int verify, ref int phase [4], ref int offsets [4], input int frame, input int limit);
    int state [4];
    int offset [4];
    gen_frames(frames);
    lock_read(state, offset);
    for (int s = 0; s < 4; s++) begin
      checks_lock++;
      case (phase[s])
        0: begin
          if (state[s] == LOCK_VERIFY && verify > 1) begin
            if (offset[s] != offsets[s]) fail($sformatf("site %0d: VERIFY at offset %0d, expected %0d", s, offset[s], offsets[s]));
            phase[s] = 1;
            if (frame > limit) fail($sformatf("site %0d: offset %0d found after %0d frames, over %0d", s, offsets[s], frame, limit));
          end else if (state[s] == LOCK_LOCKED && verify == 1) begin
            if (offset[s] != offsets[s]) fail($sformatf("site %0d: LOCK at offset %0d, expected %0d", s, offset[s], offsets[s]));
            phase[s] = 2;
            if (frame > limit) fail($sformatf("site %0d: offset %0d found after %0d frames, over %0d", s, offsets[s], frame, limit));
          end else if (state[s] != LOCK_HUNT) begin
            fail($sformatf("site %0d: lock state %0d from HUNT with V %0d", s, state[s], verify));
          end
        end
        1: begin
          if (state[s] == LOCK_LOCKED && offset[s] == offsets[s]) phase[s] = 2;
          else fail($sformatf("site %0d: state %0d offset %0d one frame after VERIFY with V 2, expected LOCK at %0d", s, state[s], offset[s], offsets[s]));
        end
        default: begin
          if (state[s] != LOCK_LOCKED || offset[s] != offsets[s]) fail($sformatf("site %0d: state %0d offset %0d, expected LOCK at %0d", s, state[s], offset[s], offsets[s]));
        end
      endcase
    end
  endtask

  task automatic lock_expect(int expected, string what);
    int state [4];
    int offset [4];
    lock_read(state, offset);
    for (int s = 0; s < 4; s++) begin
      checks_lock++;
      if (state[s] != expected) fail($sformatf("site %0d: lock state %0d %s, expected %0d", s, state[s], what, expected));
    end
  endtask

  task automatic drop_frames(int frames);
    for (int s = 0; s < 4; s++) gen_drop[s] = frames;
    gen_frames(frames);
  endtask

  // One find in HUNT per probe, read as VERIFY at its offset. Each site sees every offset once
  // alone, so every node of the priority encoder sees a match on its low side only and on its
  // high side only; then words with two to four offsets at once, where the lowest must win.
  task automatic encoder_probe(int offsets [4][$]);
    int repeats = 128 / design_p;
    longint first_word [4];
    logic [127:0] first;
    logic [127:0] second;
    bcast_write(REG_LOCK_CFG, lock_cfg(4095, 15, 15));
    // the read returns after the posted write has reached every site
    ahb_check(site_reg_addr(3, REG_LOCK_CFG), "site 3 LOCK_CFG");
    for (int s = 0; s < 4; s++) begin
      first_word[s] = model.sites[s].stream.count + gen_queue[s].size();
      pattern_words(offsets[s], first, second);
      // below P = 128 the block that holds the offset comes round within 128 / P words
      for (int r = 0; r < repeats; r++) gen_queue[s].push_back(first);
      gen_queue[s].push_back(second);
    end
    queue_wait();
    for (int s = 0; s < 4; s++) begin
      logic [31:0] status;
      int expected = model.sites[s].stream.lowest_sync(first_word[s], SYNC_PATTERN, 32'hFFFF_FFFF);
      site_read(s, REG_CAP_STATUS, status);
      checks_lock++;
      if (status[1:0] != LOCK_VERIFY || int'(status[8:2]) != expected) fail($sformatf("site %0d: pattern at offsets %p gave lock state %0d offset %0d, expected VERIFY at %0d", s, offsets[s], status[1:0], status[8:2], expected));
    end
  endtask

  task automatic encoder_sweep();
    int offsets [4][$];
    gen_run(0);
    core_wait(20);
    bcast_write(REG_SYNC_PAT, SYNC_PATTERN);
    bcast_write(REG_SYNC_MASK, 32'hFFFF_FFFF);
    for (int probe = 0; probe < 128; probe++) begin
      for (int s = 0; s < 4; s++) offsets[s] = '{(probe + 37 * s) % 128};
      encoder_probe(offsets);
    end
    // several offsets in one word, 32 bits or more apart so the patterns do not overlap
    if (design_p == 128) begin
      for (int probe = 0; probe < 24; probe++) begin
        for (int s = 0; s < 4; s++) begin
          int low = $urandom_range(63);
          offsets[s] = '{low, low + 32 + $urandom_range(63 - low)};
          if (probe % 3 == 0 && low < 32) offsets[s] = '{low + 96, low + 64, low + 32, low};
        end
        encoder_probe(offsets);
      end
    end
  endtask

  // V finds in a row lock; X - 1 misses are forgiven, a find clears them, X misses lose lock
  task automatic run_and_miss_counts(int period, int verify, int misses);
    int offsets [4] = '{17, 70, 101, 44};
    int found_frame [4];
    int state [4];
    int offset [4];
    gen_run(0);
    gen_setup(period, offsets);
    bcast_write(REG_LOCK_CFG, lock_cfg(period, verify, misses));
    ahb_check(site_reg_addr(3, REG_LOCK_CFG), "site 3 LOCK_CFG");
    for (int s = 0; s < 4; s++) found_frame[s] = -1;
    for (int frame = 1; frame <= 128 / design_p + verify + 2; frame++) begin
      gen_frames(1);
      lock_read(state, offset);
      for (int s = 0; s < 4; s++) begin
        int expected;
        if (found_frame[s] < 0 && state[s] != LOCK_HUNT) found_frame[s] = frame;
        if (found_frame[s] < 0) continue;
        expected = (frame - found_frame[s] + 1 >= verify) ? LOCK_LOCKED : LOCK_VERIFY;
        checks_lock++;
        if (state[s] != expected || offset[s] != offsets[s]) fail($sformatf("site %0d: V %0d, %0d frames after the find: state %0d offset %0d, expected %0d at %0d", s, verify, frame - found_frame[s] + 1, state[s], offset[s], expected, offsets[s]));
      end
    end
    lock_expect(LOCK_LOCKED, $sformatf("after %0d finds with V %0d", verify + 2, verify));
    drop_frames(misses - 1);
    lock_expect(LOCK_LOCKED, $sformatf("after %0d misses with X %0d", misses - 1, misses));
    gen_frames(1);
    drop_frames(misses - 1);
    lock_expect(LOCK_LOCKED, $sformatf("after a find and %0d misses with X %0d", misses - 1, misses));
    drop_frames(1);
    lock_expect(LOCK_HUNT, $sformatf("after %0d misses in a row with X %0d", misses, misses));
  endtask

  task automatic test_lock();
    int periods [5] = '{16, 5, 7, 24, 200};
    int offset_set [4] = '{0, 31, 64, 127};
    int limit = 128 / design_p + 1;
    int outcome [4];
    longint cycles [4];
    logic [31:0] data;
    bcast_write(REG_SYNC_PAT, SYNC_PATTERN);

    foreach (periods[f]) begin
      int offsets [4];
      int phase [4];
      int period = periods[f];
      bit all;
      for (int s = 0; s < 4; s++) offsets[s] = offset_set[(s + f) % 4];
      gen_setup(period, offsets);
      bcast_write(REG_LOCK_CFG, lock_cfg(period, 2, 2));
      lock_expect(LOCK_HUNT, "after a LOCK_CFG write");

      // HUNT, VERIFY, LOCK with V 2
      for (int s = 0; s < 4; s++) phase[s] = 0;
      for (int frame = 1; frame <= limit + 3; frame++) begin
        lock_step(1, 2, phase, offsets, frame, limit);
        all = 1;
        for (int s = 0; s < 4; s++) if (phase[s] != 2) all = 0;
        if (all) break;
      end
      for (int s = 0; s < 4; s++) if (phase[s] != 2) fail($sformatf("site %0d: no lock at offset %0d with F %0d", s, offsets[s], period));

      // in LOCK with X 2: single misses are forgiven, two in a row lose lock
      drop_frames(1);
      lock_expect(LOCK_LOCKED, "after one miss");
      gen_frames(1);
      lock_expect(LOCK_LOCKED, "after a find");
      drop_frames(1);
      lock_expect(LOCK_LOCKED, "after one more miss");
      gen_frames(1);
      drop_frames(2);
      lock_expect(LOCK_HUNT, "after two misses in a row");

      // a miss in VERIFY returns to HUNT: each site's next frame after its find has no pattern
      for (int s = 0; s < 4; s++) phase[s] = 0;
      for (int frame = 1; frame <= limit + 4; frame++) begin
        int state [4];
        int offset [4];
        gen_frames(1);
        lock_read(state, offset);
        all = 1;
        for (int s = 0; s < 4; s++) begin
          if (phase[s] == 1) begin
            checks_lock++;
            if (state[s] != LOCK_HUNT) fail($sformatf("site %0d: lock state %0d after a miss in VERIFY, expected HUNT", s, state[s]));
            phase[s] = 2;
          end else if (phase[s] == 0 && state[s] == LOCK_VERIFY) begin
            phase[s] = 1;
            gen_drop[s] = 1;
          end else if (phase[s] == 0 && state[s] != LOCK_HUNT) begin
            fail($sformatf("site %0d: lock state %0d from HUNT with V 2", s, state[s]));
          end
          if (phase[s] != 2) all = 0;
        end
        if (all) break;
      end
      for (int s = 0; s < 4; s++) if (phase[s] != 2) fail($sformatf("site %0d: VERIFY miss not tested", s));

      // V 1 locks at the first find
      bcast_write(REG_LOCK_CFG, lock_cfg(period, 1, 2));
      for (int s = 0; s < 4; s++) phase[s] = 0;
      for (int frame = 1; frame <= limit + 3; frame++) begin
        lock_step(1, 1, phase, offsets, frame, limit);
        all = 1;
        for (int s = 0; s < 4; s++) if (phase[s] != 2) all = 0;
        if (all) break;
      end
      for (int s = 0; s < 4; s++) if (phase[s] != 2) fail($sformatf("site %0d: no lock with V 1", s));
    end

    // run and miss counts over 2; a frame over 64 words is above
    run_and_miss_counts(9, 3, 3);
    run_and_miss_counts(6, 4, 4);
    run_and_miss_counts(5, 15, 15);
    encoder_sweep();

    // SYNC_MASK: a pattern that differs from the stream only in masked bits
    begin
      int offsets [4] = '{3, 45, 90, 126};
      gen_setup(9, offsets);
      bcast_write(REG_LOCK_CFG, lock_cfg(9, 2, 2));
      bcast_write(REG_SYNC_PAT, SYNC_PATTERN ^ 32'h0000_00C0);
      gen_frames(limit + 4);
      lock_expect(LOCK_HUNT, "with the pattern unmasked and different");
      bcast_write(REG_SYNC_MASK, 32'hFFFF_FF3F);
      gen_frames(limit + 4);
      lock_expect(LOCK_LOCKED, "with the differing bits masked");
    end

    // lock lost mid-record ends it with code 1, and the sequencer goes on (DR-06)
    lock_all(24, offset_set, 1, 2);
    gen_run(1);
    bcast_write(REG_CAP_CFG, cap_cfg(1024, 3));
    // the words played are loaded, so the play does not depend on the memory's start state
    wave_load(0, 1);
    source_config(0, 16, 0, 4, 2, 0);
    step_write(0, step_word(OP_CAP_START, 4'hF, 0));
    step_write(1, step_word(OP_WAIT_DONE, 4'hF, 0));
    step_write(2, step_word(OP_SRC_START, 4'h1, 0));
    step_write(3, step_word(OP_END, 4'h0, 0));
    seq_swap_idle();
    for (int s = 0; s < 4; s++) void'(model.sites[s].capture_start(cycle, 0));
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(24 * 5);
    for (int s = 0; s < 4; s++) begin
      gen_drop[s] = 3;
      void'(model.sites[s].capture_end_early(1));
    end
    source_expect(0, source_player(0));
    wait_done(4'hF, 400, cycles);
    source_wait(4'h1, 400);
    seq_wait_idle(20);
    events_check("after lock lost mid-record");
    for (int s = 0; s < 4; s++) begin
      site_read(s, REG_CAP_STATUS, data);
      check_value($sformatf("site %0d CAP_STATUS code and cause after a loss", s), data & 32'h0007_0000, 32'h0005_0000, checks_lock);
      capture_status_check(s, "after a loss");
    end
    events_clear();

    // a capture stop ends a filling record with code 1, cause stop
    core_wait(24 * 6);
    capture_start(4'hF, outcome);
    core_wait(24 * 4);
    strobe(4'hF, STB_CAP_STOP);
    for (int s = 0; s < 4; s++) void'(model.sites[s].capture_end_early(0));
    wait_done(4'hF, 200, cycles);
    for (int s = 0; s < 4; s++) begin
      site_read(s, REG_CAP_STATUS, data);
      check_value($sformatf("site %0d CAP_STATUS code and cause after a stop", s), data & 32'h0007_0000, 32'h0001_0000, checks_lock);
      capture_status_check(s, "after a stop");
    end
    events_check("after a stop");
    events_clear();

    // start and stop in one strobe: nothing is armed
    ahb_write(ADDR_STROBE, 32'h0000_003F);
    core_wait(24 * 12);
    for (int s = 0; s < 4; s++) begin
      checks_lock++;
      if (done_cycle_q[s].size() != 0) fail($sformatf("site %0d: rec_done after a start and stop in one strobe", s));
    end

    // a record in progress ends early on start and stop in one strobe
    capture_start(4'hF, outcome);
    core_wait(24 * 4);
    ahb_write(ADDR_STROBE, 32'h0000_003F);
    for (int s = 0; s < 4; s++) void'(model.sites[s].capture_end_early(0));
    wait_done(4'hF, 200, cycles);

    // a stop while armed in HUNT
    for (int s = 0; s < 4; s++) gen_sync[s] = 0;
    bcast_write(REG_LOCK_CFG, lock_cfg(24, 1, 2));
    capture_start(4'hF, outcome);
    core_wait(100);
    site_read(0, REG_CAP_STATUS, data);
    check_value("site 0 CAP_STATUS armed in HUNT", data & 32'h0000_4003, 32'h0000_4000, checks_lock);
    strobe(4'hF, STB_CAP_STOP);
    for (int s = 0; s < 4; s++) void'(model.sites[s].capture_end_early(0));
    wait_done(4'hF, 200, cycles);
    for (int s = 0; s < 4; s++) capture_status_check(s, "after a stop while armed");
    events_check("after the early ends");
  endtask

  // REFUSED STARTS (DR-06, DR-07)
  task automatic run_table_and_wait(int reads);
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    seq_wait_idle(reads);
  endtask

  task automatic test_refuse();
    int offsets [4] = '{5, 40, 77, 120};
    int outcome [4];
    longint cycles [4];
    logic [31:0] data;
    int refused_cases [$] = '{12, 3, 6, 1, 0, 1, 1028, 1, 8, 0, 8, 8, 8, 9, 16, 2, 1024, 512, 20, 15};
    int accepted_cases [$] = '{4, 3, 8, 1, 1024, 1023, 12, 5};
    lock_all(20, offsets, 2, 2);
    gen_run(1);

    // both halves full
    bcast_write(REG_CAP_CFG, cap_cfg(16, 3));
    for (int r = 0; r < 2; r++) begin
      capture_start(4'hF, outcome);
      wait_done(4'hF, 300, cycles);
    end
    for (int s = 0; s < 4; s++) capture_status_check(s, "with both halves full");

    // a table looping CAP_START and WAIT_DONE goes on through 300 refusals; the counter stops at 255
    step_write(0, step_word(OP_CAP_START, 4'hF, 0));
    step_write(1, step_word(OP_WAIT_DONE, 4'hF, 0));
    step_write(2, step_word(OP_LOOP, 4'h0, loop_arg(0, 299)));
    step_write(3, step_word(OP_END, 4'h0, 0));
    seq_swap_idle();
    for (int i = 0; i < 300; i++) begin
      for (int s = 0; s < 4; s++) void'(model.sites[s].capture_start(cycle, 1));
    end
    run_table_and_wait(400);
    core_wait(20);
    for (int s = 0; s < 4; s++) begin
      checks_refusal++;
      if (model.sites[s].pending.size() != 0) fail($sformatf("site %0d: %0d refusals without rec_done", s, model.sites[s].pending.size()));
      capture_status_check(s, "after 300 refusals for want of a half");
    end
    clear_done();
    events_check("after refusals for want of a half");
    events_clear();

    // a LOCK_CFG write whose bits 1:0 are set releases no half (HALF_CTRL is register 5, LOCK_CFG 4)
    for (int s = 0; s < 4; s++) begin
      site_write(s, REG_LOCK_CFG, lock_cfg(23, 2, 2));
      site_write(s, REG_LOCK_CFG, lock_cfg(20, 2, 2));
      capture_status_check(s, "after LOCK_CFG writes with bits 1:0 set");
    end

    // no word was overwritten
    for (int s = 0; s < 4; s++) begin
      readout(s, 16, 0);
      readout(s, 16, 0);
    end

    // N and M outside the rules
    for (int i = 0; i < refused_cases.size(); i += 2) begin
      bcast_write(REG_CAP_CFG, cap_cfg(refused_cases[i], refused_cases[i + 1]));
      capture_start(4'hF, outcome);
      wait_done(4'hF, 100, cycles);
      for (int s = 0; s < 4; s++) begin
        checks_refusal++;
        if (outcome[s] != START_REFUSED_NM) fail($sformatf("model: N %0d M %0d not refused", refused_cases[i], refused_cases[i + 1]));
      end
    end
    for (int s = 0; s < 4; s++) capture_status_check(s, "after refusals for N and M");
    events_check("after refusals for N and M");
    events_clear();

    // N and M at the edges of the rules
    for (int i = 0; i < accepted_cases.size(); i += 2) begin
      int n = accepted_cases[i];
      bcast_write(REG_CAP_CFG, cap_cfg(n, accepted_cases[i + 1]));
      capture_start(4'hF, outcome);
      wait_done(4'hF, 400, cycles);
      for (int s = 0; s < 4; s++) begin
        checks_refusal++;
        if (outcome[s] != START_ARMED) fail($sformatf("model: N %0d M %0d refused", n, accepted_cases[i + 1]));
        readout(s, n > 64 ? 64 : n, 0);
      end
    end
    events_check("after records at the edges");
    events_clear();

    // refusals for N and M saturate too
    bcast_write(REG_CAP_CFG, cap_cfg(12, 3));
    for (int i = 0; i < 300; i++) begin
      for (int s = 0; s < 4; s++) void'(model.sites[s].capture_start(cycle, 1));
    end
    run_table_and_wait(400);
    core_wait(20);
    for (int s = 0; s < 4; s++) capture_status_check(s, "after 300 refusals for N and M");
    clear_done();
    events_check("after the second loop");
    events_clear();

    // a start while a record is filling is ignored
    bcast_write(REG_CAP_CFG, cap_cfg(1024, 1));
    capture_start(4'hF, outcome);
    core_wait(30);
    capture_start(4'hF, outcome);
    for (int s = 0; s < 4; s++) begin
      checks_refusal++;
      if (outcome[s] != START_IGNORED) fail("model: second start not ignored");
    end
    wait_done(4'hF, 600, cycles);
    core_wait(100);
    for (int s = 0; s < 4; s++) begin
      checks_refusal++;
      if (done_cycle_q[s].size() != 0) fail($sformatf("site %0d: rec_done for an ignored start", s));
    end

    // HALF_CTRL: release a FULL half; FREE and FILLING halves ignore it
    site_write(0, REG_HALF_CTRL, 32'h1);
    site_write(1, REG_HALF_CTRL, 32'h2);
    site_write(2, REG_HALF_CTRL, 32'h3);
    for (int s = 0; s < 4; s++) capture_status_check(s, "after HALF_CTRL writes");
    bcast_write(REG_CAP_CFG, cap_cfg(16, 3));
    capture_start(4'h1, outcome);
    core_wait(2);
    site_write(0, REG_HALF_CTRL, 32'h3);
    wait_done(4'h1, 300, cycles);
    capture_status_check(0, "after HALF_CTRL on a filling half");
    readout(0, 16, 0);
    readout(3, 64, 0);
    for (int s = 0; s < 4; s++) capture_status_check(s, "at the end");
    events_check("at the end");

    // HALF_CTRL on every site: bit 0 releases FULL half 0 alone, then bit 1 half 1
    for (int r = 0; r < 2; r++) begin
      capture_start(4'hF, outcome);
      wait_done(4'hF, 300, cycles);
    end
    for (int s = 0; s < 4; s++) begin
      site_write(s, REG_HALF_CTRL, 32'h1);
      capture_status_check(s, "after HALF_CTRL bit 0 with both halves full");
      site_write(s, REG_HALF_CTRL, 32'h2);
      capture_status_check(s, "after HALF_CTRL bit 1");
    end
  endtask

  // READOUT AGAINST REGISTER READS (DR-03, DR-04)
  task automatic test_readout();
    int offsets [4] = '{9, 50, 101, 0};
    int outcome [4];
    longint cycles [4];
    logic [31:0] data;
    int level;
    lock_all(20, offsets, 2, 2);
    gen_run(1);
    for (int s = 0; s < 4; s++) begin
      site_write(s, REG_CAP_CFG, cap_cfg(1024, 2 * s + 1));
      site_write(s, REG_SRC_START, 32'h100 + s);
    end
    capture_start(4'hF, outcome);
    wait_done(4'hF, 600, cycles);
    gen_run(0);

    // a job of site 0 fills the FIFO and waits
    readout_begin(0, 1024);
    level = 0;
    for (int i = 0; i < 50 && level < 16; i++) begin
      ahb_read(ADDR_RB_LEVEL, data);
      level = int'(data[4:0]);
    end
    check_value("RB_LEVEL with the FIFO full", data, 32'd16, checks_order);
    core_wait(100);
    ahb_read(ADDR_RB_LEVEL, data);
    check_value("RB_LEVEL still full", data, 32'd16, checks_order);
    ahb_read(ADDR_RB_STATUS, data);
    check_value("RB_STATUS with the FIFO full", data, {5'h0, 11'd1008, 15'h0, 1'b1}, checks_order);

    // every site's registers answer with the FIFO full
    ahb_max_read_wait = 0;
    for (int s = 0; s < 4; s++) reg_check_site(s);
    $display("register reads with the FIFO full: longest wait %0d hclk cycles", ahb_max_read_wait);

    // a second job is refused, and a status read still answers
    ahb_write(ADDR_RB_CTRL, {5'h0, 11'd16, 14'h0, 2'd1});
    model.events = model.events | 32'h0001_0000;
    ahb_read(ADDR_RB_STATUS, data);
    check_value("RB_STATUS after a refused job", data, {5'h0, 11'd1008, 15'h0, 1'b1}, checks_order);
    events_check("after a refused job");
    events_clear();

    // drain with register reads of every site between the words
    readout_drain(0, 1024, 8);
    readout(1, 1024, 4);
    readout(2, 1024, 16);
    readout(3, 1024, 1);
    for (int s = 0; s < 4; s++) capture_status_check(s, "after the readouts");
    ahb_read(ADDR_RB_DATA, data);
    check_value("RB_DATA read empty", data, 32'h0, checks_order);
    ahb_read(ADDR_RB_LEVEL, data);
    check_value("RB_LEVEL after an empty read", data, 32'h8000_0000, checks_order);
    events_check("at the end");

    // reads of the other site on the job's bus in the job's first cycles, while its readback
    // reads follow close behind on the bus: register reads, then waveform reads
    gen_run(1);
    bcast_write(REG_CAP_CFG, cap_cfg(16, 3));
    for (int r = 0; r < 2; r++) begin
      capture_start(4'hF, outcome);
      wait_done(4'hF, 300, cycles);
    end
    gen_run(0);
    for (int s = 0; s < 4; s++) begin
      ahb_write(site_wave_addr(s, 7), $urandom);
      ahb_write(site_wave_addr(s, 7) + 4, $urandom);
    end
    for (int s = 0; s < 4; s++) begin
      readout_begin(s, 16);
      ahb_check(site_reg_addr(s ^ 1, REG_SRC_START), $sformatf("site %0d SRC_START during a job of site %0d", s ^ 1, s));
      readout_drain(s, 16, 0);
      readout_begin(s, 16);
      ahb_check(site_wave_addr(s ^ 1, 7) + 4 * (s % 2), $sformatf("site %0d waveform word during a job of site %0d", s ^ 1, s));
      readout_drain(s, 16, 0);
    end
    events_check("after reads of every site with nothing to flag");

    // a job with no FULL half: every read is answered with up_err and stores 0
    for (int s = 0; s < 4; s++) begin
      readout_empty(s, 5);
      events_check($sformatf("after a job of site %0d with no READING half", s));
      events_clear();
    end

    // HALF_CTRL on the READING half while the job waits with the FIFO full: the words taken
    // before are the record's, those after are 0 with up_err
    gen_run(1);
    bcast_write(REG_CAP_CFG, cap_cfg(64, 5));
    capture_start(4'hF, outcome);
    wait_done(4'hF, 300, cycles);
    gen_run(0);
    for (int s = 0; s < 4; s++) begin
      readout_release(s, 64);
      events_check($sformatf("after the READING half of site %0d was released in its job", s));
      events_clear();
    end
  endtask

  // drain count words of a job that must all be 0
  task automatic drain_zeros(int s, int count, string what);
    int got = 0;
    int idle = 0;
    logic [31:0] data;
    while (got < count && idle <= 200) begin
      int batch;
      ahb_read(ADDR_RB_LEVEL, data);
      batch = (int'(data[4:0]) < count - got) ? int'(data[4:0]) : count - got;
      idle = (batch == 0) ? idle + 1 : 0;
      ahb_q.delete();
      for (int i = 0; i < batch; i++) ahb_q.push_back(ahb_item(ADDR_RB_DATA, 0, 32'h0));
      if (batch > 0) ahb_run();
      for (int i = 0; i < batch; i++) begin
        check_value($sformatf("site %0d readback position %0d %s", s, got, what), ahb_q[i].rdata, 32'h0, checks_record_sample);
        got++;
      end
    end
    if (got < count) fail($sformatf("site %0d: readout stalled at %0d of %0d", s, got, count));
  endtask

  task automatic readout_empty(int s, int count);
    ahb_write(ADDR_RB_CTRL, {5'h0, count[10:0], 14'h0, s[1:0]});
    if (count > 0) model.read_error();
    drain_zeros(s, count, "with no READING half");
    readout_wait_idle();
    checks_record++;
  endtask

  task automatic readout_release(int s, int count);
    logic [31:0] data;
    dss_record record;
    int level = 0;
    readout_begin(s, count);
    record = model.sites[s].half_record[readout_half];
    for (int i = 0; i < 50 && level < 16; i++) begin
      ahb_read(ADDR_RB_LEVEL, data);
      level = int'(data[4:0]);
    end
    check_value("RB_LEVEL before the release", data, 32'd16, checks_order);
    site_write(s, REG_HALF_CTRL, 32'h1 << readout_half);
    model.read_error();
    ahb_q.delete();
    for (int i = 0; i < 16; i++) ahb_q.push_back(ahb_item(ADDR_RB_DATA, 0, 32'h0));
    ahb_run();
    for (int i = 0; i < 16; i++) begin
      checks_record_sample++;
      if (record == null || (ahb_q[i].rdata !== record.position[i] && (record.earlier == null || ahb_q[i].rdata !== record.earlier.position[i]))) fail($sformatf("site %0d: readback position %0d before the release is 0x%08h", s, i, ahb_q[i].rdata));
    end
    drain_zeros(s, count - 16, "after the release of the READING half");
    readout_wait_idle();
    capture_status_check(s, "after the release of the READING half in a job");
    checks_record++;
  endtask

  // SEQUENCER
  task automatic test_seq();
    int offsets [4] = '{2, 33, 66, 99};
    int outcome [4];
    longint cycles [4];
    logic [31:0] data;
    logic [63:0] steps [$];
    dss_step_trace trace;
    int seen_wait_done;
    lock_all(20, offsets, 2, 2);
    gen_run(1);
    bcast_write(REG_CAP_CFG, cap_cfg(512, 3));
    wave_load(4, 64);

    // every step code, in one table
    source_config(0, 16, 0, 4, 0, 0);
    source_config(1, 16, 4, 4, 4, 0);
    source_config(2, 16, 8, 4, 4, 1);
    source_config(3, 16, 12, 4, 4, 0);
    steps = '{
      step_word(OP_SRC_START, 4'h1, 0),
      step_word(OP_WAIT, 4'h0, 100),
      step_word(OP_SRC_START, 4'h2, 0),
      step_word(OP_SRC_START, 4'h4, 0),
      step_word(OP_TRIG, 4'h4, 0),
      step_word(OP_WAIT_TRIG, 4'h0, 0),
      step_word(OP_SRC_START, 4'h8, 0),
      step_word(OP_CAP_START, 4'hF, 0),
      step_word(OP_WAIT_DONE, 4'hF, 0),
      step_word(OP_CAP_START, 4'h3, 0),
      step_word(OP_CAP_STOP, 4'h3, 0),
      step_word(OP_WAIT_DONE, 4'h3, 0),
      step_word(OP_SRC_STOP, 4'h1, 0),
      step_word(4'hB, 4'hF, 0),
      step_word(OP_SRC_START, 4'h2, 0)};
    table_write(steps);
    seq_swap_idle();
    for (int s = 0; s < 4; s++) begin
      source_expect(s, source_player(s));
      void'(model.sites[s].capture_start(cycle, 1));
    end
    for (int s = 0; s < 2; s++) begin
      void'(model.sites[s].capture_start(cycle, 1));
      void'(model.sites[s].capture_end_early(0));
    end
    ahb_write(ADDR_SEQ_CTRL, 32'h1);

    // waiting for the trigger at step 5
    data = 0;
    for (int i = 0; i < 40 && !data[20]; i++) seq_status(data);
    check_value("SEQ_STATUS waiting for a trigger", data & 32'h001F_1FF3, {11'h0, 1'b1, 4'h0, 3'h0, 9'd5, 2'b00, model.active[0], 1'b1}, checks_sequencer);
    checks_sequencer++;
    if (src_first_cycle[1] - src_first_cycle[0] < 100 || src_first_cycle[1] - src_first_cycle[0] > 100 + WAIT_SPACING_MAX) fail($sformatf("WAIT 100 spaced two source starts by %0d cycles", src_first_cycle[1] - src_first_cycle[0]));
    checks_sequencer++;
    if (src_first_cycle[2] < src_first_cycle[1]) fail("TRIG step did not start site 2 after site 1");
    trigger_pulse();

    // the records and the early ends
    seen_wait_done = 0;
    for (int i = 0; i < 40; i++) begin
      seq_status(data);
      if (data[12:4] == 9'd8 && data[0]) begin
        seen_wait_done = 1;
        checks_sequencer++;
        if (data[19:16] == 4'h0) fail("SEQ_STATUS at WAIT_DONE awaits no site");
      end
      if (!data[0]) break;
    end
    if (!seen_wait_done) $display("note: SEQ_STATUS was not read during the WAIT_DONE step");
    seq_wait_idle(40);
    core_wait(10);
    src_expect[0] = 0;
    source_wait(4'hE, 200);
    wait_done(4'hF, 10, cycles);
    wait_done(4'h3, 10, cycles);
    checks_sequencer++;
    if (src_first_cycle[3] < src_first_cycle[2]) fail("site 3 played before the WAIT_TRIG step ended");
    events_check("after the first table");
    events_clear();
    for (int s = 0; s < 4; s++) begin
      ahb_write(site_reg_addr(s, REG_HALF_CTRL), 32'h3);
    end

    // LOOP: one counter, reloaded when its loop ends; refusals end WAIT_DONE
    site_write(0, REG_CAP_CFG, cap_cfg(12, 3));
    steps = '{
      step_word(OP_CAP_START, 4'h1, 0),
      step_word(OP_WAIT_DONE, 4'h1, 0),
      step_word(OP_LOOP, 4'h0, loop_arg(0, 2)),
      step_word(OP_CAP_START, 4'h1, 0),
      step_word(OP_WAIT_DONE, 4'h1, 0),
      step_word(OP_LOOP, 4'h0, loop_arg(3, 3)),
      step_word(OP_END, 4'h0, 0)};
    table_write(steps);
    seq_swap_idle();
    trace = step_expand(model.tables[model.active], 100);
    for (int i = 0; i < trace_count(trace, OP_CAP_START, 0); i++) void'(model.sites[0].capture_start(cycle, 1));
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    seq_wait_idle(40);
    core_wait(10);
    checks_sequencer++;
    if (done_cycle_q[0].size() != 7) fail($sformatf("two loops of 2 and 3 jumps gave %0d capture starts, expected 7", done_cycle_q[0].size()));
    capture_status_check(0, "after two loops");
    clear_done();

    // swap at a step boundary; a write while the swap waits lands in the table that becomes active
    steps = '{
      step_word(OP_WAIT, 4'h0, 400),
      step_word(OP_LOOP, 4'h0, loop_arg(0, 1000)),
      step_word(OP_END, 4'h0, 0)};
    table_write(steps);
    seq_swap_idle();
    source_config(0, 16, 0, 4, 2, 0);
    source_config(1, 16, 0, 4, 2, 0);
    step_write(0, step_word(OP_SRC_START, 4'h1, 0));
    step_write(1, step_word(OP_END, 4'h0, 0));
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(50);
    ahb_write(ADDR_SEQ_CTRL, 32'h4);
    ahb_read(ADDR_SEQ_CTRL, data);
    check_value("SEQ_CTRL swap pending", data, 32'h4, checks_sequencer);
    seq_status(data);
    check_value("SEQ_STATUS swap pending while running", data & 32'h7, {29'h0, 1'b1, model.active[0], 1'b1}, checks_sequencer);
    step_write(1, step_word(OP_SRC_START, 4'h2, 0));
    step_write(2, step_word(OP_END, 4'h0, 0));
    source_expect(0, source_player(0));
    source_expect(1, source_player(1));
    source_wait(4'h3, 800);
    model.swap();
    seq_wait_idle(20);
    seq_status(data);
    check_value("SEQ_STATUS after the swap at a step boundary", data & 32'h7, {29'h0, 1'b0, model.active[0], 1'b0}, checks_sequencer);

    // halt at the next step boundary
    seq_swap_idle();
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(30);
    seq_status(data);
    check_value("SEQ_STATUS running the WAIT loop", data & 32'h1, 32'h1, checks_sequencer);
    ahb_write(ADDR_SEQ_CTRL, 32'h2);
    seq_wait_idle(30);

    // TOP_CTRL broadcasts trig_in to every site
    for (int s = 0; s < 4; s++) source_config(s, 12, 3, 16, 3, 1);
    strobe(4'hF, STB_SRC_START);
    core_wait(20);
    trigger_pulse();
    core_wait(30);
    for (int s = 0; s < 4; s++) begin
      site_read(s, REG_SRC_STATUS, data);
      check_value($sformatf("site %0d armed after trig_in without trig_bcast", s), data & 32'h3, 32'h2, checks_sequencer);
    end
    ahb_write(ADDR_TOP_CTRL, 32'h1);
    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL trig_bcast set");
    for (int s = 0; s < 4; s++) source_expect(s, source_player(s));
    trigger_pulse();
    source_wait(4'hF, 300);
    skew_check(4'hF, "trig_in broadcast start");
    ahb_write(ADDR_TOP_CTRL, 32'h0);

    seq_long_waits();
  endtask

  // LONG WAITS
  // The sequencer counts a WAIT in two 16-bit halves, so the arguments on both sides of the
  // carry into the upper half (65535 and 65536) are run between one-word source plays. The first
  // wait, 100, gives the step timing of a short wait; each spacing of two plays must exceed the
  // previous by the difference of the arguments.
  task automatic seq_long_waits();
    // cycles past the window before a missing play counts as a hung WAIT
    int hang_margin = 200;
    int arguments [3] = '{100, 65535, 65536};
    longint starts [4];
    logic [63:0] steps [$];
    gen_run(0);
    for (int s = 0; s < 4; s++) source_config(s, 16, 0, 4, 1, 0);
    steps = '{step_word(OP_SRC_START, 4'h1, 0)};
    foreach (arguments[k]) begin
      steps.push_back(step_word(OP_WAIT, 4'h0, arguments[k]));
      steps.push_back(step_word(OP_SRC_START, 4'h1 << ((k + 1) % 4), 0));
    end
    steps.push_back(step_word(OP_END, 4'h0, 0));
    table_write(steps);
    seq_swap_idle();
    for (int s = 0; s < 4; s++) source_expect(s, source_player(s));
    ahb_write(ADDR_SEQ_CTRL, 32'h1);

    // one play a site in turn; a site plays again four plays later
    foreach (starts[k]) begin
      int s = k % 4;
      longint deadline = cycle + hang_margin;
      if (k > 0) deadline = starts[k - 1] + arguments[k - 1] + WAIT_SPACING_MAX + hang_margin;
      while (src_expect[s] && cycle < deadline) core_wait(16);
      if (src_expect[s]) begin
        fail($sformatf("long WAIT %0d: no play at site %0d within %0d cycles of the previous play", arguments[k - 1], s, arguments[k - 1] + WAIT_SPACING_MAX + hang_margin));
        src_expect[s] = 0;
        ahb_write(ADDR_SEQ_CTRL, 32'h2);
        seq_wait_idle(20);
        return;
      end
      starts[k] = src_first_cycle[s];
      if (k + 4 < $size(starts)) source_expect(s, source_player(s));
    end
    seq_wait_idle(20);

    // spacings: each within the window of a short wait, each step to the next exact
    foreach (arguments[k]) begin
      longint spacing = starts[k + 1] - starts[k];
      checks_sequencer++;
      if (spacing < arguments[k] || spacing > arguments[k] + WAIT_SPACING_MAX) fail($sformatf("WAIT %0d spaced two source starts by %0d cycles", arguments[k], spacing));
      if (k > 0) begin
        longint previous = starts[k] - starts[k - 1];
        checks_sequencer++;
        if (spacing - previous != arguments[k] - arguments[k - 1]) fail($sformatf("WAIT %0d lasted %0d cycles longer than WAIT %0d, expected %0d", arguments[k], spacing - previous, arguments[k - 1], arguments[k] - arguments[k - 1]));
      end
      $display("WAIT %0d: source starts %0d cycles apart, %0d beyond the argument", arguments[k], spacing, spacing - arguments[k]);
    end
  endtask

  // TRIGGER POLARITY
  // Site 0 plays one word after each WAIT_TRIG step of a looping table and sites 1 to 3 wait armed
  // for a trigger strobe, so a taken edge shows at the sources and a missed one in SEQ_STATUS and
  // SRC_STATUS.
  localparam int TRIG_SETTLE = 40;         // cycles from a pin change until every play is over
  localparam int TRIG_SWEEP = 24;          // edge positions tried across one TOP_CTRL write

  bit trig_level;                          // the level trig_in is driven to
  real core_edge_ns;                       // time of the last clk_core edge
  real trig_phase_ns;                      // hclk against clk_core where sweep writes start
  longint trig_wait_offset;                // pin change to site 0's first word through WAIT_TRIG
  longint trig_bcast_offset;               // pin change to the armed sites' first word
  int checks_trigger;

  task automatic trig_setup();
    logic [63:0] steps [$];
    wave_load(4, 8);
    source_config(0, 16, 0, 4, 1, 0);
    for (int s = 1; s < 4; s++) source_config(s, 16, 4, 4, 1, 1);
    strobe(4'hE, STB_SRC_START);
    steps = '{
      step_word(OP_WAIT_TRIG, 4'h0, 0),
      step_word(OP_SRC_START, 4'h1, 0),
      step_word(OP_LOOP, 4'h0, loop_arg(0, 65535)),
      step_word(OP_END, 4'h0, 0)};
    table_write(steps);
    seq_swap_idle();
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(20);
  endtask

  // Every taken edge reaches the sources as many cycles after the pin as the first one did
  task automatic trig_offset_check(bit broadcast, longint offset, string what);
    longint reference = broadcast ? trig_bcast_offset : trig_wait_offset;
    checks_trigger++;
    if (reference < 0) begin
      if (broadcast) trig_bcast_offset = offset;
      else trig_wait_offset = offset;
    end else if (offset != reference) begin
      fail($sformatf("%s: first source word %0d cycles after the pin change, %0d for the first taken edge", what, offset, reference));
    end
  endtask

  // Drives trig_in through levels, one a cycle, with ctrl in TOP_CTRL. The model gives which change
  // is taken and whether it is broadcast; the sources must show exactly that.
  task automatic trig_trial(bit levels [$], logic [31:0] ctrl, string what);
    bit start_level = trig_level;
    int taken = -1;
    bit bcast = 0;
    longint change_cycle [$];
    foreach (levels[i]) begin
      bit previous = (i == 0) ? start_level : levels[i - 1];
      if (trigger_taken(previous, levels[i], ctrl)) begin
        if (taken >= 0) fail($sformatf("%s: the trial holds two taken edges", what));
        taken = i;
        bcast = trigger_broadcast(previous, levels[i], ctrl);
      end
    end
    if (taken >= 0) source_expect(0, source_player(0));
    for (int s = 1; s < 4; s++) if (bcast) source_expect(s, source_player(s));
    @(negedge vif.clk_core);
    foreach (levels[i]) begin
      trig_level = levels[i];
      change_cycle.push_back(cycle + 1);
      @(negedge vif.clk_core);
    end
    core_wait(TRIG_SETTLE);
    trig_outcome_check(taken >= 0, bcast, (taken >= 0) ? change_cycle[taken] : 0, what);
  endtask

  // After a pin change: played or still waiting, as expected
  task automatic trig_outcome_check(bit taken, bit bcast, longint pin_cycle, string what);
    logic [31:0] data;
    checks_trigger++;
    if (taken) begin
      if (src_expect[0]) fail($sformatf("%s: the WAIT_TRIG step did not end", what));
      else trig_offset_check(0, src_first_cycle[0] - pin_cycle, {what, ", WAIT_TRIG"});
    end
    src_expect[0] = 0;
    seq_status(data);
    check_value({what, ": SEQ_STATUS waiting at step 0"}, data & 32'h0010_1FF1, 32'h0010_0001, checks_trigger);
    for (int s = 1; s < 4; s++) begin
      if (bcast) begin
        if (src_expect[s]) fail($sformatf("%s: site %0d did not start on the trigger strobe", what, s));
        else trig_offset_check(1, src_first_cycle[s] - pin_cycle, $sformatf("%s, site %0d by broadcast", what, s));
      end else begin
        site_read(s, REG_SRC_STATUS, data);
        check_value($sformatf("%s: site %0d SRC_STATUS still armed", what, s), data & 32'h3, 32'h2, checks_trigger);
      end
      src_expect[s] = 0;
    end

    // armed again, and read back so that the start has landed before the next edge
    if (bcast) begin
      strobe(4'hE, STB_SRC_START);
      for (int s = 1; s < 4; s++) begin
        site_read(s, REG_SRC_STATUS, data);
        check_value($sformatf("%s: site %0d SRC_STATUS armed again", what, s), data & 32'h3, 32'h2, checks_trigger);
      end
    end
  endtask

  task automatic trig_write(logic [31:0] ctrl);
    ahb_write(ADDR_TOP_CTRL, ctrl);
    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL written");
  endtask

  // Waits for an hclk edge at the phase of clk_core that the first call found, so that a write
  // started there is performed the same number of core cycles later every time
  task automatic trig_phase_align();
    forever begin
      real phase;
      @(posedge vif.hclk);
      phase = $realtime - core_edge_ns;
      if (trig_phase_ns < 0.0) trig_phase_ns = phase;
      if (phase > trig_phase_ns - 0.01 && phase < trig_phase_ns + 0.01) break;
    end
  endtask

  // One pin change to end_level, delay core cycles after a write of TOP_CTRL from old_ctrl to new_ctrl
  // starts; the outcome must be the model's under one of the two values. Returns which.
  task automatic trig_sweep_point(logic [31:0] old_ctrl, logic [31:0] new_ctrl, bit end_level, int delay, output bit seen_new);
    bit start_level = trig_level;
    bit taken_old = trigger_taken(start_level, end_level, old_ctrl);
    bit taken_new = trigger_taken(start_level, end_level, new_ctrl);
    bit bcast_old = trigger_broadcast(start_level, end_level, old_ctrl);
    bit bcast_new = trigger_broadcast(start_level, end_level, new_ctrl);
    bit played;
    bit broadcast;
    longint pin_cycle;
    string what = $sformatf("TOP_CTRL 0x%0h to 0x%0h, pin %0d to %0d %0d cycles after the write starts", old_ctrl, new_ctrl, start_level, end_level, delay);
    if (taken_old || taken_new) source_expect(0, source_player(0));
    for (int s = 1; s < 4; s++) if (bcast_old || bcast_new) source_expect(s, source_player(s));
    trig_phase_align();
    fork
      ahb_write(ADDR_TOP_CTRL, new_ctrl);
      begin
        repeat (delay) @(posedge vif.clk_core);
        @(negedge vif.clk_core);
        trig_level = end_level;
        pin_cycle = cycle + 1;
      end
    join
    core_wait(TRIG_SETTLE);
    played = (taken_old || taken_new) && !src_expect[0];
    broadcast = (bcast_old || bcast_new) && !src_expect[1];
    checks_trigger++;
    if ({played, broadcast} == {taken_new, bcast_new}) seen_new = 1;
    else if ({played, broadcast} == {taken_old, bcast_old}) seen_new = 0;
    else fail($sformatf("%s: WAIT_TRIG %s and broadcast %s, as under neither value", what, played ? "ended" : "waits", broadcast ? "sent" : "not sent"));
    trig_outcome_check(played, broadcast, pin_cycle, what);

    // back to old_ctrl and the old level, in the order that takes no edge where one exists
    if (!trigger_taken(end_level, start_level, new_ctrl)) begin
      trig_trial('{start_level}, new_ctrl, {what, ", pin restored"});
      trig_write(old_ctrl);
    end else begin
      trig_write(old_ctrl);
      trig_trial('{start_level}, old_ctrl, {what, ", pin restored"});
    end
  endtask

  // An edge at each cycle across a write. Those that see the new value must close the sweep, and
  // the first of them must stand where it stood when only trig_bcast changed.
  task automatic trig_sweep(logic [31:0] old_ctrl, logic [31:0] new_ctrl, bit start_level, bit end_level, ref int first_new);
    bit seen [TRIG_SWEEP];
    int first = -1;
    trig_write(old_ctrl);
    if (trig_level != start_level) trig_trial('{start_level}, old_ctrl, "sweep set-up");
    for (int delay = 0; delay < TRIG_SWEEP; delay++) begin
      trig_sweep_point(old_ctrl, new_ctrl, end_level, delay, seen[delay]);
      if (seen[delay] && first < 0) first = delay;
    end
    checks_trigger++;
    if (first <= 0) fail($sformatf("TOP_CTRL 0x%0h to 0x%0h: the sweep does not cross the write (first edge with the new value at %0d)", old_ctrl, new_ctrl, first));
    for (int delay = 0; delay < TRIG_SWEEP; delay++) begin
      if (seen[delay] != (delay >= first)) fail($sformatf("TOP_CTRL 0x%0h to 0x%0h: edge %0d cycles after the write saw the %s value", old_ctrl, new_ctrl, delay, seen[delay] ? "new" : "old"));
    end
    if (first_new < 0) first_new = first;
    else if (first != first_new) fail($sformatf("TOP_CTRL 0x%0h to 0x%0h: the new value applies from the edge %0d cycles after the write starts, %0d for trig_bcast", old_ctrl, new_ctrl, first, first_new));
    $display("TOP_CTRL 0x%0h to 0x%0h, pin %0d to %0d: the edge %0d cycles after the write starts is the first to see the new value", old_ctrl, new_ctrl, start_level, end_level, first);
  endtask

  // Rising and falling edges and short pulses at every TOP_CTRL value, then strobes that meet
  task automatic test_trig_edges();
    trig_setup();
    for (int ctrl = 0; ctrl < 4; ctrl++) begin
      string at = $sformatf("TOP_CTRL 0x%0h", ctrl);
      trig_write(ctrl);
      trig_trial('{1}, ctrl, {at, ", rising edge"});
      trig_trial('{0}, ctrl, {at, ", falling edge"});
      trig_trial('{1, 0}, ctrl, {at, ", one-cycle high pulse"});
      trig_trial('{1}, ctrl, {at, ", rising edge"});
      trig_trial('{0, 1}, ctrl, {at, ", one-cycle low pulse"});
      trig_trial('{0}, ctrl, {at, ", falling edge"});
      trig_trial('{1, 1, 0}, ctrl, {at, ", two-cycle high pulse"});
    end
    ahb_write(ADDR_SEQ_CTRL, 32'h2);
    seq_wait_idle(20);
    $display("trig_in to the first source word: %0d cycles through WAIT_TRIG, %0d by broadcast", trig_wait_offset, trig_bcast_offset);
    test_meet();
  endtask

  // Writes of trig_fall with the pin steady, edges swept across a write, and a reset
  task automatic test_trig_writes();
    int first_new = -1;
    trig_setup();
    trig_write(32'h1);
    trig_trial('{1}, 32'h1, "rising edge at trig_fall 0");

    // no edge from a write with the pin steady, high and then low; the next edge in the new
    // direction is taken
    trig_write(32'h3);
    trig_trial('{1}, 32'h3, "trig_fall set with the pin high");
    trig_write(32'h1);
    trig_trial('{1}, 32'h1, "trig_fall cleared with the pin high");
    trig_write(32'h3);
    trig_trial('{0}, 32'h3, "falling edge after trig_fall was set with the pin high");
    trig_write(32'h1);
    trig_trial('{0}, 32'h1, "trig_fall cleared with the pin low");
    trig_write(32'h3);
    trig_trial('{0}, 32'h3, "trig_fall set with the pin low");
    trig_write(32'h1);
    trig_trial('{1}, 32'h1, "rising edge after trig_fall was cleared with the pin low");

    // edges across a write: trig_bcast first, then trig_fall in both directions
    trig_sweep(32'h0, 32'h1, 0, 1, first_new);
    trig_sweep(32'h1, 32'h3, 1, 0, first_new);
    trig_sweep(32'h1, 32'h3, 0, 1, first_new);
    trig_sweep(32'h3, 32'h1, 1, 0, first_new);
    trig_sweep(32'h3, 32'h1, 0, 1, first_new);

    // reset with trig_fall set and the pin high: rising edges count again
    trig_write(32'h3);
    trig_trial('{1}, 32'h3, "pin high before the reset");
    reset_pulse(3.0, RESET_MIN_NS);
    bench_reset_state();
    repeat (3) @(posedge vif.hclk);
    monitors_on = 1;
    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL after a reset with trig_fall set");
    trig_setup();
    trig_trial('{1}, 32'h0, "pin high across the reset");
    trig_trial('{0}, 32'h0, "falling edge after the reset");
    trig_write(32'h1);
    trig_trial('{1}, 32'h1, "rising edge after the reset");
    ahb_write(ADDR_SEQ_CTRL, 32'h2);
    seq_wait_idle(20);
  endtask

  // RESET
  task automatic reset_sweep_one(int step, bit write);
    logic [31:0] data;
    fork
      begin
        ahb_q.delete();
        if (write) ahb_q.push_back(ahb_item(site_reg_addr(3, REG_CAP_CFG), 1, cap_cfg(8, 5)));
        else ahb_q.push_back(ahb_item(site_reg_addr(3, REG_SITE_ID), 0, 32'h0));
        ahb_run();
      end
      begin
        #(2.0);
        reset_pulse(1.0 + 4.0 * step, RESET_MIN_NS);
      end
    join
    bench_reset_state();
    repeat (3) @(posedge vif.hclk);
    monitors_on = 1;
    ahb_check(site_reg_addr(3, REG_CAP_CFG), $sformatf("site 3 CAP_CFG after a reset %0d ns into a %s", 4 * step, write ? "write" : "read"));
    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL after a reset");
    ahb_read(ADDR_RB_LEVEL, data);
    check_value("RB_LEVEL after a reset", data, 32'h0, checks_reset);
    site_write(3, REG_CAP_CFG, cap_cfg(8, 5));
    ahb_check(site_reg_addr(3, REG_CAP_CFG), "site 3 CAP_CFG written after a reset");
    checks_reset++;
  endtask

  task automatic test_reset();
    int offsets [4] = '{1, 32, 65, 126};
    int outcome [4];
    longint cycles [4];
    logic [31:0] data;
    bit hreadyout_low_in_reset;

    // traffic: sources playing, a record filling, a readout job waiting, the sequencer in a loop
    wave_load(4, 64);
    for (int s = 0; s < 4; s++) begin
      source_config(s, 16, 0, 16, 0, 0);
      source_expect(s, source_player(s));
    end
    strobe(4'hF, STB_SRC_START);
    lock_all(20, offsets, 2, 2);
    gen_run(1);
    bcast_write(REG_CAP_CFG, cap_cfg(1024, 5));
    capture_start(4'hF, outcome);
    wait_done(4'hF, 600, cycles);
    capture_start(4'hF, outcome);
    readout_begin(0, 1024);
    step_write(0, step_word(OP_WAIT, 4'h0, 30));
    step_write(1, step_word(OP_LOOP, 4'h0, loop_arg(0, 1000)));
    seq_swap_idle();
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(37);

    // a reset pulse of the minimum length; a write offered during it is not taken
    hreadyout_low_in_reset = 0;
    reset_delay_ns = 7.3;
    reset_low_ns = RESET_MIN_NS;
    reset_request = 1;
    while (vif.rst_n !== 1'b0) #(1.0);
    // the capture input stops with the reset: after it, the lock fields would follow whatever
    // stream arrives (SYNC_PAT resets to 0), not the reset values checked below
    gen_run(0);
    @(posedge vif.hclk);
    drive_hsel = 1'b1;
    drive_haddr = ADDR_TOP_CTRL;
    drive_htrans = 2'b10;
    drive_hwrite = 1'b1;
    drive_hsize = 3'd2;
    while (vif.rst_n == 1'b0) begin
      @(negedge vif.hclk);
      if (vif.rst_n == 1'b0 && (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0)) hreadyout_low_in_reset = 1;
      @(posedge vif.hclk);
      drive_hwdata = 32'h1;
    end
    drive_hsel = 1'b0;
    drive_htrans = 2'b00;
    drive_hwrite = 1'b0;
    drive_hwdata = 32'h0;
    bench_reset_state();
    checks_reset++;
    if (hreadyout_low_in_reset) fail("hreadyout low or hresp ERROR while in reset");

    // the first hclk cycle after the release: the first edge after rst_n rises has passed, the
    // synchroniser releases on the next, and the transfer below is taken on the one after
    ahb_q.delete();
    ahb_q.push_back(ahb_item(ADDR_EVENTS, 0, 32'h0));
    ahb_q.push_back(ahb_item(ADDR_TOP_CTRL, 1, 32'h1));
    ahb_q.push_back(ahb_item(ADDR_TOP_ID, 0, 32'h0));
    ahb_q.push_back(ahb_item(ADDR_TOP_CTRL, 0, 32'h0));
    fork
      begin
        ahb_run();
      end
      begin
        core_wait(1);
        monitors_on = 1;
        for (int s = 0; s < 4; s++) begin
          checks_reset++;
          if (vif.src_valid[s] !== 1'b0 || vif.rec_done[s] !== 1'b0) fail($sformatf("site %0d: src_valid or rec_done not low after reset", s));
        end
      end
    join
    check_value("EVENTS read in the first cycle after reset", ahb_q[0].rdata, 32'h0, checks_reset);
    check_value("TOP_ID right after reset", ahb_q[2].rdata, TOP_ID_VALUE, checks_reset);
    check_value("TOP_CTRL written in the first cycle after reset", ahb_q[3].rdata, 32'h1, checks_reset);
    ahb_write(ADDR_TOP_CTRL, 32'h0);
    reset_values_check("after a reset in traffic");
    for (int s = 0; s < 4; s++) capture_status_check(s, "after a reset in traffic");

    // the design works after it
    gen_run(0);
    lock_all(20, offsets, 2, 2);
    gen_run(1);
    bcast_write(REG_CAP_CFG, cap_cfg(16, 3));
    capture_start(4'hF, outcome);
    wait_done(4'hF, 300, cycles);
    for (int s = 0; s < 4; s++) readout(s, 16, 0);
    wave_load(4, 8);
    for (int s = 0; s < 4; s++) begin
      source_config(s, 16, 0, 8, 2, 0);
      source_expect(s, source_player(s));
    end
    strobe(4'hF, STB_SRC_START);
    source_wait(4'hF, 200);
    gen_run(0);

    // a reset in each 4 ns of a command crossing the bridge, write and read
    for (int step = 0; step < 60; step++) begin
      reset_sweep_one(step, 1);
      reset_sweep_one(step, 0);
    end
    reset_pulse(3.0, RESET_MIN_NS);
    bench_reset_state();
    repeat (3) @(posedge vif.hclk);
    monitors_on = 1;
    reset_values_check("after the sweep");

    // The word held from before a reset is not searched: its top 32 bits are zero, which
    // SYNC_PAT and SYNC_MASK at their reset values match. The words after the reset hold no 32
    // zero bits in a row, so the loop must stay in HUNT.
    begin
      longint first_word [4];
      for (int s = 0; s < 4; s++) begin
        logic [127:0] word = random_word();
        word[127:96] = 32'h0;
        gen_queue[s].push_back(word);
      end
      queue_wait();
      reset_pulse(3.0, RESET_MIN_NS);
      bench_reset_state();
      repeat (3) @(posedge vif.hclk);
      monitors_on = 1;
      for (int s = 0; s < 4; s++) begin
        first_word[s] = model.sites[s].stream.count;
        for (int w = 0; w < 3; w++) gen_queue[s].push_back(random_word());
      end
      queue_wait();
      for (int s = 0; s < 4; s++) begin
        logic [31:0] status;
        int expected = LOCK_HUNT;
        for (longint t = first_word[s]; t + 1 < model.sites[s].stream.count; t++) begin
          if (model.sites[s].stream.lowest_sync(t, 32'h0, 32'hFFFF_FFFF) >= 0) expected = LOCK_VERIFY;
        end
        site_read(s, REG_CAP_STATUS, status);
        check_value($sformatf("site %0d lock state after a reset that followed a word with 32 zero bits at its top", s), status & 32'h3, expected, checks_reset);
      end
    end

    // the held low half is 0 after a reset
    ahb_write(ADDR_STEP + 8 * 2 + 4, 32'h7000_0000);
    ahb_check(ADDR_STEP + 8 * 2, "step low half after a reset");

    reset_in_bank_write();
  endtask

  // the first stream word after a cycle that holds the sync pattern at the site's offset
  function automatic longint sync_word_after(int s, longint after_cycle);
    dss_site_model site = model.sites[s];
    longint found = -1;
    for (longint t = site.stream.count - 2; t >= 0 && site.stream.held(t) && site.stream.cycle(t) > after_cycle; t--) begin
      if (site.stream.sync_at(t, site.lock_offset, site.regs[REG_SYNC_PAT], site.regs[REG_SYNC_MASK])) found = t;
    end
    return found;
  endfunction

  // A reset in the cycle of a bank write. Record A fills half 0 and is released unread. Record B
  // then fills half 0 again until a reset in the cycle that writes its aligned word 8 at site 0.
  // The reset stops that write, so the half holds B's samples written before it and A's beyond.
  // A record of N 4 after the reset, read out over all 64 positions, shows both.
  task automatic reset_in_bank_write();
    localparam int N = 64;
    localparam int CUT_WORD = 8;
    int offsets [4] = '{0, 31, 64, 127};
    int outcome [4];
    longint cycles [4];
    int latency [4];
    longint first_word [4];
    logic [31:0] expected [4][N];
    int written [4];
    longint issued;
    longint cut_cycle;

    // record A
    gen_run(0);
    lock_all(40, offsets, 2, 2);
    gen_run(1);
    bcast_write(REG_CAP_CFG, cap_cfg(N, 5));
    capture_start(4'hF, outcome);
    wait_done(4'hF, 300, cycles);
    for (int s = 0; s < 4; s++) begin
      dss_record record = model.sites[s].half_record[0];
      if (record == null) begin
        fail($sformatf("site %0d: no record in half 0 before the reset", s));
        return;
      end
      latency[s] = record.latency;
      for (int p = 0; p < N; p++) expected[s][p] = record.position[p];
    end
    bcast_write(REG_HALF_CTRL, 32'h1);

    // record B and the reset
    bcast_write(REG_CAP_CFG, cap_cfg(N, 3));
    capture_start(4'hF, outcome);
    for (int s = 0; s < 4; s++) begin
      first_word[s] = -1;
      written[s] = 0;
      if (outcome[s] != START_ARMED) fail($sformatf("site %0d: record before the reset not armed", s));
    end
    if (model.sites[0].pending.size() == 0) return;
    issued = model.sites[0].pending[0].issue_cycle;
    for (int waited = 0; waited < 100 && (first_word[0] < 0 || first_word[1] < 0 || first_word[2] < 0 || first_word[3] < 0); waited++) begin
      @(posedge vif.clk_core);
      for (int s = 0; s < 4; s++) begin
        if (first_word[s] < 0) first_word[s] = sync_word_after(s, issued);
      end
    end
    if (first_word[0] < 0 || first_word[1] < 0 || first_word[2] < 0 || first_word[3] < 0) begin
      fail("no frame start after the capture start");
      return;
    end
    cut_cycle = model.sites[0].stream.cycle(first_word[0]) + CUT_WORD + (offsets[0] != 0 ? 1 : 0) + latency[0];
    if (cut_cycle <= cycle + 1) fail($sformatf("reset cycle %0d already passed", cut_cycle));
    reset_low_ns = RESET_MIN_NS;
    reset_cycle = cut_cycle;
    while (vif.rst_n !== 1'b0) #(1.0);
    gen_run(0);
    while (reset_cycle >= 0) #(1.0);
    bench_reset_state();
    repeat (3) @(posedge vif.hclk);
    monitors_on = 1;

    // B's aligned word u is written in the cycle its last stream word arrived plus the latency
    // that A showed
    for (int s = 0; s < 4; s++) begin
      dss_stream stream = model.sites[s].stream;
      for (int k = 0; k < N; k++) begin
        longint word = first_word[s] + k / 4;
        longint last = word + (offsets[s] != 0 ? 1 : 0);
        if (last < stream.count && stream.cycle(last) + latency[s] < cut_cycle) begin
          logic [127:0] aligned = stream.aligned(word, offsets[s]);
          expected[s][coherent_position(k, 3, N)] = aligned[32 * (k % 4) +: 32];
          written[s]++;
        end
      end
      if (written[s] == 0 || written[s] == N) fail($sformatf("site %0d: the reset fell outside the record (%0d samples written)", s, written[s]));
    end
    $display("reset in a bank write: cycle %0d, samples written before it %0d %0d %0d %0d", cut_cycle, written[0], written[1], written[2], written[3]);

    // N 4 into half 0, then all N positions read
    lock_all(40, offsets, 2, 2);
    gen_run(1);
    bcast_write(REG_CAP_CFG, cap_cfg(4, 1));
    capture_start(4'hF, outcome);
    wait_done(4'hF, 300, cycles);
    gen_run(0);
    for (int s = 0; s < 4; s++) begin
      dss_record fresh = model.sites[s].half_record[0];
      dss_record whole = new();
      if (fresh == null) begin
        fail($sformatf("site %0d: no record in half 0 after the reset", s));
        continue;
      end
      whole.n = N;
      whole.m = 1;
      whole.half = 0;
      whole.match = 1;
      whole.earlier_match = 0;
      whole.earlier = null;
      for (int p = 0; p < N; p++) whole.position[p] = (p < 4) ? fresh.position[p] : expected[s][p];
      model.sites[s].half_record[0] = whole;
      readout(s, N, 0);
      checks_reset++;
    end
  endtask

  // WORKLOAD: sustained capture on every site with the source playing
  task automatic test_workload();
    int offsets [4] = '{31, 31, 31, 31};
    int outcome [4];
    longint cycles [4];
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 16;
    gen_same = 1;
    lock_all(37, offsets, 2, 2);
    gen_run(1);
    wave_load(4, 512);
    for (int s = 0; s < 4; s++) begin
      source_config(s, 16, 0, 512, 0, 0);
      source_expect(s, source_player(s));
    end
    strobe(4'hF, STB_SRC_START);
    bcast_write(REG_CAP_CFG, cap_cfg(256, 7));
    core_wait(10);
    skew_check(4'hF, "workload source start");
    for (int round = 0; round < rounds; round++) begin
      logic [3:0] armed = 4'h0;
      capture_start(4'hF, outcome);
      for (int s = 0; s < 4; s++) armed[s] = (outcome[s] == START_ARMED);
      wait_done(4'hF, 400, cycles);
      if (armed == 4'hF) begin
        int skew = skew_of(cycles, 4'hF);
        checks_skew++;
        if (skew > start_skew_max) start_skew_max = skew;
        if (skew != 0) fail($sformatf("rec_done of a broadcast capture spread over %0d cycles", skew));
      end
      if (model.sites[round % 4].half_state[0] == HALF_FULL || model.sites[round % 4].half_state[1] == HALF_FULL) readout(round % 4, 256, 0);
    end
    strobe(4'hF, STB_SRC_STOP);
    core_wait(10);
    for (int s = 0; s < 4; s++) begin
      checks_source_play++;
      src_expect[s] = 0;
    end
    events_check("after the workload");
  endtask

  // TRIGGER STOP (release 2.3)
  // A sequencer table spaces its strobes exactly, so a run that ends a play with a trigger strobe
  // is compared cycle by cycle with one that sends a source stop in that cycle instead. Every run
  // plays W 16, L 8, R 12 from sample 0, a word a cycle, then starts the same play again.
  localparam int STOP_PLAY_WORDS = 24;
  localparam int STOP_GAP = 40;            // WAIT before the later start, past the end of a play
  localparam logic [31:0] SRC_TRIG_STOP = 32'h0000_0200;
  localparam logic [31:0] SRC_ON_TRIGGER = 32'h0000_0100;

  dss_stop_trace trace_now;                // source words are traced here while set

  task automatic stop_config(logic [3:0] trig_stop, bit on_trigger, int passes);
    for (int s = 0; s < 4; s++) site_write(s, REG_SRC_CFG, 32'd16 | (on_trigger ? SRC_ON_TRIGGER : 32'h0) | (trig_stop[s] ? SRC_TRIG_STOP : 32'h0));
    bcast_write(REG_SRC_START, 0);
    bcast_write(REG_SRC_LEN, 8);
    bcast_write(REG_SRC_REPEAT, passes);
  endtask

  // Splits a site's trace into the ended play and the later one, each checked against the model
  task automatic stop_trace_split(dss_stop_trace trace, int s, string what);
    dss_player expected = source_player(s);
    int bursts [$];
    int later;
    trace.ended_words[s] = 0;
    trace.ended_last[s] = -1;
    trace.later_first[s] = -1;
    for (int i = 0; i < trace.cycle[s].size(); i++) begin
      if (i == 0 || trace.cycle[s][i] != trace.cycle[s][i - 1] + 1) bursts.push_back(i);
    end
    checks_trig_stop++;
    if (bursts.size() == 0 || bursts.size() > 2) begin
      fail($sformatf("%s: site %0d played %0d runs of words, expected the ended play and the later one", what, s, bursts.size()));
      return;
    end
    later = bursts[bursts.size() - 1];
    if (bursts.size() == 2) begin
      trace.ended_words[s] = later;
      trace.ended_last[s] = trace.cycle[s][later - 1];
    end
    trace.later_first[s] = trace.cycle[s][later];
    if (trace.cycle[s].size() - later != STOP_PLAY_WORDS) begin
      fail($sformatf("%s: site %0d played %0d words after the later start, expected %0d", what, s, trace.cycle[s].size() - later, STOP_PLAY_WORDS));
      return;
    end
    if (trace.ended_words[s] > STOP_PLAY_WORDS) fail($sformatf("%s: site %0d played %0d words before the later start", what, s, trace.ended_words[s]));
    for (int i = 0; i < trace.data[s].size(); i++) begin
      int word = (i < later) ? i : i - later;
      checks_source_word++;
      if (trace.data[s][i] !== expected.word(word)) begin
        fail($sformatf("%s: site %0d source word %0d is 0x%016h, expected 0x%016h", what, s, word, trace.data[s][i], expected.word(word)));
        return;
      end
    end
  endtask

  function automatic string stop_end_cycle(dss_stop_trace trace, int s);
    if (trace.ended_words[s] == 0) return "before its first word";
    return $sformatf("after %0d words, the last in cycle %0d", trace.ended_words[s], trace.ended_last[s]);
  endfunction

  // The sites of the mask end their plays in the same cycle and start the later one together
  task automatic stop_trace_sites(dss_stop_trace trace, logic [3:0] mask, string what);
    int first = -1;
    for (int s = 0; s < 4; s++) begin
      if (!mask[s]) continue;
      if (first < 0) begin
        first = s;
        continue;
      end
      checks_trig_stop++;
      if (trace.ended_words[s] != trace.ended_words[first] || trace.ended_last[s] != trace.ended_last[first]) fail($sformatf("%s: site %0d ends its play %s, site %0d %s", what, s, stop_end_cycle(trace, s), first, stop_end_cycle(trace, first)));
      else if (trace.later_first[s] != trace.later_first[first]) fail($sformatf("%s: site %0d starts its later play in cycle %0d, site %0d in cycle %0d", what, s, trace.later_first[s], first, trace.later_first[first]));
    end
  endtask

  function automatic string stop_ending(dss_stop_trace trace, int s);
    if (trace.ended_words[s] == 0) return "before its first word";
    return $sformatf("after %0d words, %0d cycles before the later start", trace.ended_words[s], trace.later_first[s] - trace.ended_last[s]);
  endfunction

  // A site's run with the trigger strobe against the reference run, counted from the later start
  task automatic stop_trace_compare(dss_stop_trace reference, dss_stop_trace trial, int s, string reference_name, string what);
    checks_trig_stop++;
    if (stop_ending(trial, s) != stop_ending(reference, s)) fail($sformatf("%s: site %0d: the trigger strobe ends the play %s; %s ends it %s", what, s, stop_ending(trial, s), reference_name, stop_ending(reference, s)));
    else if (trial.status[s] !== reference.status[s]) fail($sformatf("%s: site %0d: SRC_STATUS 0x%08h after the trigger strobe, 0x%08h after %s", what, s, trial.status[s], reference.status[s], reference_name));
  endtask

  // One table: a start (with its trigger when armed), WAIT wait_cycles (no WAIT step below 0),
  // the tested step, WAIT STOP_GAP and the later start
  task automatic stop_table_run(bit armed, int wait_cycles, logic [3:0] op, logic [3:0] mask, dss_stop_trace trace, string what);
    logic [63:0] steps [$];
    steps.push_back(step_word(OP_SRC_START, 4'hF, 0));
    if (armed) steps.push_back(step_word(OP_TRIG, 4'hF, 0));
    if (wait_cycles >= 0) steps.push_back(step_word(OP_WAIT, 4'h0, wait_cycles));
    steps.push_back(step_word(op, mask, 0));
    steps.push_back(step_word(OP_WAIT, 4'h0, STOP_GAP));
    steps.push_back(step_word(OP_SRC_START, 4'hF, 0));
    if (armed) steps.push_back(step_word(OP_TRIG, 4'hF, 0));
    steps.push_back(step_word(OP_END, 4'h0, 0));
    table_write(steps);
    seq_swap_idle();
    trace_now = trace;
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    seq_wait_idle(40);
    core_wait(STOP_PLAY_WORDS + 20);
    trace_now = null;
    for (int s = 0; s < 4; s++) begin
      site_read(s, REG_SRC_STATUS, trace.status[s]);
      stop_trace_split(trace, s, what);
    end
  endtask

  // The reference run sends a source stop to the sites whose play the model lets the trigger end
  // and an empty strobe to the others; the trial sends the trigger strobe to all four.
  task automatic stop_point(bit armed, int wait_cycles, string name);
    dss_stop_trace reference = new();
    dss_stop_trace trial = new();
    logic [3:0] stops = 4'h0;
    string what = (wait_cycles < 0) ? {name, ", no WAIT step"} : $sformatf("%s, WAIT %0d", name, wait_cycles);
    for (int s = 0; s < 4; s++) begin
      model.sites[s].source_accepted();
      stops[s] = model.sites[s].trigger_stops(1);
    end
    stop_table_run(armed, wait_cycles, OP_SRC_STOP, stops, reference, {what, ", source stop"});
    stop_table_run(armed, wait_cycles, OP_TRIG, 4'hF, trial, {what, ", trigger strobe"});
    stop_trace_sites(trial, stops, {what, ", trigger strobe"});
    stop_trace_sites(trial, ~stops, {what, ", trigger strobe"});
    for (int s = 0; s < 4; s++) stop_trace_compare(reference, trial, s, stops[s] ? "a source stop in that cycle" : "no strobe", what);
    $display("%s: the trigger strobe ends the play after %0d words (site 0)", what, trial.ended_words[0]);
  endtask

  // Sites 0 and 2 start with trig_stop and have it cleared before the trigger strobe, sites 1
  // and 3 start without it and have it set. Armed, the start is the strobe that arms the source
  // and a first trigger strobe starts the play.
  task automatic stop_taken_check(bit on_trigger);
    string at = on_trigger ? "armed" : "started";
    logic [31:0] mode = 32'd16 | (on_trigger ? SRC_ON_TRIGGER : 32'h0);
    longint words [4];
    logic [31:0] data;
    for (int s = 0; s < 4; s++) begin
      site_write(s, REG_SRC_CFG, mode | (s % 2 == 0 ? SRC_TRIG_STOP : 32'h0));
      source_expect(s, source_player(s));
      model.sites[s].source_accepted();
    end
    strobe(4'hF, STB_SRC_START);
    core_wait(20);
    for (int s = 0; s < 4; s++) site_write(s, REG_SRC_CFG, mode | (s % 2 == 0 ? 32'h0 : SRC_TRIG_STOP));
    if (on_trigger) begin
      strobe(4'hF, STB_TRIG);
      core_wait(20);
    end
    for (int s = 0; s < 4; s++) words[s] = src_words[s];
    strobe(4'hF, STB_TRIG);
    core_wait(20);
    for (int s = 0; s < 4; s++) begin
      if (model.sites[s].trigger_stops(1)) src_expect[s] = 0;
    end
    core_wait(20);
    for (int s = 0; s < 4; s++) begin
      bit stops = model.sites[s].trigger_stops(1);
      site_read(s, REG_SRC_STATUS, data);
      check_value($sformatf("site %0d SRC_STATUS after a trigger strobe, %s with trig_stop %0d and written %0d", s, at, stops, !stops), data & 32'h3, {31'h0, !stops}, checks_trig_stop);
      checks_trig_stop++;
      if (!stops && src_words[s] < words[s] + 40) fail($sformatf("site %0d: %0d words in the 40 cycles after a trigger strobe, %s with trig_stop 0", s, src_words[s] - words[s], at));
    end
    strobe(4'hA, STB_SRC_STOP);
    core_wait(20);
    for (int s = 0; s < 4; s++) src_expect[s] = 0;
  endtask

  task automatic test_trig_stop();
    logic [31:0] data;
    logic [31:0] stop_kinds = (32'h1 << (4 + STB_SRC_STOP)) | (32'h1 << (4 + STB_TRIG));
    int waits [$] = '{-1, 0, 1, 2, 3, 4, 5, 6, 10, 15, 19, 20, 21, 22, 23, 24, 25, 26, 30};
    int armed_waits [$] = '{-1, 0, 3, 12, 19, 20, 21, 22};
    logic [31:0] setup_configs [3] = '{32'h0000_0310, 32'h0000_0210, 32'h0000_0010};
    dss_stop_trace trace;

    // TOP_ID and SRC_CFG bit 9: reset 0, written and read beside the other fields
    ahb_check(ADDR_TOP_ID, "TOP_ID of release 2.4");
    for (int s = 0; s < 4; s++) begin
      ahb_check(site_reg_addr(s, REG_SRC_CFG), $sformatf("site %0d SRC_CFG at reset", s));
      site_write(s, REG_SRC_CFG, SRC_TRIG_STOP);
      ahb_check(site_reg_addr(s, REG_SRC_CFG), $sformatf("site %0d SRC_CFG trig_stop alone", s));
      site_write(s, REG_SRC_CFG, ~SRC_TRIG_STOP);
      ahb_check(site_reg_addr(s, REG_SRC_CFG), $sformatf("site %0d SRC_CFG every bit but trig_stop", s));
    end
    bcast_write(REG_SRC_CFG, 32'h0000_0318);
    for (int s = 0; s < 4; s++) ahb_check(site_reg_addr(s, REG_SRC_CFG), $sformatf("site %0d SRC_CFG by broadcast", s));
    wave_load(4, 16);

    // trigger strobe against a source stop in the same cycle, from before the first word to
    // after the end of the play, every site with trig_stop
    stop_config(4'hF, 0, 12);
    foreach (waits[i]) stop_point(0, waits[i], "trigger stop");

    // stopped, with trig_stop taken by the last play: nothing happens, and a start plays in full
    strobe(4'hF, STB_TRIG);
    core_wait(30);
    for (int s = 0; s < 4; s++) begin
      site_read(s, REG_SRC_STATUS, data);
      check_value($sformatf("site %0d SRC_STATUS after a trigger strobe while stopped", s), data & 32'h3, 32'h0, checks_trig_stop);
      source_expect(s, source_player(s));
      model.sites[s].source_accepted();
    end
    strobe(4'hF, STB_SRC_START);
    source_wait(4'hF, 200);

    // armed: the trigger strobe that starts the play leaves it playing and a later one ends it;
    // sites 1 and 3 play without trig_stop, so the later strobe leaves them playing too
    stop_config(4'h5, 1, 12);
    foreach (armed_waits[i]) stop_point(1, armed_waits[i], "armed source started by a trigger strobe");

    // a source stop and a trigger in one strobe are one stop, on every site alike
    stop_config(4'h5, 0, 12);
    trace = new();
    for (int s = 0; s < 4; s++) model.sites[s].source_accepted();
    trace_now = trace;
    strobe(4'hF, STB_SRC_START);
    ahb_write(ADDR_STROBE, stop_kinds | 32'hF);
    core_wait(STOP_GAP);
    strobe(4'hF, STB_SRC_START);
    core_wait(STOP_PLAY_WORDS + 20);
    trace_now = null;
    for (int s = 0; s < 4; s++) begin
      site_read(s, REG_SRC_STATUS, trace.status[s]);
      check_value($sformatf("site %0d SRC_STATUS after a source stop and a trigger in one strobe", s), trace.status[s] & 32'h3, 32'h0, checks_trig_stop);
      stop_trace_split(trace, s, "source stop and trigger in one strobe");
    end
    stop_trace_sites(trace, 4'hF, "source stop and trigger in one strobe");
    checks_trig_stop++;
    if (trace.ended_words[0] >= STOP_PLAY_WORDS) fail($sformatf("source stop and trigger in one strobe: site 0 played %0d words, the whole play", trace.ended_words[0]));

    // armed, the same strobe stops the source and starts nothing, whatever trig_stop holds
    stop_config(4'h5, 1, 12);
    strobe(4'hF, STB_SRC_START);
    core_wait(20);
    ahb_write(ADDR_STROBE, stop_kinds | 32'hF);
    core_wait(30);
    for (int s = 0; s < 4; s++) begin
      site_read(s, REG_SRC_STATUS, data);
      check_value($sformatf("site %0d SRC_STATUS armed, then a source stop and a trigger in one strobe", s), data & 32'h3, 32'h0, checks_trig_stop);
    end

    // The start strobe lands while the set-up of the SRC_CFG write runs, and a write of SRC_LEN
    // and the trigger strobe follow. The start is decided in its own cycle on the SRC_CFG just
    // written. Armed, the trigger strobe starts the play, which goes on in full with trig_stop.
    // Started at once, the play waits for the set-up and counts as playing, so the trigger strobe
    // ends it before its first word with trig_stop, and does nothing without. A later trigger
    // strobe finds the source stopped.
    foreach (setup_configs[i]) begin
      logic [31:0] config_value = setup_configs[i];
      bit ended = config_value[SRC_CFG_TRIG_STOP] && !config_value[SRC_CFG_ON_TRIGGER];
      string what = $sformatf("trigger strobe behind a start in the set-up of SRC_CFG 0x%03h", config_value);
      ahb_q.delete();
      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_CFG, 1, config_value));
      ahb_q.push_back(ahb_item(ADDR_STROBE, 1, (32'h1 << (4 + STB_SRC_START)) | 32'hF));
      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_LEN, 1, 32'd8));
      ahb_q.push_back(ahb_item(ADDR_STROBE, 1, (32'h1 << (4 + STB_TRIG)) | 32'hF));
      model.write(ADDR_BCAST_REG + 4 * REG_SRC_CFG, config_value, 4'h0);
      for (int s = 0; s < 4; s++) begin
        if (!ended) source_expect(s, source_player(s));
        model.sites[s].source_accepted();
      end
      ahb_run_writes(0, what);
      if (ended) core_wait(30);
      else source_wait(4'hF, 200);
      strobe(4'hF, STB_TRIG);
      core_wait(30);
      for (int s = 0; s < 4; s++) begin
        site_read(s, REG_SRC_STATUS, data);
        check_value($sformatf("site %0d SRC_STATUS after a %s and a later trigger strobe", s, what), data & 32'h3, 32'h0, checks_trig_stop);
      end
    end

    // A host SRC_CFG write and a table whose SRC_START and TRIG steps follow at once, the write
    // shortly before the SRC_START step's strobe, between the two strobes or after both. SRC_CFG[8]
    // is set before and after the write, so the start arms the source and the TRIG step starts
    // the play.
    table_write('{step_word(OP_SRC_START, 4'hF, 0), step_word(OP_TRIG, 4'hF, 0), step_word(OP_END, 4'h0, 0)});
    seq_swap_idle();
    bcast_write(REG_SRC_CFG, 32'd16 | SRC_ON_TRIGGER);
    bcast_write(REG_SRC_LEN, 4);
    bcast_write(REG_SRC_REPEAT, 1);
    for (int round = 0; round < 6; round++) begin
      string what = (round < 3) ? $sformatf("SRC_CFG written %0d idle cycles behind SEQ_CTRL", round) : $sformatf("SEQ_CTRL written %0d idle cycles behind SRC_CFG", round - 3);
      strobe(4'hF, STB_SRC_STOP);
      core_wait(10);
      trig_phase_align();
      ahb_q.delete();
      if (round >= 3) begin
        ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_CFG, 1, 32'd16 | SRC_ON_TRIGGER));
        for (int i = 0; i < round - 3; i++) ahb_q.push_back(ahb_idle());
      end
      ahb_q.push_back(ahb_item(ADDR_SEQ_CTRL, 1, 32'h1));
      if (round < 3) begin
        for (int i = 0; i < round; i++) ahb_q.push_back(ahb_idle());
        ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_CFG, 1, 32'd16 | SRC_ON_TRIGGER));
      end
      for (int s = 0; s < 4; s++) begin
        source_expect(s, source_player(s));
        model.sites[s].source_accepted();
      end
      ahb_run_writes(0, what);
      source_wait(4'hF, 200);
      skew_check(4'hF, what);
      seq_wait_idle(20);
    end

    // trig_stop is taken at the start, also by a start that arms the source
    bcast_write(REG_SRC_REPEAT, 0);
    stop_taken_check(0);
    stop_taken_check(1);
    bcast_write(REG_SRC_CFG, site_reg_reset(REG_SRC_CFG));
    bcast_write(REG_SRC_REPEAT, site_reg_reset(REG_SRC_REPEAT));
  endtask

  // STROBES THAT MEET AT THE TOP
  // A strobe is placed by its word cycle, the cycle of the first source word that a source start
  // in it gives. A play begun by a trigger strobe shows its first word a cycle earlier, and the
  // last word of a play that a stop ends comes meet_stop cycles from the stop's word cycle. The
  // bench measures, each request alone, how far the word cycle lies from a taken edge of trig_in,
  // from a first edge that ends WAIT_TRIG ahead of WAIT 30 and a step, and from an aligned hclk
  // edge ahead of a STROBE write. Offsets around a meeting are then exact.
  localparam int MEET_LEAD = 40;           // aligned hclk edge to the start of the STROBE write
  localparam int MEET_SPREAD = 2;          // offsets tried on each side of a meeting

  longint meet_edge;                       // pin change to the word cycle of its trigger strobe
  longint meet_step;                       // first edge to the word cycle of the step after WAIT 30
  longint meet_stop;                       // word cycle of a stop to the last word before it, negative
  longint meet_write;                      // aligned hclk edge to the word cycle of the STROBE write
  int checks_meet;

  function automatic logic [4:0] step_kinds(logic [3:0] op);
    case (op)
      OP_CAP_START: return 5'b00001 << STB_CAP_START;
      OP_CAP_STOP: return 5'b00001 << STB_CAP_STOP;
      OP_SRC_START: return 5'b00001 << STB_SRC_START;
      OP_SRC_STOP: return 5'b00001 << STB_SRC_STOP;
      OP_TRIG: return 5'b00001 << STB_TRIG;
      default: return 5'b00000;
    endcase
  endfunction

  // the pin to level, its change seen in core cycle pin_cycle as trig_trial counts it
  task automatic pin_at(longint pin_cycle, bit level);
    @(negedge vif.clk_core);
    while (cycle + 1 < pin_cycle) @(negedge vif.clk_core);
    if (cycle + 1 != pin_cycle) fail($sformatf("pin change due in cycle %0d came in cycle %0d", pin_cycle, cycle + 1));
    trig_level = level;
  endtask

  // aligned hclk edge and its core cycle
  task automatic meet_align(output longint aligned);
    trig_phase_align();
    aligned = cycle;
  endtask

  task automatic meet_write_after(logic [15:0] addr, logic [31:0] data);
    repeat (MEET_LEAD) @(posedge vif.clk_core);
    ahb_write(addr, data);
  endtask

  // Every source stopped, then the armed and playing ones started, W 16 and L 4 from sample 0
  // until a stop, trig_stop clear
  task automatic meet_sources(logic [3:0] armed, logic [3:0] playing, output int state [4]);
    ahb_write(ADDR_STROBE, (32'h1 << (4 + STB_SRC_STOP)) | 32'hF);
    core_wait(10);
    for (int s = 0; s < 4; s++) begin
      src_expect[s] = 0;
      site_write(s, REG_SRC_CFG, 32'd16 | (armed[s] ? SRC_ON_TRIGGER : 32'h0));
    end
    bcast_write(REG_SRC_START, 0);
    bcast_write(REG_SRC_LEN, 4);
    bcast_write(REG_SRC_REPEAT, 0);
    for (int s = 0; s < 4; s++) begin
      state[s] = armed[s] ? SOURCE_ARMED : (playing[s] ? SOURCE_PLAYING : SOURCE_STOPPED);
      if (playing[s]) source_expect(s, source_player(s));
      if (armed[s] || playing[s]) model.sites[s].source_accepted();
    end
    if (playing != 0) strobe(playing, STB_SRC_START);
    if (armed != 0) strobe(armed, STB_SRC_START);
    core_wait(20);
  endtask

  // WAIT_TRIG, WAIT 30, the tail and END
  task automatic meet_table(logic [63:0] tail [$]);
    logic [63:0] steps [$];
    steps = '{step_word(OP_WAIT_TRIG, 4'h0, 0), step_word(OP_WAIT, 4'h0, 30)};
    foreach (tail[i]) steps.push_back(tail[i]);
    steps.push_back(step_word(OP_END, 4'h0, 0));
    table_write(steps);
    seq_swap_idle();
  endtask

  function automatic dss_request meet_request(int source, longint usual, logic [4:0] kinds, logic [3:0] mask);
    dss_request request = new(source, usual, kinds, mask);
    return request;
  endfunction

  // expected plays
  task automatic meet_expect(dss_strobe strobes [$], int state [4]);
    for (int s = 0; s < 4; s++) begin
      longint begin_cycle;
      longint stop_cycle;
      bit by_trigger;
      void'(model.sites[s].source_through(state[s], strobes, begin_cycle, by_trigger, stop_cycle));
      if (begin_cycle >= 0) source_expect(s, source_player(s));
      else if (state[s] != SOURCE_PLAYING) src_expect[s] = 0;
    end
  endtask

  // first word, last word and SRC_STATUS of each site
  task automatic meet_check(dss_strobe strobes [$], int state [4], string what);
    for (int s = 0; s < 4; s++) begin
      longint begin_cycle;
      longint stop_cycle;
      bit by_trigger;
      logic [31:0] status;
      int after = model.sites[s].source_through(state[s], strobes, begin_cycle, by_trigger, stop_cycle);
      if (begin_cycle >= 0) begin
        longint first = begin_cycle - (by_trigger ? 1 : 0);
        checks_meet++;
        if (src_first_cycle[s] < 0) fail($sformatf("%s: site %0d did not play, expected its first word in cycle %0d", what, s, first));
        else if (src_first_cycle[s] != first) fail($sformatf("%s: site %0d plays from cycle %0d, expected %0d", what, s, src_first_cycle[s], first));
      end
      if (stop_cycle >= 0) begin
        checks_meet++;
        if (src_last_cycle[s] != stop_cycle + meet_stop) fail($sformatf("%s: site %0d ends its play in cycle %0d, expected %0d", what, s, src_last_cycle[s], stop_cycle + meet_stop));
      end
      site_read(s, REG_SRC_STATUS, status);
      check_value($sformatf("%s: site %0d SRC_STATUS", what, s), status & 32'h3, after, checks_meet);
    end
  endtask

  task automatic meet_end(string what);
    ahb_write(ADDR_TOP_CTRL, 32'h0);
    pin_at(cycle + 2, 0);
    ahb_write(ADDR_STROBE, (32'h1 << (4 + STB_SRC_STOP)) | 32'hF);
    core_wait(10);
    for (int s = 0; s < 4; s++) src_expect[s] = 0;
    if (what != "") $display("%s", what);
  endtask

  // each request alone
  task automatic meet_calibrate();
    int state [4];
    longint pin;
    longint aligned;
    trig_write(32'h0);
    if (trig_level) pin_at(cycle + 2, 0);
    meet_sources(4'h0, 4'h0, state);
    wave_load(4, 8);

    // taken edge, with every source armed
    meet_sources(4'hF, 4'h0, state);
    for (int s = 0; s < 4; s++) source_expect(s, source_player(s));
    trig_write(32'h1);
    pin = cycle + 3;
    pin_at(pin, 1);
    core_wait(30);
    meet_edge = src_first_cycle[0] - pin + 1;
    for (int s = 0; s < 4; s++) begin
      checks_meet++;
      if (src_first_cycle[s] < 0 || src_first_cycle[s] != src_first_cycle[0]) fail($sformatf("taken edge alone: site %0d plays from cycle %0d, site 0 from %0d", s, src_first_cycle[s], src_first_cycle[0]));
    end
    meet_end("");

    // STROBE write alone
    meet_sources(4'h0, 4'h0, state);
    source_expect(0, source_player(0));
    meet_align(aligned);
    meet_write_after(ADDR_STROBE, 32'h41);
    core_wait(30);
    meet_write = src_first_cycle[0] - aligned;
    meet_end("");

    // SRC_START step alone, then a SRC_STOP step that ends a play
    meet_table('{step_word(OP_SRC_START, 4'h2, 0), step_word(OP_WAIT, 4'h0, 30)});
    meet_sources(4'h0, 4'h0, state);
    source_expect(1, source_player(1));
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(20);
    pin = cycle + 3;
    pin_at(pin, 1);
    seq_wait_idle(40);
    meet_step = src_first_cycle[1] - pin;
    meet_end("");
    meet_table('{step_word(OP_SRC_STOP, 4'h2, 0), step_word(OP_WAIT, 4'h0, 30)});
    meet_sources(4'h0, 4'h2, state);
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(20);
    pin = cycle + 3;
    pin_at(pin, 1);
    seq_wait_idle(40);
    meet_stop = src_last_cycle[1] - (pin + meet_step);
    meet_end($sformatf("word cycles: %0d after a taken edge, %0d after the first edge for the step, %0d after the aligned hclk edge for the STROBE write; a stop lets out words to %0d cycles after its own", meet_edge, meet_step, meet_write, meet_stop));
  endtask

  // Cases a and b. A first edge at TOP_CTRL 0 ends WAIT_TRIG, TOP_CTRL is set, and a second
  // edge sends its trigger offset cycles after the step's strobe.
  task automatic meet_edge_step(logic [3:0] op, logic [3:0] armed, logic [3:0] playing, int offset, string name);
    int state [4];
    longint pin;
    longint edge_pin;
    dss_request requests [$];
    dss_strobe strobes [$];
    string what = $sformatf("%s, trigger %0d cycles after the step", name, offset);
    meet_sources(armed, playing, state);
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(20);
    pin = cycle + 3;
    edge_pin = pin + meet_step - meet_edge + offset;
    requests.push_back(meet_request(REQUEST_STEP, pin + meet_step, step_kinds(op), 4'h2));
    requests.push_back(meet_request(REQUEST_EDGE, edge_pin + meet_edge, 5'h1 << STB_TRIG, 4'hF));
    strobes_send(requests, strobes);
    meet_expect(strobes, state);
    pin_at(pin, 1);
    fork
      ahb_write(ADDR_TOP_CTRL, 32'h1);
      begin
        pin_at(pin + 4, 0);
        core_wait(16);
        pin_at(edge_pin, 1);
      end
    join
    seq_wait_idle(40);
    core_wait(10);
    meet_check(strobes, state, what);
    meet_end($sformatf("%s: step strobe sent %0d cycles late", what, requests[0].sent - requests[0].cycle));
  endtask

  // case c, STROBE 0x41 against a taken edge
  task automatic meet_edge_write(int offset);
    int state [4];
    longint aligned;
    longint edge_pin;
    dss_request requests [$];
    dss_strobe strobes [$];
    string what = $sformatf("STROBE 0x41 and a taken edge, trigger %0d cycles after the write", offset);
    meet_sources(4'h0, 4'h0, state);
    trig_write(32'h1);
    meet_align(aligned);
    edge_pin = aligned + meet_write - meet_edge + offset;
    requests.push_back(meet_request(REQUEST_WRITE, aligned + meet_write, 5'h1 << STB_SRC_START, 4'h1));
    requests.push_back(meet_request(REQUEST_EDGE, edge_pin + meet_edge, 5'h1 << STB_TRIG, 4'hF));
    strobes_send(requests, strobes);
    meet_expect(strobes, state);
    fork
      meet_write_after(ADDR_STROBE, 32'h41);
      pin_at(edge_pin, 1);
    join
    core_wait(30);
    meet_check(strobes, state, what);
    meet_end($sformatf("%s: write strobe sent %0d cycles late", what, requests[0].sent - requests[0].cycle));
  endtask

  // case d, SRC_STOP step to a playing site 1 against STROBE 0x41
  task automatic meet_step_write(int offset);
    int state [4];
    longint aligned;
    longint pin;
    dss_request requests [$];
    dss_strobe strobes [$];
    string what = $sformatf("SRC_STOP step and STROBE 0x41, write %0d cycles after the step", offset);
    meet_sources(4'h0, 4'h2, state);
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(20);
    meet_align(aligned);
    pin = aligned + meet_write - meet_step - offset;
    requests.push_back(meet_request(REQUEST_STEP, pin + meet_step, 5'h1 << STB_SRC_STOP, 4'h2));
    requests.push_back(meet_request(REQUEST_WRITE, aligned + meet_write, 5'h1 << STB_SRC_START, 4'h1));
    strobes_send(requests, strobes);
    meet_expect(strobes, state);
    fork
      meet_write_after(ADDR_STROBE, 32'h41);
      pin_at(pin, 1);
    join
    seq_wait_idle(40);
    core_wait(10);
    meet_check(strobes, state, what);
    meet_end($sformatf("%s: write strobe sent %0d cycles late", what, requests[1].sent - requests[1].cycle));
  endtask

  // traced words of a site against a play from first_cycle
  function automatic bit trace_play(dss_stop_trace trace, int s, dss_player expected, longint first_cycle);
    if (trace.cycle[s].size() == 0 || trace.cycle[s][0] != first_cycle) return 0;
    foreach (trace.cycle[s][i]) begin
      if (trace.cycle[s][i] != first_cycle + i || trace.data[s][i] !== expected.word(i)) return 0;
    end
    return 1;
  endfunction

  // A broadcast SRC_START = 128 written ahead cycles before the SRC_START step to all sites. Every
  // site plays from the same sample in the same cycle: 128 where the write acts before the
  // strobe, else 0. A write shortly before the strobe makes the play wait for its set-up.
  task automatic meet_bcast_start(int ahead);
    int state [4];
    longint aligned;
    longint pin;
    longint first_cycle;
    int first;
    dss_stop_trace trace = new();
    string what = $sformatf("broadcast SRC_START written %0d cycles before the SRC_START step", ahead);
    meet_sources(4'h0, 4'h0, state);
    bcast_write(REG_SRC_LEN, 8);
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(20);
    meet_align(aligned);
    pin = aligned + meet_write - meet_step + ahead;
    trace_now = trace;
    fork
      meet_write_after(ADDR_BCAST_REG + 4 * REG_SRC_START, 32'd128);
      pin_at(pin, 1);
    join
    seq_wait_idle(60);
    core_wait(20);
    trace_now = null;
    first = (ahead > 0) ? 128 : 0;
    first_cycle = pin + meet_step + setup_wait(ahead > 0 ? ahead : -1, 0);
    for (int s = 0; s < 4; s++) begin
      dss_player expected = new(model.sites[s].wave, 16, first, 8, 0);
      dss_player other = new(model.sites[s].wave, 16, 128 - first, 8, 0);
      longint seen = trace.cycle[s].size() ? trace.cycle[s][0] : -1;
      checks_meet++;
      if (seen != first_cycle) fail($sformatf("%s: site %0d plays from cycle %0d, expected %0d", what, s, seen, first_cycle));
      else if (trace_play(trace, s, other, first_cycle)) fail($sformatf("%s: site %0d plays from sample %0d, expected %0d", what, s, 128 - first, first));
      else if (!trace_play(trace, s, expected, first_cycle)) fail($sformatf("%s: site %0d words are not the play from sample %0d", what, s, first));
      else if (trace.cycle[s].size() != trace.cycle[0].size()) fail($sformatf("%s: site %0d played %0d words, site 0 %0d", what, s, trace.cycle[s].size(), trace.cycle[0].size()));
    end
    meet_end($sformatf("%s: every site plays from sample %0d, the first word %0d cycles after the strobe's word cycle", what, first, first_cycle - pin - meet_step));
  endtask

  // START AND STOP FROM TWO REQUESTS
  // The step after WAIT 30 and a STROBE write offset cycles later name the same site, one a
  // start and the other a stop of one unit. Either order decides the start: site 0's capture
  // start is refused for its N and M, and site 2's source start for its range.
  task automatic meet_start_stop(logic [63:0] tail [$], logic [4:0] step_kinds, logic [3:0] mask, logic [31:0] write, bit misfit, int offset, string name);
    int state [4];
    longint aligned;
    longint pin;
    longint begin_cycle;
    longint stop_cycle;
    bit by_trigger;
    int after;
    int refusals;
    logic [31:0] status;
    dss_request requests [$];
    dss_strobe strobes [$];
    string what = $sformatf("%s, write %0d cycles after the step", name, offset);

    // site 2 accepts a start, which clears SRC_STATUS[2], then may get a range that does not fit
    meet_sources(4'h0, 4'h4, state);
    meet_end("");
    meet_sources(4'h0, 4'h0, state);
    if (misfit) begin
      site_write(2, REG_SRC_START, 2040);
      site_write(2, REG_SRC_LEN, 16);
    end
    site_write(0, REG_CAP_CFG, cap_cfg(8, 2));
    model.sites[2].src_refused = 0;
    events_clear();
    clear_done();
    meet_table(tail);
    ahb_write(ADDR_SEQ_CTRL, 32'h1);
    core_wait(20);
    meet_align(aligned);
    pin = aligned + meet_write - meet_step - offset;
    requests.push_back(meet_request(REQUEST_STEP, pin + meet_step, step_kinds, mask));
    requests.push_back(meet_request(REQUEST_WRITE, aligned + meet_write, write[8:4], write[3:0]));
    strobes_send(requests, strobes);

    // expected: the capture model takes each strobe to site 0 in order, the stop first in one
    foreach (strobes[i]) begin
      if (!strobes[i].mask[0]) continue;
      if (strobes[i].kinds[STB_CAP_STOP]) void'(model.sites[0].capture_end_early(0));
      else if (strobes[i].kinds[STB_CAP_START]) void'(model.sites[0].capture_start(strobes[i].cycle, 0));
    end
    refusals = model.sites[0].pending.size();

    // after a WAIT_DONE, the SRC_START step to site 2
    if (tail.size() > 2) begin
      dss_strobe later = new();
      later.cycle = strobes[strobes.size() - 1].cycle + 40;
      later.kinds = 5'h1 << STB_SRC_START;
      later.mask = 4'h4;
      strobes.push_back(later);
      source_expect(2, source_player(2));
    end
    after = model.sites[2].source_through(state[2], strobes, begin_cycle, by_trigger, stop_cycle);

    fork
      meet_write_after(ADDR_STROBE, write);
      pin_at(pin, 1);
    join
    for (int i = 0; i < 40 && model.sites[0].pending.size() != 0; i++) core_wait(5);
    seq_wait_idle(20);
    core_wait(10);

    checks_meet++;
    if (model.sites[0].pending.size() != 0) begin
      fail($sformatf("%s: site 0 sent no rec_done for %0d of %0d starts", what, model.sites[0].pending.size(), refusals));
      model.sites[0].pending.delete();
    end
    capture_status_check(0, what);
    events_check(what);
    if (tail.size() > 2) begin
      checks_meet++;
      if (src_first_cycle[2] < 0) fail($sformatf("%s: site 2 did not play after the WAIT_DONE", what));
    end
    site_read(2, REG_SRC_STATUS, status);
    check_value($sformatf("%s: site 2 SRC_STATUS", what), status & 32'h7, {model.sites[2].src_refused, after[1:0]}, checks_meet);
    seq_status(status);
    if (status[0]) ahb_write(ADDR_SEQ_CTRL, 32'h2);
    core_wait(10);
    clear_done();
    meet_end($sformatf("%s: %0d strobes, the write's sent %0d cycles late", what, strobes.size(), requests[1].sent - requests[1].cycle));
  endtask

  task automatic test_meet();
    int state [4];
    meet_calibrate();

    // the second edge must follow the TOP_CTRL write, and every pin the aligned hclk edge
    checks_meet++;
    if (meet_step - meet_edge - MEET_SPREAD < 24 || meet_write - meet_step - MEET_SPREAD < 4 || meet_write - meet_edge - MEET_SPREAD < 4) begin
      fail($sformatf("word cycles leave no room for the sweeps: edge %0d, step %0d, write %0d", meet_edge, meet_step, meet_write));
      return;
    end

    // case a, SRC_START step to site 1, every source stopped
    meet_table('{step_word(OP_SRC_START, 4'h2, 0), step_word(OP_WAIT, 4'h0, 30)});
    for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) meet_edge_step(OP_SRC_START, 4'h0, 4'h0, offset, "SRC_START step to site 1 and a taken edge");

    // case b, SRC_STOP step to site 1, the others armed
    meet_table('{step_word(OP_SRC_STOP, 4'h2, 0), step_word(OP_WAIT, 4'h0, 30)});
    for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) meet_edge_step(OP_SRC_STOP, 4'hD, 4'h2, offset, "SRC_STOP step to site 1 and a taken edge");

    // case c
    for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) meet_edge_write(offset);

    // case d
    for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++) meet_step_write(offset);

    // broadcast SRC_START ahead of the step
    meet_sources(4'h0, 4'h0, state);
    wave_load(4, 64);
    meet_table('{step_word(OP_SRC_START, 4'hF, 0), step_word(OP_WAIT, 4'h0, 60), step_word(OP_SRC_STOP, 4'hF, 0)});
    for (int ahead = -1; ahead <= 10; ahead++) meet_bcast_start(ahead);

    // a start and a stop of one unit to one site, from the step and the write
    wave_load(4, 8);
    for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++)
      meet_start_stop('{step_word(OP_CAP_START, 4'h1, 0), step_word(OP_WAIT_DONE, 4'h1, 0), step_word(OP_SRC_START, 4'h4, 0)},
                      step_kinds(OP_CAP_START), 4'h1, 32'h21, 0, offset, "CAP_START step and STROBE 0x21 to site 0");
    for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++)
      meet_start_stop('{step_word(OP_CAP_STOP, 4'h1, 0), step_word(OP_WAIT, 4'h0, 30)},
                      step_kinds(OP_CAP_STOP), 4'h1, 32'h11, 0, offset, "CAP_STOP step and STROBE 0x11 to site 0");
    for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++)
      meet_start_stop('{step_word(OP_SRC_START, 4'h4, 0), step_word(OP_WAIT, 4'h0, 30)},
                      step_kinds(OP_SRC_START), 4'h4, 32'h84, 1, offset, "SRC_START step and STROBE 0x84 to site 2");
    for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++)
      meet_start_stop('{step_word(OP_SRC_STOP, 4'h4, 0), step_word(OP_WAIT, 4'h0, 30)},
                      step_kinds(OP_SRC_STOP), 4'h4, 32'h44, 1, offset, "SRC_STOP step and STROBE 0x44 to site 2");
  endtask

  function new(virtual dss_tb_if bus, string name, real period_ns);
    vif = bus;
    test_name = name;
    core_period_ns = period_ns;
    model = new();
    errors = 0;
    cycle = 0;
    monitors_on = 0;
    design_p = 128;
    ahb_max_read_wait = 0;
    start_skew_max = -1;
    gen_gap_percent = 0;
    gen_same = 0;
    trig_hold = 0;
    trig_level = 0;
    core_edge_ns = 0.0;
    trig_phase_ns = -1.0;
    trig_wait_offset = -1;
    trig_bcast_offset = -1;
    tick_trig = 0;
    trace_now = null;
    reset_request = 0;
    reset_cycle = -1;
    for (int s = 0; s < 4; s++) begin
      gen_period[s] = 16;
      gen_offset[s] = 0;
      gen_phase[s] = 0;
      gen_sync[s] = 0;
      gen_drop[s] = 0;
      gen_budget[s] = 0;
      gen_pattern[s] = SYNC_PATTERN;
      gen_carry[s] = 32'h0;
      gen_carry_bits[s] = 0;
      tick_valid[s] = 0;
      tick_word[s] = 128'h0;
      src_expect[s] = 0;
      src_seen[s] = 0;
      rec_done_last[s] = 0;
    end
  endfunction

  // MAIN
  task automatic run();
    logic [31:0] data;
    drive_other_slave_wait = 1'b0;
    drive_hsel = 1'b0;
    drive_haddr = 16'h0;
    drive_htrans = 2'b00;
    drive_hwrite = 1'b0;
    drive_hsize = 3'd2;
    drive_hwdata = 32'h0;
    reset_request = 0;
    while (vif.rst_n !== 1'b1) #(1.0);
    repeat (4) @(posedge vif.hclk);
    repeat (8) @(posedge vif.clk_core);
    monitors_on = 1;
    ahb_read(site_reg_addr(0, REG_SITE_ID), data);
    design_p = int'(data[15:8]);
    if (design_p < 16 || design_p > 128 || 128 % design_p != 0) begin
      fail($sformatf("SITE_ID gives P = %0d, outside 16 to 128 or not a divisor of 128", design_p));
      design_p = 128;
    end
    model.set_p(design_p);
    $display("test %s: P = %0d, clk_core %0.2f ns, hclk %0.2f ns", test_name, design_p, core_period_ns, HCLK_PERIOD_NS);

    case (test_name)
      "regs": test_regs();
      "source": test_source();
      "capture": test_capture();
      "lock": test_lock();
      "refuse": test_refuse();
      "readout": test_readout();
      "seq": test_seq();
      "reset": test_reset();
      "workload": test_workload();
      "trig_edges": test_trig_edges();
      "trig_writes": test_trig_writes();
      "trig_stop": test_trig_stop();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    core_wait(20);
    $display("COMPARED register reads %0d, reset values %0d, ERROR responses %0d, EVENTS %0d", checks_reg, checks_reset_value, checks_error_resp, checks_events);
    $display("COMPARED record samples %0d, records read out %0d, refusals %0d, lock states %0d", checks_record_sample, checks_record, checks_refusal, checks_lock);
    $display("COMPARED source words %0d, plays %0d, start alignments %0d, sequencer %0d, order %0d, resets %0d, trigger %0d, trigger stops %0d, meetings %0d", checks_source_word, checks_source_play, checks_skew, checks_sequencer, checks_order, checks_reset, checks_trigger, checks_trig_stop, checks_meet);
    $display("longest core-side read: %0d hclk wait states", ahb_max_read_wait);
    begin
      int latency = -1;
      for (int s = 0; s < 4; s++) begin
        if (model.sites[s].worst_latency > latency) latency = model.sites[s].worst_latency;
      end
      if (latency >= 0) $display("FIGURE capture_latency_cycles %0d", latency);
    end
    if (start_skew_max >= 0) $display("FIGURE start_skew_cycles %0d", start_skew_max);
    for (int s = 0; s < 4; s++) begin
      if (model.sites[s].worst_latency > LATENCY_LIMIT) fail($sformatf("site %0d: capture latency %0d cycles, over %0d", s, model.sites[s].worst_latency, LATENCY_LIMIT));
    end
    if (test_name == "workload") begin
      real rate = -1.0;
      for (int s = 0; s < 4; s++) begin
        if (model.sites[s].least_rate >= 0.0 && (rate < 0.0 || model.sites[s].least_rate < rate)) rate = model.sites[s].least_rate;
      end
      if (rate < 0.0) fail("workload captured no record");
      else $display("FIGURE site_samples_per_cycle %0.2f", rate);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endtask
endclass
