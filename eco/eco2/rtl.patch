diff -ru a/rtl/site/ctl_regs.v b/rtl/site/ctl_regs.v
--- a/rtl/site/ctl_regs.v
+++ b/rtl/site/ctl_regs.v
@@ -33,6 +33,7 @@
   output wire [3:0]  miss_count,       // X
   output wire [4:0]  sample_width,     // W
   output wire        trigger_mode,
+  output wire        trig_stop_taken,  // SRC_CFG bit 9 as taken at the start
   output wire [11:0] first_sample,     // S0
   output wire [12:0] samples,          // L
   output wire [15:0] repeats,          // R
@@ -165,6 +166,26 @@
     end
   end
 
+  // TRIGGER STOP
+  // Both bits are on the free clock, as the spare flops that hold them in the
+  // metal change are. The taken copy is loaded when a start is accepted.
+  reg trig_stop_q;
+  reg trig_stop_taken_q;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trig_stop_q <= 1'b0;
+      trig_stop_taken_q <= 1'b0;
+    end else begin
+      if (write && (index == SRC_CFG)) begin
+        trig_stop_q <= wdata[9];
+      end
+      if (source_accepted) begin
+        trig_stop_taken_q <= trig_stop_q;
+      end
+    end
+  end
+
   // COMMANDS
   assign capture_config_write = write & (index == CAP_CFG);
   assign lock_config_write = write & ((index == SYNC_PAT) | (index == SYNC_MASK) | (index == LOCK_CFG));
@@ -183,7 +204,7 @@
       LOCK_CFG: rdata = {8'd0, misses_q, runs_q, 4'd0, period_q};
       CAP_STATUS: rdata = {13'd0, last_loss, last_code, 1'b0, record_armed, half_state, 1'b0, lock_offset, lock_state};
       REFUSED: rdata = {16'd0, refused};
-      SRC_CFG: rdata = {23'd0, trigger_mode_q, 3'd0, width_q};
+      SRC_CFG: rdata = {22'd0, trig_stop_q, trigger_mode_q, 3'd0, width_q};
       SRC_START: rdata = {20'd0, first_sample_q};
       SRC_LEN: rdata = {19'd0, samples_q};
       SRC_REPEAT: rdata = {16'd0, repeats_q};
@@ -201,6 +222,7 @@
   assign miss_count = misses_q;
   assign sample_width = width_q;
   assign trigger_mode = trigger_mode_q;
+  assign trig_stop_taken = trig_stop_taken_q;
   assign first_sample = first_sample_q;
   assign samples = samples_q;
   assign repeats = repeats_q;
diff -ru a/rtl/site/dss_site.v b/rtl/site/dss_site.v
--- a/rtl/site/dss_site.v
+++ b/rtl/site/dss_site.v
@@ -139,6 +139,7 @@
   wire [3:0]  miss_count;
   wire [4:0]  sample_width;
   wire        trigger_mode;
+  wire        trig_stop_taken;
   wire [11:0] first_sample;
   wire [12:0] samples;
   wire [15:0] repeats;
@@ -194,6 +195,7 @@
     .miss_count           (miss_count),
     .sample_width         (sample_width),
     .trigger_mode         (trigger_mode),
+    .trig_stop_taken      (trig_stop_taken),
     .first_sample         (first_sample),
     .samples              (samples),
     .repeats              (repeats),
@@ -495,12 +497,15 @@
   wire [6:0] single_bits;
   wire       done;
 
+  // A trigger strobe ends a play, with trig_stop taken, as a source stop does
+  wire source_stop = strobe[3] | (strobe[4] & trig_stop_taken & source_playing);
+
   ser_issue u_ser_issue (
     .clk                (clk_core),
     .rst_n              (reset_n),
     .scan_en            (scan_en),
     .source_start       (strobe[2]),
-    .source_stop        (strobe[3]),
+    .source_stop        (source_stop),
     .trigger            (strobe[4]),
     .trigger_mode       (trigger_mode),
     .repeats            (repeats),
diff -ru a/rtl/top/ahb_slave.v b/rtl/top/ahb_slave.v
--- a/rtl/top/ahb_slave.v
+++ b/rtl/top/ahb_slave.v
@@ -40,7 +40,7 @@
   localparam [2:0] READ_WAIT = 3'd5;
   localparam [2:0] READ_DONE = 3'd6;
 
-  localparam [31:0] TOP_ID = 32'h0D55_0002;
+  localparam [31:0] TOP_ID = 32'h0D55_0003;
 
   reg  [2:0]  state_q;
   reg  [15:2] address_q;
