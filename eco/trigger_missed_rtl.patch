# ==========================================================================
# trigger_missed_rtl.patch : STATUS bit 5 TRIGGER_MISSED and ID 0x55430102
# ==========================================================================

--- a/rtl/cdr_regs.v
+++ b/rtl/cdr_regs.v
@@ -46,7 +46,7 @@
     output wire [63:0]             table_wdata
 );
 
-    localparam [31:0] ID_VALUE = 32'h5543_0101;
+    localparam [31:0] ID_VALUE = 32'h5543_0102;
 
     localparam [3:0] INDEX_ID              = 4'd0;
     localparam [3:0] INDEX_CTRL            = 4'd1;
@@ -157,6 +157,7 @@
 
     reg        slip_flag;
     reg        lock_lost;
+    reg        trigger_missed;
     reg        slip_last;
     reg [15:0] slip_count;
     reg [15:0] missed_count;
@@ -191,6 +192,17 @@
         end
     end
 
+    // A miss in the cycle of the clearing write leaves TRIGGER_MISSED set
+    always @(posedge clk) begin
+        if (rst) begin
+            trigger_missed <= 1'b0;
+        end else if (missed_trigger) begin
+            trigger_missed <= 1'b1;
+        end else if (write_status && write_data[5]) begin
+            trigger_missed <= 1'b0;
+        end
+    end
+
     // An event in the cycle of a clearing write is counted after the clear
     always @(posedge clk) begin
         if (rst) begin
@@ -226,7 +238,7 @@
             INDEX_LOOP_GAIN:       register_value = {19'd0, ki, 3'd0, kp};
             INDEX_DFE_TAPS:        register_value = {6'd0, h2, 6'd0, h1};
             INDEX_CAPTURE_CFG:     register_value = {24'd0, pre_depth};
-            INDEX_STATUS:          register_value = {27'd0, lock_lost, locked && run, capture_pending, slip_flag, run};
+            INDEX_STATUS:          register_value = {26'd0, trigger_missed, lock_lost, locked && run, capture_pending, slip_flag, run};
             INDEX_SLIP_COUNT:      register_value = {16'd0, slip_count};
             INDEX_MISSED_TRIGGERS: register_value = {16'd0, missed_count};
             INDEX_PHASE:           register_value = phase;
