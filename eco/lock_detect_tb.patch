# ==========================================================================
# lock_detect_tb.patch : lock detector checks in the testbench
# ==========================================================================

diff -ruN a/tb/cdr_tb_stimulus.sv b/tb/cdr_tb_stimulus.sv
--- a/tb/cdr_tb_stimulus.sv
+++ b/tb/cdr_tb_stimulus.sv
@@ -21,6 +21,8 @@
   real         bit_length;
   real         origin;
   real         rise_fraction;
+  bit          alternate;
+  real         level_offset;
   longint      sample_time;
   longint      word_count;
 
@@ -67,6 +69,8 @@
     bit_length             = 2.0;
     origin                 = 0.0;
     rise_fraction          = 0.5;
+    alternate              = 1'b0;
+    level_offset           = 0.0;
     sample_time            = 0;
     word_count             = 0;
     pulse_level            = 50;
@@ -129,6 +133,8 @@
       make_bit();
     if (index < 0)
       return -1.0;
+    if (alternate)
+      return index % 2 == 0 ? 1.0 : -1.0;
     return tx_bit(index) ? 1.0 : -1.0;
   endfunction
 
@@ -194,7 +200,7 @@
         filtered = 0.0;
         for (int m = 0; m < CHANNEL_TAPS; m++)
           filtered += channel_tap(m) * channel_history[m];
-        sample = quantize(AMPLITUDE * filtered);
+        sample = quantize(AMPLITUDE * filtered + level_offset);
       end
       MODE_RANDOM: sample = 8'($urandom);
       MODE_PULSE:  sample = 8'(pulse_sample(sample_time));
diff -ruN a/tb/usedom_cdr_tb.sv b/tb/usedom_cdr_tb.sv
--- a/tb/usedom_cdr_tb.sv
+++ b/tb/usedom_cdr_tb.sv
@@ -119,6 +119,7 @@
   localparam logic [15:0] ADDR_MISSED_TRIGGERS = 16'h0020;
   localparam logic [15:0] ADDR_PHASE           = 16'h0024;
   localparam logic [15:0] ADDR_UI_LENGTH       = 16'h0028;
+  localparam logic [15:0] ADDR_LOCK_CFG        = 16'h002C;
 
   function automatic logic [15:0] table_address(input int slot, input int word, input bit high);
     return {3'b001, 3'(slot), 7'(word), high, 2'b00};
@@ -432,6 +433,7 @@
   localparam int APB_WAIT_LIMIT = 64;
 
   semaphore apb_lock;
+  longint   apb_select_cycle;
 
   initial begin
     apb_lock   = new(1);
@@ -458,6 +460,7 @@
     apb_write  = write;
     apb_addr   = address;
     apb_wdata  = data;
+    apb_select_cycle = cycle;
     @(negedge pclk);
     apb_enable = 1'b1;
     waits = 0;
@@ -598,6 +601,48 @@
     trig_run = 1'b0;
   endtask
 
+  // Model's lock detector since the last start: first and last cycle in
+  // which LOCKED rose, first cycle with LOCK_LOST newly set and its span error
+  longint lock_start;
+  longint lock_rise_cycle;
+  longint lock_last_rise;
+  longint lock_loss_cycle;
+  int     lock_loss_error;
+  int     lock_losses_seen;
+  bit     lock_was_locked;
+
+  initial begin
+    lock_start       = -1;
+    lock_rise_cycle  = -1;
+    lock_last_rise   = -1;
+    lock_loss_cycle  = -1;
+    lock_loss_error  = 0;
+    lock_was_locked  = 1'b0;
+    lock_losses_seen = 0;
+  end
+
+  always @(negedge clk) begin
+    if (lock_start != start_edge) begin
+      lock_start      = start_edge;
+      lock_rise_cycle = -1;
+      lock_last_rise  = -1;
+      lock_loss_cycle = -1;
+    end
+    if (u_model.locked && !lock_was_locked && cycle > start_edge) begin
+      lock_last_rise = cycle;
+      if (lock_rise_cycle < 0)
+        lock_rise_cycle = cycle;
+    end
+    lock_was_locked = u_model.locked;
+    if (u_model.lock_losses != lock_losses_seen) begin
+      lock_losses_seen = u_model.lock_losses;
+      if (lock_loss_cycle < 0 && cycle > start_edge) begin
+        lock_loss_cycle = cycle;
+        lock_loss_error = u_model.u_datapath.err_register;
+      end
+    end
+  end
+
   // Cycle of span j at the east outputs
   function automatic longint span_cycle(input longint span);
     return start_edge + 11 + span;
diff -ruN a/tb/usedom_cdr_tb_tests.svh b/tb/usedom_cdr_tb_tests.svh
--- a/tb/usedom_cdr_tb_tests.svh
+++ b/tb/usedom_cdr_tb_tests.svh
@@ -14,6 +14,7 @@
 
   real    figure_throughput;
   int     figure_latency;
+  int     figure_lock_rise;
   real    load_start_ns;
   real    load_end_ns;
   real    idle_start_ns;
@@ -23,6 +24,7 @@
   initial begin
     figure_throughput = -1.0;
     figure_latency    = -1;
+    figure_lock_rise  = -1;
   end
 
   task automatic note_covered(input string item);
@@ -74,8 +76,13 @@
   endtask
 
   task automatic test_workload();
-    longint decisions;
-    longint window_cycles;
+    longint      decisions;
+    longint      window_cycles;
+    longint      unlocked_select;
+    longint      locked_select;
+    longint      first_span;
+    longint      rise;
+    logic [31:0] status;
     bring_up(2.0);
     configure_rate(2.0, KP_DEFAULT, KI_DEFAULT, 64);
     use_prbs(2.0, 0.0, 0.6);
@@ -83,6 +90,20 @@
     u_stimulus.resync(cycle);
     feed_checker = 1'b1;
     start_engine();
