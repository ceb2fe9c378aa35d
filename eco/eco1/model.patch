diff --git a/tb/dss_model.sv b/tb/dss_model.sv
index 6f9366e..5411042 100644
--- a/tb/dss_model.sv
+++ b/tb/dss_model.sv
@@ -18,7 +18,7 @@ package dss_model_pkg;
   localparam int ADDR_SITE_STRIDE = 'h2000;
   localparam int ADDR_BCAST_WAVE = 'hC000;
   localparam int ADDR_BCAST_REG = 'hD000;
-  localparam logic [31:0] TOP_ID_VALUE = 32'h0D55_0001;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h0D55_0002;
   localparam logic [15:0] SITE_ID_TAG = 16'h5173;
 
   // SITE REGISTER INDICES
@@ -162,6 +162,19 @@ package dss_model_pkg;
     return 32'h1 << (site + 4 * code);
   endfunction
 
+  // TRIGGER INPUT
+  // A change between two samples of trig_in is taken when its direction is the one that
+  // TOP_CTRL[1] selects: rising at 0, falling at 1
+  function automatic bit trigger_taken(bit previous, bit current, logic [31:0] top_ctrl);
+    if (previous == current) return 0;
+    return current != top_ctrl[1];
+  endfunction
+
+  // A taken edge is also a trigger strobe to every site while TOP_CTRL[0] is set
+  function automatic bit trigger_broadcast(bit previous, bit current, logic [31:0] top_ctrl);
+    return top_ctrl[0] && trigger_taken(previous, current, top_ctrl);
+  endfunction
+
   // CAPTURE STREAM
   // Words with cap_valid high, each with the cycle it was at cap_data.
   class dss_stream;
@@ -692,7 +705,7 @@ package dss_model_pkg;
     // a host write; source_busy[s] set while site s has its source armed or playing
     function void write(int addr, logic [31:0] data, logic [3:0] source_busy);
       if (addr == ADDR_EVENTS) events = events & ~data;
-      if (addr == ADDR_TOP_CTRL) top_ctrl = data & 32'h1;
+      if (addr == ADDR_TOP_CTRL) top_ctrl = data & 32'h3;
       if (addr >= ADDR_STEP && addr < ADDR_STEP + 'h1000) begin
         int j = (addr - ADDR_STEP) / 8;
         if (addr[2] == 1'b0) begin
