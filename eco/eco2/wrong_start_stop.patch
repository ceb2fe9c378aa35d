Deliberate wrong copy for the bench's fault runs: the trigger strobe that starts an armed source also stops it.
diff -ru a/rtl/site/dss_site.v b/rtl/site/dss_site.v
--- a/rtl/site/dss_site.v
+++ b/rtl/site/dss_site.v
@@ -498,7 +498,7 @@
   wire       done;
 
   // A trigger strobe ends a play, with trig_stop taken, as a source stop does
-  wire source_stop = strobe[3] | (strobe[4] & trig_stop_taken & source_playing);
+  wire source_stop = strobe[3] | (strobe[4] & trig_stop_taken & (source_playing | source_armed));
 
   ser_issue u_ser_issue (
     .clk                (clk_core),
