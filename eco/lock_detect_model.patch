# ==========================================================================
# lock_detect_model.patch : lock detector and LOCK_CFG in the model
# ==========================================================================

diff -ruN a/model/cdr_model.sv b/model/cdr_model.sv
--- a/model/cdr_model.sv
+++ b/model/cdr_model.sv
@@ -51,6 +51,17 @@
   int          slip_total;
   int          missed_total;
 
+  // Lock detector. LOCK_LOST is a range like SLIP. A LOCK_CFG write that
+  // lands while spans are counted leaves the count and LOCKED open until a
+  // span is bad for every threshold in use, a stop or a core reset.
+  int          lock_count;
+  int          quiet_count;
+  bit          locked;
+  bit          lock_open;
+  bit          lock_lost_low;
+  bit          lock_lost_high;
+  int          lock_losses;
+
   logic [31:0] staging;
   int          unknown_register_uses;
 
@@ -70,6 +81,12 @@
     missed_high     = 0;
     slip_low        = 1'b0;
     slip_high       = 1'b0;
+    lock_count      = 0;
+    quiet_count     = 0;
+    locked          = 1'b0;
+    lock_open       = 1'b0;
+    lock_lost_low   = 1'b0;
+    lock_lost_high  = 1'b0;
   endtask
 
   function automatic int saturate16(input int value);
@@ -90,6 +107,7 @@
   bit          transfer_enable_high;
   int          transfer_slip_events;
   int          transfer_missed_events;
+  int          transfer_lock_losses;
   realtime     pclk_period;
   realtime     last_pclk_edge;
   bit          preset_sample [2];
@@ -152,6 +170,7 @@
     staging          = '0;
     slip_total       = 0;
     missed_total     = 0;
+    lock_losses      = 0;
     unknown_register_uses = 0;
     reset_registers();
   end
@@ -163,6 +182,10 @@
   bit          saved_slip_high;
   int          saved_slip_total;
   int          saved_transfer_slips;
+  bit          saved_lock_lost_low;
+  bit          saved_lock_lost_high;
+  int          saved_lock_losses;
+  int          saved_transfer_losses;
 
   always @(posedge clk) begin
     bit reset_now;
@@ -175,6 +198,10 @@
     saved_slip_high       = slip_high;
     saved_slip_total      = slip_total;
     saved_transfer_slips  = transfer_slip_events;
+    saved_lock_lost_low   = lock_lost_low;
+    saved_lock_lost_high  = lock_lost_high;
+    saved_lock_losses     = lock_losses;
+    saved_transfer_losses = transfer_lock_losses;
     if (last_clk_edge >= 0.0)
       clk_period = $realtime - last_clk_edge;
     last_clk_edge = $realtime;
@@ -222,6 +249,7 @@
         missed_low  = saturate16(missed_low + 1);
         missed_high = saturate16(missed_high + 1);
       end
+      lock_edge();
     end
 
     // Run of the cycle that begins at this edge
