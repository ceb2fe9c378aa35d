diff -ru a/tb/dss_model.sv b/tb/dss_model.sv
--- a/tb/dss_model.sv
+++ b/tb/dss_model.sv
@@ -18,7 +18,7 @@
   localparam int ADDR_SITE_STRIDE = 'h2000;
   localparam int ADDR_BCAST_WAVE = 'hC000;
   localparam int ADDR_BCAST_REG = 'hD000;
-  localparam logic [31:0] TOP_ID_VALUE = 32'h0D55_0002;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h0D55_0003;
   localparam logic [15:0] SITE_ID_TAG = 16'h5173;
 
   // SITE REGISTER INDICES
@@ -45,6 +45,10 @@
   localparam int STB_SRC_STOP = 3;
   localparam int STB_TRIG = 4;
 
+  // SRC_CFG FIELDS
+  localparam int SRC_CFG_ON_TRIGGER = 8;
+  localparam int SRC_CFG_TRIG_STOP = 9;
+
   // STEP CODES
   localparam logic [3:0] OP_END = 4'h0;
   localparam logic [3:0] OP_CAP_START = 4'h1;
@@ -140,7 +144,7 @@
       REG_SYNC_PAT: return 32'hFFFF_FFFF;
       REG_SYNC_MASK: return 32'hFFFF_FFFF;
       REG_LOCK_CFG: return 32'h00FF_0FFF;
-      REG_SRC_CFG: return 32'h0000_011F;
+      REG_SRC_CFG: return 32'h0000_031F;
       REG_SRC_START: return 32'h0000_0FFF;
       REG_SRC_LEN: return 32'h0000_1FFF;
       REG_SRC_REPEAT: return 32'h0000_FFFF;
@@ -276,6 +280,7 @@
     int bubbles;
     bit src_refused;
     bit wave_ignored;
+    bit trig_stop_taken;     // SRC_CFG[9] as the last accepted start took it
     dss_stream stream;
     int reading_half;
     int records_done;
@@ -312,6 +317,7 @@
       wave_ignored = 0;
       reading_half = -1;
       lock_offset = 0;
+      trig_stop_taken = 0;
     endfunction
 
     function void forget_memory();
@@ -542,6 +548,18 @@
       return {18'h0, half_state[1][1:0], half_state[0][1:0], 10'h0};
     endfunction
 
+    // SOURCE START AND TRIGGER STOP
+    // An accepted start takes SRC_CFG as it stands, trig_stop with the rest
+    function void source_accepted();
+      trig_stop_taken = regs[REG_SRC_CFG][SRC_CFG_TRIG_STOP];
+    endfunction
+
+    // A trigger strobe ends a play as a source stop in its cycle would, when the play took
+    // trig_stop; stopped, pending or armed it acts as before
+    function bit trigger_stops(bit playing);
+      return playing && trig_stop_taken;
+    endfunction
+
     // waveform write from the bus, ignored while the source is armed or playing
     function void wave_write(int word, logic [63:0] data, bit source_busy);
       if (source_busy) begin
