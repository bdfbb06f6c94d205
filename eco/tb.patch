--- a/tb/ingoda_tb.sv
+++ b/tb/ingoda_tb.sv
@@ -85,7 +85,7 @@
     .spi_miso(spi_miso)
   );
 
-  ingoda_model model = new(LANES);
+  ingoda_model model = new(LANES, 1);
 
   realtime core_period = 8.51;
   string test_name = "workload";
@@ -243,6 +243,12 @@
     if (irq !== model.irq()) fail($sformatf("irq %b, expected %b", irq, model.irq()));
   endtask
 
+  // irq high at any core clock edge since the flag was last cleared
+  bit irq_seen = 0;
+  always @(posedge core_clk) begin
+    if (irq === 1'b1) irq_seen = 1;
+  end
+
   // Watchdog
   initial begin
     realtime limit = 3.0e6;
@@ -414,7 +420,7 @@
     early.delete();
     early_times.delete();
     reg_read(REG_STATUS, data);
-    model.status = data[7:0];
+    model.status = data[8:0];
     reg_write(REG_STATUS, 16'h00FF);
     reg_read(REG_LINE_COUNT, data);
     model.line_count = data;
@@ -780,7 +786,7 @@
   endtask
 
   // One event that sets the given STATUS bit; objects 1 to 17 are written.
-  function automatic void status_event(int status_bit);
+  task automatic status_event(int status_bit);
     bit [15:0] words[$];
     case (status_bit)
       BIT_OBJECT_OVERFLOW: begin
@@ -813,17 +819,57 @@
         encode_reserved(5, words);
         send(words);
       end
+      BIT_LINE_TARGET: begin
+        reg_write(REG_LINE_TARGET, 16'(model.line_count + 2));
+        send_span(1, 0, 10);
+        send_line_end();
+        send_line_end();
+      end
       default: ;
     endcase
-  endfunction
+  endtask
+
+  // STATUS.line_target, the whole of STATUS and irq after a step of the
+  // line-target checks
+  task automatic line_target_check(bit expected, string step);
+    bit [15:0] data;
+    reg_read(REG_STATUS, data);
+    if (data[BIT_LINE_TARGET] !== expected) fail($sformatf("line_target %b %s, expected %b", data[BIT_LINE_TARGET], step, expected));
+    if (data !== model.read_register(REG_STATUS)) fail($sformatf("STATUS read %04h %s, expected %04h", data, step, model.read_register(REG_STATUS)));
+    check_irq();
+  endtask
 
   task automatic test_errors();
     int bist_cycles;
     bit [15:0] data;
     power_on(0, bist_cycles);
 
+    // Release 1.0 firmware never writes LINE_TARGET, so traffic and a core
+    // reset, which brings the count to the target's reset value of 0, must
+    // leave STATUS and irq as they were in release 1.0.
+    reg_write(REG_IRQ_ENABLE, 16'h01FF);
+    irq_seen = 0;
+    send_attribute(3, make_attribute(1, 2, 3, 4, 255, 5, 0));
+    for (int line = 0; line < 3; line++) begin
+      send_span(3, 10 * line, 10 * line + 20);
+      send_line_end();
+    end
+    drain();
+    reg_write(REG_CONTROL, 16'h0002);
+    reg_check(REG_LINE_COUNT);
+    reg_write(REG_CONTROL, 16'h0000);
+    send_line_end();
+    drain();
+    reg_read(REG_STATUS, data);
+    if (data !== 16'h0000) fail($sformatf("STATUS read %04h with LINE_TARGET never written, expected 0000", data));
+    if (irq_seen) fail("irq rose with LINE_TARGET never written");
+    reg_check(REG_LINE_COUNT);
+    power_on(0, bist_cycles);
+
     // Reset values, unused addresses, read-only registers
     for (int address = 0; address <= 7; address++) reg_check(address);
+    reg_check(REG_REVISION);
+    reg_check(8'h09);
     reg_check(8'h7F);
     reg_write(REG_ID, 16'hFFFF);
     reg_write(8'h07, 16'hFFFF);
@@ -834,6 +880,26 @@
     reg_check(REG_BIST_STATUS);
     reg_check(REG_LINE_COUNT);
 
+    // Identification, LINE_TARGET, spare bits of IRQ_ENABLE
+    reg_read(REG_ID, data);
+    if (data !== 16'h1D00 + 16'(LANES)) fail($sformatf("ID read %04h, expected %04h", data, 16'h1D00 + 16'(LANES)));
+    reg_read(REG_REVISION, data);
+    if (data !== 16'h0001) fail($sformatf("REVISION read %04h, expected 0001", data));
+    reg_write(REG_REVISION, 16'hFFFF);
+    reg_check(REG_REVISION);
+    reg_write(8'h09, 16'hFFFF);
+    reg_check(8'h09);
+    reg_write(REG_LINE_TARGET, 16'hA5C3);
+    reg_read(REG_LINE_TARGET, data);
+    if (data !== 16'hA5C3) fail($sformatf("LINE_TARGET read %04h after a write of a5c3", data));
+    reg_write(REG_LINE_TARGET, 16'h5A3C);
+    reg_check(REG_LINE_TARGET);
+    reg_write(REG_IRQ_ENABLE, 16'hFFFF);
+    reg_check(REG_IRQ_ENABLE);
+    reg_check(REG_STATUS);
+    check_irq();
+    reg_write(REG_IRQ_ENABLE, 16'h0000);
+
     // Page width limits
     reg_write(REG_PAGE_WIDTH, 16'd0);
     reg_check(REG_PAGE_WIDTH);
@@ -939,7 +1005,7 @@
     status_check_clear();
 
     // Each enable alone, with its own event and with another bit's event
-    for (int b = 0; b < 8; b++) begin
+    for (int b = 0; b <= BIT_LINE_TARGET; b++) begin
       if (b == BIT_FIFO_OVERFLOW) continue;
       reg_write(REG_IRQ_ENABLE, 16'h1 << b);
       status_event(b == BIT_SPAN_EMPTY ? BIT_SPAN_ORDER : BIT_SPAN_EMPTY);
@@ -1074,7 +1140,7 @@
       received = u_engine.starts - starts_before;
       if (received != sent) fail($sformatf("%0d blank lines sent before overflow, %0d records", sent, received));
       reg_write(REG_STATUS, 16'h00FF);
-      model.status = 0;
+      model.status[7:0] = 0;
       reg_read(REG_LINE_COUNT, data);
       model.line_count = data;
       exact_mode = 1;
@@ -1091,6 +1157,8 @@
 
   task automatic test_band();
     int bist_cycles;
+    int target;
+    bit [15:0] data;
     power_on(0, bist_cycles);
 
     // The last line of a band holds one span of object 5. The next band's
@@ -1127,8 +1195,166 @@
       status_check_clear();
     end
     reg_check(REG_LINE_COUNT);
+
+    // Line target with its enable, reached in the middle of a band and
+    // counted exactly: clear one line before, set at the target, and not set
+    // again by the lines after it
+    send_attribute(5, make_attribute(90, 80, 70, 60, 180, 3, 0));
+    target_lines(3);
+    drain();
+    reg_write(REG_IRQ_ENABLE, 16'h0100);
+    target = model.line_count + 3;
+    reg_write(REG_LINE_TARGET, 16'(target));
+    irq_seen = 0;
+    target_lines(2);
+    drain();
+    line_target_check(0, "one line before the target");
+    if (irq_seen) fail("irq rose before the line target");
+    target_lines(1);
+    drain();
+    line_target_check(1, "at the target");
+    reg_write(REG_STATUS, 16'h00FF);
+    line_target_check(1, "after a write of 00ff to STATUS");
+    reg_write(REG_STATUS, 16'h0100);
+    line_target_check(0, "after its clear");
+    target_lines(2);
+    drain();
+    line_target_check(0, "two lines past the target");
+
+    // Without its enable the bit is set and irq stays low
+    reg_write(REG_IRQ_ENABLE, 16'h00FF);
+    reg_write(REG_LINE_TARGET, 16'(model.line_count + 2));
+    irq_seen = 0;
+    target_lines(4);
+    drain();
+    line_target_check(1, "with bit 8 of IRQ_ENABLE clear");
+    if (irq_seen) fail("irq rose with bit 8 of IRQ_ENABLE clear");
+    reg_write(REG_IRQ_ENABLE, 16'h0100);
+    check_irq();
+    reg_write(REG_STATUS, 16'h0100);
+    line_target_check(0, "after its clear");
+
+    // A target equal to the count sets the bit at the write
+    reg_write(REG_LINE_TARGET, 16'(model.line_count));
+    line_target_check(1, "after a write equal to LINE_COUNT");
+    reg_write(REG_STATUS, 16'h0100);
+    target_lines(1);
+    drain();
+    line_target_check(0, "one line after a target met at its write");
+
+    // Core reset in the middle of a band. The count clears, the target and
+    // its arming stay: a target of 2 written behind the count is reached on
+    // the second line after the reset.
+    reg_write(REG_LINE_TARGET, 16'd2);
+    target_lines(2);
+    drain();
+    line_target_check(0, "with the target behind the count");
+    reg_write(REG_CONTROL, 16'h0002);
+    reg_read(REG_LINE_COUNT, data);
+    if (data !== 16'h0000) fail($sformatf("LINE_COUNT read %04h in a core reset", data));
+    reg_read(REG_LINE_TARGET, data);
+    if (data !== 16'h0002) fail($sformatf("LINE_TARGET read %04h in a core reset, expected 0002", data));
+    reg_write(REG_CONTROL, 16'h0000);
+    send_attribute(5, make_attribute(15, 25, 35, 45, 220, 6, 0));
+    target_lines(1);
+    drain();
+    line_target_check(0, "one line after a core reset");
+    target_lines(1);
+    drain();
+    line_target_check(1, "at a target kept through a core reset");
+    reg_write(REG_STATUS, 16'h0100);
+
+    // A core reset that clears the count onto an armed target of 0 does not
+    // set the bit. A write in the reset compares with 0 and the new target
+    // replaces the old one.
+    reg_write(REG_LINE_TARGET, 16'd0);
+    target_lines(1);
+    drain();
+    reg_write(REG_CONTROL, 16'h0002);
+    line_target_check(0, "after a core reset onto a target of 0");
+    reg_write(REG_LINE_TARGET, 16'd0);
+    line_target_check(1, "after a write of 0 in a core reset");
+    reg_write(REG_STATUS, 16'h0100);
+    reg_write(REG_LINE_TARGET, 16'd3);
+    line_target_check(0, "after a write of 3 in a core reset");
+    reg_write(REG_CONTROL, 16'h0000);
+    send_attribute(5, make_attribute(15, 25, 35, 45, 220, 6, 0));
+    target_lines(2);
+    drain();
+    line_target_check(0, "two lines after the core reset");
+    target_lines(1);
+    drain();
+    line_target_check(1, "at a target written in a core reset");
+    reg_write(REG_STATUS, 16'h0100);
+
+    // Once reached, the compare stays disarmed through a core reset
+    reg_write(REG_CONTROL, 16'h0002);
+    reg_write(REG_CONTROL, 16'h0000);
+    send_attribute(5, make_attribute(15, 25, 35, 45, 220, 6, 0));
+    target_lines(4);
+    drain();
+    line_target_check(0, "when the count passes a reached target again");
+    reg_check(REG_LINE_TARGET);
+    reg_check(REG_LINE_COUNT);
+
+    // Same-cycle cases. A register write takes effect about 3170 ns after
+    // its frame starts, and a blank line is counted about 200 ns after its
+    // line end is queued. Line ends queued from 2940 ns into a frame, one core
+    // cycle apart, therefore sweep the increment from about four cycles
+    // before the write to four cycles after it.
+
+    // A LINE_TARGET write one ahead of the count ends with the bit set
+    // whether it comes before, with or after the increment.
+    for (int step = 0; step < 9; step++) begin
+      fork
+        reg_write(REG_LINE_TARGET, 16'(model.line_count + 1));
+        begin
+          wait_ns(2940 + core_period * step);
+          send_line_end();
+        end
+      join
+      drain();
+      line_target_check(1, $sformatf("after a write with an increment, step %0d", step));
+      reg_write(REG_STATUS, 16'h0100);
+    end
+
+    // A clear of the bit swept in the same way over the increment that
+    // reaches the target. The bit is set for at least a cycle, so irq must
+    // rise, and the bit stays set unless the clear comes after the increment.
+    // Both outcomes must occur, or the sweep missed the increment.
+    begin
+      int kept = 0;
+      for (int step = 0; step < 9; step++) begin
+        reg_write(REG_LINE_TARGET, 16'(model.line_count + 1));
+        irq_seen = 0;
+        fork
+          reg_write(REG_STATUS, 16'h0100);
+          begin
+            wait_ns(2940 + core_period * step);
+            send_line_end();
+          end
+        join
+        drain();
+        if (!irq_seen) fail($sformatf("irq did not rise for a line target met with its clear, step %0d", step));
+        reg_read(REG_STATUS, data);
+        model.status[BIT_LINE_TARGET] = data[BIT_LINE_TARGET];
+        kept += data[BIT_LINE_TARGET];
+        reg_write(REG_STATUS, 16'h0100);
+      end
+      if (kept == 0 || kept == 9) fail($sformatf("line_target kept in %0d of 9 steps: the sweep did not cross the increment", kept));
+    end
+    line_target_check(0, "after the sweeps");
+    reg_check(REG_LINE_COUNT);
   endtask
 
+  // Scanlines of object 5 for the line-target checks
+  function automatic void target_lines(int count);
+    for (int line = 0; line < count; line++) begin
+      send_span(5, 20 * line, 20 * line + 50);
+      send_line_end();
+    end
+  endfunction
+
   // A small band whose records are all checked
   task automatic check_band(bit with_groups);
     int objects[$];
@@ -1200,7 +1426,7 @@
         check_band(packet_type == 3);
         reg_check(REG_STATUS);
         reg_write(REG_STATUS, 16'h00FF);
-        model.status = 0;
+        model.status[7:0] = 0;
       end
     end
 
