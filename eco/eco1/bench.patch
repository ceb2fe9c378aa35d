diff --git a/tb/dss_bench.sv b/tb/dss_bench.sv
--- a/tb/dss_bench.sv
+++ b/tb/dss_bench.sv
@@ -719,8 +719,9 @@
       tick_word[s] = word[s];
       if (send[s] && model != null) model.sites[s].stream.push(word[s], cycle);
     end
-    tick_trig = trig_hold > 0;
+    tick_trig = trig_level ^ (trig_hold > 0);
     if (trig_hold > 0) trig_hold--;
+    core_edge_ns = $realtime;
   endfunction
 
   // source words at the falling edge
@@ -2066,6 +2067,254 @@
     end
   endtask
 
+  // TRIGGER POLARITY
+  // Site 0 plays one word after each WAIT_TRIG step of a looping table and sites 1 to 3 wait armed
+  // for a trigger strobe, so a taken edge shows at the sources and a missed one in SEQ_STATUS and
+  // SRC_STATUS.
+  localparam int TRIG_SETTLE = 40;         // cycles from a pin change until every play is over
+  localparam int TRIG_SWEEP = 24;          // edge positions tried across one TOP_CTRL write
+
+  bit trig_level;                          // the level trig_in is driven to
+  real core_edge_ns;                       // time of the last clk_core edge
+  real trig_phase_ns;                      // hclk against clk_core where sweep writes start
+  longint trig_wait_offset;                // pin change to site 0's first word through WAIT_TRIG
+  longint trig_bcast_offset;               // pin change to the armed sites' first word
+  int checks_trigger;
+
+  task automatic trig_setup();
+    logic [63:0] steps [$];
+    wave_load(4, 8);
+    source_config(0, 16, 0, 4, 1, 0);
+    for (int s = 1; s < 4; s++) source_config(s, 16, 4, 4, 1, 1);
+    strobe(4'hE, STB_SRC_START);
+    steps = '{
+      step_word(OP_WAIT_TRIG, 4'h0, 0),
+      step_word(OP_SRC_START, 4'h1, 0),
+      step_word(OP_LOOP, 4'h0, loop_arg(0, 65535)),
+      step_word(OP_END, 4'h0, 0)};
+    table_write(steps);
+    seq_swap_idle();
+    ahb_write(ADDR_SEQ_CTRL, 32'h1);
+    core_wait(20);
+  endtask
+
+  // Every taken edge reaches the sources as many cycles after the pin as the first one did
+  task automatic trig_offset_check(bit broadcast, longint offset, string what);
+    longint reference = broadcast ? trig_bcast_offset : trig_wait_offset;
+    checks_trigger++;
+    if (reference < 0) begin
+      if (broadcast) trig_bcast_offset = offset;
+      else trig_wait_offset = offset;
+    end else if (offset != reference) begin
+      fail($sformatf("%s: first source word %0d cycles after the pin change, %0d for the first taken edge", what, offset, reference));
+    end
+  endtask
+
+  // Drives trig_in through levels, one a cycle, with ctrl in TOP_CTRL. The model gives which change
+  // is taken and whether it is broadcast; the sources must show exactly that.
+  task automatic trig_trial(bit levels [$], logic [31:0] ctrl, string what);
+    bit start_level = trig_level;
+    int taken = -1;
+    bit bcast = 0;
+    longint change_cycle [$];
+    foreach (levels[i]) begin
+      bit previous = (i == 0) ? start_level : levels[i - 1];
+      if (trigger_taken(previous, levels[i], ctrl)) begin
+        if (taken >= 0) fail($sformatf("%s: the trial holds two taken edges", what));
+        taken = i;
+        bcast = trigger_broadcast(previous, levels[i], ctrl);
+      end
+    end
+    if (taken >= 0) source_expect(0, source_player(0));
+    for (int s = 1; s < 4; s++) if (bcast) source_expect(s, source_player(s));
+    @(negedge vif.clk_core);
+    foreach (levels[i]) begin
+      trig_level = levels[i];
+      change_cycle.push_back(cycle + 1);
+      @(negedge vif.clk_core);
+    end
+    core_wait(TRIG_SETTLE);
+    trig_outcome_check(taken >= 0, bcast, (taken >= 0) ? change_cycle[taken] : 0, what);
+  endtask
+
+  // After a pin change: played or still waiting, as expected
+  task automatic trig_outcome_check(bit taken, bit bcast, longint pin_cycle, string what);
+    logic [31:0] data;
+    checks_trigger++;
+    if (taken) begin
+      if (src_expect[0]) fail($sformatf("%s: the WAIT_TRIG step did not end", what));
+      else trig_offset_check(0, src_first_cycle[0] - pin_cycle, {what, ", WAIT_TRIG"});
+    end
+    src_expect[0] = 0;
+    seq_status(data);
+    check_value({what, ": SEQ_STATUS waiting at step 0"}, data & 32'h0010_1FF1, 32'h0010_0001, checks_trigger);
+    for (int s = 1; s < 4; s++) begin
+      if (bcast) begin
+        if (src_expect[s]) fail($sformatf("%s: site %0d did not start on the trigger strobe", what, s));
+        else trig_offset_check(1, src_first_cycle[s] - pin_cycle, $sformatf("%s, site %0d by broadcast", what, s));
+      end else begin
+        site_read(s, REG_SRC_STATUS, data);
+        check_value($sformatf("%s: site %0d SRC_STATUS still armed", what, s), data & 32'h3, 32'h2, checks_trigger);
+      end
+      src_expect[s] = 0;
+    end
+
+    // armed again, and read back so that the start has landed before the next edge
+    if (bcast) begin
+      strobe(4'hE, STB_SRC_START);
+      for (int s = 1; s < 4; s++) begin
+        site_read(s, REG_SRC_STATUS, data);
+        check_value($sformatf("%s: site %0d SRC_STATUS armed again", what, s), data & 32'h3, 32'h2, checks_trigger);
+      end
+    end
+  endtask
+
+  task automatic trig_write(logic [31:0] ctrl);
+    ahb_write(ADDR_TOP_CTRL, ctrl);
+    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL written");
+  endtask
+
+  // Waits for an hclk edge at the phase of clk_core that the first call found, so that a write
+  // started there is performed the same number of core cycles later every time
+  task automatic trig_phase_align();
+    forever begin
+      real phase;
+      @(posedge vif.hclk);
+      phase = $realtime - core_edge_ns;
+      if (trig_phase_ns < 0.0) trig_phase_ns = phase;
+      if (phase > trig_phase_ns - 0.01 && phase < trig_phase_ns + 0.01) break;
+    end
+  endtask
+
+  // One pin change to end_level, delay core cycles after a write of TOP_CTRL from old_ctrl to new_ctrl
+  // starts; the outcome must be the model's under one of the two values. Returns which.
+  task automatic trig_sweep_point(logic [31:0] old_ctrl, logic [31:0] new_ctrl, bit end_level, int delay, output bit seen_new);
+    bit start_level = trig_level;
+    bit taken_old = trigger_taken(start_level, end_level, old_ctrl);
+    bit taken_new = trigger_taken(start_level, end_level, new_ctrl);
+    bit bcast_old = trigger_broadcast(start_level, end_level, old_ctrl);
+    bit bcast_new = trigger_broadcast(start_level, end_level, new_ctrl);
+    bit played;
+    bit broadcast;
+    longint pin_cycle;
+    string what = $sformatf("TOP_CTRL 0x%0h to 0x%0h, pin %0d to %0d %0d cycles after the write starts", old_ctrl, new_ctrl, start_level, end_level, delay);
+    if (taken_old || taken_new) source_expect(0, source_player(0));
+    for (int s = 1; s < 4; s++) if (bcast_old || bcast_new) source_expect(s, source_player(s));
+    trig_phase_align();
+    fork
+      ahb_write(ADDR_TOP_CTRL, new_ctrl);
+      begin
+        repeat (delay) @(posedge vif.clk_core);
+        @(negedge vif.clk_core);
+        trig_level = end_level;
+        pin_cycle = cycle + 1;
+      end
+    join
+    core_wait(TRIG_SETTLE);
+    played = (taken_old || taken_new) && !src_expect[0];
+    broadcast = (bcast_old || bcast_new) && !src_expect[1];
+    checks_trigger++;
+    if ({played, broadcast} == {taken_new, bcast_new}) seen_new = 1;
+    else if ({played, broadcast} == {taken_old, bcast_old}) seen_new = 0;
+    else fail($sformatf("%s: WAIT_TRIG %s and broadcast %s, as under neither value", what, played ? "ended" : "waits", broadcast ? "sent" : "not sent"));
+    trig_outcome_check(played, broadcast, pin_cycle, what);
+
+    // back to old_ctrl and the old level, in the order that takes no edge where one exists
+    if (!trigger_taken(end_level, start_level, new_ctrl)) begin
+      trig_trial('{start_level}, new_ctrl, {what, ", pin restored"});
+      trig_write(old_ctrl);
+    end else begin
+      trig_write(old_ctrl);
+      trig_trial('{start_level}, old_ctrl, {what, ", pin restored"});
+    end
+  endtask
+
+  // An edge at each cycle across a write. Those that see the new value must close the sweep, and
+  // the first of them must stand where it stood when only trig_bcast changed.
+  task automatic trig_sweep(logic [31:0] old_ctrl, logic [31:0] new_ctrl, bit start_level, bit end_level, ref int first_new);
+    bit seen [TRIG_SWEEP];
+    int first = -1;
+    trig_write(old_ctrl);
+    if (trig_level != start_level) trig_trial('{start_level}, old_ctrl, "sweep set-up");
+    for (int delay = 0; delay < TRIG_SWEEP; delay++) begin
+      trig_sweep_point(old_ctrl, new_ctrl, end_level, delay, seen[delay]);
+      if (seen[delay] && first < 0) first = delay;
+    end
+    checks_trigger++;
+    if (first <= 0) fail($sformatf("TOP_CTRL 0x%0h to 0x%0h: the sweep does not cross the write (first edge with the new value at %0d)", old_ctrl, new_ctrl, first));
+    for (int delay = 0; delay < TRIG_SWEEP; delay++) begin
+      if (seen[delay] != (delay >= first)) fail($sformatf("TOP_CTRL 0x%0h to 0x%0h: edge %0d cycles after the write saw the %s value", old_ctrl, new_ctrl, delay, seen[delay] ? "new" : "old"));
+    end
+    if (first_new < 0) first_new = first;
+    else if (first != first_new) fail($sformatf("TOP_CTRL 0x%0h to 0x%0h: the new value applies from the edge %0d cycles after the write starts, %0d for trig_bcast", old_ctrl, new_ctrl, first, first_new));
+    $display("TOP_CTRL 0x%0h to 0x%0h, pin %0d to %0d: the edge %0d cycles after the write starts is the first to see the new value", old_ctrl, new_ctrl, start_level, end_level, first);
+  endtask
+
+  // Rising and falling edges and short pulses at every TOP_CTRL value
+  task automatic test_trig_edges();
+    trig_setup();
+    for (int ctrl = 0; ctrl < 4; ctrl++) begin
+      string at = $sformatf("TOP_CTRL 0x%0h", ctrl);
+      trig_write(ctrl);
+      trig_trial('{1}, ctrl, {at, ", rising edge"});
+      trig_trial('{0}, ctrl, {at, ", falling edge"});
+      trig_trial('{1, 0}, ctrl, {at, ", one-cycle high pulse"});
+      trig_trial('{1}, ctrl, {at, ", rising edge"});
+      trig_trial('{0, 1}, ctrl, {at, ", one-cycle low pulse"});
+      trig_trial('{0}, ctrl, {at, ", falling edge"});
+      trig_trial('{1, 1, 0}, ctrl, {at, ", two-cycle high pulse"});
+    end
+    ahb_write(ADDR_SEQ_CTRL, 32'h2);
+    seq_wait_idle(20);
+    $display("trig_in to the first source word: %0d cycles through WAIT_TRIG, %0d by broadcast", trig_wait_offset, trig_bcast_offset);
+  endtask
+
+  // Writes of trig_fall with the pin steady, edges swept across a write, and a reset
+  task automatic test_trig_writes();
+    int first_new = -1;
+    trig_setup();
+    trig_write(32'h1);
+    trig_trial('{1}, 32'h1, "rising edge at trig_fall 0");
+
+    // no edge from a write with the pin steady, high and then low; the next edge in the new
+    // direction is taken
+    trig_write(32'h3);
+    trig_trial('{1}, 32'h3, "trig_fall set with the pin high");
+    trig_write(32'h1);
+    trig_trial('{1}, 32'h1, "trig_fall cleared with the pin high");
+    trig_write(32'h3);
+    trig_trial('{0}, 32'h3, "falling edge after trig_fall was set with the pin high");
+    trig_write(32'h1);
+    trig_trial('{0}, 32'h1, "trig_fall cleared with the pin low");
+    trig_write(32'h3);
+    trig_trial('{0}, 32'h3, "trig_fall set with the pin low");
+    trig_write(32'h1);
+    trig_trial('{1}, 32'h1, "rising edge after trig_fall was cleared with the pin low");
+
+    // edges across a write: trig_bcast first, then trig_fall in both directions
+    trig_sweep(32'h0, 32'h1, 0, 1, first_new);
+    trig_sweep(32'h1, 32'h3, 1, 0, first_new);
+    trig_sweep(32'h1, 32'h3, 0, 1, first_new);
+    trig_sweep(32'h3, 32'h1, 1, 0, first_new);
+    trig_sweep(32'h3, 32'h1, 0, 1, first_new);
+
+    // reset with trig_fall set and the pin high: rising edges count again
+    trig_write(32'h3);
+    trig_trial('{1}, 32'h3, "pin high before the reset");
+    reset_pulse(3.0, RESET_MIN_NS);
+    bench_reset_state();
+    repeat (3) @(posedge vif.hclk);
+    monitors_on = 1;
+    ahb_check(ADDR_TOP_CTRL, "TOP_CTRL after a reset with trig_fall set");
+    trig_setup();
+    trig_trial('{1}, 32'h0, "pin high across the reset");
+    trig_trial('{0}, 32'h0, "falling edge after the reset");
+    trig_write(32'h1);
+    trig_trial('{1}, 32'h1, "rising edge after the reset");
+    ahb_write(ADDR_SEQ_CTRL, 32'h2);
+    seq_wait_idle(20);
+  endtask
+
   // RESET
   task automatic reset_sweep_one(int step, bit write);
     logic [31:0] data;
@@ -2417,6 +2666,11 @@
     gen_gap_percent = 0;
     gen_same = 0;
     trig_hold = 0;
+    trig_level = 0;
+    core_edge_ns = 0.0;
+    trig_phase_ns = -1.0;
+    trig_wait_offset = -1;
+    trig_bcast_offset = -1;
     tick_trig = 0;
     reset_request = 0;
     reset_cycle = -1;
@@ -2472,13 +2726,15 @@
       "seq": test_seq();
       "reset": test_reset();
       "workload": test_workload();
+      "trig_edges": test_trig_edges();
+      "trig_writes": test_trig_writes();
       default: fail($sformatf("no test named %s", test_name));
     endcase
 
     core_wait(20);
     $display("COMPARED register reads %0d, reset values %0d, ERROR responses %0d, EVENTS %0d", checks_reg, checks_reset_value, checks_error_resp, checks_events);
     $display("COMPARED record samples %0d, records read out %0d, refusals %0d, lock states %0d", checks_record_sample, checks_record, checks_refusal, checks_lock);
-    $display("COMPARED source words %0d, plays %0d, start alignments %0d, sequencer %0d, order %0d, resets %0d", checks_source_word, checks_source_play, checks_skew, checks_sequencer, checks_order, checks_reset);
+    $display("COMPARED source words %0d, plays %0d, start alignments %0d, sequencer %0d, order %0d, resets %0d, trigger %0d", checks_source_word, checks_source_play, checks_skew, checks_sequencer, checks_order, checks_reset, checks_trigger);
     $display("longest core-side read: %0d hclk wait states", ahb_max_read_wait);
     begin
       int latency = -1;
