Testbench and model for the scrubbers' uncorrectable flag and register map revision 2

--- a/model/kdsp_model.sv
+++ b/model/kdsp_model.sv
@@ -38,7 +38,8 @@
   localparam int STATUS_EAST_OVERRUN = 10;
   localparam int STATUS_MAILBOX      = 12;
-  localparam logic [31:0] STATUS_MASK = 32'h0000_17FF;
+  localparam logic [31:0] STATUS_MASK = 32'h0000_1FFF;
+  localparam logic [31:0] CORE_IRQ_MASK = 32'h0000_17FF;
 
-  localparam logic [31:0] ID_MAGIC = 32'h4B44_0100;
+  localparam logic [31:0] ID_MAGIC = 32'h4B44_0200;
 
   // trap causes
@@ -345,5 +346,5 @@
         REG_STATUS: status = status & ~(data & STATUS_MASK);
         REG_IRQ_EN: irq_en = data & STATUS_MASK;
-        REG_CORE_IRQ_EN: core_irq_en = data & STATUS_MASK;
+        REG_CORE_IRQ_EN: core_irq_en = data & CORE_IRQ_MASK;
         REG_ERR_IMEM: begin
           imem_ce_count = 0;
--- a/tb/kdsp_tb.sv
+++ b/tb/kdsp_tb.sv
@@ -366,5 +366,5 @@
     logic [31:0] id;
     reg_read(REG_ID, id);
-    if (id[31:8] !== 24'h4B4401 || id[7:4] !== 4'd0 || !(id[3:0] inside {4'd1, 4'd2})) begin
+    if (id[31:8] !== 24'h4B4402 || id[7:4] !== 4'd0 || !(id[3:0] inside {4'd1, 4'd2})) begin
       fail($sformatf("ID reads %08h", id));
     end
@@ -818,4 +818,5 @@
       fail($sformatf("STATUS %08h, model %08h", status, model.status));
     end
+    if (status[11] !== 1'b0) fail($sformatf("STATUS %08h: fetches, loads and east reads set the scrubber flag", status));
     check_mailboxes();
     check_no_resync();
@@ -856,5 +857,5 @@
     if (dmem_count[15:0] != dmem_ce) fail($sformatf("DMEM scrubber corrected %0d words, expected %0d", dmem_count[15:0], dmem_ce));
     reg_read(REG_STATUS, status);
-    if ((status & 32'h0000_00F0) != 32'h0000_00F0) fail($sformatf("STATUS %08h after scrubbing", status));
+    if ((status & 32'h0000_08F0) != 32'h0000_08F0) fail($sformatf("STATUS %08h after scrubbing", status));
     host_reg_write(REG_CTRL, 32'd0);
 
@@ -2440,5 +2441,6 @@
       logic [31:0] mask;
       case (offsets[index])
-        REG_IRQ_EN, REG_CORE_IRQ_EN: mask = 32'h0000_17FF;
+        REG_IRQ_EN: mask = 32'h0000_1FFF;
+        REG_CORE_IRQ_EN: mask = 32'h0000_17FF;
         REG_FAULT_CORE: mask = 32'h0103_0F1F;
         REG_INJECT_ADDR: mask = 32'h0000_1FFC;
@@ -2450,5 +2452,5 @@
       reg_write(offsets[index], 32'h7FFF_FFFF);
       if (offsets[index] == REG_ID) begin
-        expect_read(REGS + 14'(offsets[index]), 32'h4B44_0100 | 32'(lanes), "ID after a write");
+        expect_read(REGS + 14'(offsets[index]), 32'h4B44_0200 | 32'(lanes), "ID after a write");
       end else begin
         expect_read(REGS + 14'(offsets[index]), 32'h7FFF_FFFF & mask, $sformatf("register %02h", offsets[index]));
@@ -2543,4 +2545,72 @@
     test_read_data_ignored();
     test_imem_scrub_after_write();
+    test_scrub_flag();
+  endtask
+
+  // STATUS bit 11 is set by an uncorrectable word that a scrubber finds, and
+  // IRQ_EN bit 11 puts it onto irq_err
+  localparam int IRQ_PIN_BOUND = 40;
+
+  task automatic scrub_until_flag(logic [31:0] ctrl, logic [31:0] expected, string what);
+    logic [31:0] status;
+    int polls;
+    host_reg_write(REG_CTRL, ctrl);
+    polls = 0;
+    do begin
+      fab_wait(20);
+      reg_read(REG_STATUS, status);
+      polls++;
+    end while (!status[11] && polls < 200);
+    host_reg_write(REG_CTRL, 32'd0);
+    if (status !== expected) fail($sformatf("STATUS %08h after the %s scrubber, expected %08h", status, what, expected));
+  endtask
+
+  task automatic expect_irq_err(bit level, string what);
+    int cycles;
+    wait_pin(1, level, IRQ_PIN_BOUND, cycles);
+    if (irq_err !== level) fail($sformatf("irq_err not %b within %0d cycles %s", level, IRQ_PIN_BOUND, what));
+  endtask
+
+  task automatic test_scrub_flag();
+    $display("[%0d] scrubber uncorrectable flag", clk_cycles);
+    clear_memories();
+    host_reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    host_reg_write(REG_IRQ_EN, 32'd0);
+    inject_word(14'h1A40, 32'h5A5A_0F0F, 32'h0000_0300, 7'h00);
+    inject_word(14'h0E80, 32'h0F0F_5A5A, 32'h0006_0000, 7'h00);
+
+    // a host read of the word sets DMEM_UE alone
+    expect_read(14'h1A40, 32'h5A5A_0F0F ^ 32'h0000_0300, "uncorrectable DMEM word");
+    expect_read(REGS + 14'(REG_STATUS), 32'h0000_0080, "STATUS after a host read of an uncorrectable word");
+    host_reg_write(REG_STATUS, 32'h0000_0080);
+
+    // enable the flag alone onto irq_err, and let the DMEM scrubber find the word
+    host_reg_write(REG_IRQ_EN, 32'h0000_0800);
+    expect_irq_err(0, "with STATUS clear");
+    scrub_until_flag(CTRL_DMEM_SCRUB, 32'h0000_0880, "DMEM");
+    expect_irq_err(1, "after the DMEM scrubber's find");
+
+    // irq_err follows the enable
+    host_reg_write(REG_IRQ_EN, 32'h0000_0080);
+    expect_irq_err(1, "with DMEM_UE enabled");
+    host_reg_write(REG_IRQ_EN, 32'h0000_177F);
+    expect_irq_err(0, "with the flag and DMEM_UE masked");
+    host_reg_write(REG_IRQ_EN, 32'h0000_0800);
+    expect_irq_err(1, "with the flag enabled again");
+
+    // only a 1 written to bit 11 clears it
+    host_reg_write(REG_STATUS, 32'hFFFF_F7FF);
+    expect_read(REGS + 14'(REG_STATUS), 32'h0000_0800, "STATUS after a write of 0 to bit 11");
+    expect_irq_err(1, "after a write of 0 to the flag");
+    host_reg_write(REG_STATUS, 32'h0000_0800);
+    expect_read(REGS + 14'(REG_STATUS), 32'd0, "STATUS after a write of 1 to bit 11");
+    expect_irq_err(0, "after the flag was cleared");
+
+    // the IMEM scrubber sets it too
+    scrub_until_flag(CTRL_IMEM_SCRUB, 32'h0000_0820, "IMEM");
+    expect_irq_err(1, "after the IMEM scrubber's find");
+    host_reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    host_reg_write(REG_IRQ_EN, 32'd0);
+    expect_irq_err(0, "after the test");
   endtask
 
