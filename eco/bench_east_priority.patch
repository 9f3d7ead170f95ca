Testbench for the east stream's priority: no gap behind core loads, and each lost read stalls the load one cycle

--- a/tb/kdsp_tb.sv
+++ b/tb/kdsp_tb.sv
@@ -2315,9 +2315,68 @@
     check_dmem(0, 1023, 0);
 
-    // the reserve absorbs the first one or two lost reads of a burst
+    // the east stream goes first, so the loads leave no gap
     if (east_cycles.size() >= 256) begin
       gaps = int'(east_cycles[255] - east_cycles[0] + 1) - 256;
       $display("[%0d] 16 conflicting loads left %0d gaps in 256 east words", clk_cycles, gaps);
-      if (gaps < 14 || gaps > 15) fail($sformatf("%0d gaps, expected 14 or 15", gaps));
+      if (gaps != 0) fail($sformatf("%0d gaps, expected none", gaps));
+    end
+    test_east_stall();
+  endtask
+
+  // A load into the streamed bank waits for the rest of the burst, one stall
+  // cycle for each read it loses. The program brackets each load with two CTRL
+  // stores, which west_ready shows, behind bursts of these lengths.
+  localparam int STALL_BURSTS [3] = '{64, 64, 96};
+
+  task automatic test_east_stall();
+    longint span [3];
+    longint after_last [3];
+    longint stall [3];
+    int first;
+    int offset;
+    int gaps;
+
+    $display("[%0d] core loads behind east bursts", clk_cycles);
+    reload_program("east_stall");
+    west_enable = 0;
+    west_queue.delete();
+    host_reg_write(REG_WEST_BASE, 32'h300);
+    host_reg_write(REG_WEST_LENGTH, 32'd16);
+    first = east_words.size();
+    ready_changes.delete();
+    ready_watch = 1;
+    host_reg_write(REG_CTRL, CTRL_RUN | CTRL_EAST);
+    model_finish();
+    wait_end();
+    ready_watch = 0;
+    check_mailboxes();
+    check_no_resync();
+    check_east(first);
+    check_dmem(0, 1023, 0);
+    if (ready_changes.size() != 6 || east_words.size() != first + 224) begin
+      fail($sformatf("%0d CTRL stores and %0d east words seen, expected 6 and 224", ready_changes.size(),
+                     east_words.size() - first));
+      return;
+    end
+
+    // each burst leaves without a gap, and the second store follows its last word at a fixed distance
+    offset = first;
+    foreach (STALL_BURSTS[index]) begin
+      gaps = int'(east_cycles[offset + STALL_BURSTS[index] - 1] - east_cycles[offset] + 1) - STALL_BURSTS[index];
+      if (gaps != 0) fail($sformatf("burst %0d: %0d gaps in east_valid", index, gaps));
+      span[index] = ready_changes[2 * index + 1] - ready_changes[2 * index];
+      after_last[index] = ready_changes[2 * index + 1] - east_cycles[offset + STALL_BURSTS[index] - 1];
+      stall[index] = span[index] - span[0];
+      offset += STALL_BURSTS[index];
+    end
+    $display("[%0d] load stalls of %0d and %0d cycles behind bursts of %0d and %0d words", clk_cycles, stall[1],
+             stall[2], STALL_BURSTS[1], STALL_BURSTS[2]);
+    if (stall[1] <= 0) fail($sformatf("a load into the streamed bank stalled %0d cycles", stall[1]));
+    if (stall[2] - stall[1] != STALL_BURSTS[2] - STALL_BURSTS[1]) begin
+      fail($sformatf("%0d more words stalled the load %0d more cycles", STALL_BURSTS[2] - STALL_BURSTS[1],
+                     stall[2] - stall[1]));
+    end
+    if (after_last[1] != after_last[2]) begin
+      fail($sformatf("second store %0d and %0d cycles after the last east word", after_last[1], after_last[2]));
     end
   endtask
