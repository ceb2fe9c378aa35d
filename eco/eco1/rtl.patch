diff --git a/rtl/top/ahb_slave.v b/rtl/top/ahb_slave.v
index 1cbcf43..89e459a 100644
--- a/rtl/top/ahb_slave.v
+++ b/rtl/top/ahb_slave.v
@@ -40,7 +40,7 @@ module ahb_slave (
   localparam [2:0] READ_WAIT = 3'd5;
   localparam [2:0] READ_DONE = 3'd6;
 
-  localparam [31:0] TOP_ID = 32'h0D55_0001;
+  localparam [31:0] TOP_ID = 32'h0D55_0002;
 
   reg  [2:0]  state_q;
   reg  [15:2] address_q;
diff --git a/rtl/top/dss_top.v b/rtl/top/dss_top.v
index 0630d3a..63e9cf8 100644
--- a/rtl/top/dss_top.v
+++ b/rtl/top/dss_top.v
@@ -59,6 +59,7 @@ module dss_top (
   wire [31:0] events_value;
   wire [31:0] top_ctrl_value;
   wire        trig_bcast;
+  wire        trig_fall;
 
   top_ctrl u_top_ctrl (
     .hclk           (hclk),
@@ -79,7 +80,8 @@ module dss_top (
     .read_error     (read_error),
     .events_value   (events_value),
     .top_ctrl_value (top_ctrl_value),
-    .trig_bcast     (trig_bcast)
+    .trig_bcast     (trig_bcast),
+    .trig_fall      (trig_fall)
   );
 
   // AHB-LITE SLAVE
@@ -321,6 +323,7 @@ module dss_top (
     .rst_n        (core_rst_n),
     .trig_in      (trig_in),
     .trig_bcast   (trig_bcast),
+    .trig_fall    (trig_fall),
     .trig_rise    (trig_rise),
     .step_kind    (step_kind),
     .step_mask    (step_mask),
diff --git a/rtl/top/stb_bcast.v b/rtl/top/stb_bcast.v
index 93b1fed..6c80224 100644
--- a/rtl/top/stb_bcast.v
+++ b/rtl/top/stb_bcast.v
@@ -6,7 +6,8 @@ module stb_bcast (
   // TRIGGER INPUT
   input  wire       trig_in,
   input  wire       trig_bcast,       // TOP_CTRL bit 0
-  output wire       trig_rise,
+  input  wire       trig_fall,        // TOP_CTRL bit 1
+  output wire       trig_rise,        // the selected edge, rising or falling
 
   // STROBE SOURCES
   input  wire [4:0] step_kind,
@@ -22,10 +23,12 @@ module stb_bcast (
 );
 
   // TRIGGER EDGE
+  // The polarity is applied to both samples ahead of the edge gate, so that a change of
+  // trig_fall with the pin steady makes no edge and the logic behind trig_rise stays as it was
   reg trig_q;
   reg trig_last_q;
 
-  assign trig_rise = trig_q & ~trig_last_q;
+  assign trig_rise = (trig_q ^ trig_fall) & ~(trig_last_q ^ trig_fall);
 
   // MERGE
   // Sources meeting in one cycle become one strobe to the union of their masks
diff --git a/rtl/top/top_ctrl.v b/rtl/top/top_ctrl.v
index dd2635d..7e8f822 100644
--- a/rtl/top/top_ctrl.v
+++ b/rtl/top/top_ctrl.v
@@ -22,7 +22,8 @@ module top_ctrl (
   input  wire        read_error,
   output wire [31:0] events_value,
   output wire [31:0] top_ctrl_value,
-  output wire        trig_bcast
+  output wire        trig_bcast,
+  output wire        trig_fall
 );
 
   // RESETS
@@ -84,9 +85,12 @@ module top_ctrl (
 
   // TOP_CTRL
   reg  trig_bcast_q;
+  reg  trig_fall_q;
   wire trig_bcast_d;
+  wire trig_fall_d;
 
   assign trig_bcast_d = top_ctrl_write ? reg_wdata[0] : trig_bcast_q;
+  assign trig_fall_d = top_ctrl_write ? reg_wdata[1] : trig_fall_q;
 
   always @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -95,17 +99,20 @@ module top_ctrl (
       rec_code_q <= 8'd0;
       events_q <= 18'd0;
       trig_bcast_q <= 1'b0;
+      trig_fall_q <= 1'b0;
     end else begin
       quiet_q <= quiet_d;
       rec_done_q <= rec_done;
       rec_code_q <= rec_code;
       events_q <= events_d;
       trig_bcast_q <= trig_bcast_d;
+      trig_fall_q <= trig_fall_d;
     end
   end
 
   assign events_value = {14'd0, events_q};
-  assign top_ctrl_value = {31'd0, trig_bcast_q};
+  assign top_ctrl_value = {30'd0, trig_fall_q, trig_bcast_q};
   assign trig_bcast = trig_bcast_q;
+  assign trig_fall = trig_fall_q;
 
 endmodule
