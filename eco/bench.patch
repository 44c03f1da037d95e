diff -ruN a/tb/window_engine_tb.sv b/tb/window_engine_tb.sv
--- a/tb/window_engine_tb.sv
+++ b/tb/window_engine_tb.sv
@@ -4,6 +4,9 @@
 
   import window_pkg::*;
 
+  // IDCODE of release 1.2 from the Interface document, with the identity that the straps are set to
+  localparam logic [31:0] IDCODE_EXPECTED = {4'h2, 16'h5e01, MANUFACTURER, 1'b1};
+
   // RUN SETTINGS
   string test_name;
   int unsigned seed;
@@ -105,6 +108,8 @@
   int readies_low_max;
   bit log_releases;
   int release_log[$];
+  bit log_records;
+  int record_log[$];                   // group of each record, -1 for a counter response
 
   // TAP
   localparam int TEST_LOGIC_RESET = 0;
@@ -287,6 +292,8 @@
         record_transfers++;
         if (log_releases && cpl_data[KIND_HI:KIND_LO] == RECORD_RELEASE)
           release_log.push_back(int'(cpl_data[GROUP_HI:GROUP_LO]));
+        if (log_records)
+          record_log.push_back(cpl_data[KIND_HI:KIND_LO] == RECORD_RELEASE ? int'(cpl_data[GROUP_HI:GROUP_LO]) : -1);
         last_record_cycle = cycle;
         last_progress = cycle;
       end
@@ -639,8 +646,8 @@
     bit [63:0] captured;
     tap_ir(IR_IDCODE);
     tap_dr(32, '0, captured);
-    if (!tap_disturbed && captured[31:0] != IDCODE)
-      fail($sformatf("%s: IDCODE read %h, expected %h", where, captured[31:0], IDCODE));
+    if (!tap_disturbed && captured[31:0] != IDCODE_EXPECTED)
+      fail($sformatf("%s: IDCODE read %h, expected %h", where, captured[31:0], IDCODE_EXPECTED));
   endtask
 
   // BIST_CTRL capture returns the request as it stands
@@ -1528,6 +1535,7 @@
     traffic.kind = window_traffic::NONE;
     cpl_mode = CPL_HIGH;
     wait_quiet();
+    last_release_flags();
     for (int rank = 0; rank < 64; rank++)
       model.plan_lane[62][rank] = rank == 0 ? 0 : 1;
     open_window(0, 62, 16'h1234, 64'h1);
@@ -1538,6 +1546,107 @@
     finish_run();
   endtask
 
+  // LAST-RELEASE FLAG
+  // Each group here expects one rank, so every header completes a slot. With cpl_ready high, slots one at a time
+  // give one-slot advances. With cpl_ready low, group 20 completes two slots and group 21 one, each picked on its
+  // own, so the release queue holds two advances of one group and then one of another, back to back. Groups 22
+  // to 35 then complete a slot each, and eleven one-slot advances fill the release queue, the expansion register
+  // and both output registers, so A0 picks nothing more. Groups 40, 41 and 42 then complete 32, 5 and 2 slots,
+  // which become one advance each once cpl_ready rises. Counter reads sent after group 40's first records
+  // alternate with the rest of them.
+  task automatic last_release_flags();
+    bit [15:0] first[64];
+    int groups[$];
+    int first_index;
+    int last_index;
+    int between;
+
+    for (int group = 20; group < 36; group++)
+      groups.push_back(group);
+    groups.push_back(40);
+    groups.push_back(41);
+    groups.push_back(42);
+    groups.push_back(43);
+    sync_lane(0);
+    sync_lane(1);
+    foreach (groups[index]) begin
+      first[groups[index]] = 16'(random.word());
+      void'(push(0, open_packet(groups[index], first[groups[index]], 64'd1 << groups[index])));
+    end
+    sync_lane(0);
+
+    // One slot at a time
+    for (int offset = 0; offset < 2; offset++) begin
+      model.expect_advance(43, first[43] + 16'(offset), 1);
+      void'(push(1, data_packet(43, 43, first[43] + 16'(offset))));
+      wait_seen(43, offset + 1);
+    end
+
+    // Queue and port filled with one-slot advances
+    cpl_mode = CPL_LOW;
+    record_log.delete();
+    log_records = 1'b1;
+    tick(4);
+    for (int step = 0; step < 17; step++) begin
+      int group;
+      int offset;
+      group = step < 2 ? 20 : step + 19;
+      offset = step == 1 ? 1 : 0;
+      model.expect_advance(group, first[group] + 16'(offset), 1);
+      void'(push(group % 2, data_packet(group, group, first[group] + 16'(offset))));
+      wait_lanes();
+      tick(30);
+    end
+
+    // Many slots while A0 is held
+    model.expect_advance(40, first[40], 32);
+    model.expect_advance(41, first[41], 5);
+    model.expect_advance(42, first[42], 2);
+    for (int offset = 0; offset < 32; offset++) begin
+      void'(push(0, data_packet(40, 40, first[40] + 16'(offset))));
+      if (offset < 5)
+        void'(push(1, data_packet(41, 41, first[41] + 16'(offset))));
+      if (offset < 2)
+        void'(push(0, data_packet(42, 42, first[42] + 16'(offset))));
+    end
+    wait_lanes();
+    tick(40);
+
+    // Drain through the skid register, with counter reads in the middle of group 40's records
+    cpl_mode = CPL_RANDOM;
+    cpl_percent = 60;
+    wait_seen(40, 4);
+    cpl_mode = CPL_LOW;
+    for (int index = 0; index < 8; index++) begin
+      void'(push(0, read_packet(22 + 2 * index)));
+      void'(push(1, read_packet(23 + 2 * index)));
+    end
+    tick(30);
+    cpl_mode = CPL_RANDOM;
+    wait_quiet();
+    cpl_mode = CPL_HIGH;
+    log_records = 1'b0;
+
+    // The step must have put responses between the records of group 40's advance
+    first_index = -1;
+    last_index = -1;
+    between = 0;
+    foreach (record_log[index])
+      if (record_log[index] == 40) begin
+        if (first_index < 0)
+          first_index = index;
+        last_index = index;
+      end
+    for (int index = first_index + 1; index < last_index; index++)
+      if (record_log[index] < 0)
+        between++;
+    $display("last-release flags: %0d counter responses between the records of group 40's advance", between);
+    if (between == 0)
+      fail("no counter response came between the records of group 40's advance");
+    if (model.flag_expected.size() != 0)
+      fail($sformatf("%0d release records with an expected bit 32 did not come", model.flag_expected.size()));
+  endtask
+
   // SEQUENCE EDGE TEST
   // Each group stays on one lane, so that its base cannot move unseen
   task automatic test_edges();
