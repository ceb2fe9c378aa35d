// Testbench of dss_top for finds that meet gaps in cap_valid and lock-configuration writes across the frame
`timescale 1ns/1ps

class dss_lock_bench extends dss_bench;
  // The frames of the write sweeps are prime to the 5 core cycles of two hclk periods, so writes
  // from hclk edges meet every frame position. In VERIFY at V = 15 the loop stays 14 frames.
  localparam int LOCK_SWEEP_PERIOD = 16;
  localparam int VERIFY_SWEEP_PERIOD = 24;   // the longer, which sizes the tables
  localparam int SWEEP_MISSES = 15;        // a wrong find stays visible for 15 frames
  localparam int SWEEP_TRIALS = 400;       // writes allowed for each sweep to reach every bin
  localparam int SWEEP_REGISTERS = 3;      // SYNC_PAT, SYNC_MASK, LOCK_CFG

  int checks_find;
  int checks_write;

  function new(virtual dss_tb_if bus, string name, real period_ns);
    super.new(bus, name, period_ns);
    checks_find = 0;
    checks_write = 0;
    mark_frames = 0;
  endfunction

  // CAPTURE STREAM
  // Each site takes its own stream unless gen_same is set. A site's plan gives the first cycles
  // after a budget is set, 1 for a word and 0 for a gap; random gaps follow.
  bit mark_frames;
  bit plan [4][$];

  // In a marked frame every word carries the pattern, word j of the frame at its own offset,
  // so the offset of a find tells which word was judged.
  function automatic int mark_offset(int position);
    return (5 + 11 * position) % 97;
  endfunction

  function automatic int mark_position(int offset, int period);
    for (int j = 0; j < period; j++) begin
      if (mark_offset(j) == offset) return j;
    end
    return -1;
  endfunction

  function automatic logic [127:0] marked_word(int position);
    logic [127:0] word = random_word();
    word[mark_offset(position) +: 32] = SYNC_PATTERN;
    return word;
  endfunction

  function void stream_tick();
    bit send [4];
    logic [127:0] word [4];
    cycle = cycle + 1;
    for (int s = 0; s < 4; s++) begin
      if (gen_same && s > 0) begin
        send[s] = send[0];
        word[s] = word[0];
      end else begin
        send[s] = gen_budget[s] != 0;
        if (send[s] && plan[s].size() > 0) send[s] = plan[s].pop_front();
        else if (send[s]) send[s] = $urandom_range(99) >= gen_gap_percent;
        if (send[s]) begin
          // marked_word takes no state: with one call on each side of an if, the simulator
          // made both calls
          if (mark_frames) begin
            word[s] = marked_word(gen_phase[s]);
            gen_phase[s] = (gen_phase[s] + 1) % gen_period[s];
          end else begin
            word[s] = next_word(s);
          end
          if (gen_budget[s] > 0) gen_budget[s]--;
        end else begin
          word[s] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      tick_valid[s] = send[s];
      tick_word[s] = word[s];
      if (send[s]) model.sites[s].stream.push(word[s], cycle);
    end
  endfunction

  task automatic stream_wait();
    while (gen_budget[0] != 0 || gen_budget[1] != 0 || gen_budget[2] != 0 || gen_budget[3] != 0) @(posedge vif.clk_core);
    core_wait(16);
  endtask

  // FINDS THAT MEET GAPS
  // The loop is put in HUNT with no pattern in the stream. Each site then gets three plain words,
  // the sync word S, g0 gap cycles, word S + 1 and the two cycles after it as the case says,
  // then words with 25% random gaps up to S + F + 1. The find of S restarts the frame count, so
  // the next boundary is S + F, F valid words later whatever the gaps. With X = 1 a count that
  // restarted anywhere else loses the lock there.
  typedef struct {
    int gap_before;                        // gap cycles between S and S + 1
    bit first_after;                       // a word in the cycle after S + 1
    bit second_after;                      // a word in the cycle after that
  } find_case_t;

  task automatic find_round(int period, int verify, int offsets [4], find_case_t cases [4]);
    int state [4];
    int offset [4];
    int outcome [4];
    longint cycles [4];
    // Two plain words first: the last word of the stream before is compared only when the next
    // one comes, and a pattern in it would be found in the HUNT below.
    gen_run(0);
    for (int s = 0; s < 4; s++) begin
      gen_sync[s] = 0;
      plan[s].delete();
      gen_budget[s] = 2;
    end
    stream_wait();
    bcast_write(REG_LOCK_CFG, lock_cfg(period, verify, 1));
    ahb_check(site_reg_addr(3, REG_LOCK_CFG), "site 3 LOCK_CFG");
    lock_expect(LOCK_HUNT, $sformatf("after a LOCK_CFG write with no pattern in the stream, F %0d", period));

    // the case's words
    for (int s = 0; s < 4; s++) begin
      gen_period[s] = period;
      gen_offset[s] = offsets[s];
      gen_phase[s] = period - 3;
      gen_sync[s] = 1;
      gen_drop[s] = 0;
      gen_carry_bits[s] = 0;
      model.sites[s].lock_offset = offsets[s];
      plan[s].delete();
      repeat (4) plan[s].push_back(1);
      repeat (cases[s].gap_before) plan[s].push_back(0);
      plan[s].push_back(1);
      plan[s].push_back(cases[s].first_after);
      plan[s].push_back(cases[s].second_after);
    end
    gen_gap_percent = 25;
    for (int s = 0; s < 4; s++) gen_budget[s] = 3 + period + 2;
    stream_wait();

    // one find and one boundary
    lock_read(state, offset);
    for (int s = 0; s < 4; s++) begin
      int expected = (verify <= 2) ? LOCK_LOCKED : LOCK_VERIFY;
      checks_find++;
      if (state[s] != expected || offset[s] != offsets[s]) begin
        fail($sformatf("site %0d: F %0d V %0d offset %0d, %0d gap cycles before S + 1, words after it %0d%0d: state %0d offset %0d one frame after the find, expected %0d at %0d",
                       s, period, verify, offsets[s], cases[s].gap_before, cases[s].first_after, cases[s].second_after, state[s], offset[s], expected, offsets[s]));
      end
    end

    // a record of the gapped stream from the next boundary on
    gen_run(1);
    capture_start(4'hF, outcome);
    wait_done(4'hF, 40 * period + 400, cycles);
    gen_run(0);
    core_wait(16);
    for (int s = 0; s < 4; s++) begin
      if (outcome[s] == START_ARMED) readout(s, model.sites[s].cap_n(), 0);
      else fail($sformatf("site %0d: capture start not armed (outcome %0d)", s, outcome[s]));
    end
    gen_gap_percent = 0;
    for (int s = 0; s < 4; s++) plan[s].delete();
  endtask

  task automatic test_find_gaps();
    int offsets [4] = '{0, 31, 97, 127};
    int periods [3] = '{5, 12, 37};
    find_case_t cases [12];
    for (int g = 0; g < 3; g++) begin
      for (int k = 0; k < 4; k++) begin
        cases[4 * g + k].gap_before = g;
        cases[4 * g + k].first_after = k[1];
        cases[4 * g + k].second_after = k[0];
      end
    end
    bcast_write(REG_SYNC_PAT, SYNC_PATTERN);
    bcast_write(REG_SYNC_MASK, 32'hFFFF_FFFF);
    bcast_write(REG_CAP_CFG, cap_cfg(16, 3));

    // every case at every site, each site at its own offset
    for (int round = 0; round < 12; round++) begin
      find_case_t round_cases [4];
      int round_offsets [4];
      for (int s = 0; s < 4; s++) begin
        round_cases[s] = cases[(round + 3 * s) % 12];
        round_offsets[s] = offsets[(round + s) % 4];
      end
      find_round(periods[round % 3], 1 + round % 2, round_offsets, round_cases);
    end
  endtask

  // LOCK-CONFIGURATION WRITES ACROSS THE FRAME
  // Marked frames and a broadcast write of SYNC_PAT, SYNC_MASK or LOCK_CFG with its own value.
  // The write returns the loop to HUNT, whose first judgement is the word compared while the
  // write acts at the site, so the new lock sits on that word's mark. All four sites act on the
  // write in the same cycle, so all four must find the same mark. The bench knows from
  // the last lock where the frame starts, so each write gives the frame position at which it met
  // the pins. A sweep passes when every register has met every position.
  function automatic int wrap(int value, int period);
    return ((value % period) + period) % period;
  endfunction

  task automatic mark_read(int period, output int state [4], output int mark [4]);
    for (int s = 0; s < 4; s++) begin
      logic [31:0] status;
      site_read(s, REG_CAP_STATUS, status);
      state[s] = int'(status[1:0]);
      mark[s] = mark_position(int'(status[8:2]), period);
    end
  endtask

  task automatic write_sweep(int verify, int period);
    int expected = (verify == 1) ? LOCK_LOCKED : LOCK_VERIFY;
    int indexes [SWEEP_REGISTERS] = '{REG_SYNC_PAT, REG_SYNC_MASK, REG_LOCK_CFG};
    logic [31:0] values [SWEEP_REGISTERS];
    bit covered [SWEEP_REGISTERS][VERIFY_SWEEP_PERIOD];
    int left = SWEEP_REGISTERS * period;
    int learned [int];                     // (mark - edge cycle) mod F by edge cycle mod 5
    int state [4];
    int mark [4];
    int previous;
    longint previous_edge;
    int trials = 0;
    longint longest = 0;                   // cycles between two writes
    string name = (verify == 1) ? "LOCK" : "VERIFY";

    values[0] = SYNC_PATTERN;
    values[1] = 32'hFFFF_FFFF;
    values[2] = lock_cfg(period, verify, SWEEP_MISSES);
    for (int r = 0; r < SWEEP_REGISTERS; r++) begin
      for (int j = 0; j < VERIFY_SWEEP_PERIOD; j++) covered[r][j] = 0;
    end
    gen_run(0);
    core_wait(8);
    for (int s = 0; s < 4; s++) begin
      gen_period[s] = period;
      gen_phase[s] = 0;
      plan[s].delete();
    end
    mark_frames = 1;
    gen_same = 1;
    gen_gap_percent = 0;
    gen_budget[0] = -1;
    core_wait(4 * period);
    previous_edge = cycle;
    bcast_write(REG_LOCK_CFG, values[2]);
    core_wait(2 * period);
    mark_read(period, state, mark);
    previous = mark[1];

    while (left > 0 && trials < SWEEP_TRIALS) begin
      int register_index = -1;
      int position;
      int key;
      longint edge_cycle;
      bit counts;

      // the first hclk edge whose write meets a position not yet met by some register
      for (int waited = 0; waited < 4 * period && register_index < 0; waited++) begin
        @(posedge vif.hclk);
        key = int'(cycle % 5);
        if (!learned.exists(key)) begin
          register_index = trials % SWEEP_REGISTERS;
          break;
        end
        position = wrap(int'(cycle) + learned[key] - previous, period);
        for (int r = 0; r < SWEEP_REGISTERS; r++) begin
          int rotated = (r + trials) % SWEEP_REGISTERS;
          if (!covered[rotated][position] && register_index < 0) register_index = rotated;
        end
      end
      if (register_index < 0) register_index = trials % SWEEP_REGISTERS;
      edge_cycle = cycle;
      counts = verify == 1 || edge_cycle - previous_edge < (verify - 1) * period - 8;
      if (edge_cycle - previous_edge > longest) longest = edge_cycle - previous_edge;
      bcast_write(indexes[register_index], values[register_index]);
      mark_read(period, state, mark);
      trials++;

      // every site found on the word compared while the write acted
      checks_write++;
      for (int s = 0; s < 4; s++) begin
        if (state[s] != expected || mark[s] < 0) fail($sformatf("%s sweep, write %0d of register %0d: site %0d in state %0d on mark %0d, expected state %0d on a mark of the frame",
                                                                 name, trials, indexes[register_index], s, state[s], mark[s], expected));
      end
      for (int s = 0; s < 4; s++) begin
        if (mark[s] != mark[1]) fail($sformatf("%s sweep, write %0d of register %0d at frame position %0d: site %0d found mark %0d, site 1 mark %0d",
                                               name, trials, indexes[register_index], wrap(mark[1] - previous, period), s, mark[s], mark[1]));
      end
      if (mark[1] < 0) begin
        previous_edge = edge_cycle;
        continue;
      end

      // a write from an hclk edge of the same phase meets the pins as many cycles later
      if (learned.exists(key) && learned[key] != wrap(mark[1] - int'(edge_cycle), period)) begin
        fail($sformatf("%s sweep, write %0d of register %0d: lock on mark %0d, %0d cycles after its hclk edge modulo F, %0d for the writes before it from edges of the same phase",
                       name, trials, indexes[register_index], mark[1], wrap(mark[1] - int'(edge_cycle), period), learned[key]));
      end
      learned[key] = wrap(mark[1] - int'(edge_cycle), period);
      position = wrap(mark[1] - previous, period);
      if (counts && !covered[register_index][position]) begin
        covered[register_index][position] = 1;
        left--;
      end
      previous = mark[1];
      previous_edge = edge_cycle;
    end

    $display("%s sweep: %0d writes met %0d of %0d register and frame positions, at most %0d cycles apart", name, trials, SWEEP_REGISTERS * period - left, SWEEP_REGISTERS * period, longest);
    for (int r = 0; r < SWEEP_REGISTERS; r++) begin
      for (int j = 0; j < period; j++) begin
        if (!covered[r][j]) fail($sformatf("%s sweep: no write of register %0d met frame position %0d", name, indexes[r], j));
      end
    end
    gen_run(0);
    mark_frames = 0;
    gen_same = 0;
    core_wait(8);
  endtask

  task automatic test_lock_writes();
    bcast_write(REG_SYNC_PAT, SYNC_PATTERN);
    bcast_write(REG_SYNC_MASK, 32'hFFFF_FFFF);
    write_sweep(1, LOCK_SWEEP_PERIOD);
    write_sweep(15, VERIFY_SWEEP_PERIOD);
  endtask

  // MAIN
  task automatic run_lock();
    logic [31:0] data;
    drive_other_slave_wait = 1'b0;
    drive_hsel = 1'b0;
    drive_haddr = 16'h0;
    drive_htrans = 2'b00;
    drive_hwrite = 1'b0;
    drive_hsize = 3'd2;
    drive_hwdata = 32'h0;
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
      "find_gaps": test_find_gaps();
      "lock_writes": test_lock_writes();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    core_wait(20);
    $display("COMPARED lock states %0d, finds %0d, writes %0d, record samples %0d, records read out %0d", checks_lock, checks_find, checks_write, checks_record_sample, checks_record);
    for (int s = 0; s < 4; s++) begin
      if (model.sites[s].worst_latency > LATENCY_LIMIT) fail($sformatf("site %0d: capture latency %0d cycles, over %0d", s, model.sites[s].worst_latency, LATENCY_LIMIT));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endtask
endclass

module dss_lock_tb;

  // CLOCKS
  localparam real HCLK_PERIOD_NS = 20.0;

  real core_period_ns;
  real watchdog_us;
  string test_name;
  dss_tb_if bus ();
  dss_lock_bench bench;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lock_writes";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 3000.0;
  end

  initial begin
    bus.clk_core = 1'b0;
    #(1.3);
    forever #(core_period_ns / 2.0) bus.clk_core = ~bus.clk_core;
  end

  initial begin
    bus.hclk = 1'b0;
    #(3.1);
    forever #(HCLK_PERIOD_NS / 2.0) bus.hclk = ~bus.hclk;
  end

  // DUT
  logic rst_n;
  logic [127:0] cap_data [4];
  logic [3:0] cap_valid;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire [63:0] src_data [4];
  wire [3:0] src_valid;
  wire [3:0] rec_done;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [19:0] scan_out;

  assign bus.rst_n = rst_n;
  assign bus.hreadyout = hreadyout;
  assign bus.hresp = hresp;
  assign bus.hrdata = hrdata;
  assign bus.rec_done = rec_done;
  assign bus.src_valid = src_valid;
  assign bus.src_data[0] = src_data[0];
  assign bus.src_data[1] = src_data[1];
  assign bus.src_data[2] = src_data[2];
  assign bus.src_data[3] = src_data[3];

  dss_top dut (
    .cap0_data(cap_data[0]), .cap0_valid(cap_valid[0]), .src0_data(src_data[0]), .src0_valid(src_valid[0]),
    .cap1_data(cap_data[1]), .cap1_valid(cap_valid[1]), .src1_data(src_data[1]), .src1_valid(src_valid[1]),
    .cap2_data(cap_data[2]), .cap2_valid(cap_valid[2]), .src2_data(src_data[2]), .src2_valid(src_valid[2]),
    .cap3_data(cap_data[3]), .cap3_valid(cap_valid[3]), .src3_data(src_data[3]), .src3_valid(src_valid[3]),
    .trig_in(1'b0),
    .rec_done(rec_done),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hready(hreadyout),
    .hwdata(hwdata), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .clk_core(bus.clk_core), .hclk(bus.hclk), .rst_n(rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'h0), .scan_out(scan_out)
  );

  initial begin
    rst_n = 1'b0;
    cap_valid = 4'h0;
    for (int s = 0; s < 4; s++) cap_data[s] = 128'h0;
    hsel = 1'b0;
    haddr = 16'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
  end

  // CAPTURE STREAMS
  always @(posedge bus.clk_core) begin
    if (bench != null) begin
      bench.stream_tick();
      for (int s = 0; s < 4; s++) begin
        cap_valid[s] <= bench.tick_valid[s];
        cap_data[s] <= bench.tick_word[s];
      end
    end
  end

  // AHB INPUTS
  always @(posedge bus.hclk) begin
    #(1.0);
    if (bench != null) begin
      hsel = bench.drive_hsel;
      haddr = bench.drive_haddr;
      htrans = bench.drive_htrans;
      hwrite = bench.drive_hwrite;
      hsize = bench.drive_hsize;
      hwdata = bench.drive_hwdata;
    end
  end

  // MONITORS
  always @(negedge bus.clk_core) begin
    if (bench != null) begin
      bench.source_tick();
      bench.record_tick();
    end
  end

  // WATCHDOG
  initial begin
    #(watchdog_us * 1000.0);
    $display("WATCHDOG: test %s still running after %0.0f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    #(0.1);
    bench = new(bus, test_name, core_period_ns);
    fork
      bench.run_lock();
      begin
        #(100.0);
        rst_n = 1'b1;
      end
    join
    $finish;
  end

endmodule