@@ -250,6 +278,99 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Lock detector
+  // --------------------------------------------------------------------------
+
+  function automatic bit lock_cfg_writing();
+    return transfer_open && transfer_write && decode_kind(transfer_address) == 1
+           && transfer_address[15:2] == 14'(REG_LOCK_CFG)
+           && (transfer_wdata & write_mask(REG_LOCK_CFG)) != register_value[REG_LOCK_CFG];
+  endfunction
+
+  task automatic lose_lock(input bit certain);
+    lock_losses++;
+    if (transfer_open)
+      transfer_lock_losses++;
+    lock_lost_high = 1'b1;
+    if (certain)
+      lock_lost_low = 1'b1;
+  endtask
+
+  // End of a cycle: the P1 registers against LOCK_CFG. A span without a
+  // counted transition neither counts nor breaks the lock, up to the 64th
+  // in a row, which is bad.
+  task automatic lock_edge();
+    int          magnitude;
+    int          threshold;
+    int          window;
+    logic [31:0] other;
+    bit          good;
+    bit          bad;
+    bit          maybe_bad;
+
+    if (!u_datapath.err_counted) begin
+      lock_count  = 0;
+      quiet_count = 0;
+      locked      = 1'b0;
+      lock_open   = 1'b0;
+      return;
+    end
+    if (register_ambiguous[REG_LOCK_CFG])
+      unknown_register_uses++;
+
+    magnitude = u_datapath.err_register < 0 ? -u_datapath.err_register : u_datapath.err_register;
+    threshold = int'(register_value[REG_LOCK_CFG][11:0]);
+    window    = int'(register_value[REG_LOCK_CFG][19:16]);
+    if (lock_cfg_writing()) begin
+      other     = transfer_wdata & write_mask(REG_LOCK_CFG);
+      lock_open = 1'b1;
+    end else begin
+      other     = register_value[REG_LOCK_CFG];
+    end
+
+    // Spans without a transition
+    if (!u_datapath.err_transition) begin
+      if (quiet_count < 63) begin
+        quiet_count++;
+        return;
+      end
+      if (lock_open)
+        lose_lock(1'b0);
+      else if (locked)
+        lose_lock(1'b1);
+      lock_count = 0;
+      locked     = 1'b0;
+      lock_open  = 1'b0;
+      return;
+    end
+
+    quiet_count = 0;
+    good        = magnitude <= threshold && magnitude <= int'(other[11:0]);
+    maybe_bad   = magnitude > threshold || magnitude > int'(other[11:0]);
+    bad         = magnitude > threshold && magnitude > int'(other[11:0]);
+    if (lock_open) begin
+      if (maybe_bad)
+        lose_lock(1'b0);
+      if (bad) begin
+        lock_count = 0;
+        locked     = 1'b0;
+        lock_open  = 1'b0;
+      end
+    end else if (good) begin
+      if (!locked) begin
+        lock_count++;
+        if (lock_count >= (1 << window))
+          locked = 1'b1;
+      end
+    end else begin
+      if (locked)
+        lose_lock(1'b1);
+      lock_count = 0;
+      locked     = 1'b0;
+    end
+  endtask
+
   assign ui_center   = u_datapath.ui_center;
   assign ui_decision = u_datapath.ui_decision;
   assign ui_valid    = u_datapath.ui_valid;
@@ -278,6 +399,14 @@
     slip_high            = saved_slip_high;
     slip_total           = saved_slip_total;
     transfer_slip_events = saved_transfer_slips;
+    lock_lost_low        = saved_lock_lost_low;
+    lock_lost_high       = saved_lock_lost_high;
+    lock_losses          = saved_lock_losses;
+    transfer_lock_losses = saved_transfer_losses;
+    lock_count           = 0;
+    quiet_count          = 0;
+    locked               = 1'b0;
+    lock_open            = 1'b0;
     run_cycle            = 1'b0;
     start_cycle          = 1'b0;
   endtask
@@ -299,14 +428,23 @@
   task automatic collect_read_candidates();
     int          index;
     logic [31:0] status;
+    bit          slip_range [2];
+    bit          lost_range [2];
+    slip_range = '{slip_low, slip_high};
+    lost_range = '{lock_lost_low, lock_lost_high};
     if (transfer_write || decode_kind(transfer_address) != 1)
       return;
     index = int'(transfer_address[15:2]);
     case (index)
       REG_STATUS: begin
-        status = {29'b0, u_capture.capture_pending(), 1'b0, run_cycle};
-        add_candidate(status | {30'b0, slip_low, 1'b0}, status | {30'b0, slip_low, 1'b0});
-        add_candidate(status | {30'b0, slip_high, 1'b0}, status | {30'b0, slip_high, 1'b0});
+        foreach (slip_range[i])
+          foreach (lost_range[j])
+            for (int lock = 0; lock < 2; lock++)
+              if (lock == int'(locked && run_cycle) || lock_open && run_cycle) begin
+                status = {27'b0, lost_range[j], 1'(lock), u_capture.capture_pending(),
+                          slip_range[i], run_cycle};
+                add_candidate(status, status);
+              end
       end
       REG_SLIP_COUNT:      add_candidate(32'(slip_count_low), 32'(slip_count_high));
       REG_MISSED_TRIGGERS: add_candidate(32'(missed_low), 32'(missed_high));
@@ -378,6 +516,10 @@
         slip_high = maybe ? slip_high : transfer_slip_events > 0;
         slip_low  = 1'b0;
       end
+      if (data[4]) begin
+        lock_lost_high = maybe ? lock_lost_high : transfer_lock_losses > 0;
+        lock_lost_low  = 1'b0;
+      end
       return;
     end
     if (index == REG_SLIP_COUNT) begin
@@ -541,6 +683,7 @@
       transfer_enable_high   = ctrl_enable();
       transfer_slip_events   = 0;
       transfer_missed_events = 0;
+      transfer_lock_losses   = 0;
       read_candidates.delete();
       collect_read_candidates();
     end else if (transfer_open && apb_sel && apb_enable) begin
diff -ruN a/model/cdr_model_datapath.sv b/model/cdr_model_datapath.sv
--- a/model/cdr_model_datapath.sv
+++ b/model/cdr_model_datapath.sv
@@ -80,6 +80,7 @@
   bit                 carry_valid;
   bit                 drop_mark;
   int                 err_history [16];
+  bit                 transition_history [16];
   logic [127:0]       older_word;
   bit                 older_valid;
   bit                 slip_event;
@@ -102,6 +103,12 @@
   int          last_err;
   int          last_placed;
 
+  // P1 error register and transition flag in the cycle that the last edge
+  // ended, when they hold a span of the current run
+  bit          err_counted;
+  int          err_register;
+  bit          err_transition;
+
   // Phase and UI length before the last edge
   logic signed [31:0] previous_phase;
   logic        [31:0] previous_length;
@@ -123,8 +130,13 @@
     slip_event    = 1'b0;
     last_err      = 0;
     last_placed   = 0;
-    for (int i = 0; i < 16; i++)
-      err_history[i] = 0;
+    err_counted    = 1'b0;
+    err_register   = 0;
+    err_transition = 1'b0;
+    for (int i = 0; i < 16; i++) begin
+      err_history[i]        = 0;
+      transition_history[i] = 1'b0;
+    end
     clear_outputs();
   endtask
 
@@ -161,6 +173,7 @@
     bit           d2;
     bit           previous_d;
     bit           previous_dv;
+    bit           transition;
     logic [79:0]  center_bits;
     logic [7:0]   decision_bits;
     logic [7:0]   valid_bits;
@@ -216,18 +229,24 @@
 
     // Phase detector
     err         = 0;
+    transition  = 1'b0;
     previous_d  = carry_d1;
     previous_dv = carry_valid;
     for (int k = 0; k < count; k++) begin
-      if (dv[k] && previous_dv && !(k == 0 && drop_mark))
+      if (dv[k] && previous_dv && !(k == 0 && drop_mark)) begin
+        // The lock detector takes only transitions inside the span across
+        // which the filter output changes sign
         err += edge_val[k] * (int'(decision[k]) - int'(previous_d));
+        transition |= k >= 1 && decision[k] != previous_d && (y[k] < 0) != (y[k - 1] < 0);
+      end
       previous_d  = decision[k];
       previous_dv = dv[k];
     end
     carry_d1    = decision[count - 1];
     carry_d2    = decision[count - 2];
     carry_valid = dv[count - 1];
-    err_history[span % 16] = err;
+    err_history[span % 16]        = err;
+    transition_history[span % 16] = transition;
     last_err    = err;
     last_placed = count;
 
@@ -274,9 +293,10 @@
 
   // Takes back the last edge as one without run
   task automatic undo_edge();
-    phase      = previous_phase;
-    ui_length  = previous_length;
-    slip_event = 1'b0;
+    phase       = previous_phase;
+    ui_length   = previous_length;
+    slip_event  = 1'b0;
+    err_counted = 1'b0;
     clear_outputs();
   endtask
 
@@ -290,6 +310,7 @@
     longint       first_length;
 
     slip_event      = 1'b0;
+    err_counted     = 1'b0;
     previous_phase  = phase;
     previous_length = ui_length;
     if (reset) begin
@@ -320,6 +341,13 @@
     running_edges++;
     place_span(running_edges - 1, word, data_valid, kp, ki, h1, h2);
 
+    // err_j is in the P1 register in cycle s + j + 11
+    if (running_edges >= 12) begin
+      err_counted    = 1'b1;
+      err_register   = err_history[(running_edges - 12) % 16];
+      err_transition = transition_history[(running_edges - 12) % 16];
+    end
+
     if (running_edges >= 10) begin
       span        = running_edges - 10;
       ui_center   = pending_center[span % 16];
diff -ruN a/model/cdr_model_pkg.sv b/model/cdr_model_pkg.sv
--- a/model/cdr_model_pkg.sv
+++ b/model/cdr_model_pkg.sv
@@ -35,9 +35,10 @@
   localparam int REG_MISSED_TRIGGERS = 8;
   localparam int REG_PHASE           = 9;
   localparam int REG_UI_LENGTH       = 10;
-  localparam int REG_COUNT           = 11;
+  localparam int REG_LOCK_CFG        = 11;
+  localparam int REG_COUNT           = 12;
 
-  localparam logic [31:0] ID_VALUE = 32'h5543_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5543_0101;
 
   function automatic logic [31:0] reset_value(input int index);
     case (index)
@@ -45,6 +46,7 @@
       REG_UI_PERIOD:   return 32'h1000_0000;
       REG_LOOP_GAIN:   return 32'h0000_160E;
       REG_CAPTURE_CFG: return 32'h0000_0080;
+      REG_LOCK_CFG:    return 32'h0008_0100;
       default:         return 32'h0;
     endcase
   endfunction
@@ -56,6 +58,7 @@
       REG_LOOP_GAIN:   return 32'h0000_1F1F;
       REG_DFE_TAPS:    return 32'h03FF_03FF;
       REG_CAPTURE_CFG: return 32'h0000_00FF;
+      REG_LOCK_CFG:    return 32'h000F_0FFF;
       default:         return 32'h0;
     endcase
   endfunction