@@ -1683,6 +1792,7 @@
       void'(push(lane, data_packet(group, rank_b, 16'h0008)));
       wait_seen(group, 33);
     end
+    last_release_flags();
     finish_run();
   endtask
 
@@ -2018,20 +2128,20 @@
     tap_vector(3, 128'h3, '0, result);
     tap_disturbed = 1'b0;
     tap_dr(32, '0, captured);
-    if (captured[31:0] != IDCODE)
+    if (captured[31:0] != IDCODE_EXPECTED)
       fail($sformatf("IDCODE after trst_n read %h", captured[31:0]));
     tap_ir(IR_BYPASS);
     tap_vector(4, 128'h1, 128'h8, result);
     tap_reset_tms();
     tap_dr(32, '0, captured);
-    if (captured[31:0] != IDCODE)
+    if (captured[31:0] != IDCODE_EXPECTED)
       fail($sformatf("IDCODE after a TMS reset read %h", captured[31:0]));
 
     // IDCODE register shifts TDI through after its 32 bits
     pattern = random.word();
     tap_ir(IR_IDCODE);
     tap_dr(64, {32'h0, pattern[31:0]}, captured);
-    if (captured != {pattern[31:0], IDCODE})
+    if (captured != {pattern[31:0], IDCODE_EXPECTED})
       fail($sformatf("IDCODE scan of 64 bits read %h", captured));
 
     // BYPASS delay for its code and for unused codes
@@ -2049,7 +2159,7 @@
     tap_ir(IR_IDCODE);
     tap_vector(41, (128'd1 << 0) | (128'd1 << 12) | (128'd1 << 15) | (128'd1 << 38) | (128'd1 << 39), '0, result);
     word = {result[38:17], result[12:3]};
-    if (word != IDCODE)
+    if (word != IDCODE_EXPECTED)
       fail($sformatf("IDCODE scan with a pause read %h", word));
 
     // IR shifts its capture out ahead of the new code
@@ -2057,7 +2167,7 @@
     if (result[11:4] != 8'hf5)
       fail($sformatf("IR scan of 8 bits read %h, expected f5", result[11:4]));
     tap_dr(32, '0, captured);
-    if (captured[31:0] != IDCODE)
+    if (captured[31:0] != IDCODE_EXPECTED)
       fail($sformatf("IDCODE after an IR scan of 8 bits read %h", captured[31:0]));
 
     // In test_mode both reset pins drive their domains directly, so the TAP leaves Test-Logic-Reset at the first edge
@@ -2066,7 +2176,7 @@
     tap_vector(1, '0, '0, result);
     tap_disturbed = 1'b0;
     tap_dr(32, '0, captured);
-    if (captured[31:0] != IDCODE)
+    if (captured[31:0] != IDCODE_EXPECTED)
       fail($sformatf("IDCODE after trst_n in test_mode read %h", captured[31:0]));
     pulse_rst(8, 0.3 * period_ns);
     wait_ready(1000);
@@ -2187,7 +2297,7 @@
     wait_ready(5000);
     tap_reset_tms();
     tap_dr(32, '0, word);
-    if (word[31:0] != IDCODE)
+    if (word[31:0] != IDCODE_EXPECTED)
       fail($sformatf("IDCODE after trst_n in mid-BIST read %h", word[31:0]));
     bist_read(status);
     check_status("trst_n in mid-BIST", status, 1, 1, 0, 0, 0, '0);
@@ -2303,6 +2413,7 @@
     readies_low = 0;
     readies_low_max = 0;
     log_releases = 1'b0;
+    log_records = 1'b0;
     tap_state = TEST_LOGIC_RESET;
     tap_disturbed = 1'b0;
     trst_edges = 0;
diff -ruN a/tb/window_ref.sv b/tb/window_ref.sv
--- a/tb/window_ref.sv
+++ b/tb/window_ref.sv
@@ -16,6 +16,9 @@
   localparam int OUT_OF_WINDOW = 2;
   localparam int OTHER = 3;
 
+  // Last release of an advance, from the Interface document rather than the RTL package
+  localparam int LAST_BIT = 32;
+
   int errors;
   int cycle;
 
@@ -51,6 +54,12 @@
   int epoch_received[$];
   int pending[64][$];                  // epochs that may still release, oldest first
 
+  // LAST-RELEASE FLAG
+  bit advance_open;                    // the last release record had bit 32 at 0
+  int advance_group;
+  bit [15:0] advance_next;
+  int flag_expected[int];              // exact bit 32 by group and sequence, set by directed steps
+
   // STATISTICS
   int count_accepted;
   int count_stale;
@@ -60,6 +69,8 @@
   int count_reserved;
   int count_release;
   int count_response;
+  int count_last;
+  int count_flag_checked;
 
   function new();
     errors = 0;
@@ -72,6 +83,9 @@
     count_reserved = 0;
     count_release = 0;
     count_response = 0;
+    count_last = 0;
+    count_flag_checked = 0;
+    advance_open = 1'b0;
     for (int lane = 0; lane < 2; lane++) begin
       lane_count[lane] = 0;
       watermark[lane] = 0;
@@ -129,6 +143,7 @@
 
   // Reset of the clk domain: records and responses in flight may be lost.
   function void reset();
+    advance_open = 1'b0;
     for (int lane = 0; lane < 2; lane++) begin
       reads[lane].delete();
       watermark[lane] = lane_count[lane];
@@ -335,9 +350,9 @@
     group = int'(data[window_pkg::GROUP_HI:window_pkg::GROUP_LO]);
     case (data[window_pkg::KIND_HI:window_pkg::KIND_LO])
       window_pkg::RECORD_RELEASE: begin
-        if ((data & ~{2'b11, 6'h3f, 8'h00, 16'hffff, 64'h0}) != 0)
+        if ((data & ~{2'b11, 6'h3f, 8'h00, 16'hffff, 31'h0, 1'b1, 32'h0}) != 0)
           fail($sformatf("release record %h has bits set outside its fields", data));
-        release_record(group, data[window_pkg::SEQ_HI:window_pkg::SEQ_LO]);
+        release_record(group, data[window_pkg::SEQ_HI:window_pkg::SEQ_LO], data[LAST_BIT]);
       end
       window_pkg::RECORD_COUNTERS: begin
         if ((data & ~{2'b11, 6'h3f, 56'h0, 32'hffff_ffff}) != 0)
@@ -354,9 +369,17 @@
     return epoch_final[id] < 0 ? base_offset[group] : epoch_final[id];
   endfunction
 
-  function void release_record(int group, bit [15:0] sequence_number);
+  function void release_record(int group, bit [15:0] sequence_number, bit last);
     int id;
     bit [15:0] expected;
+
+    // The expansion register sends an advance's records one after another
+    if (advance_open && (group != advance_group || sequence_number != advance_next))
+      fail($sformatf("release of group %0d sequence %h follows a record of group %0d without bit 32, expected sequence %h",
+                     group, sequence_number, advance_group, advance_next));
+    advance_open = 1'b0;
+    last_flag(group, sequence_number, last);
+
     while (pending[group].size() > 1 && epoch_received[pending[group][0]] == epoch_final[pending[group][0]])
       void'(pending[group].pop_front());
     id = pending[group][0];
@@ -370,12 +393,44 @@
       fail($sformatf("release of group %0d sequence %h out of order, expected %h", group, sequence_number, expected));
       return;
     end
+
+    // A release record can carry bit 32 at 0 only if the next slot was complete before it left
+    if (!last && epoch_received[id] + 1 >= epoch_limit(group, id))
+      fail($sformatf("release of group %0d sequence %h has bit 32 at 0, but sequence %h was not complete", group,
+                     sequence_number, sequence_number + 16'd1));
+    if (!last) begin
+      advance_open = 1'b1;
+      advance_group = group;
+      advance_next = sequence_number + 16'd1;
+    end
+
     epoch_received[id]++;
     if (id == epoch[group])
       seen_offset[group] = epoch_received[id];
     count_release++;
   endfunction
 
+  // EXACT FLAGS
+  // Where a directed step knows how the advance loop must split the slots, it gives every record's bit 32.
+  function void expect_advance(int group, bit [15:0] first, int count);
+    for (int index = 0; index < count; index++)
+      flag_expected[group * 65536 + int'(first + 16'(index))] = index == count - 1;
+  endfunction
+
+  function void last_flag(int group, bit [15:0] sequence_number, bit last);
+    int key;
+    key = group * 65536 + int'(sequence_number);
+    if (last)
+      count_last++;
+    if (!flag_expected.exists(key))
+      return;
+    if (last != flag_expected[key])
+      fail($sformatf("release of group %0d sequence %h has bit 32 at %0d, expected %0d", group, sequence_number, last,
+                     flag_expected[key]));
+    flag_expected.delete(key);
+    count_flag_checked++;
+  endfunction
+
   function int saturate(int value);
     return value > 65535 ? 65535 : value;
   endfunction
@@ -476,12 +531,23 @@
       if (reads[lane].size() > 0)
         fail($sformatf("%0d counter reads of lane %0d got no response, first of group %0d",
                        reads[lane].size(), lane, reads[lane][0].group));
+    if (advance_open)
+      fail($sformatf("the advance of group %0d ended without a record with bit 32 (next sequence %h)", advance_group,
+                     advance_next));
+    if (flag_expected.size() > 0) begin
+      int key;
+      void'(flag_expected.first(key));
+      fail($sformatf("%0d release records with an expected bit 32 never came, first of group %0d sequence %h",
+                     flag_expected.size(), key >> 16, 16'(key)));
+    end
   endfunction
 
   function void report();
     $display("model: accepted %0d stale %0d out-of-window %0d opens %0d reads %0d reserved %0d releases %0d responses %0d",
              count_accepted, count_stale, count_oow, count_open, count_read, count_reserved, count_release,
              count_response);
+    $display("model: %0d releases with bit 32, %0d release records checked against an exact bit 32", count_last,
+             count_flag_checked);
   endfunction
 
 endclass
