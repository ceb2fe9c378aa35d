diff -ru a/tb/dss_bench.sv b/tb/dss_bench.sv
--- a/tb/dss_bench.sv
+++ b/tb/dss_bench.sv
@@ -2,6 +2,16 @@
 `timescale 1ns/1ps
 import dss_model_pkg::*;
 
+// Source words of the four sites over one run of a trigger-stop table
+class dss_stop_trace;
+  longint cycle [4][$];
+  logic [63:0] data [4][$];
+  int ended_words [4];       // words of the play that the tested strobe ended
+  longint ended_last [4];    // cycle of its last word, -1 with none
+  longint later_first [4];   // first word of the later play
+  logic [31:0] status [4];   // SRC_STATUS after the run
+endclass
+
 class dss_bench;
   localparam real HCLK_PERIOD_NS = 20.0;   // 50 MHz fabric clock
   localparam real RESET_MIN_NS = 60.0;     // shortest reset pulse
@@ -36,6 +46,7 @@
   int checks_reset;
   int checks_skew;
   int checks_events;
+  int checks_trig_stop;
   int ahb_max_read_wait;
   int start_skew_max;
   int design_p;
@@ -657,6 +668,7 @@
   task automatic bench_reset_state();
     model.reset();
     model.set_p(design_p);
+    trace_now = null;
     for (int s = 0; s < 4; s++) begin
       src_expect[s] = 0;
       src_seen[s] = 0;
@@ -729,7 +741,10 @@
     if (monitors_on) begin
       for (int s = 0; s < 4; s++) begin
         if (vif.src_valid[s] === 1'b1) begin
-          if (!src_expect[s] || player[s] == null) begin
+          if (trace_now != null) begin
+            trace_now.cycle[s].push_back(cycle);
+            trace_now.data[s].push_back(vif.src_data[s]);
+          end else if (!src_expect[s] || player[s] == null) begin
             fail($sformatf("site %0d: src_valid with no play due", s));
           end else begin
             logic [63:0] expected = player[s].next_word();
@@ -2652,6 +2667,291 @@
     events_check("after the workload");
   endtask
 
+  // TRIGGER STOP (release 2.3)
+  // A sequencer table spaces its strobes exactly, so a run that ends a play with a trigger strobe
+  // is compared cycle by cycle with one that sends a source stop in that cycle instead. Every run
+  // plays W 16, L 8, R 12 from sample 0, a word a cycle, then starts the same play again.
+  localparam int STOP_PLAY_WORDS = 24;
+  localparam int STOP_GAP = 40;            // WAIT before the later start, past the end of a play
+  localparam logic [31:0] SRC_TRIG_STOP = 32'h0000_0200;
+  localparam logic [31:0] SRC_ON_TRIGGER = 32'h0000_0100;
+
+  dss_stop_trace trace_now;                // source words are traced here while set
+
+  task automatic stop_config(logic [3:0] trig_stop, bit on_trigger, int passes);
+    for (int s = 0; s < 4; s++) site_write(s, REG_SRC_CFG, 32'd16 | (on_trigger ? SRC_ON_TRIGGER : 32'h0) | (trig_stop[s] ? SRC_TRIG_STOP : 32'h0));
+    bcast_write(REG_SRC_START, 0);
+    bcast_write(REG_SRC_LEN, 8);
+    bcast_write(REG_SRC_REPEAT, passes);
+  endtask
+
+  // Splits a site's trace into the ended play and the later one, each checked against the model
+  task automatic stop_trace_split(dss_stop_trace trace, int s, string what);
+    dss_player expected = source_player(s);
+    int bursts [$];
+    int later;
+    trace.ended_words[s] = 0;
+    trace.ended_last[s] = -1;
+    trace.later_first[s] = -1;
+    for (int i = 0; i < trace.cycle[s].size(); i++) begin
+      if (i == 0 || trace.cycle[s][i] != trace.cycle[s][i - 1] + 1) bursts.push_back(i);
+    end
+    checks_trig_stop++;
+    if (bursts.size() == 0 || bursts.size() > 2) begin
+      fail($sformatf("%s: site %0d played %0d runs of words, expected the ended play and the later one", what, s, bursts.size()));
+      return;
+    end
+    later = bursts[bursts.size() - 1];
+    if (bursts.size() == 2) begin
+      trace.ended_words[s] = later;
+      trace.ended_last[s] = trace.cycle[s][later - 1];
+    end
+    trace.later_first[s] = trace.cycle[s][later];
+    if (trace.cycle[s].size() - later != STOP_PLAY_WORDS) begin
+      fail($sformatf("%s: site %0d played %0d words after the later start, expected %0d", what, s, trace.cycle[s].size() - later, STOP_PLAY_WORDS));
+      return;
+    end
+    if (trace.ended_words[s] > STOP_PLAY_WORDS) fail($sformatf("%s: site %0d played %0d words before the later start", what, s, trace.ended_words[s]));
+    for (int i = 0; i < trace.data[s].size(); i++) begin
+      int word = (i < later) ? i : i - later;
+      checks_source_word++;
+      if (trace.data[s][i] !== expected.word(word)) begin
+        fail($sformatf("%s: site %0d source word %0d is 0x%016h, expected 0x%016h", what, s, word, trace.data[s][i], expected.word(word)));
+        return;
+      end
+    end
+  endtask
+
+  function automatic string stop_end_cycle(dss_stop_trace trace, int s);
+    if (trace.ended_words[s] == 0) return "before its first word";
+    return $sformatf("after %0d words, the last in cycle %0d", trace.ended_words[s], trace.ended_last[s]);
+  endfunction
+
+  // The sites of the mask end their plays in the same cycle and start the later one together
+  task automatic stop_trace_sites(dss_stop_trace trace, logic [3:0] mask, string what);
+    int first = -1;
+    for (int s = 0; s < 4; s++) begin
+      if (!mask[s]) continue;
+      if (first < 0) begin
+        first = s;
+        continue;
+      end
+      checks_trig_stop++;
+      if (trace.ended_words[s] != trace.ended_words[first] || trace.ended_last[s] != trace.ended_last[first]) fail($sformatf("%s: site %0d ends its play %s, site %0d %s", what, s, stop_end_cycle(trace, s), first, stop_end_cycle(trace, first)));
+      else if (trace.later_first[s] != trace.later_first[first]) fail($sformatf("%s: site %0d starts its later play in cycle %0d, site %0d in cycle %0d", what, s, trace.later_first[s], first, trace.later_first[first]));
+    end
+  endtask
+
+  function automatic string stop_ending(dss_stop_trace trace, int s);
+    if (trace.ended_words[s] == 0) return "before its first word";
+    return $sformatf("after %0d words, %0d cycles before the later start", trace.ended_words[s], trace.later_first[s] - trace.ended_last[s]);
+  endfunction
+
+  // A site's run with the trigger strobe against the reference run, counted from the later start
+  task automatic stop_trace_compare(dss_stop_trace reference, dss_stop_trace trial, int s, string reference_name, string what);
+    checks_trig_stop++;
+    if (stop_ending(trial, s) != stop_ending(reference, s)) fail($sformatf("%s: site %0d: the trigger strobe ends the play %s; %s ends it %s", what, s, stop_ending(trial, s), reference_name, stop_ending(reference, s)));
+    else if (trial.status[s] !== reference.status[s]) fail($sformatf("%s: site %0d: SRC_STATUS 0x%08h after the trigger strobe, 0x%08h after %s", what, s, trial.status[s], reference.status[s], reference_name));
+  endtask
+
+  // One table: a start (with its trigger when armed), WAIT wait_cycles (no WAIT step below 0),
+  // the tested step, WAIT STOP_GAP and the later start
+  task automatic stop_table_run(bit armed, int wait_cycles, logic [3:0] op, logic [3:0] mask, dss_stop_trace trace, string what);
+    logic [63:0] steps [$];
+    steps.push_back(step_word(OP_SRC_START, 4'hF, 0));
+    if (armed) steps.push_back(step_word(OP_TRIG, 4'hF, 0));
+    if (wait_cycles >= 0) steps.push_back(step_word(OP_WAIT, 4'h0, wait_cycles));
+    steps.push_back(step_word(op, mask, 0));
+    steps.push_back(step_word(OP_WAIT, 4'h0, STOP_GAP));
+    steps.push_back(step_word(OP_SRC_START, 4'hF, 0));
+    if (armed) steps.push_back(step_word(OP_TRIG, 4'hF, 0));
+    steps.push_back(step_word(OP_END, 4'h0, 0));
+    table_write(steps);
+    seq_swap_idle();
+    trace_now = trace;
+    ahb_write(ADDR_SEQ_CTRL, 32'h1);
+    seq_wait_idle(40);
+    core_wait(STOP_PLAY_WORDS + 20);
+    trace_now = null;
+    for (int s = 0; s < 4; s++) begin
+      site_read(s, REG_SRC_STATUS, trace.status[s]);
+      stop_trace_split(trace, s, what);
+    end
+  endtask
+
+  // The reference run sends a source stop to the sites whose play the model lets the trigger end
+  // and an empty strobe to the others; the trial sends the trigger strobe to all four.
+  task automatic stop_point(bit armed, int wait_cycles, string name);
+    dss_stop_trace reference = new();
+    dss_stop_trace trial = new();
+    logic [3:0] stops = 4'h0;
+    string what = (wait_cycles < 0) ? {name, ", no WAIT step"} : $sformatf("%s, WAIT %0d", name, wait_cycles);
+    for (int s = 0; s < 4; s++) begin
+      model.sites[s].source_accepted();
+      stops[s] = model.sites[s].trigger_stops(1);
+    end
+    stop_table_run(armed, wait_cycles, OP_SRC_STOP, stops, reference, {what, ", source stop"});
+    stop_table_run(armed, wait_cycles, OP_TRIG, 4'hF, trial, {what, ", trigger strobe"});
+    stop_trace_sites(trial, stops, {what, ", trigger strobe"});
+    stop_trace_sites(trial, ~stops, {what, ", trigger strobe"});
+    for (int s = 0; s < 4; s++) stop_trace_compare(reference, trial, s, stops[s] ? "a source stop in that cycle" : "no strobe", what);
+    $display("%s: the trigger strobe ends the play after %0d words (site 0)", what, trial.ended_words[0]);
+  endtask
+
+  // Sites 0 and 2 start with trig_stop and have it cleared before the trigger strobe, sites 1
+  // and 3 start without it and have it set. Armed, the start is the strobe that arms the source
+  // and a first trigger strobe starts the play.
+  task automatic stop_taken_check(bit on_trigger);
+    string at = on_trigger ? "armed" : "started";
+    logic [31:0] mode = 32'd16 | (on_trigger ? SRC_ON_TRIGGER : 32'h0);
+    longint words [4];
+    logic [31:0] data;
+    for (int s = 0; s < 4; s++) begin
+      site_write(s, REG_SRC_CFG, mode | (s % 2 == 0 ? SRC_TRIG_STOP : 32'h0));
+      source_expect(s, source_player(s));
+      model.sites[s].source_accepted();
+    end
+    strobe(4'hF, STB_SRC_START);
+    core_wait(20);
+    for (int s = 0; s < 4; s++) site_write(s, REG_SRC_CFG, mode | (s % 2 == 0 ? 32'h0 : SRC_TRIG_STOP));
+    if (on_trigger) begin
+      strobe(4'hF, STB_TRIG);
+      core_wait(20);
+    end
+    for (int s = 0; s < 4; s++) words[s] = src_words[s];
+    strobe(4'hF, STB_TRIG);
+    core_wait(20);
+    for (int s = 0; s < 4; s++) begin
+      if (model.sites[s].trigger_stops(1)) src_expect[s] = 0;
+    end
+    core_wait(20);
+    for (int s = 0; s < 4; s++) begin
+      bit stops = model.sites[s].trigger_stops(1);
+      site_read(s, REG_SRC_STATUS, data);
+      check_value($sformatf("site %0d SRC_STATUS after a trigger strobe, %s with trig_stop %0d and written %0d", s, at, stops, !stops), data & 32'h3, {31'h0, !stops}, checks_trig_stop);
+      checks_trig_stop++;
+      if (!stops && src_words[s] < words[s] + 40) fail($sformatf("site %0d: %0d words in the 40 cycles after a trigger strobe, %s with trig_stop 0", s, src_words[s] - words[s], at));
+    end
+    strobe(4'hA, STB_SRC_STOP);
+    core_wait(20);
+    for (int s = 0; s < 4; s++) src_expect[s] = 0;
+  endtask
+
+  task automatic test_trig_stop();
+    logic [31:0] data;
+    logic [31:0] stop_kinds = (32'h1 << (4 + STB_SRC_STOP)) | (32'h1 << (4 + STB_TRIG));
+    int waits [$] = '{-1, 0, 1, 2, 3, 4, 5, 6, 10, 15, 19, 20, 21, 22, 23, 24, 25, 26, 30};
+    int armed_waits [$] = '{-1, 0, 3, 12, 19, 20, 21, 22};
+    dss_stop_trace trace;
+
+    // TOP_ID and SRC_CFG bit 9: reset 0, written and read beside the other fields
+    ahb_check(ADDR_TOP_ID, "TOP_ID of release 2.3");
+    for (int s = 0; s < 4; s++) begin
+      ahb_check(site_reg_addr(s, REG_SRC_CFG), $sformatf("site %0d SRC_CFG at reset", s));
+      site_write(s, REG_SRC_CFG, SRC_TRIG_STOP);
+      ahb_check(site_reg_addr(s, REG_SRC_CFG), $sformatf("site %0d SRC_CFG trig_stop alone", s));
+      site_write(s, REG_SRC_CFG, ~SRC_TRIG_STOP);
+      ahb_check(site_reg_addr(s, REG_SRC_CFG), $sformatf("site %0d SRC_CFG every bit but trig_stop", s));
+    end
+    bcast_write(REG_SRC_CFG, 32'h0000_0318);
+    for (int s = 0; s < 4; s++) ahb_check(site_reg_addr(s, REG_SRC_CFG), $sformatf("site %0d SRC_CFG by broadcast", s));
+    wave_load(4, 16);
+
+    // trigger strobe against a source stop in the same cycle, from before the first word to
+    // after the end of the play, every site with trig_stop
+    stop_config(4'hF, 0, 12);
+    foreach (waits[i]) stop_point(0, waits[i], "trigger stop");
+
+    // stopped, with trig_stop taken by the last play: nothing happens, and a start plays in full
+    strobe(4'hF, STB_TRIG);
+    core_wait(30);
+    for (int s = 0; s < 4; s++) begin
+      site_read(s, REG_SRC_STATUS, data);
+      check_value($sformatf("site %0d SRC_STATUS after a trigger strobe while stopped", s), data & 32'h3, 32'h0, checks_trig_stop);
+      source_expect(s, source_player(s));
+      model.sites[s].source_accepted();
+    end
+    strobe(4'hF, STB_SRC_START);
+    source_wait(4'hF, 200);
+
+    // armed: the trigger strobe that starts the play leaves it playing and a later one ends it;
+    // sites 1 and 3 play without trig_stop, so the later strobe leaves them playing too
+    stop_config(4'h5, 1, 12);
+    foreach (armed_waits[i]) stop_point(1, armed_waits[i], "armed source started by a trigger strobe");
+
+    // a source stop and a trigger in one strobe are one stop, on every site alike
+    stop_config(4'h5, 0, 12);
+    trace = new();
+    for (int s = 0; s < 4; s++) model.sites[s].source_accepted();
+    trace_now = trace;
+    strobe(4'hF, STB_SRC_START);
+    ahb_write(ADDR_STROBE, stop_kinds | 32'hF);
+    core_wait(STOP_GAP);
+    strobe(4'hF, STB_SRC_START);
+    core_wait(STOP_PLAY_WORDS + 20);
+    trace_now = null;
+    for (int s = 0; s < 4; s++) begin
+      site_read(s, REG_SRC_STATUS, trace.status[s]);
+      check_value($sformatf("site %0d SRC_STATUS after a source stop and a trigger in one strobe", s), trace.status[s] & 32'h3, 32'h0, checks_trig_stop);
+      stop_trace_split(trace, s, "source stop and trigger in one strobe");
+    end
+    stop_trace_sites(trace, 4'hF, "source stop and trigger in one strobe");
+    checks_trig_stop++;
+    if (trace.ended_words[0] >= STOP_PLAY_WORDS) fail($sformatf("source stop and trigger in one strobe: site 0 played %0d words, the whole play", trace.ended_words[0]));
+
+    // armed, the same strobe stops the source and starts nothing, whatever trig_stop holds
+    stop_config(4'h5, 1, 12);
+    strobe(4'hF, STB_SRC_START);
+    core_wait(20);
+    ahb_write(ADDR_STROBE, stop_kinds | 32'hF);
+    core_wait(30);
+    for (int s = 0; s < 4; s++) begin
+      site_read(s, REG_SRC_STATUS, data);
+      check_value($sformatf("site %0d SRC_STATUS armed, then a source stop and a trigger in one strobe", s), data & 32'h3, 32'h0, checks_trig_stop);
+    end
+
+    // Pending: the start strobe lands while the set-up of the SRC_CFG write runs and waits for it,
+    // and a write of SRC_LEN starts the set-up again, so the trigger strobe behind it lands before
+    // the start is taken. Armed, the source must still be waiting for a trigger afterwards, which
+    // shows where the strobe landed; the same sequence without SRC_CFG[8] must then play in full.
+    for (int on_trigger = 1; on_trigger >= 0; on_trigger--) begin
+      logic [31:0] config_value = 32'd16 | SRC_TRIG_STOP | (on_trigger ? SRC_ON_TRIGGER : 32'h0);
+      string what = $sformatf("trigger strobe while a start is pending, SRC_CFG 0x%03h", config_value);
+      ahb_q.delete();
+      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_CFG, 1, config_value));
+      ahb_q.push_back(ahb_item(ADDR_STROBE, 1, (32'h1 << (4 + STB_SRC_START)) | 32'hF));
+      ahb_q.push_back(ahb_item(ADDR_BCAST_REG + 4 * REG_SRC_LEN, 1, 32'd8));
+      ahb_q.push_back(ahb_item(ADDR_STROBE, 1, (32'h1 << (4 + STB_TRIG)) | 32'hF));
+      if (!on_trigger) begin
+        model.write(ADDR_BCAST_REG + 4 * REG_SRC_CFG, config_value, 4'h0);
+        for (int s = 0; s < 4; s++) source_expect(s, source_player(s));
+      end
+      ahb_run();
+      foreach (ahb_q[k]) begin
+        if (ahb_q[k].error) fail($sformatf("%s: ERROR response", what));
+        model.write(ahb_q[k].addr, ahb_q[k].wdata, 4'h0);
+      end
+      for (int s = 0; s < 4; s++) model.sites[s].source_accepted();
+      if (on_trigger) begin
+        core_wait(30);
+        for (int s = 0; s < 4; s++) begin
+          site_read(s, REG_SRC_STATUS, data);
+          check_value($sformatf("site %0d SRC_STATUS after a %s", s, what), data & 32'h3, 32'h2, checks_trig_stop);
+          source_expect(s, source_player(s));
+        end
+        strobe(4'hF, STB_TRIG);
+      end
+      source_wait(4'hF, 200);
+    end
+
+    // trig_stop is taken at the start, also by a start that arms the source
+    bcast_write(REG_SRC_REPEAT, 0);
+    stop_taken_check(0);
+    stop_taken_check(1);
+    bcast_write(REG_SRC_CFG, site_reg_reset(REG_SRC_CFG));
+    bcast_write(REG_SRC_REPEAT, site_reg_reset(REG_SRC_REPEAT));
+  endtask
+
   function new(virtual dss_tb_if bus, string name, real period_ns);
     vif = bus;
     test_name = name;
@@ -2672,6 +2972,7 @@
     trig_wait_offset = -1;
     trig_bcast_offset = -1;
     tick_trig = 0;
+    trace_now = null;
     reset_request = 0;
     reset_cycle = -1;
     for (int s = 0; s < 4; s++) begin
@@ -2728,13 +3029,14 @@
       "workload": test_workload();
       "trig_edges": test_trig_edges();
       "trig_writes": test_trig_writes();
+      "trig_stop": test_trig_stop();
       default: fail($sformatf("no test named %s", test_name));
     endcase
 
     core_wait(20);
     $display("COMPARED register reads %0d, reset values %0d, ERROR responses %0d, EVENTS %0d", checks_reg, checks_reset_value, checks_error_resp, checks_events);
     $display("COMPARED record samples %0d, records read out %0d, refusals %0d, lock states %0d", checks_record_sample, checks_record, checks_refusal, checks_lock);
-    $display("COMPARED source words %0d, plays %0d, start alignments %0d, sequencer %0d, order %0d, resets %0d, trigger %0d", checks_source_word, checks_source_play, checks_skew, checks_sequencer, checks_order, checks_reset, checks_trigger);
+    $display("COMPARED source words %0d, plays %0d, start alignments %0d, sequencer %0d, order %0d, resets %0d, trigger %0d, trigger stops %0d", checks_source_word, checks_source_play, checks_skew, checks_sequencer, checks_order, checks_reset, checks_trigger, checks_trig_stop);
     $display("longest core-side read: %0d hclk wait states", ahb_max_read_wait);
     begin
       int latency = -1;
