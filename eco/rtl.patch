diff -ruN a/rtl/common/tie_strap.sv b/rtl/common/tie_strap.sv
--- a/rtl/common/tie_strap.sv
+++ b/rtl/common/tie_strap.sv
@@ -0,0 +1,24 @@
+// Constant bit on a pair of tie cells, of which the metal joins one.
+module tie_strap #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Both cells stay, so that the bit can be changed in metal alone.
+  (* keep *)
+  TIEHIx1_ASAP7_75t_R u_high (
+    .H (high)
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_R u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
diff -ruN a/rtl/common/window_pkg.sv b/rtl/common/window_pkg.sv
--- a/rtl/common/window_pkg.sv
+++ b/rtl/common/window_pkg.sv
@@ -36,6 +36,7 @@
   localparam int OOW_LO = 16;
   localparam int STALE_HI = 15;
   localparam int STALE_LO = 0;
+  localparam int LAST_BIT = 32;           // last record of an advance
 
   // TIMING OF THE DRAIN BEFORE AN OPEN
   localparam int DRAIN_WAIT = 4;          // cycles from the last credit home to a settled pending event
@@ -52,7 +53,9 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'h8;
   localparam logic [3:0] IR_BIST_STATUS = 4'h9;
   localparam logic [3:0] IR_BYPASS = 4'hf;
-  localparam logic [31:0] IDCODE = 32'h15e0_1001;
+  localparam logic [31:0] IDCODE = 32'h25e0_1001;  // bits 11:1 come from the manufacturer straps
+  localparam int MANUFACTURER_BITS = 11;
+  localparam logic [MANUFACTURER_BITS-1:0] MANUFACTURER = 11'h000;  // set in metal on the released top
   localparam int STATUS_BITS = 41;
 
 endpackage
diff -ruN a/rtl/top/completion_port.sv b/rtl/top/completion_port.sv
--- a/rtl/top/completion_port.sv
+++ b/rtl/top/completion_port.sv
@@ -208,6 +208,7 @@
       record[KIND_HI:KIND_LO] = RECORD_RELEASE;
       record[GROUP_HI:GROUP_LO] = expand_group;
       record[SEQ_HI:SEQ_LO] = expand_sequence;
+      record[LAST_BIT] = expand_left == 6'd1;
     end else begin
       record[KIND_HI:KIND_LO] = RECORD_COUNTERS;
       record[GROUP_HI:GROUP_LO] = response_group[response_read];
diff -ruN a/rtl/top/tap_controller.sv b/rtl/top/tap_controller.sv
--- a/rtl/top/tap_controller.sv
+++ b/rtl/top/tap_controller.sv
@@ -42,6 +42,7 @@
   logic [STATUS_BITS-1:0] dr_shift;
   logic done_seen;
   logic [STATUS_BITS-1:0] status_capture;
+  logic [MANUFACTURER_BITS-1:0] manufacturer_id;
 
   // RESET
   reset_sync u_reset_sync (
@@ -51,6 +52,16 @@
     .rst_n_sync  (tap_rst_n)
   );
 
+  // MANUFACTURER IDENTITY
+  // Each bit has its own pair of tie cells, so the identity can be changed in metal alone.
+  for (genvar index = 0; index < MANUFACTURER_BITS; index++) begin : g_manufacturer
+    tie_strap #(
+      .VALUE (MANUFACTURER[index])
+    ) u_strap (
+      .value (manufacturer_id[index])
+    );
+  end
+
   // STATE MACHINE
   always_ff @(posedge tck)
     if (!tap_rst_n)
@@ -108,7 +119,7 @@
   always_ff @(posedge tck)
     if (state == CAPTURE_DR)
       case (instruction)
-        IR_IDCODE:      dr_shift <= {{(STATUS_BITS - 32){1'b0}}, IDCODE};
+        IR_IDCODE:      dr_shift <= {{(STATUS_BITS - 32){1'b0}}, IDCODE[31:12], manufacturer_id, IDCODE[0]};
         IR_BIST_CTRL:   dr_shift <= {{(STATUS_BITS - 1){1'b0}}, bist_request};
         IR_BIST_STATUS: dr_shift <= status_capture;
         default:        dr_shift <= '0;
