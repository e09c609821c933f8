--- a/rtl/cheget_regs.sv
+++ b/rtl/cheget_regs.sv
@@ -1,4 +1,4 @@
-// Error counters, last error, injection controls and the fault pulses
+// Error counters, error record, injection controls and the fault pulses
 module cheget_regs
   import cheget_pkg::*;
 (
@@ -72,6 +72,8 @@
   logic [39:0]  held_addr;
   logic         any_event;
   logic         any_held;
+  logic         info_clear;
+  logic         info_record;
 
   logic         write_access;
   logic         mapped;
@@ -160,7 +162,11 @@
     end
   end
 
-  // last error
+  // Error record. An uncorrected event stays until software clears it with
+  // a write, and an event in the cycle of that write is recorded after all.
+  assign info_clear = write_access && reg_addr == ADDR_ERR_INFO;
+  assign info_record = any_held && (!(info_valid && info_uncorrected) || info_clear);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       info_valid <= 1'b0;
@@ -169,13 +175,20 @@
       info_way <= '0;
       info_syndrome <= '0;
       info_addr <= '0;
-    end else if (any_held) begin
+    end else if (info_record) begin
       info_valid <= 1'b1;
       info_uncorrected <= held_uncorrected;
       info_tag <= held_tag;
       info_way <= held_way;
       info_syndrome <= held_syndrome;
       info_addr <= held_addr;
+    end else if (info_clear) begin
+      info_valid <= 1'b0;
+      info_uncorrected <= 1'b0;
+      info_tag <= 1'b0;
+      info_way <= '0;
+      info_syndrome <= '0;
+      info_addr <= '0;
     end
   end
 
@@ -285,6 +298,7 @@
       end
       ADDR_ERR_INFO: begin
         read_value = {16'd0, info_syndrome, 3'd0, info_way, info_tag, info_uncorrected, info_valid};
+        writable = 1'b1;
       end
       ADDR_ERR_ADDR_LO: begin
         read_value = info_addr[31:0];
