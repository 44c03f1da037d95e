diff -ruN a/rtl/top/issue_arbiter.sv b/rtl/top/issue_arbiter.sv
--- a/rtl/top/issue_arbiter.sv
+++ b/rtl/top/issue_arbiter.sv
@@ -52,6 +52,8 @@
   assign clash = macro_clash || bank_clash || read_clash;
 
   // round-robin turn, lane 0 wins a clash while turn is low
+  // The turn passes only when a lane issues in a clash. Passed in a clash that no lane can take, it
+  // falls into step with a periodic cpl_ready and leaves one lane waiting.
   logic              turn;
   logic [1:0]        yield;
 
@@ -60,7 +62,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) turn <= 1'b0;
-    else if (clash && !hold) turn <= !turn;
+    else if (clash && !hold && |issue) turn <= !turn;
   end
 
   // ISSUE
diff -ruN a/rtl/top/tap_controller.sv b/rtl/top/tap_controller.sv
--- a/rtl/top/tap_controller.sv
+++ b/rtl/top/tap_controller.sv
@@ -63,7 +63,9 @@
   end
 
   // STATE MACHINE
-  always_ff @(posedge tck)
+  // The TAP's registers clear asynchronously, so trst_n resets the TAP with tck stopped. The release
+  // still comes through the synchronizer.
+  always_ff @(posedge tck or negedge tap_rst_n)
     if (!tap_rst_n)
       state <= TEST_LOGIC_RESET;
     else
@@ -97,8 +99,10 @@
     else if (state == SHIFT_IR)
       ir_shift <= {tdi, ir_shift[3:1]};
 
-  always_ff @(posedge tck)
-    if (!tap_rst_n || state == TEST_LOGIC_RESET)
+  always_ff @(posedge tck or negedge tap_rst_n)
+    if (!tap_rst_n)
+      instruction <= IR_IDCODE;
+    else if (state == TEST_LOGIC_RESET)
       instruction <= IR_IDCODE;
     else if (state == UPDATE_IR)
       instruction <= ir_shift;
@@ -132,14 +136,16 @@
       endcase
 
   // BIST REQUEST
-  always_ff @(posedge tck)
-    if (!tap_rst_n || state == TEST_LOGIC_RESET)
+  always_ff @(posedge tck or negedge tap_rst_n)
+    if (!tap_rst_n)
+      bist_request <= 1'b0;
+    else if (state == TEST_LOGIC_RESET)
       bist_request <= 1'b0;
     else if (state == UPDATE_DR && instruction == IR_BIST_CTRL)
       bist_request <= dr_shift[0];
 
   // TEST DATA OUTPUT
-  always_ff @(negedge tck)
+  always_ff @(negedge tck or negedge tap_rst_n)
     if (!tap_rst_n) begin
       tdo <= 1'b0;
       tdo_en <= 1'b0;
