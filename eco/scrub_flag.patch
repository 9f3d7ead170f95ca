Scrubbers' uncorrectable flag in STATUS bit 11, its enable in IRQ_EN bit 11, register map revision 2

--- a/rtl/kdsp_regs.sv
+++ b/rtl/kdsp_regs.sv
@@ -125,11 +125,11 @@
   localparam logic [5:0] OFFSET_MAILBOX1 = 6'h17;
 
-  localparam logic [31:0] ID_VALUE = {16'h4b44, 8'h01, 4'h0, 4'(MAC_LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4b44, 8'h02, 4'h0, 4'(MAC_LANES)};
 
-  // Bit 11 is left out of every mask. It stays free for the scrubber's
-  // uncorrectable flag of the next stepping.
-  localparam logic [12:0] STICKY_BITS = 13'b1_0111_1111_0001;
+  // Bit 11 is the scrubbers' uncorrectable flag. It reaches irq_err alone, and CORE_IRQ_EN keeps it masked.
+  localparam logic [12:0] STICKY_BITS = 13'b1_1111_1111_0001;
   localparam logic [12:0] ENABLE_BITS = 13'b1_0111_1111_1111;
-  localparam logic [12:0] ERR_BITS = 13'b0_0100_1010_1110;
+  localparam logic [12:0] IRQ_ENABLE_BITS = 13'b1_1111_1111_1111;
+  localparam logic [12:0] ERR_BITS = 13'b0_1100_1010_1110;
   localparam logic [12:0] EVT_BITS = 13'b1_0011_0101_0001;
 
@@ -610,5 +610,5 @@
   assign status_set = {
     write_strobe & access_core_q & (access_addr_q == OFFSET_MAILBOX0),
-    1'b0,
+    imem_ue_events_q[1] | dmem_ue_events_q[3],
     east_overrun,
     west_full,
@@ -678,5 +678,5 @@
       case (access_addr_q)
         OFFSET_CTRL: ctrl_q <= access_wdata_q[4:0];
-        OFFSET_IRQ_EN: irq_enable_q <= access_wdata_q[12:0] & ENABLE_BITS;
+        OFFSET_IRQ_EN: irq_enable_q <= access_wdata_q[12:0] & IRQ_ENABLE_BITS;
         OFFSET_CORE_IRQ_EN: core_irq_enable_q <= access_wdata_q[12:0] & ENABLE_BITS;
         OFFSET_FAULT_CORE: begin
