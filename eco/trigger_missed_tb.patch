# ==========================================================================
# trigger_missed_tb.patch : TRIGGER_MISSED and ID checks in the testbench
# ==========================================================================

diff -ruN a/tb/usedom_cdr_tb.sv b/tb/usedom_cdr_tb.sv
--- a/tb/usedom_cdr_tb.sv
+++ b/tb/usedom_cdr_tb.sv
@@ -643,6 +643,29 @@
     end
   end
 
+  // Model's first missed trigger since the last start
+  longint miss_start;
+  longint miss_cycle;
+  int     misses_seen;
+
+  initial begin
+    miss_start  = -1;
+    miss_cycle  = -1;
+    misses_seen = 0;
+  end
+
+  always @(negedge clk) begin
+    if (miss_start != start_edge) begin
+      miss_start = start_edge;
+      miss_cycle = -1;
+    end
+    if (u_model.missed_total != misses_seen) begin
+      misses_seen = u_model.missed_total;
+      if (miss_cycle < 0 && cycle > start_edge)
+        miss_cycle = cycle;
+    end
+  end
+
   // Cycle of span j at the east outputs
   function automatic longint span_cycle(input longint span);
     return start_edge + 11 + span;
diff -ruN a/tb/usedom_cdr_tb_tests.svh b/tb/usedom_cdr_tb_tests.svh
--- a/tb/usedom_cdr_tb_tests.svh
+++ b/tb/usedom_cdr_tb_tests.svh
@@ -12,6 +12,8 @@
   localparam int KP_DEFAULT = 14;
   localparam int KI_DEFAULT = 22;
 
+  localparam logic [31:0] ID_VALUE = 32'h5543_0102;
+
   real    figure_throughput;
   int     figure_latency;
   int     figure_lock_rise;
@@ -1285,6 +1287,9 @@
     wait_cycles(30);
     apb_read_word(ADDR_MISSED_TRIGGERS, data);
     check(data == 32'h0, "MISSED_TRIGGERS counted triggers after a core reset");
+    apb_read_word(ADDR_STATUS, data);
+    check(data == 32'h0, $sformatf("STATUS 0x%08h after triggers while stopped after a core reset",
+                                   data));
     configure_rate(2.0, KP_DEFAULT, KI_DEFAULT, 20);
     start_engine();
     trigger_at(start_edge + 20);
@@ -1406,6 +1411,119 @@
 
     // A stop at each point of one segment
     stops_in_segment();
