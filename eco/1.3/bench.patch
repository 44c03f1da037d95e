diff -ruN a/tb/window_engine_tb.sv b/tb/window_engine_tb.sv
--- a/tb/window_engine_tb.sv
+++ b/tb/window_engine_tb.sv
@@ -14,6 +14,7 @@
   real clk_half;
   real tck_half;
   int cycle_limit;
+  int error_limit;
 
   // PORTS
   logic clk;
@@ -71,12 +72,14 @@
   localparam int CPL_HIGH = 0;
   localparam int CPL_RANDOM = 1;
   localparam int CPL_LOW = 2;
+  localparam int CPL_PERIODIC = 3;
 
   int cycle;
   bit started;
   string timeout_what;
   int cpl_mode;
   int cpl_percent;
+  int cpl_period;                      // cpl_ready high one cycle in cpl_period
 
   bit lane_valid[2];
   bit [95:0] lane_data[2];
@@ -129,6 +132,7 @@
   localparam int EXIT2_IR = 14;
   localparam int UPDATE_IR = 15;
 
+  bit tck_run = 1'b1;
   int tap_state;
   bit tap_disturbed;
   int trst_edges;
@@ -147,6 +151,10 @@
   bit [63:0] tap_data;
   bit tap_background;
   int tap_background_reads;
+  bit tap_watch;
+  int tap_watch_cycles;
+  int tap_watch_enable;                // cycles with tdo_en high
+  int tap_watch_data;                  // cycles with tdo high
   bit [63:0] loaded_mask[64];
   int loaded_rank[64];
   bit [15:0] loaded_next[64];
@@ -157,7 +165,7 @@
   endfunction
 
   task automatic stop_on_errors();
-    if (model.errors >= 10) begin
+    if (model.errors >= error_limit) begin
       $display("BENCH FAIL: %0d mismatches in run %s, stopped at cycle %0d", model.errors, test_name, cycle);
       $finish(0);
     end
@@ -190,11 +198,16 @@
       #(clk_half) clk = ~clk;
   end
 
+  // tck stops at the level it holds when tck_run falls, and its next edge comes a half period after it rises
   initial begin
     tck = 1'b0;
     tck_half = 10.0;
-    forever
-      #(tck_half) tck = ~tck;
+    forever begin
+      wait (tck_run);
+      #(tck_half);
+      if (tck_run)
+        tck = ~tck;
+    end
   end
 
   // PACKETS
@@ -327,6 +340,7 @@
     case (cpl_mode)
       CPL_LOW: cpl_ready <= 1'b0;
       CPL_RANDOM: cpl_ready <= random.below(100) < cpl_percent;
+      CPL_PERIODIC: cpl_ready <= cycle % cpl_period == 0;
       default: cpl_ready <= 1'b1;
     endcase
 
@@ -551,6 +565,16 @@
         fail($sformatf("tdo changed in TAP state %0d", tap_state));
     end
 
