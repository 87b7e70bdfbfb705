# ==========================================================================
# trigger_missed_model.patch : TRIGGER_MISSED and ID 0x55430102 in the model
# ==========================================================================

diff -ruN a/model/cdr_model.sv b/model/cdr_model.sv
--- a/model/cdr_model.sv
+++ b/model/cdr_model.sv
@@ -41,13 +41,16 @@
   logic [31:0] register_candidate [REG_COUNT];
   bit          register_ambiguous [REG_COUNT];
 
-  // Counters and SLIP as ranges, exact unless a clear met an event
+  // Counters, SLIP and TRIGGER_MISSED as ranges, exact unless a clear met
+  // an event
   int          slip_count_low;
   int          slip_count_high;
   int          missed_low;
   int          missed_high;
   bit          slip_low;
   bit          slip_high;
+  bit          trigger_missed_low;
+  bit          trigger_missed_high;
   int          slip_total;
   int          missed_total;
 
@@ -81,6 +84,8 @@
     missed_high     = 0;
     slip_low        = 1'b0;
     slip_high       = 1'b0;
+    trigger_missed_low  = 1'b0;
+    trigger_missed_high = 1'b0;
     lock_count      = 0;
     quiet_count     = 0;
     locked          = 1'b0;
@@ -246,8 +251,10 @@
       end
       if (u_capture.missed_event) begin
         missed_total++;
-        missed_low  = saturate16(missed_low + 1);
-        missed_high = saturate16(missed_high + 1);
+        missed_low          = saturate16(missed_low + 1);
+        missed_high         = saturate16(missed_high + 1);
+        trigger_missed_low  = 1'b1;
+        trigger_missed_high = 1'b1;
       end
       lock_edge();
     end
@@ -430,8 +437,10 @@
     logic [31:0] status;
     bit          slip_range [2];
     bit          lost_range [2];
-    slip_range = '{slip_low, slip_high};
-    lost_range = '{lock_lost_low, lock_lost_high};
+    bit          missed_range [2];
+    slip_range   = '{slip_low, slip_high};
+    lost_range   = '{lock_lost_low, lock_lost_high};
+    missed_range = '{trigger_missed_low, trigger_missed_high};
     if (transfer_write || decode_kind(transfer_address) != 1)
       return;
     index = int'(transfer_address[15:2]);
@@ -439,12 +448,13 @@
       REG_STATUS: begin
         foreach (slip_range[i])
           foreach (lost_range[j])
-            for (int lock = 0; lock < 2; lock++)
-              if (lock == int'(locked && run_cycle) || lock_open && run_cycle) begin
-                status = {27'b0, lost_range[j], 1'(lock), u_capture.capture_pending(),
-                          slip_range[i], run_cycle};
-                add_candidate(status, status);
-              end
+            foreach (missed_range[m])
+              for (int lock = 0; lock < 2; lock++)
+                if (lock == int'(locked && run_cycle) || lock_open && run_cycle) begin
+                  status = {26'b0, missed_range[m], lost_range[j], 1'(lock),
+                            u_capture.capture_pending(), slip_range[i], run_cycle};
+                  add_candidate(status, status);
+                end
       end
       REG_SLIP_COUNT:      add_candidate(32'(slip_count_low), 32'(slip_count_high));
       REG_MISSED_TRIGGERS: add_candidate(32'(missed_low), 32'(missed_high));
@@ -520,6 +530,10 @@
         lock_lost_high = maybe ? lock_lost_high : transfer_lock_losses > 0;
         lock_lost_low  = 1'b0;
       end
+      if (data[5]) begin
+        trigger_missed_high = maybe ? trigger_missed_high : transfer_missed_events > 0;
+        trigger_missed_low  = 1'b0;
+      end
       return;
     end
     if (index == REG_SLIP_COUNT) begin
diff -ruN a/model/cdr_model_pkg.sv b/model/cdr_model_pkg.sv
--- a/model/cdr_model_pkg.sv
+++ b/model/cdr_model_pkg.sv
@@ -38,7 +38,7 @@
   localparam int REG_LOCK_CFG        = 11;
   localparam int REG_COUNT           = 12;
 
-  localparam logic [31:0] ID_VALUE = 32'h5543_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5543_0102;
 
   function automatic logic [31:0] reset_value(input int index);
     case (index)
