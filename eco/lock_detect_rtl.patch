# ==========================================================================
# lock_detect_rtl.patch : lock detector, LOCK_CFG and STATUS bits
# ==========================================================================

diff -ruN a/rtl/cdr_lock_detect.v b/rtl/cdr_lock_detect.v
--- a/rtl/cdr_lock_detect.v
+++ b/rtl/cdr_lock_detect.v
@@ -0,0 +1,78 @@
+// ===========================================================================
+// cdr_lock_detect.v : lock detector on the span error
+// ===========================================================================
+
+module cdr_lock_detect (
+    input  wire        clk,
+    input  wire        rst,
+    input  wire        run,
+    input  wire        err_zero,
+    input  wire [13:0] err,
+    input  wire        err_transition,
+    input  wire [11:0] threshold,
+    input  wire [3:0]  window,
+    output reg         locked,
+    output wire        lock_fall
+);
+
+    // =======================================================================
+    // Span test
+    // =======================================================================
+
+    // err holds a span error of this run in every running cycle past the
+    // warm-up
+    wire span = run && !err_zero;
+
+    wire [13:0] err_magnitude = err[13] ? (14'd0 - err) : err;
+    wire        in_bounds     = (err_magnitude <= {2'd0, threshold});
+
+    // A span without a counted transition says nothing about the phase, so
+    // it neither counts nor breaks the lock. The 64th such span in a row is
+    // taken as a lost signal and breaks it.
+    localparam [5:0] QUIET_LIMIT = 6'd63;
+
+    reg  [5:0]  quiet_count;
+
+    wire quiet_full = (quiet_count == QUIET_LIMIT);
+    wire span_good  = span && err_transition && in_bounds;
+    wire span_bad   = span && ((err_transition && !in_bounds) || (!err_transition && quiet_full));
+
+    always @(posedge clk) begin
+        if (rst || !span || err_transition) begin
+            quiet_count <= 6'd0;
+        end else if (!quiet_full) begin
+            quiet_count <= quiet_count + 6'd1;
+        end
+    end
+
+    // =======================================================================
+    // Consecutive good spans
+    // =======================================================================
+
+    // The count is held once locked and is not used then
+    reg  [14:0] good_count;
+
+    wire [15:0] count_step  = {1'b0, good_count} + 16'd1;
+    wire        window_full = |(count_step >> window);
+
+    always @(posedge clk) begin
+        if (rst || !span || span_bad) begin
+            good_count <= 15'd0;
+        end else if (span_good && !locked) begin
+            good_count <= count_step[14:0];
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst || !span || span_bad) begin
+            locked <= 1'b0;
+        end else if (span_good && window_full) begin
+            locked <= 1'b1;
+        end
+    end
+
+    // A bad span ends the lock while running, at the same edge as LOCKED
+    // falls
+    assign lock_fall = locked && span_bad;
+
+endmodule
diff -ruN a/rtl/cdr_phase_detector.v b/rtl/cdr_phase_detector.v
--- a/rtl/cdr_phase_detector.v
+++ b/rtl/cdr_phase_detector.v
@@ -9,12 +9,14 @@
     input  wire                     rst,
     input  wire [NUM_SLOTS-1:0]     decision,
     input  wire [NUM_SLOTS*10-1:0]  edge_value,
+    input  wire [NUM_SLOTS-1:0]     center_sign,
     input  wire [NUM_SLOTS-1:0]     data_valid,
     input  wire                     prev_decision,
     input  wire                     prev_valid,
     input  wire [NUM_SLOTS-1:0]     slot_placed,
     input  wire                     span_drop,
-    output reg  [13:0]              err
+    output reg  [13:0]              err,
+    output reg                      err_transition
 );
 
     integer slot;
@@ -48,11 +50,20 @@
         end
     end
 
+    // A transition inside the span counts for the lock detector only where
+    // the filter outputs of the two slots differ in sign. On a zero or
+    // constant input the DFE alone can alternate its decisions.
+    wire [NUM_SLOTS-1:0] sign_change = {center_sign[NUM_SLOTS-1:1] ^ center_sign[NUM_SLOTS-2:0], 1'b0};
+
+    reg span_transition;
+
     always @(posedge clk) begin
         if (rst) begin
-            slot_error <= {NUM_SLOTS*11{1'b0}};
+            slot_error      <= {NUM_SLOTS*11{1'b0}};
+            span_transition <= 1'b0;
         end else begin
-            slot_error <= slot_error_next;
+            slot_error      <= slot_error_next;
+            span_transition <= |((rising | falling) & sign_change);
         end
     end
 
@@ -69,11 +80,14 @@
         end
     end
 
+    // err_transition: the span had at least one counted transition
     always @(posedge clk) begin
         if (rst) begin
-            err <= 14'd0;
+            err            <= 14'd0;
+            err_transition <= 1'b0;
         end else begin
-            err <= err_sum;
+            err            <= err_sum;
+            err_transition <= span_transition;
         end
     end
 
diff -ruN a/rtl/cdr_regs.v b/rtl/cdr_regs.v
--- a/rtl/cdr_regs.v
+++ b/rtl/cdr_regs.v
@@ -23,6 +23,8 @@
     input  wire                    slip,
     input  wire                    missed_trigger,
     input  wire                    capture_pending,
+    input  wire                    locked,
+    input  wire                    lock_fall,
     input  wire [31:0]             phase,
     input  wire [31:0]             ui_length,
     input  wire [NUM_SLOTS*64-1:0] table_word,
@@ -34,6 +36,8 @@
     output reg  [9:0]              h1,
     output reg  [9:0]              h2,
     output reg  [7:0]              pre_depth,
+    output reg  [11:0]             lock_threshold,
+    output reg  [3:0]              lock_window,
 
     output reg                     table_pending,
     output reg  [NUM_SLOTS-1:0]    table_strobe,
@@ -42,7 +46,7 @@
     output wire [63:0]             table_wdata
 );
 
-    localparam [31:0] ID_VALUE = 32'h5543_0100;
+    localparam [31:0] ID_VALUE = 32'h5543_0101;
 
     localparam [3:0] INDEX_ID              = 4'd0;
     localparam [3:0] INDEX_CTRL            = 4'd1;
@@ -55,6 +59,7 @@
     localparam [3:0] INDEX_MISSED_TRIGGERS = 4'd8;
     localparam [3:0] INDEX_PHASE           = 4'd9;
     localparam [3:0] INDEX_UI_LENGTH       = 4'd10;
+    localparam [3:0] INDEX_LOCK_CFG        = 4'd11;
 
     // =======================================================================
     // Request decode
@@ -63,7 +68,7 @@
     wire [3:0] request_index = req_addr[5:2];
     wire [2:0] request_slot  = req_addr[12:10];
 
-    wire request_register   = (req_addr[15:6] == 10'd0) && (request_index <= INDEX_UI_LENGTH);
+    wire request_register   = (req_addr[15:6] == 10'd0) && (request_index <= INDEX_LOCK_CFG);
     wire request_table      = (req_addr[15:13] == 3'b001) && ({29'd0, request_slot} < NUM_SLOTS);
     wire request_table_high = req_addr[2];
     wire request_error      = !(request_register || request_table) || (request_table && ctrl_enable);
@@ -108,6 +113,7 @@
     wire write_status          = register_write && (access_index == INDEX_STATUS);
     wire write_slip_count      = register_write && (access_index == INDEX_SLIP_COUNT);
     wire write_missed_triggers = register_write && (access_index == INDEX_MISSED_TRIGGERS);
+    wire write_lock_cfg        = register_write && (access_index == INDEX_LOCK_CFG);
 
     always @(posedge clk) begin
         if (rst) begin
@@ -118,6 +124,8 @@
             h1          <= 10'd0;
             h2          <= 10'd0;
             pre_depth   <= 8'h80;
+            lock_threshold <= 12'd256;
+            lock_window    <= 4'd8;
         end else begin
             if (write_ctrl) begin
                 ctrl_enable <= write_data[0];
@@ -136,6 +144,10 @@
             if (write_capture_cfg) begin
                 pre_depth <= write_data[7:0];
             end
+            if (write_lock_cfg) begin
+                lock_threshold <= write_data[11:0];
+                lock_window    <= write_data[19:16];
+            end
         end
     end
 
@@ -144,6 +156,7 @@
     // =======================================================================
 
     reg        slip_flag;
+    reg        lock_lost;
     reg        slip_last;
     reg [15:0] slip_count;
     reg [15:0] missed_count;
@@ -167,6 +180,17 @@
         end
     end
 
+    // A loss in the cycle of the clearing write leaves LOCK_LOST set
+    always @(posedge clk) begin
+        if (rst) begin
+            lock_lost <= 1'b0;
+        end else if (lock_fall) begin
+            lock_lost <= 1'b1;
+        end else if (write_status && write_data[4]) begin
+            lock_lost <= 1'b0;
+        end
+    end
+
     // An event in the cycle of a clearing write is counted after the clear
     always @(posedge clk) begin
         if (rst) begin
@@ -202,11 +226,12 @@
             INDEX_LOOP_GAIN:       register_value = {19'd0, ki, 3'd0, kp};
             INDEX_DFE_TAPS:        register_value = {6'd0, h2, 6'd0, h1};
             INDEX_CAPTURE_CFG:     register_value = {24'd0, pre_depth};
-            INDEX_STATUS:          register_value = {29'd0, capture_pending, slip_flag, run};
+            INDEX_STATUS:          register_value = {27'd0, lock_lost, locked && run, capture_pending, slip_flag, run};
             INDEX_SLIP_COUNT:      register_value = {16'd0, slip_count};
             INDEX_MISSED_TRIGGERS: register_value = {16'd0, missed_count};
             INDEX_PHASE:           register_value = phase;
             INDEX_UI_LENGTH:       register_value = ui_length;
+            INDEX_LOCK_CFG:        register_value = {12'd0, lock_window, 4'd0, lock_threshold};
             default:               register_value = 32'd0;
         endcase
     end
diff -ruN a/rtl/usedom_cdr.v b/rtl/usedom_cdr.v
--- a/rtl/usedom_cdr.v
+++ b/rtl/usedom_cdr.v
@@ -228,6 +228,8 @@
     wire                    prev_decision;
     wire                    prev_valid;
     wire [13:0]             err;
+    wire                    err_transition;
+    wire [NUM_SLOTS-1:0]    center_sign;
 
     cdr_dfe #(
         .NUM_SLOTS (NUM_SLOTS)
@@ -249,19 +251,28 @@
         .prev_valid     (prev_valid)
     );
 
+    genvar slot_index;
+    generate
+        for (slot_index = 0; slot_index < NUM_SLOTS; slot_index = slot_index + 1) begin : g_center_sign
+            assign center_sign[slot_index] = center[10*slot_index+9];
+        end
+    endgenerate
+
     cdr_phase_detector #(
         .NUM_SLOTS (NUM_SLOTS)
     ) u_phase_detector (
-        .clk           (clk_loop),
-        .rst           (rst),
-        .decision      (decision),
-        .edge_value    (edge_value),
-        .data_valid    (data_valid),
-        .prev_decision (prev_decision),
-        .prev_valid    (prev_valid),
-        .slot_placed   (placed_at_output),
-        .span_drop     (drop_at_output),
-        .err           (err)
+        .clk            (clk_loop),
+        .rst            (rst),
+        .decision       (decision),
+        .edge_value     (edge_value),
+        .center_sign    (center_sign),
+        .data_valid     (data_valid),
+        .prev_decision  (prev_decision),
+        .prev_valid     (prev_valid),
+        .slot_placed    (placed_at_output),
+        .span_drop      (drop_at_output),
+        .err            (err),
+        .err_transition (err_transition)
     );
 
     cdr_loop_filter u_loop_filter (
@@ -346,6 +357,28 @@
     );
 
     // =======================================================================
+    // Lock detector
+    // =======================================================================
+
+    wire [11:0] lock_threshold;
+    wire [3:0]  lock_window;
+    wire        locked;
+    wire        lock_fall;
+
+    cdr_lock_detect u_lock_detect (
+        .clk            (clk),
+        .rst            (rst),
+        .run            (run),
+        .err_zero       (err_zero),
+        .err            (err),
+        .err_transition (err_transition),
+        .threshold      (lock_threshold),
+        .window         (lock_window),
+        .locked         (locked),
+        .lock_fall      (lock_fall)
+    );
+
+    // =======================================================================
     // APB bridge and registers
     // =======================================================================
 
@@ -396,6 +429,8 @@
         .slip            (slip),
         .missed_trigger  (missed_trigger),
         .capture_pending (capture_pending),
+        .locked          (locked),
+        .lock_fall       (lock_fall),
         .phase           (phase),
         .ui_length       (ui_length),
         .table_word      (table_word),
@@ -406,6 +441,8 @@
         .h1              (h1),
         .h2              (h2),
         .pre_depth       (pre_depth),
+        .lock_threshold  (lock_threshold),
+        .lock_window     (lock_window),
         .table_pending   (table_pending),
         .table_strobe    (table_strobe),
         .table_write     (table_write),
--- a/design.json
+++ b/design.json
@@ -12,6 +12,7 @@
     "rtl/cdr_dfe.v",
     "rtl/cdr_phase_detector.v",
     "rtl/cdr_loop_filter.v",
+    "rtl/cdr_lock_detect.v",
     "rtl/cdr_ui_output.v",
     "rtl/cdr_capture_ram.v",
     "rtl/cdr_capture.v",