+  // tdo and tdo_en sampled at every clk edge while the TAP is held in reset
+  always @(posedge clk)
+    if (tap_watch) begin
+      tap_watch_cycles++;
+      if (tdo_en !== 1'b0)
+        tap_watch_enable++;
+      if (tdo !== 1'b0)
+        tap_watch_data++;
+    end
+
   // One process runs every TAP scan, so that a scan is not copied into each caller
   localparam int SCAN_VECTOR = 0;
   localparam int SCAN_IR = 1;
@@ -1115,8 +1139,8 @@
       wait_quiet();
     end
 
-    // Steady clash on one pointer macro. The turn passes at every clash, so each lane takes a packet at least
-    // every other cycle.
+    // Steady clash on one pointer macro. A lane issues at every such clash and the turn passes, so each lane
+    // takes a packet at least every other cycle.
     begin
       int rank;
       int tickets[2][$];
@@ -1508,8 +1532,11 @@
   endtask
 
   // COUNTER READ TEST
+  // The run counters begins with the reads on both lanes, since the bench keeps to twelve runs.
   task automatic test_counters();
-    cycle_limit = 30000;
+    cycle_limit = 40000;
+    read_share(2, 2000);
+    read_share(4, 3000);
     for (int group = 0; group < 64; group++)
       for (int rank = 0; rank < 64; rank++)
         model.plan_lane[group][rank] = group % 2;
@@ -2116,7 +2143,8 @@
     bit [40:0] status;
     bit [127:0] result;
     bit [31:0] word;
-    cycle_limit = 40000;
+    cycle_limit = 60000;
+    error_limit = 20;
     traffic.random_plan();
     traffic.random_settings();
     traffic.active_high = 7;
@@ -2191,6 +2219,10 @@
     bist_read(status);
     check_status("before any run", status, 0, 0, 0, 0, 0, '0);
     read_idcode("final read");
+    traffic.kind = window_traffic::NONE;
+    cpl_mode = CPL_HIGH;
+    wait_quiet();
+    tap_stopped_resets();
     finish_run();
   endtask
 
@@ -2369,6 +2401,243 @@
     finish_run();
   endtask
 
+  // COUNTER READS ON BOTH LANES
+  // From an idle engine after reset both lanes offer a counter read in every cycle, lane 0 for even groups and lane
+  // 1 for odd ones. With cpl_ready high one cycle in period the response queue stays full, one entry frees every
+  // period cycles, and the lanes must take the freed entries in turn. A lane then takes a read every 2 * period
+  // cycles, and we allow twice that between two reads of one lane, which covers the phase of the first clash.
+  task automatic read_share(int period, int cycles);
+    string pattern;
+    int first_cycle;
+    int first_ticket[2];
+    int next_group[2];
+    int taken[2];
+    int longest[2];
+    int total;
+    pattern = $sformatf("one_in_%0d", period);
+    pulse_rst(8, 0.5 * period_ns);
+    wait_ready(1000);
+    cpl_period = period;
+    cpl_mode = CPL_PERIODIC;
+    for (int lane = 0; lane < 2; lane++) begin
+      first_ticket[lane] = taken_cycle[lane].size();
+      next_group[lane] = 0;
+    end
+    first_cycle = cycle;
+    repeat (cycles) begin
+      for (int lane = 0; lane < 2; lane++)
+        while (stimulus.queued(lane) < 2) begin
+          void'(push(lane, read_packet(2 * (next_group[lane] % 31) + lane)));
+          next_group[lane]++;
+        end
+      tick();
+    end
+
+    // Reads taken in the window and the longest stretch without one
+    total = 0;
+    for (int lane = 0; lane < 2; lane++) begin
+      int previous;
+      previous = first_cycle;
+      taken[lane] = 0;
+      longest[lane] = 0;
+      for (int ticket = first_ticket[lane]; ticket < taken_cycle[lane].size(); ticket++) begin
+        if (taken_cycle[lane][ticket] - previous > longest[lane])
+          longest[lane] = taken_cycle[lane][ticket] - previous;
+        previous = taken_cycle[lane][ticket];
+        taken[lane]++;
+      end
+      if (cycle - previous > longest[lane])
+        longest[lane] = cycle - previous;
+      total += taken[lane];
+    end
+    $display("cpl_ready %s: lane 0 took %0d reads and lane 1 %0d in %0d cycles, longest gaps %0d and %0d cycles",
+             pattern, taken[0], taken[1], cycles, longest[0], longest[1]);
+    for (int lane = 0; lane < 2; lane++) begin
+      $display("FIGURE reads_%s_lane%0d %0d", pattern, lane, taken[lane]);
+      $display("FIGURE longest_gap_%s_lane%0d %0d", pattern, lane, longest[lane]);
+    end
+
+    if (10 * total < 9 * cycles / period)
+      fail($sformatf("cpl_ready %s: only %0d reads taken in %0d cycles", pattern, total, cycles));
+    for (int lane = 0; lane < 2; lane++) begin
+      if (10 * (2 * taken[lane] - total) > total || 10 * (total - 2 * taken[lane]) > total)
+        fail($sformatf("cpl_ready %s: lane %0d took %0d of %0d reads, not within 10%% of half", pattern, lane,
+                       taken[lane], total));
+      if (longest[lane] > 4 * period)
+        fail($sformatf("cpl_ready %s: lane %0d went %0d cycles without taking a read, more than %0d", pattern, lane,
+                       longest[lane], 4 * period));
+    end
+    cpl_mode = CPL_HIGH;
+    wait_quiet();
+  endtask
+
+  task automatic test_read_share();
+    cycle_limit = 20000;
+    read_share(2, 2000);
+    read_share(4, 3000);
+    finish_run();
+  endtask
+
+  // TAP RESET WITH TCK STOPPED
+  task automatic stop_tck(bit level);
+    if (tck != level)
+      @(tck);
+    tck_run = 1'b0;
+  endtask
+
+  // tms is low from the first edge, so the TAP moves to Run-Test/Idle at the third rising edge after trst_n rises
+  task automatic restart_tck();
+    bit [127:0] captured;
+    tms = 1'b0;
+    tdi = 1'b0;
+    tck_run = 1'b1;
+    tap_vector(4, '0, '0, captured);
+    tap_disturbed = 1'b0;
+  endtask
+
+  task automatic watch_tap();
+    tap_watch_cycles = 0;
+    tap_watch_enable = 0;
+    tap_watch_data = 0;
+    tap_watch = 1'b1;
+  endtask
+
+  function automatic void check_watch(string where);
+    string text;
+    tap_watch = 1'b0;
+    text = $sformatf("%s: tdo_en high in %0d and tdo high in %0d of %0d cycles up to Run-Test/Idle", where,
+                     tap_watch_enable, tap_watch_data, tap_watch_cycles);
+    $display("%s", text);
+    if (tap_watch_enable > 0 || tap_watch_data > 0)
+      fail(text);
+  endfunction
+
+  function automatic string level_name(bit level);
+    if (level)
+      return "high";
+    return "low";
+  endfunction
+
+  task automatic check_idcode_selected(string where);
+    bit [63:0] captured;
+    tap_dr(32, '0, captured);
+    if (captured[31:0] != IDCODE_EXPECTED)
+      fail($sformatf("%s: a data register scan without an instruction read %h, not IDCODE", where, captured[31:0]));
+  endtask
+
+  // Shift-DR of IDCODE with tdo carrying bit 12, which is 1, when tck stops
+  task automatic shift_reset(bit level);
+    bit [127:0] captured;
+    string where;
+    where = $sformatf("trst_n in Shift-DR with tck stopped %s", level_name(level));
+    fork
+      pulse_rst(8, 0.5 * period_ns);
+      pulse_trst(2);
+    join
+    wait_ready(1000);
+    tap_reset_tms();
+    tap_vector(15 + level, 128'h1, '0, captured);
+    stop_tck(level);
+    tick(2);
+    if (tdo_en !== 1'b1 || tdo !== 1'b1)
+      fail($sformatf("%s: tdo_en %b and tdo %b before trst_n, expected 1 and 1", where, tdo_en, tdo));
+
+    #(0.4 * period_ns);
+    trst_n = 1'b0;
+    watch_tap();
+    #(150 * period_ns);
+    trst_n = 1'b1;
+    tick(20);
+    restart_tck();
+    check_watch(where);
+    check_idcode_selected(where);
+  endtask
+
+  // trst_n in mid-BIST with tck stopped. The request falls with trst_n, so the run is aborted and the readies rise
+  // after the request crossing, the wait of 64 cycles and the sweep of 134. We allow 16 cycles for the crossing and
+  // the abort, where a run that goes on keeps the readies low for about 850 more.
+  localparam int ABORT_WAIT_SWEEP = 64 + 134;
+  localparam int ABORT_MARGIN = 16;
+
+  task automatic bist_reset(int length_ns, bit level);
+    bit [40:0] status;
+    string where;
+    int fall_cycle;
+    int rise;
+    where = $sformatf("trst_n for %0d ns in mid-BIST with tck stopped %s", length_ns, level_name(level));
+    wait_quiet();
+    bist_write(1'b1);
+    wait_accept_off(1000);
+    model.close_all();
+    tick(123);
+    stop_tck(level);
+    tick();
+
+    #(0.4 * period_ns);
+    trst_n = 1'b0;
+    fall_cycle = cycle;
+    watch_tap();
+    #(length_ns);
+    trst_n = 1'b1;
+    wait_ready(5000);
+    rise = cycle - fall_cycle;
+    $display("%s: the readies rose %0d cycles after trst_n fell", where, rise);
+    $display("FIGURE readies_after_trst_%0dns %0d", length_ns, rise);
+    if (rise > ABORT_WAIT_SWEEP + ABORT_MARGIN)
+      fail($sformatf("%s: the readies rose %0d cycles after trst_n fell, more than %0d for an aborted run", where, rise,
+                     ABORT_WAIT_SWEEP + ABORT_MARGIN));
+    if (rise < ABORT_WAIT_SWEEP)
+      fail($sformatf("%s: the readies rose %0d cycles after trst_n fell, before the wait and the sweep", where, rise));
+
+    restart_tck();
+    check_watch(where);
+    check_idcode_selected(where);
+    bist_read(status);
+    check_status(where, status, 1, 1, 0, 0, 0, '0);
+    bist_write(1'b0);
+  endtask
+
+  // Power-up with trst_n low and tck stopped
+  task automatic tap_power_up();
+    bit [40:0] status;
+    readies_low_max = 0;
+    tick(200);
+    if (readies_low_max > 0)
+      fail("the readies fell at power-up with trst_n low, so a BIST run started");
+    trst_n = 1'b1;
+    tick(20);
+    restart_tck();
+    check_watch("power-up");
+    check_idcode_selected("power-up");
+    bist_read(status);
+    check_status("power-up", status, 0, 0, 0, 0, 0, '0);
+    bist_write(1'b0);
+  endtask
+
+  task automatic tap_stopped_resets();
+    // Shift-DR, tck stopped at each level
+    shift_reset(1'b0);
+    shift_reset(1'b1);
+
+    // Mid-BIST, from the shortest trst_n to several tck cycles
+    bist_reset(1, 1'b0);
+    bist_reset(3, 1'b1);
+    bist_reset(20, 1'b0);
+    bist_reset(118, 1'b1);
+  endtask
+
+  // Each part is judged on its own, so these runs stop only at their twentieth mismatch. The run tap ends with the
+  // parts after power-up, since the bench keeps to twelve runs. The power-up part stays out of it, because a
+  // simulator that starts its flops at random applies no asynchronous reset without an edge.
+  task automatic test_tap_reset();
+    cycle_limit = 40000;
+    error_limit = 20;
+    cpl_mode = CPL_HIGH;
+    tap_power_up();
+    tap_stopped_resets();
+    finish_run();
+  endtask
+
   // RUN
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2383,6 +2652,7 @@
     started = 1'b0;
     timeout_what = "";
     cycle_limit = 100000;
+    error_limit = 10;
     traffic.kind = window_traffic::NONE;
     cpl_mode = CPL_HIGH;
     cpl_percent = 100;
@@ -2422,8 +2692,13 @@
     tap_background = 1'b0;
     tap_background_reads = 0;
     macro_fault_pkg::fault_enable = 1'b0;
+    tap_watch = 1'b0;
 
-    // Both resets from time 0
+    // Both resets from time 0. The run tap_reset keeps trst_n low and tck stopped through power-up.
+    if (test_name == "tap_reset") begin
+      tck_run = 1'b0;
+      watch_tap();
+    end
     rst_n = 1'b0;
     trst_n = 1'b0;
     tms = 1'b1;
@@ -2438,15 +2713,17 @@
     cpl_ready = 1'b1;
     $display("run %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
     #(2.5 * 2.0 * tck_half);
-    trst_n = 1'b1;
+    if (tck_run)
+      trst_n = 1'b1;
     tick(10);
     #(0.3 * period_ns);
     rst_n = 1'b1;
     wait_ready(1000);
     x_checks = 1'b1;
-    tap_reset_tms();
+    if (tck_run)
+      tap_reset_tms();
 
-    if (!(test_name inside {"random", "lockstep", "repeats", "drops", "open", "counters", "edges", "resets", "crossings", "tap", "bist", "workload"})) begin
+    if (!(test_name inside {"random", "lockstep", "repeats", "drops", "open", "counters", "edges", "resets", "crossings", "tap", "bist", "workload", "read_share", "tap_reset"})) begin
       $display("BENCH FAIL: unknown test %s", test_name);
       $finish(0);
     end
@@ -2526,4 +2803,16 @@
       test_workload();
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "read_share")
+      test_read_share();
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "tap_reset")
+      test_tap_reset();
+  end
+
 endmodule
