--- a/model/cheget_l1d_model_pkg.sv
+++ b/model/cheget_l1d_model_pkg.sv
@@ -129,6 +129,14 @@
     bit [511:0]  data;
   } eviction_t;
 
+  // Events of one cycle: their counts and the one that the record takes
+  typedef struct {
+    int          corrected;
+    int          uncorrected;
+    bit [31:0]   info;
+    bit [39:0]   addr;
+  } event_cycle_t;
+
   class cheget_l1d_model;
 
     // Memory image in request order, over the L2 contents
@@ -174,6 +182,7 @@
     int unsigned uncorrected_count;
     bit [31:0] err_info;
     bit [39:0] err_addr;
+    event_cycle_t recent_cycles [$];
     bit [31:0] inj_ctrl;
     bit [31:0] inj_data_lo;
     bit [31:0] inj_data_hi;
@@ -237,6 +246,9 @@
       corrected_count = 0;
       uncorrected_count = 0;
       candidate_valid = 0;
+      cycle_corrected = 0;
+      cycle_uncorrected = 0;
+      recent_cycles.delete();
       err_info = '0;
       err_addr = '0;
       inj_ctrl = '0;
@@ -331,6 +343,8 @@
 
     // Events found in one cycle: an uncorrected one wins, then the lowest
     // bank, then the lowest way
+    int cycle_corrected;
+    int cycle_uncorrected;
     bit candidate_valid;
     bit candidate_uncorrected;
     bit candidate_tag;
@@ -341,8 +355,13 @@
 
     function void error_event(bit uncorrected, bit is_tag, int bank, int way, bit [7:0] syndrome, bit [39:0] addr);
       bit better;
-      if (uncorrected) count_uncorrected();
-      else count_corrected();
+      if (uncorrected) begin
+        count_uncorrected();
+        cycle_uncorrected++;
+      end else begin
+        count_corrected();
+        cycle_corrected++;
+      end
       better = !candidate_valid || (uncorrected && !candidate_uncorrected) ||
                (uncorrected == candidate_uncorrected && (bank < candidate_bank || (bank == candidate_bank && way < candidate_way)));
       if (better) begin
@@ -357,17 +376,34 @@
     endfunction
 
     function void end_of_cycle();
+      event_cycle_t events;
       if (!candidate_valid) return;
-      err_info = '0;
-      err_info[0] = 1'b1;
-      err_info[1] = candidate_uncorrected;
-      err_info[2] = candidate_tag;
-      err_info[4:3] = candidate_way[1:0];
-      err_info[15:8] = candidate_tag ? 8'h00 : candidate_syndrome;
-      err_addr = candidate_tag ? {candidate_addr[39:6], 6'b000000} : {candidate_addr[39:3], 3'b000};
+      events.corrected = cycle_corrected;
+      events.uncorrected = cycle_uncorrected;
+      events.info = '0;
+      events.info[0] = 1'b1;
+      events.info[1] = candidate_uncorrected;
+      events.info[2] = candidate_tag;
+      events.info[4:3] = candidate_way[1:0];
+      events.info[15:8] = candidate_tag ? 8'h00 : candidate_syndrome;
+      events.addr = candidate_tag ? {candidate_addr[39:6], 6'b000000} : {candidate_addr[39:3], 3'b000};
+      record(events);
+
+      // A few cycles are kept for a clearing write that meets one of them
+      recent_cycles.push_back(events);
+      if (recent_cycles.size() > 8) void'(recent_cycles.pop_front());
+      cycle_corrected = 0;
+      cycle_uncorrected = 0;
       candidate_valid = 0;
     endfunction
 
+    // An uncorrected event stays in the record until a write clears it
+    function void record(event_cycle_t events);
+      if (err_info[0] && err_info[1]) return;
+      err_info = events.info;
+      err_addr = events.addr;
+    endfunction
+
     function void data_event(bit uncorrected, int way, bit [7:0] syndrome, bit [39:0] addr);
       error_event(uncorrected, 0, addr[4:3], way, syndrome, addr);
     endfunction
@@ -693,11 +729,27 @@
       endcase
     endfunction
 
-    // Returns PSLVERR
-    function bit register_write(bit [11:0] addr, bit [31:0] value);
+    // Returns PSLVERR. A clearing write that met the oldest of the last
+    // cycles_kept cycles with events, which the model has already seen, leaves
+    // the events of those cycles counted and recorded.
+    function bit register_write(bit [11:0] addr, bit [31:0] value, int cycles_kept = 0);
+      int first;
+      first = recent_cycles.size() - cycles_kept;
+      if (first < 0) first = 0;
       case (addr)
-        REG_CORR_COUNT:   corrected_count = 0;
-        REG_UNCORR_COUNT: uncorrected_count = 0;
+        REG_CORR_COUNT: begin
+          corrected_count = 0;
+          for (int i = first; i < recent_cycles.size(); i++) corrected_count += recent_cycles[i].corrected;
+        end
+        REG_UNCORR_COUNT: begin
+          uncorrected_count = 0;
+          for (int i = first; i < recent_cycles.size(); i++) uncorrected_count += recent_cycles[i].uncorrected;
+        end
+        REG_ERR_INFO: begin
+          err_info = '0;
+          err_addr = '0;
+          for (int i = first; i < recent_cycles.size(); i++) record(recent_cycles[i]);
+        end
         REG_INJ_CTRL:     inj_ctrl = value & 32'h0000_0007;
         REG_INJ_DATA_LO:  inj_data_lo = value;
         REG_INJ_DATA_HI:  inj_data_hi = value;
