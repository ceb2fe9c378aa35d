Deliberate wrong copy for the bench's fault runs: the trigger stop lands one cycle after the strobe.
diff -ru a/rtl/site/dss_site.v b/rtl/site/dss_site.v
--- a/rtl/site/dss_site.v
+++ b/rtl/site/dss_site.v
@@ -498,7 +498,17 @@
   wire       done;
 
   // A trigger strobe ends a play, with trig_stop taken, as a source stop does
-  wire source_stop = strobe[3] | (strobe[4] & trig_stop_taken & source_playing);
+  reg trigger_stop_q;
+
+  always @(posedge clk_core or negedge reset_n) begin
+    if (!reset_n) begin
+      trigger_stop_q <= 1'b0;
+    end else begin
+      trigger_stop_q <= strobe[4] & trig_stop_taken & source_playing;
+    end
+  end
+
+  wire source_stop = strobe[3] | trigger_stop_q;
 
   ser_issue u_ser_issue (
     .clk                (clk_core),