+
+    missed_flag_trials();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // TRIGGER_MISSED at known cycles
+  // --------------------------------------------------------------------------
+
+  // Run from planned_start with trigger pulses on the listed spans (-1 for
+  // none) and a STATUS access executed in cycle s + offset. A pulse on span j
+  // is tested in cycle s + j + 10, so a miss reads 1 from cycle s + j + 11.
+  // The run stops in cycle s + stop, or s + offset + 30 if stop < 0, and the
+  // readout is drained before the return.
+  task automatic miss_run(input int pre_depth, input int spans [3], input int offset,
+                          input int stop, input int ready, input bit write,
+                          input logic [31:0] data, output logic [31:0] read_data);
+    longint select;
+    longint previous;
+    set_pre_depth(pre_depth);
+    apb_write_word(ADDR_MISSED_TRIGGERS, 32'h0);
+    apb_write_word(ADDR_STATUS, 32'h32);
+    ready_policy = ready;
+    previous     = start_edge;
+    fork
+      begin
+        while (start_edge == previous)
+          @(posedge clk);
+        foreach (spans[i])
+          if (spans[i] >= 0)
+            trigger_at(span_cycle(spans[i]));
+      end
+    join_none
+    planned_start(offset, -1, stop, select);
+    access_at(select, write, ADDR_STATUS, data, read_data);
+    while (cycle < start_edge + 1 + (stop < 0 ? offset : stop) + 30)
+      @(negedge clk);
+    trig_run = 1'b0;
+    wait_cycles(20);
+    ready_policy = READY_HIGH;
+    wait_drained(2000);
+  endtask
+
+  // STATUS read in the cycle in which the miss is counted and in the next.
+  // The other bits are RUNNING and those given.
+  task automatic miss_bracket(input string label, input int pre_depth, input int spans [3],
+                              input int ready, input int miss, input logic [31:0] others);
+    logic [31:0] status;
+    miss_run(pre_depth, spans, miss - 1, -1, ready, 1'b0, 32'h0, status);
+    check(status == (others | 32'h1),
+          $sformatf("%s: STATUS 0x%08h in cycle s + %0d, before the miss is counted", label,
+                    status, miss - 1));
+    check(miss_cycle - start_edge - 1 == miss,
+          $sformatf("%s: the model counts the miss from cycle s + %0d, expected s + %0d", label,
+                    miss_cycle - start_edge - 1, miss));
+    expect_read(ADDR_MISSED_TRIGGERS, 32'h1, {label, ": MISSED_TRIGGERS after the run"});
+    expect_read(ADDR_STATUS, 32'h20, {label, ": STATUS after the stop"});
+    miss_run(pre_depth, spans, miss, -1, ready, 1'b0, 32'h0, status);
+    check(status == (others | 32'h21),
+          $sformatf("%s: STATUS 0x%08h in cycle s + %0d, the first after the miss", label, status,
+                    miss));
+  endtask
+
+  // Zero data, so that no other event sets a STATUS bit
+  task automatic missed_flag_trials();
+    logic [31:0] status;
+    calibrate_access();
+    u_stimulus.mode = MODE_ZERO;
+
+    // Each cause of a miss: PRE_DEPTH words not yet written, a segment
+    // already triggered, and no write bank after two segments with PRE_DEPTH
+    // 0 while cap_ready is low
+    miss_bracket("miss before PRE_DEPTH words", 100, '{20, -1, -1}, READY_HIGH, 31, 32'h0);
+    miss_bracket("miss on a triggered segment", 16, '{20, 40, -1}, READY_HIGH, 51, 32'h0);
+    miss_bracket("miss with both banks closed", 0, '{0, 256, 520}, READY_LOW, 531, 32'h4);
+    note_covered("TRIGGER_MISSED from the cycle after the miss for each cause, with STATUS read in both cycles");
+
+    // Clearing writes in the cycle of a miss and in the next
+    miss_run(100, '{20, -1, -1}, 30, -1, READY_HIGH, 1'b1, 32'h20, status);
+    expect_read(ADDR_STATUS, 32'h20, "TRIGGER_MISSED cleared in the cycle of a miss");
+    miss_run(100, '{20, -1, -1}, 31, -1, READY_HIGH, 1'b1, 32'h20, status);
+    expect_read(ADDR_STATUS, 32'h0, "TRIGGER_MISSED cleared in the cycle after a miss");
+    miss_run(100, '{20, -1, -1}, 31, -1, READY_HIGH, 1'b1, 32'hFFFF_FFDF, status);
+    expect_read(ADDR_STATUS, 32'h20, "TRIGGER_MISSED after writing 0 to bit 5");
+    note_covered("TRIGGER_MISSED set and cleared in one cycle: set wins");
+
+    // Trigger in the first cycle without run, which is still active, and in
+    // the next, which is not
+    miss_run(100, '{30, -1, -1}, 35, 40, READY_HIGH, 1'b0, 32'h0, status);
+    check(status == 32'h1, $sformatf("trigger in the stop cycle: STATUS 0x%08h in cycle s + 35",
+                                     status));
+    expect_read(ADDR_MISSED_TRIGGERS, 32'h1, "MISSED_TRIGGERS after a trigger in the stop cycle");
+    expect_read(ADDR_STATUS, 32'h20, "STATUS after a trigger in the stop cycle");
+    miss_run(100, '{31, -1, -1}, 35, 40, READY_HIGH, 1'b0, 32'h0, status);
+    expect_read(ADDR_MISSED_TRIGGERS, 32'h0, "MISSED_TRIGGERS after a trigger one cycle after the stop");
+    expect_read(ADDR_STATUS, 32'h0, "STATUS after a trigger one cycle after the stop");
+
+    // Stop by ENABLE while set, and the next start
+    apb_write_word(ADDR_STATUS, 32'h32);
+    set_pre_depth(100);
+    start_engine();
+    trigger_at(span_cycle(20));
+    wait_cycles(20);
+    apb_write_word(ADDR_CTRL, 32'h0);
+    wait_cycles(20);
+    expect_read(ADDR_STATUS, 32'h20, "TRIGGER_MISSED after ENABLE written 0");
+    stop_engine();
+    apb_write_word(ADDR_CTRL, 32'h1);
+    start_engine();
+    wait_cycles(30);
+    expect_read(ADDR_STATUS, 32'h21, "TRIGGER_MISSED after a restart");
+    stop_engine();
+    wait_cycles(20);
+    note_covered("TRIGGER_MISSED kept by stops by trig_run and by ENABLE and by a restart; pulses in cycles without a span ignored");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1570,7 +1688,7 @@
     power_on();
 
     // Reset values
-    expect_read(ADDR_ID, 32'h5543_0101, "ID");
+    expect_read(ADDR_ID, ID_VALUE, "ID");
     expect_read(ADDR_CTRL, 32'h0, "CTRL reset");
     expect_read(ADDR_UI_PERIOD, 32'h1000_0000, "UI_PERIOD reset");
     expect_read(ADDR_LOOP_GAIN, 32'h0000_160E, "LOOP_GAIN reset");
@@ -1599,7 +1717,7 @@
     apb_write_word(ADDR_PHASE, 32'hFFFF_FFFF);
     apb_write_word(ADDR_UI_LENGTH, 32'hFFFF_FFFF);
     apb_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
-    expect_read(ADDR_ID, 32'h5543_0101, "ID after a write");
+    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
     expect_read(ADDR_PHASE, 32'h0, "PHASE after a write");
     expect_read(ADDR_UI_LENGTH, 32'h0, "UI_LENGTH after a write");
     expect_read(ADDR_STATUS, 32'h0, "STATUS after a write");
@@ -1674,16 +1792,21 @@
     stop_engine();
     wait_cycles(10);
     apb_read_word(ADDR_STATUS, data);
-    check(data == 32'h6, $sformatf("STATUS 0x%08h, expected SLIP and CAPTURE_PENDING", data));
+    check(data == 32'h26,
+          $sformatf("STATUS 0x%08h, expected SLIP, CAPTURE_PENDING and TRIGGER_MISSED", data));
     apb_read_word(ADDR_SLIP_COUNT, data);
     apb_read_word(ADDR_MISSED_TRIGGERS, data);
     check(data == 32'h1, $sformatf("MISSED_TRIGGERS %0d, expected 1", data));
     apb_read_word(ADDR_PHASE, data);
     apb_read_word(ADDR_UI_LENGTH, data);
     apb_write_word(ADDR_STATUS, 32'h5);
-    expect_read(ADDR_STATUS, 32'h6, "STATUS after writing 0 to SLIP");
+    expect_read(ADDR_STATUS, 32'h26, "STATUS after writing 0 to SLIP and TRIGGER_MISSED");
     apb_write_word(ADDR_STATUS, 32'h2);
-    expect_read(ADDR_STATUS, 32'h4, "STATUS after writing 1 to SLIP");
+    expect_read(ADDR_STATUS, 32'h24, "STATUS after writing 1 to SLIP");
+    apb_write_word(ADDR_STATUS, 32'hFFFF_FFDF);
+    expect_read(ADDR_STATUS, 32'h24, "STATUS after writing 1 to every bit but TRIGGER_MISSED");
+    apb_write_word(ADDR_STATUS, 32'h20);
+    expect_read(ADDR_STATUS, 32'h4, "STATUS after writing 1 to TRIGGER_MISSED");
     apb_write_word(ADDR_SLIP_COUNT, 32'hFFFF_FFFF);
     expect_read(ADDR_SLIP_COUNT, 32'h0, "SLIP_COUNT after a write");
     apb_write_word(ADDR_MISSED_TRIGGERS, 32'h0);
@@ -1691,7 +1814,7 @@
     ready_policy = READY_HIGH;
     wait_drained(2000);
     expect_read(ADDR_STATUS, 32'h0, "STATUS after the readout");
-    note_covered("STATUS bits, W1C SLIP, counters cleared by writes, PHASE and UI_LENGTH");
+    note_covered("STATUS bits, W1C SLIP and TRIGGER_MISSED, counters cleared by writes, PHASE and UI_LENGTH");
 
     // MISSED_TRIGGERS saturates: every active cycle misses while both banks are closed
     set_pre_depth(0);
@@ -1715,6 +1838,21 @@
     expect_read(ADDR_MISSED_TRIGGERS, 32'hFFFF, "MISSED_TRIGGERS saturated");
     wait_drained(2000);
     note_covered("MISSED_TRIGGERS saturates at 65535; span index modulo 8192 in capture words");
+
+    // One more miss with the count held at 65535, on zero data so that no
+    // other STATUS bit is set
+    u_stimulus.mode = MODE_ZERO;
+    apb_write_word(ADDR_STATUS, 32'h32);
+    expect_read(ADDR_STATUS, 32'h0, "STATUS cleared with MISSED_TRIGGERS at 65535");
+    set_pre_depth(100);
+    start_engine();
+    trigger_at(span_cycle(20));
+    wait_cycles(20);
+    stop_engine();
+    wait_cycles(10);
+    expect_read(ADDR_MISSED_TRIGGERS, 32'hFFFF, "MISSED_TRIGGERS after a miss at 65535");
+    expect_read(ADDR_STATUS, 32'h20, "TRIGGER_MISSED after a miss at 65535");
+    note_covered("TRIGGER_MISSED set by a miss while MISSED_TRIGGERS is saturated");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1818,7 +1956,8 @@
     repeat (width) @(negedge pclk);
     presetn = 1'b1;
     apb_transfer(1'b0, ADDR_ID, 32'h0, data, slverr, cut);
-    check(!slverr && data == 32'h5543_0101, "first read after an APB reset");
+    check(!slverr && data == ID_VALUE,
+          $sformatf("first read after an APB reset: ID 0x%08h, apb_slverr %0d", data, slverr));
     read_back_all();
   endtask
 
@@ -1940,6 +2079,110 @@
     note_covered("APB reset while LOCKED: LOCKED, LOCK_LOST and LOCK_CFG kept; STATUS and LOCK_CFG as the first read after it");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Resets while TRIGGER_MISSED is set
+  // --------------------------------------------------------------------------
+
+  // Running at 2.0 samples per UI with TRIGGER_MISSED set by a trigger
+  // before PRE_DEPTH words
+  task automatic missed_flag_set(input string label);
+    logic [31:0] status;
+    configure_rate(2.0, KP_DEFAULT, KI_DEFAULT, 128);
+    apb_write_word(ADDR_STATUS, 32'h32);
+    start_engine();
+    trigger_at(span_cycle(5));
+    wait_cycles(20);
+    apb_read_word(ADDR_STATUS, status);
+    check(status[5] && status[0],
+          $sformatf("%s: STATUS 0x%08h before the reset, expected RUNNING and TRIGGER_MISSED",
+                    label, status));
+  endtask
+
+  // The core reset lasts 80 cycles, so that the background transfer cut by
+  // it has ended when rst_n rises and the first access is set up in the
+  // first pclk cycle after the rise. Transfers are refused until the core
+  // has left its reset, and the first one accepted is checked.
+  task automatic core_reset_missed(input logic [15:0] first);
+    logic [31:0] data;
+    logic [15:0] second;
+    longint      rise;
+    bit          slverr;
+    bit          cut;
+    string       label;
+    label  = $sformatf("core reset while TRIGGER_MISSED, first access to 0x%04h", first);
+    second = first == ADDR_ID ? ADDR_STATUS : ADDR_ID;
+    missed_flag_set(label);
+    background_traffic = 1'b1;
+    fork
+      traffic();
+    join_none
+    wait_cycles(83);
+    @(negedge clk);
+    rst_n = 1'b0;
+    background_traffic = 1'b0;
+    wait_cycles(80);
+    rst_n    = 1'b1;
+    trig_run = 1'b0;
+    rise     = cycle;
+    apb_transfer(1'b0, first, 32'h0, data, slverr, cut);
+    check(apb_select_cycle <= rise + 10,
+          $sformatf("%s: first transfer set up %0d cycles after rst_n rose", label,
+                    apb_select_cycle - rise));
+    $display("NOTE %s: transfer set up %0d cycles after rst_n rose answered %s", label,
+             apb_select_cycle - rise, slverr ? "apb_slverr" : "OKAY");
+    if (slverr)
+      first_access(1'b0, first, 32'h0, data);
+    check(data == (first == ADDR_ID ? ID_VALUE : 32'h0),
+          $sformatf("%s: first read gave 0x%08h", label, data));
+    apb_read_word(second, data);
+    check(data == (second == ADDR_ID ? ID_VALUE : 32'h0),
+          $sformatf("%s: read of 0x%04h gave 0x%08h", label, second, data));
+    wait_cycles(60);
+    read_back_all();
+  endtask
+
+  // The first read after presetn rises shows TRIGGER_MISSED as before
+  task automatic apb_reset_missed(input logic [15:0] first);
+    logic [31:0] data;
+    logic [15:0] second;
+    bit          slverr;
+    bit          cut;
+    string       label;
+    label  = $sformatf("APB reset while TRIGGER_MISSED, first access to 0x%04h", first);
+    second = first == ADDR_ID ? ADDR_STATUS : ADDR_ID;
+    missed_flag_set(label);
+    background_traffic = 1'b1;
+    fork
+      traffic();
+    join_none
+    wait_cycles(71);
+    @(negedge pclk);
+    presetn = 1'b0;
+    background_traffic = 1'b0;
+    repeat (4) @(negedge pclk);
+    presetn = 1'b1;
+    apb_transfer(1'b0, first, 32'h0, data, slverr, cut);
+    check(!slverr && (first == ADDR_ID ? data == ID_VALUE : data[5] && data[0]),
+          $sformatf("%s: first read gave 0x%08h, apb_slverr %0d", label, data, slverr));
+    apb_read_word(second, data);
+    check(second == ADDR_ID ? data == ID_VALUE : data[5] && data[0],
+          $sformatf("%s: read of 0x%04h gave 0x%08h", label, second, data));
+    read_back_all();
+    stop_engine();
+    wait_cycles(20);
+    apb_read_word(ADDR_STATUS, data);
+    check(data[5], $sformatf("%s: STATUS 0x%08h after the stop", label, data));
+  endtask
+
+  task automatic missed_resets();
+    core_reset_missed(ADDR_STATUS);
+    core_reset_missed(ADDR_ID);
+    apb_reset_missed(ADDR_STATUS);
+    apb_reset_missed(ADDR_ID);
+    note_covered("core reset while TRIGGER_MISSED: cleared; STATUS and ID as the first access after it");
+    note_covered("APB reset while TRIGGER_MISSED: kept; STATUS and ID as the first read after it");
+  endtask
+
   task automatic test_resets();
     int widths [3];
     widths = '{4, 5, 60};
@@ -1977,6 +2220,7 @@
     note_covered("R6 APB reset alone: pulses of 4, 5 and 30 cycles, engine running");
 
     lock_resets();
+    missed_resets();
     $display("NOTE resets: %0d background transfers, %0d cut by APB resets", traffic_transfers,
              u_model.apb_cut);
   endtask
