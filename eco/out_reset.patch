--- a/rtl/out_fifo.sv
+++ b/rtl/out_fifo.sv
@@ -1,7 +1,11 @@
 // Output FIFO, 512 records of 48 bits from core_clk to out_clk. The
 // formatter writes each record at once and may rewrite the last one while
 // it is unpublished. Only the published pointer crosses to the read side,
-// so a merge never changes a record that the output link can read.
+// so a merge never changes a record that the output link can read. The
+// write side's reset leaves the formatter running, so a merge may continue
+// a record that the reset cleared: until the write side has taken an entry
+// since its reset, a rewrite takes a new entry, which holds the merged
+// record whole.
 module out_fifo (
   // write side, core_clk
   input  logic        write_clk,
@@ -40,6 +44,7 @@
   logic        full;
   logic        write_accept;
   logic        take_entry;
+  logic        last_taken;
 
   logic        ram_read_enable;
   logic [8:0]  ram_read_addr;
@@ -65,8 +70,11 @@
   assign record_full = full | write_stop;
 
   // write pointer; a rewrite keeps the last address
+  // Before the first entry since the reset the FIFO is empty, so a merge
+  // that takes an entry always finds room, and the last address and the
+  // write address are both 0.
   assign write_accept = record_write & (record_same | ~full);
-  assign take_entry = write_accept & ~record_same;
+  assign take_entry = write_accept & ~(record_same & last_taken);
   assign write_next = write_binary + {9'd0, take_entry};
   assign used_next = write_next - read_binary_sync;
   assign ram_write_addr = record_same ? last_addr : write_binary[8:0];
@@ -75,6 +83,7 @@
     if (!write_rst_n) begin
       write_binary <= '0;
       last_addr <= '0;
+      last_taken <= 1'b0;
       publish_gray <= '0;
       full <= 1'b1;
     end else begin
@@ -82,6 +91,7 @@
       full <= used_next == FULL_USED;
       if (take_entry) begin
         last_addr <= write_binary[8:0];
+        last_taken <= 1'b1;
       end
       if (record_publish) begin
         publish_gray <= write_next ^ (write_next >> 1);