+
+    // STATUS during the acquisition
+    unlocked_select = -1;
+    locked_select   = -1;
+    while (cycle < span_cycle(400)) begin
+      repeat (3) @(negedge pclk);
+      apb_read_word(ADDR_STATUS, status);
+      if (!status[3])
+        unlocked_select = apb_select_cycle;
+      else if (locked_select < 0)
+        locked_select = apb_select_cycle;
+    end
+    if (lock_rise_cycle > start_edge)
+      figure_lock_rise = int'(lock_rise_cycle - start_edge - 1);
     wait_for_span(800);
 
     // Locked window, with triggers and readout as in operation
@@ -105,12 +126,30 @@
     figure_throughput = real'(decisions) / (real'(window_cycles) * clk_period);
     u_stimulus.stop_counting();
     background_reads = 1'b0;
+    apb_read_word(ADDR_STATUS, status);
+    check(status[4:3] == 2'b01,
+          $sformatf("workload: STATUS 0x%08h at the end of the load window, expected LOCKED alone",
+                    status));
     wait_cycles(20);
     feed_checker = 1'b0;
     stop_engine();
     expect_clean_bits("workload", int'(u_model.slip_total));
     check(u_model.slip_total == 0, "workload: dropped UIs at 2.0 samples per UI");
 
+    // The reads of the acquisition bracket the model's rise
+    first_span = start_edge + 1;
+    rise       = lock_rise_cycle;
+    wait_cycles(20);
+    calibrate_access();
+    unlocked_select += access_offset - first_span;
+    locked_select   += access_offset - first_span;
+    $display("NOTE workload: LOCKED read 0 in cycle s + %0d and 1 in cycle s + %0d",
+             unlocked_select, locked_select);
+    check(figure_lock_rise > 0 && unlocked_select < rise - first_span
+          && locked_select >= rise - first_span,
+          $sformatf("workload: LOCKED reads disagree with the rise in cycle s + %0d",
+                    figure_lock_rise));
+
     // Idle: stopped and drained
     wait_drained(2000);
     wait_cycles(20);
@@ -119,6 +158,7 @@
     idle_end_ns = $realtime;
     check(cap_valid === 1'b0 && ui_valid === 8'h0, "workload: outputs active while idle");
     note_covered("throughput at 2.0 samples per UI with PRBS31 and ISI");
+    note_covered("LOCKED from the model's rise to the end of the load window with the reset LOCK_CFG");
   endtask
 
   // --------------------------------------------------------------------------
@@ -187,6 +227,336 @@
              first_error_span, first_changed_span);
     check(figure_latency == 13, $sformatf("latency: %0d cycles, specified 13", figure_latency));
     note_covered("phase loop latency measured at ui_phase");
