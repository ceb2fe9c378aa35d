Deliberate wrong copy for the bench's fault runs: an inner site's trigger stop lands one cycle after an outer site's.
diff -ru a/rtl/site/dss_site.v b/rtl/site/dss_site.v
--- a/rtl/site/dss_site.v
+++ b/rtl/site/dss_site.v
@@ -498,7 +498,18 @@
   wire       done;
 
   // A trigger strobe ends a play, with trig_stop taken, as a source stop does
-  wire source_stop = strobe[3] | (strobe[4] & trig_stop_taken & source_playing);
+  wire trigger_stop = strobe[4] & trig_stop_taken & source_playing;
+  reg  trigger_stop_q;
+
+  always @(posedge clk_core or negedge reset_n) begin
+    if (!reset_n) begin
+      trigger_stop_q <= 1'b0;
+    end else begin
+      trigger_stop_q <= trigger_stop;
+    end
+  end
+
+  wire source_stop = strobe[3] | (site_outer ? trigger_stop : trigger_stop_q);
 
   ser_issue u_ser_issue (
     .clk                (clk_core),