+
+    wait_cycles(20);
+    lock_trials();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Lock detector at known cycles
+  // --------------------------------------------------------------------------
+
+  localparam logic [31:0] LOCK_CFG_RESET = 32'h0008_0100;
+
+  int access_offset;
+
+  function automatic logic [31:0] lock_cfg(input int threshold, input int window);
+    return {12'b0, 4'(window), 4'b0, 12'(threshold)};
+  endfunction
+
+  // With pclk and clk at a fixed phase, a register access on a quiet bus is
+  // executed access_offset cycles after its setup phase is driven. With zero
+  // data and T = 2 + 2^-10, PHASE reads p_j = j / 128 in cycle s + j.
+  task automatic calibrate_access();
+    logic [31:0] data;
+    int          mode;
+    mode            = u_stimulus.mode;
+    u_stimulus.mode = MODE_ZERO;
+    apb_write_word(ADDR_UI_PERIOD, to_fixed(2.0) + 32'h20000);
+    start_engine();
+    wait_cycles(60);
+    repeat (3) @(negedge pclk);
+    apb_read_word(ADDR_PHASE, data);
+    access_offset = int'(start_edge + 1 + longint'(data >> 20) - apb_select_cycle);
+    check(data[19:0] == 20'h0 && data != 32'h0 && access_offset > 0 && access_offset < 20,
+          $sformatf("lock: PHASE 0x%08h does not give the cycle of the read", data));
+    stop_engine();
+    wait_cycles(20);
+    u_stimulus.mode = mode;
+    $display("NOTE lock: a register access is executed %0d cycles after its setup phase is driven",
+             access_offset);
+  endtask
+
+  // Starts the engine so that a transfer issued on return, with its setup
+  // phase driven in cycle select, is executed in cycle s + offset. The data
+  // is moved by one sample in cycle s + step (none if < 0), and cycle
+  // s + stop is the first without run (none if < 0).
+  task automatic planned_start(input int offset, input int step, input int stop,
+                               output longint select);
+    longint first;
+    repeat (3) @(negedge pclk);
+    select = cycle + 10;
+    while (select + access_offset - offset - 1 <= cycle + 1)
+      select += 10;
+    first = select + access_offset - offset - 1;
+    fork
+      begin
+        while (cycle + 1 < first)
+          @(negedge clk);
+        trig_run   = 1'b1;
+        start_edge = cycle + 1;
+        if (stop >= 0) begin
+          while (cycle + 1 < first + 1 + stop)
+            @(negedge clk);
+          trig_run = 1'b0;
+        end
+      end
+      if (step >= 0) begin
+        while (cycle < first + 1 + step)
+          @(posedge clk);
+        u_stimulus.step_phase(1.0);
+      end
+    join_none
+    while (cycle + 10 < select)
+      @(negedge pclk);
+  endtask
+
+  task automatic lock_access(input int offset, input int step, input int stop,
+                             input bit write, input logic [15:0] address,
+                             input logic [31:0] data, output logic [31:0] read_data);
+    longint select;
+    bit     slverr;
+    bit     cut;
+    planned_start(offset, step, stop, select);
+    apb_transfer(write, address, data, read_data, slverr, cut);
+    check(apb_select_cycle == select && !slverr,
+          $sformatf("lock: transfer to 0x%04h set up in cycle %0d, planned %0d", address,
+                    apb_select_cycle, select));
+    wait_cycles(30);
+    trig_run = 1'b0;
+    wait_cycles(20);
+    if (step >= 0)
+      u_stimulus.step_phase(-1.0);
+  endtask
+
+  task automatic status_at(input int offset, input int step, input int stop,
+                           output logic [31:0] status);
+    lock_access(offset, step, stop, 1'b0, ADDR_STATUS, 32'h0, status);
+  endtask
+
+  // STATUS read in the cycle before the rise and in the cycle of the rise
+  task automatic rise_bracket(input string label, input int rise, input int step);
+    logic [31:0] status;
+    status_at(rise - 1, step, -1, status);
+    check(status[3] == 1'b0,
+          $sformatf("%s: LOCKED 1 in cycle s + %0d, before the rise", label, rise - 1));
+    status_at(rise, step, -1, status);
+    check(status[3] == 1'b1,
+          $sformatf("%s: LOCKED 0 in cycle s + %0d, the cycle of the rise", label, rise));
+  endtask
+
+  // Transfer set up in cycle select of a run from planned_start. The pclk
+  // period is 10 cycles, so select must lie on the grid of the first one.
+  task automatic access_at(input longint select, input bit write, input logic [15:0] address,
+                           input logic [31:0] data, output logic [31:0] read_data);
+    bit slverr;
+    bit cut;
+    while (cycle + 10 < select)
+      @(negedge pclk);
+    apb_transfer(write, address, data, read_data, slverr, cut);
+    check(apb_select_cycle == select && !slverr,
+          $sformatf("lock: transfer to 0x%04h set up in cycle %0d, planned %0d", address,
+                    apb_select_cycle, select));
+  endtask
+
+  localparam int QUIET_AT    = 33000;
+  localparam int QUIET_WORDS = 65;
+
+  // STATUS read in cycle s + offset of a run that lasts to s + length. With
+  // quiet set, the input is marked invalid for QUIET_WORDS words from cycle
+  // s + QUIET_AT, which gives one bad span, the 64th without a transition.
+  task automatic window_access(input int offset, input bit quiet, input int length,
+                               output logic [31:0] status);
+    longint select;
+    longint previous;
+    apb_write_word(ADDR_STATUS, 32'h10);
+    previous = start_edge;
+    if (quiet)
+      fork
+        begin
+          while (start_edge == previous)
+            @(posedge clk);
+          while (cycle < start_edge + 1 + QUIET_AT)
+            @(posedge clk);
+          u_stimulus.single_invalid_percent = 100;
+          while (cycle < start_edge + 1 + QUIET_AT + QUIET_WORDS)
+            @(posedge clk);
+          u_stimulus.single_invalid_percent = 0;
+        end
+      join_none
+    planned_start(offset, -1, -1, select);
+    access_at(select, 1'b0, ADDR_STATUS, 32'h0, status);
+    while (cycle < start_edge + 1 + length)
+      @(negedge clk);
+    trig_run = 1'b0;
+    wait_cycles(20);
+  endtask
+
+  // Window 15 from the start, and again after a bad span once locked. The
+  // count wraps to 0 on the span that completes the window.
+  task automatic long_window_trials();
+    logic [31:0] status;
+    int          loss;
+    int          relock;
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(4095, 15));
+    window_access(32778, 1'b1, QUIET_AT + 33000, status);
+    loss   = int'(lock_loss_cycle - start_edge - 1);
+    relock = int'(lock_last_rise - start_edge - 1);
+    $display("NOTE lock: window 15 with a level offset, LOCK_LOST set in cycle s + %0d, LOCKED again in s + %0d",
+             loss, relock);
+    check(status[4:3] == 2'b00,
+          $sformatf("window 15: STATUS 0x%08h in cycle s + 32778, before the rise", status));
+    check(lock_rise_cycle == start_edge + 1 + 32779 && loss > QUIET_AT + 63
+          && relock - loss == 32768,
+          "window 15: the model does not lock again 2^15 spans after the bad span");
+    window_access(32779, 1'b0, 32800, status);
+    check(status[4:3] == 2'b01,
+          $sformatf("window 15: STATUS 0x%08h in cycle s + 32779, the cycle of the rise", status));
+    window_access(relock - 1, 1'b1, relock + 30, status);
+    check(status[4:3] == 2'b10,
+          $sformatf("window 15: STATUS 0x%08h in cycle s + %0d, before the second rise", status,
+                    relock - 1));
+    window_access(relock, 1'b1, relock + 30, status);
+    check(status[4:3] == 2'b11,
+          $sformatf("window 15: STATUS 0x%08h in cycle s + %0d, the cycle of the second rise",
+                    status, relock));
+    apb_write_word(ADDR_STATUS, 32'h10);
+    note_covered("window 15: LOCKED 2^15 spans after the start and again 2^15 spans after a bad span");
+  endtask
+
+  // LOCK_CFG written while the engine runs keeps the count. A window of 256
+  // written in cycle s + 106 or s + 107, after about 95 good spans, gives
+  // the rise in s + 267 as from the start. A window of 64 written in s + 100,
+  // after 89 good spans, gives LOCKED at once. The read in s + 160 lies
+  // before a count started at the write could reach 64.
+  task automatic lock_cfg_while_running();
+    logic [31:0] status;
+    longint      select;
+    for (int late = 0; late < 2; late++) begin
+      apb_write_word(ADDR_LOCK_CFG, lock_cfg(4095, 15));
+      planned_start(106 + late, -1, -1, select);
+      access_at(select, 1'b1, ADDR_LOCK_CFG, lock_cfg(4095, 8), status);
+      access_at(select + 160, 1'b0, ADDR_STATUS, 32'h0, status);
+      check(status[4:3] == 2'(late),
+            $sformatf("LOCK_CFG written in cycle s + %0d: STATUS 0x%08h in cycle s + %0d",
+                      106 + late, status, 266 + late));
+      wait_cycles(30);
+      trig_run = 1'b0;
+      wait_cycles(20);
+    end
+
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(4095, 15));
+    planned_start(100, -1, -1, select);
+    access_at(select, 1'b1, ADDR_LOCK_CFG, lock_cfg(4095, 6), status);
+    access_at(select + 60, 1'b0, ADDR_STATUS, 32'h0, status);
+    check(status[4:3] == 2'b01,
+          $sformatf("LOCK_CFG window 6 written in cycle s + 100: STATUS 0x%08h in cycle s + 160",
+                    status));
+    wait_cycles(30);
+    trig_run = 1'b0;
+    wait_cycles(20);
+    note_covered("LOCK_CFG written while running: the count is kept and the new window is used within the transfer");
+  endtask
+
+  // The input is a 1010 pattern at 2.0 samples per UI, the same in every
+  // word, so every span has transitions and a run repeats from its start.
+  task automatic lock_trials();
+    logic [31:0] status;
+    int          loss;
+    int          relock;
+    int          error;
+    int          largest;
+    calibrate_access();
+    u_stimulus.mode      = MODE_PRBS;
+    u_stimulus.alternate = 1'b1;
+    u_stimulus.set_rate(2.0, 0.0);
+
+    // Every span good
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(4095, 0));
+    rise_bracket("threshold 4095, window 0", 12, -1);
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(4095, 4));
+    rise_bracket("threshold 4095, window 4", 27, -1);
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(4095, 15));
+    rise_bracket("threshold 4095, window 15", 32779, -1);
+    note_covered("LOCKED rises in cycle s + 2^LOCK_WINDOW + 11 with windows 0, 4 and 15");
+
+    // A step of one sample in the data gives a span with a large error. The
+    // model finds the loss and the next rise once, and the ports are then
+    // read around them.
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(4095, 4));
+    largest = 0;
+    start_engine();
+    while (cycle < start_edge + 1 + 70) begin
+      @(negedge clk);
+      error = u_model.u_datapath.err_register;
+      if (u_model.u_datapath.err_counted && (error > largest || -error > largest))
+        largest = error < 0 ? -error : error;
+    end
+    stop_engine();
+    wait_cycles(20);
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(largest, 4));
+    status_at(150, 60, -1, status);
+    loss   = int'(lock_loss_cycle - start_edge - 1);
+    relock = int'(lock_last_rise - start_edge - 1);
+    error  = lock_loss_error < 0 ? -lock_loss_error : lock_loss_error;
+    $display("NOTE lock: largest error %0d before the step; the step sets LOCK_LOST in cycle s + %0d with error %0d, LOCKED again in s + %0d",
+             largest, loss, lock_loss_error, relock);
+    check(loss > 71 && relock > loss && error > largest && u_model.lock_losses > 0,
+          "lock: the step in the data did not end the lock");
+
+    rise_bracket("rise after a bad span", relock, 60);
+    apb_write_word(ADDR_STATUS, 32'h10);
+    status_at(loss - 1, 60, -1, status);
+    check(status[4:3] == 2'b01,
+          $sformatf("lock: STATUS 0x%08h in the cycle of the bad span, expected LOCKED", status));
+    status_at(loss, 60, -1, status);
+    check(status[4:3] == 2'b10,
+          $sformatf("lock: STATUS 0x%08h after the bad span, expected LOCK_LOST alone", status));
+
+    // Threshold at the error and one below
+    apb_write_word(ADDR_STATUS, 32'h10);
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(error, 4));
+    status_at(loss, 60, -1, status);
+    check(status[4:3] == 2'b01,
+          $sformatf("lock: STATUS 0x%08h with the threshold at the error %0d", status, error));
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(error - 1, 4));
+    status_at(loss, 60, -1, status);
+    check(status[4:3] == 2'b10,
+          $sformatf("lock: STATUS 0x%08h with the threshold one below the error", status));
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(4095, 0));
+    status_at(loss + 3, 60, -1, status);
+    check(status[4:3] == 2'b11,
+          $sformatf("lock: STATUS 0x%08h with threshold 4095, LOCK_LOST kept", status));
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(0, 0));
+    status_at(100, -1, -1, status);
+    check(status[4:3] == 2'b10,
+          $sformatf("lock: STATUS 0x%08h with threshold 0", status));
+    note_covered("LOCKED falls and LOCK_LOST is set after a bad span; thresholds 0, 4095, at the error and one below");
+
+    // Clearing write in the cycle of the loss, and in the cycle after
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(largest, 4));
+    lock_access(loss - 1, 60, -1, 1'b1, ADDR_STATUS, 32'h10, status);
+    expect_read(ADDR_STATUS, 32'h10, "LOCK_LOST cleared in the cycle of a loss");
+    lock_access(loss, 60, -1, 1'b1, ADDR_STATUS, 32'h10, status);
+    expect_read(ADDR_STATUS, 32'h0, "LOCK_LOST cleared in the cycle after a loss");
+    lock_access(loss, 60, -1, 1'b1, ADDR_STATUS, 32'hFFFF_FFEF, status);
+    expect_read(ADDR_STATUS, 32'h10, "LOCK_LOST after writing 0 to bit 4");
+    note_covered("LOCK_LOST set and cleared in one cycle: set wins");
+
+    // Stop in the cycle whose end would set LOCKED, and one cycle after the rise
+    status_at(27, -1, 26, status);
+    check(status[4:3] == 2'b10,
+          $sformatf("lock: STATUS 0x%08h after a stop in the cycle of the rise", status));
+    apb_write_word(ADDR_STATUS, 32'h10);
+    status_at(27, -1, 28, status);
+    check(status[4:3] == 2'b01,
+          $sformatf("lock: STATUS 0x%08h in the last running cycle, expected LOCKED", status));
+    status_at(28, -1, 28, status);
+    check(status[4:3] == 2'b00,
+          $sformatf("lock: STATUS 0x%08h in the first cycle without run, expected 0", status));
+    expect_read(ADDR_STATUS, 32'h0, "STATUS after a stop while LOCKED");
+    note_covered("stop in the cycle that LOCKED would rise, and a stop while LOCKED: LOCKED reads 0 from the first cycle without run, LOCK_LOST unchanged");
+
+    // Window 15 after a bad span and LOCK_CFG written while running, on the
+    // pattern raised by 8 LSB. The bare pattern, whose settled edge values
+    // are 0, is run by the window-15 bracket above.
+    u_stimulus.level_offset = 8.0;
+    long_window_trials();
+    lock_cfg_while_running();
+    u_stimulus.level_offset = 0.0;
+
+    u_stimulus.alternate = 1'b0;
+    apb_write_word(ADDR_LOCK_CFG, LOCK_CFG_RESET);
   endtask
 
   // --------------------------------------------------------------------------
@@ -231,6 +601,10 @@
     logic [31:0] data;
     int          slips;
     int          deep_spans;
+    int          polls;
+    int          unlocked;
+    int          first_count;
+    int          last_count;
     bring_up(2.0);
     configure_rate(2.0, KP_DEFAULT, KI_DEFAULT, 128);
     use_prbs(2.0, 100.0, 0.6);
@@ -248,7 +622,37 @@
       end
     join_none
 
+    // STATUS and SLIP_COUNT during the settled part of the run
+    polls        = 0;
+    unlocked     = 0;
+    first_count  = -1;
+    last_count   = -1;
+    fork
+      begin
+        logic [31:0] status;
+        logic [31:0] count;
+        @(posedge trig_run);
+        wait_for_span(800);
+        while (cycle + 100 < span_cycle(6800)) begin
+          apb_read_word(ADDR_STATUS, status);
+          apb_read_word(ADDR_SLIP_COUNT, count);
+          polls++;
+          if (status[4:3] != 2'b01)
+            unlocked++;
+          if (first_count < 0)
+            first_count = int'(count);
+          last_count = int'(count);
+          wait_cycles(100);
+        end
+      end
+    join_none
+
     locked_window("1.9998 samples per UI", 800, 6000);
+    $display("NOTE slip: %0d STATUS reads while settled, %0d not LOCKED alone, SLIP_COUNT %0d to %0d",
+             polls, unlocked, first_count, last_count);
+    check(polls > 20 && unlocked == 0 && last_count > first_count,
+          $sformatf("slip: %0d of %0d STATUS reads not LOCKED alone while SLIP_COUNT rose from %0d to %0d",
+                    unlocked, polls, first_count, last_count));
     slips = u_model.slip_total;
     $display("NOTE slip: %0d dropped UIs, %0d spans at p <= -1.0 with n = 8", slips, deep_spans);
     check(slips >= 3, "slip: fewer than 3 dropped UIs in 6000 cycles");
@@ -259,6 +663,7 @@
     check(data == 32'(slips), $sformatf("SLIP_COUNT %0d, model %0d", data, slips));
     apb_read_word(ADDR_STATUS, data);
     check(data[1] == 1'b1, "STATUS.SLIP not set after drops");
+    check(data[4] == 1'b0, "STATUS.LOCK_LOST set in a run with drops");
     apb_write_word(ADDR_STATUS, 32'h0);
     apb_read_word(ADDR_STATUS, data);
     check(data[1] == 1'b1, "STATUS.SLIP cleared by writing 0");
@@ -411,9 +816,59 @@
     note_covered("restart 0.7 and 0.95 samples early and late of the settled phase");
     note_covered("restarts after lock at 2.0: p 0, T 2.0 and spans 0 to 12 without the corrections of the locked run");
 
+    lock_step("phase step of 0.95 samples", 0.95, 0.0, 1'b1);
+    lock_step("frequency step of 3000 ppm", 0.0, 3000.0, 1'b0);
+    note_covered("LOCKED falls and LOCK_LOST is set on a phase step and on a frequency step");
+
     start_values();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Loss of lock on a phase step and on a frequency step
+  // --------------------------------------------------------------------------
+
+  // Runs at 2.0 samples per UI until LOCKED, applies the step to the data and
+  // reads STATUS after the failing span. The read shows LOCKED 0, because
+  // the window of 256 spans cannot fill again before it.
+  task automatic lock_step(input string label, input real phase, input real ppm,
+                          input bit by_enable);
+    logic [31:0] status;
+    longint      step_cycle;
+    int          losses;
+    apb_write_word(ADDR_STATUS, 32'h12);
+    u_stimulus.resync(cycle);
+    start_engine();
+    wait_for_span(500);
+    apb_read_word(ADDR_STATUS, status);
+    check(status[4:3] == 2'b01,
+          $sformatf("%s: STATUS 0x%08h before the step, expected LOCKED alone", label, status));
+    losses     = u_model.lock_losses;
+    step_cycle = cycle;
+    u_stimulus.step_phase(phase);
+    u_stimulus.set_rate(2.0, ppm);
+    while (u_model.lock_losses == losses && cycle < step_cycle + 2000)
+      @(negedge clk);
+    apb_read_word(ADDR_STATUS, status);
+    $display("NOTE %s: lock lost %0d cycles after the step, span error %0d", label,
+             lock_loss_cycle - step_cycle, lock_loss_error);
+    check(u_model.lock_losses > losses && status[4:3] == 2'b10,
+          $sformatf("%s: STATUS 0x%08h after the step, expected LOCK_LOST alone", label, status));
+
+    // Stop once locked again: LOCKED reads 0 and LOCK_LOST stays
+    wait_cycles(700);
+    if (by_enable)
+      apb_write_word(ADDR_CTRL, 32'h0);
+    else
+      stop_engine();
+    apb_read_word(ADDR_STATUS, status);
+    check(status[4:0] == 5'b10000,
+          $sformatf("%s: STATUS 0x%08h after a stop while locked", label, status));
+    stop_engine();
+    apb_write_word(ADDR_CTRL, 32'h1);
+    u_stimulus.set_rate(2.0, 0.0);
+    wait_cycles(20);
+  endtask
+
   // p and T at a start: after a core reset, and after a locked run
   task automatic start_values();
     logic [31:0] phase_stopped;
@@ -1103,18 +1558,19 @@
 
   task automatic test_registers();
     logic [15:0] unmapped [10];
-    logic [15:0] writable [5];
-    logic [31:0] masks    [5];
+    logic [15:0] writable [6];
+    logic [31:0] masks    [6];
     logic [31:0] data;
     logic [63:0] word;
-    unmapped = '{16'h002C, 16'h0030, 16'h003C, 16'h0100, 16'h1000, 16'h1FFC, 16'h4000,
+    unmapped = '{16'h0034, 16'h0030, 16'h003C, 16'h0100, 16'h1000, 16'h1FFC, 16'h4000,
                  16'h8000, 16'hC000, 16'hFFFC};
-    writable = '{ADDR_CTRL, ADDR_UI_PERIOD, ADDR_LOOP_GAIN, ADDR_DFE_TAPS, ADDR_CAPTURE_CFG};
-    masks    = '{32'h1, 32'hFFFF_FFFF, 32'h1F1F, 32'h03FF_03FF, 32'hFF};
+    writable = '{ADDR_CTRL, ADDR_UI_PERIOD, ADDR_LOOP_GAIN, ADDR_DFE_TAPS, ADDR_CAPTURE_CFG,
+                 ADDR_LOCK_CFG};
+    masks    = '{32'h1, 32'hFFFF_FFFF, 32'h1F1F, 32'h03FF_03FF, 32'hFF, 32'h000F_0FFF};
     power_on();
 
     // Reset values
-    expect_read(ADDR_ID, 32'h5543_0100, "ID");
+    expect_read(ADDR_ID, 32'h5543_0101, "ID");
     expect_read(ADDR_CTRL, 32'h0, "CTRL reset");
     expect_read(ADDR_UI_PERIOD, 32'h1000_0000, "UI_PERIOD reset");
     expect_read(ADDR_LOOP_GAIN, 32'h0000_160E, "LOOP_GAIN reset");
@@ -1125,6 +1581,7 @@
     expect_read(ADDR_MISSED_TRIGGERS, 32'h0, "MISSED_TRIGGERS reset");
     expect_read(ADDR_PHASE, 32'h0, "PHASE reset");
     expect_read(ADDR_UI_LENGTH, 32'h0, "UI_LENGTH reset");
+    expect_read(ADDR_LOCK_CFG, LOCK_CFG_RESET, "LOCK_CFG reset");
     note_covered("reset value of every register");
 
     // Read/write fields
@@ -1142,10 +1599,11 @@
     apb_write_word(ADDR_PHASE, 32'hFFFF_FFFF);
     apb_write_word(ADDR_UI_LENGTH, 32'hFFFF_FFFF);
     apb_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
-    expect_read(ADDR_ID, 32'h5543_0100, "ID after a write");
+    expect_read(ADDR_ID, 32'h5543_0101, "ID after a write");
     expect_read(ADDR_PHASE, 32'h0, "PHASE after a write");
     expect_read(ADDR_UI_LENGTH, 32'h0, "UI_LENGTH after a write");
     expect_read(ADDR_STATUS, 32'h0, "STATUS after a write");
+    apb_write_word(ADDR_LOCK_CFG, LOCK_CFG_RESET);
     note_covered("read/write fields, read-only registers, address bits 1:0");
 
     // Unmapped addresses
@@ -1267,18 +1725,19 @@
   int traffic_transfers;
 
   task automatic traffic();
-    logic [15:0] reads [11];
+    logic [15:0] reads [12];
     logic [31:0] data;
     bit          slverr;
     bit          cut;
     reads = '{ADDR_ID, ADDR_CTRL, ADDR_UI_PERIOD, ADDR_LOOP_GAIN, ADDR_DFE_TAPS, ADDR_CAPTURE_CFG,
-              ADDR_STATUS, ADDR_SLIP_COUNT, ADDR_MISSED_TRIGGERS, ADDR_PHASE, ADDR_UI_LENGTH};
+              ADDR_STATUS, ADDR_SLIP_COUNT, ADDR_MISSED_TRIGGERS, ADDR_PHASE, ADDR_UI_LENGTH,
+              ADDR_LOCK_CFG};
     while (background_traffic) begin
       case ($urandom_range(5))
         0:       apb_transfer(1'b1, ADDR_CAPTURE_CFG, 32'($urandom_range(255)), data, slverr, cut);
         1:       apb_transfer(1'b1, ADDR_MISSED_TRIGGERS, 32'h0, data, slverr, cut);
         2:       apb_transfer(1'b1, ADDR_STATUS, 32'h2, data, slverr, cut);
-        default: apb_transfer(1'b0, reads[$urandom_range(10)], 32'h0, data, slverr, cut);
+        default: apb_transfer(1'b0, reads[$urandom_range(11)], 32'h0, data, slverr, cut);
       endcase
       traffic_transfers++;
     end
@@ -1292,6 +1751,7 @@
     apb_read_word(ADDR_LOOP_GAIN, data);
     apb_read_word(ADDR_DFE_TAPS, data);
     apb_read_word(ADDR_CAPTURE_CFG, data);
+    apb_read_word(ADDR_LOCK_CFG, data);
   endtask
 
   // Access: 0 in mid-traffic, then the first access once the bus is free;
@@ -1358,10 +1818,128 @@
     repeat (width) @(negedge pclk);
     presetn = 1'b1;
     apb_transfer(1'b0, ADDR_ID, 32'h0, data, slverr, cut);
-    check(!slverr && data == 32'h5543_0100, "first read after an APB reset");
+    check(!slverr && data == 32'h5543_0101, "first read after an APB reset");
     read_back_all();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Resets while LOCKED
+  // --------------------------------------------------------------------------
+
+  // Locked at 2.0 samples per UI with LOCK_LOST set by a phase step, and with
+  // LOCK_CFG away from its reset value
+  task automatic lock_with_loss(input string label);
+    logic [31:0] status;
+    apb_write_word(ADDR_LOCK_CFG, lock_cfg(200, 6));
+    configure_rate(2.0, KP_DEFAULT, KI_DEFAULT, 128);
+    apb_write_word(ADDR_STATUS, 32'h12);
+    start_engine();
+    wait_for_span(300);
+    u_stimulus.step_phase(0.95);
+    wait_for_span(700);
+    apb_read_word(ADDR_STATUS, status);
+    check(status[4:3] == 2'b11,
+          $sformatf("%s: STATUS 0x%08h before the reset, expected LOCKED and LOCK_LOST", label,
+                    status));
+  endtask
+
+  // Transfers from the first pclk cycle after rst_n rises until one is
+  // accepted, which is then the first access after the core reset
+  task automatic first_access(input bit write, input logic [15:0] address,
+                              input logic [31:0] data, output logic [31:0] read_data);
+    bit slverr;
+    bit cut;
+    int refused;
+    refused = 0;
+    do begin
+      apb_transfer(write, address, data, read_data, slverr, cut);
+      if (slverr)
+        refused++;
+    end while (slverr && refused < 20);
+    check(!slverr, $sformatf("no access to 0x%04h accepted after the core reset", address));
+  endtask
+
+  task automatic core_reset_locked(input bit status_first);
+    logic [31:0] data;
+    string       label;
+    label = status_first ? "core reset while LOCKED, STATUS first"
+                         : "core reset while LOCKED, LOCK_CFG first";
+    lock_with_loss(label);
+    background_traffic = 1'b1;
+    fork
+      traffic();
+    join_none
+    wait_cycles(137);
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(5);
+    background_traffic = 1'b0;
+    @(negedge clk);
+    rst_n    = 1'b1;
+    trig_run = 1'b0;
+    @(negedge pclk);
+    if (status_first) begin
+      first_access(1'b0, ADDR_STATUS, 32'h0, data);
+      check(data == 32'h0, $sformatf("%s: STATUS 0x%08h", label, data));
+      apb_read_word(ADDR_LOCK_CFG, data);
+      check(data == LOCK_CFG_RESET, $sformatf("%s: LOCK_CFG 0x%08h", label, data));
+    end else begin
+      first_access(1'b1, ADDR_LOCK_CFG, lock_cfg(300, 5), data);
+      apb_read_word(ADDR_LOCK_CFG, data);
+      check(data == lock_cfg(300, 5),
+            $sformatf("%s: LOCK_CFG 0x%08h after the first write", label, data));
+      apb_read_word(ADDR_STATUS, data);
+      check(data == 32'h0, $sformatf("%s: STATUS 0x%08h", label, data));
+    end
+    wait_cycles(60);
+    read_back_all();
+  endtask
+
+  // The first read after presetn rises shows the detector as before
+  task automatic apb_reset_locked(input bit keep_lost, input logic [15:0] first);
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit          slverr;
+    bit          cut;
+    string       label;
+    label = $sformatf("APB reset while LOCKED, LOCK_LOST %0d", keep_lost);
+    lock_with_loss(label);
+    if (!keep_lost)
+      apb_write_word(ADDR_STATUS, 32'h10);
+    background_traffic = 1'b1;
+    fork
+      traffic();
+    join_none
+    wait_cycles(93);
+    @(negedge pclk);
+    presetn = 1'b0;
+    background_traffic = 1'b0;
+    repeat (4) @(negedge pclk);
+    presetn = 1'b1;
+    apb_transfer(1'b0, first, 32'h0, data, slverr, cut);
+    expected = first == ADDR_STATUS ? {27'b0, keep_lost, 4'b1001} : lock_cfg(200, 6);
+    check(!slverr && (first == ADDR_STATUS ? data[4:3] == expected[4:3] && data[0] : data == expected),
+          $sformatf("%s: first read of 0x%04h gave 0x%08h", label, first, data));
+    apb_read_word(first == ADDR_STATUS ? ADDR_LOCK_CFG : ADDR_STATUS, data);
+    if (first == ADDR_STATUS)
+      check(data == lock_cfg(200, 6), $sformatf("%s: LOCK_CFG 0x%08h", label, data));
+    else
+      check(data[4:3] == {keep_lost, 1'b1} && data[0], $sformatf("%s: STATUS 0x%08h", label, data));
+    read_back_all();
+    stop_engine();
+    wait_cycles(20);
+  endtask
+
+  task automatic lock_resets();
+    core_reset_locked(1'b1);
+    core_reset_locked(1'b0);
+    apb_reset_locked(1'b1, ADDR_STATUS);
+    apb_reset_locked(1'b0, ADDR_LOCK_CFG);
+    apb_write_word(ADDR_LOCK_CFG, LOCK_CFG_RESET);
+    note_covered("core reset while LOCKED: LOCKED, LOCK_LOST and LOCK_CFG cleared; STATUS and LOCK_CFG as the first access after it");
+    note_covered("APB reset while LOCKED: LOCKED, LOCK_LOST and LOCK_CFG kept; STATUS and LOCK_CFG as the first read after it");
+  endtask
+
   task automatic test_resets();
     int widths [3];
     widths = '{4, 5, 60};
@@ -1396,9 +1974,11 @@
       apb_reset_pulse(4, offset);
     wait_cycles(100);
     stop_engine();
+    note_covered("R6 APB reset alone: pulses of 4, 5 and 30 cycles, engine running");
+
+    lock_resets();
     $display("NOTE resets: %0d background transfers, %0d cut by APB resets", traffic_transfers,
              u_model.apb_cut);
-    note_covered("R6 APB reset alone: pulses of 4, 5 and 30 cycles, engine running");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1420,6 +2000,153 @@
     u_stimulus.burst_invalid_percent  = 0;
   endtask
 
+  // East outputs during an unlocked run: valid slots, and slot pairs whose
+  // decisions or filter output signs differ
+  bit watch_outputs;
+  int watched_valid;
+  int watched_alternations;
+  int watched_sign_changes;
+
+  task automatic watch_east_outputs();
+    while (watch_outputs) begin
+      @(negedge clk);
+      for (int k = 0; k < 8; k++)
+        if (ui_valid[k] === 1'b1)
+          watched_valid++;
+      for (int k = 1; k < 8; k++)
+        if (ui_valid[k] === 1'b1 && ui_valid[k - 1] === 1'b1) begin
+          if (ui_decision[k] !== ui_decision[k - 1])
+            watched_alternations++;
+          if (ui_center[10*k + 9] !== ui_center[10*k - 1])
+            watched_sign_changes++;
+        end
+    end
+  endtask
+
+  // STATUS polled every 50 cycles of a run, each read RUNNING alone
+  task automatic unlocked_run(input string label, input logic [31:0] setting);
+    logic [31:0] status;
+    int          reads;
+    int          locked_reads;
+    apb_write_word(ADDR_LOCK_CFG, setting);
+    apb_write_word(ADDR_STATUS, 32'h12);
+    watched_valid        = 0;
+    watched_alternations = 0;
+    watched_sign_changes = 0;
+    watch_outputs        = 1'b1;
+    fork
+      watch_east_outputs();
+    join_none
+    start_engine();
+    reads        = 0;
+    locked_reads = 0;
+    while (cycle < start_edge + 700) begin
+      wait_cycles(50);
+      apb_read_word(ADDR_STATUS, status);
+      reads++;
+      if (status !== 32'h1)
+        locked_reads++;
+      if (status !== 32'h1 && locked_reads == 1)
+        $display("NOTE invalid: %s, STATUS 0x%08h in cycle s + %0d", label, status,
+                 apb_select_cycle - start_edge - 1);
+    end
+    stop_engine();
+    watch_outputs = 1'b0;
+    wait_cycles(20);
+    check(locked_reads == 0,
+          $sformatf("invalid: %s, %0d of %0d STATUS reads not RUNNING alone", label, locked_reads,
+                    reads));
+  endtask
+
+  // Input marked invalid from the start, and a constant level under DFE taps
+  // larger than its filter output. Both are tried with the reset LOCK_CFG
+  // and with threshold 4095 and window 0, where one counted transition is
+  // enough to lock.
+  task automatic unlocked_inputs();
+    logic [31:0] settings [2];
+    string       label;
+    settings[0] = LOCK_CFG_RESET;
+    settings[1] = lock_cfg(4095, 0);
+
+    u_stimulus.single_invalid_percent = 100;
+    wait_cycles(20);
+    foreach (settings[i]) begin
+      label = $sformatf("adc_valid 0 from the start, LOCK_CFG 0x%08h", settings[i]);
+      unlocked_run(label, settings[i]);
+      check(watched_valid == 0, $sformatf("invalid: %s, %0d valid slots", label, watched_valid));
+    end
+    u_stimulus.single_invalid_percent = 0;
+
+    // h1 of 120 against a filter output of about 50 makes every decision the
+    // opposite of the one before, while the filter output keeps its sign
+    apb_write_word(ADDR_DFE_TAPS, 32'd120);
+    u_stimulus.mode        = MODE_PULSE;
+    u_stimulus.pulse_start = -1;
+    foreach (settings[i])
+      for (int level = 50; level >= -50; level -= 100) begin
+        u_stimulus.pulse_level = level;
+        wait_cycles(20);
+        label = $sformatf("input held at %0d with h1 120, LOCK_CFG 0x%08h", level, settings[i]);
+        unlocked_run(label, settings[i]);
+        $display("NOTE invalid: %s, %0d valid slots, %0d alternations, %0d sign changes", label,
+                 watched_valid, watched_alternations, watched_sign_changes);
+        check(watched_valid > 2000 && watched_alternations * 10 > watched_valid * 7
+              && watched_sign_changes == 0,
+              $sformatf("invalid: %s, decisions do not alternate on a constant filter output",
+                        label));
+      end
+    u_stimulus.mode        = MODE_PRBS;
+    u_stimulus.pulse_level = 50;
+    apb_write_word(ADDR_DFE_TAPS, {6'b0, 10'(dfe_tap(2.5, 2)), 6'b0, 10'(dfe_tap(2.5, 1))});
+    apb_write_word(ADDR_LOCK_CFG, LOCK_CFG_RESET);
+    note_covered("adc_valid 0 from the start and a constant input with alternating DFE decisions: never LOCKED");
+  endtask
+
+  // Input taken away while LOCKED: the 64th span in a row without a counted
+  // transition is bad. A constant input never reaches LOCKED.
+  task automatic lock_without_input();
+    logic [31:0] status;
+    longint      quiet_start;
+    int          losses;
+    apb_write_word(ADDR_STATUS, 32'h12);
+    start_engine();
+    wait_for_span(600);
+    apb_read_word(ADDR_STATUS, status);
+    check(status[4:3] == 2'b01,
+          $sformatf("invalid: STATUS 0x%08h before the input is taken away", status));
+    losses      = u_model.lock_losses;
+    quiet_start = cycle;
+    u_stimulus.single_invalid_percent = 100;
+    while (u_model.lock_losses == losses && cycle < quiet_start + 300)
+      @(negedge clk);
+    apb_read_word(ADDR_STATUS, status);
+    $display("NOTE invalid: lock lost %0d cycles after the input was marked invalid",
+             lock_loss_cycle - quiet_start);
+    check(status[4:3] == 2'b10 && lock_loss_cycle - quiet_start > 64,
+          $sformatf("invalid: STATUS 0x%08h after 64 spans of invalid input", status));
+    u_stimulus.single_invalid_percent = 0;
+    stop_engine();
+    wait_cycles(20);
+
+    // Constant level, and zero, where the DFE taps alone make the decisions
+    // alternate while every filter output is 0
+    u_stimulus.mode        = MODE_PULSE;
+    u_stimulus.pulse_start = -1;
+    for (int level = 0; level < 2; level++) begin
+      u_stimulus.pulse_level = level == 0 ? 50 : 0;
+      apb_write_word(ADDR_STATUS, 32'h12);
+      start_engine();
+      wait_cycles(700);
+      apb_read_word(ADDR_STATUS, status);
+      check(status == 32'h1, $sformatf("invalid: STATUS 0x%08h with the input held at %0d", status,
+                                       u_stimulus.pulse_level));
+      stop_engine();
+      wait_cycles(20);
+    end
+    u_stimulus.mode = MODE_PRBS;
+    note_covered("input marked invalid while LOCKED: lost on the 64th quiet span; constant input never LOCKED");
+  endtask
+
   task automatic test_invalid();
     bring_up(2.5);
     use_prbs(2.5, 0.0, 0.6);
@@ -1435,6 +2162,8 @@
     u_stimulus.set_rate(2.5, 0.0);
     configure_rate(2.5, KP_DEFAULT, KI_DEFAULT, 128);
     locked_window("after invalid words", 1000, 1500);
+    lock_without_input();
+    unlocked_inputs();
     note_covered(unknown_invalid ? "R5 invalid words carrying X" : "R5 invalid words carrying random data");
   endtask
 
@@ -1523,6 +2252,7 @@
     $display("REPORT design review R11: run capture (trig_run or ENABLE falling at each point of a segment, cap_ready high and held low)");
     if (test_name == "workload") begin
       $display("FIGURE throughput_gbps %0.3f", figure_throughput);
+      $display("FIGURE lock_rise_cycles %0d", figure_lock_rise);
       $display("FIGURE load_start_ns %0.1f", load_start_ns);
       $display("FIGURE load_end_ns %0.1f", load_end_ns);
       $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
