--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -2,6 +2,8 @@
 // from the spi_sclk domain through synchronized handshakes: a read request
 // is answered with held data and an acknowledge, and a write toggle makes
 // the registers capture the held address and data before they are used.
+// Release 1.1 adds LINE_TARGET and REVISION, and STATUS and IRQ_ENABLE
+// bit 8 for the line-target compare.
 module regs
   import ingoda_pkg::*;
 (
@@ -41,10 +43,13 @@
   localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
   localparam logic [6:0] ADDR_BIST_STATUS = 7'h05;
   localparam logic [6:0] ADDR_LINE_COUNT = 7'h06;
+  localparam logic [6:0] ADDR_LINE_TARGET = 7'h07;
+  localparam logic [6:0] ADDR_REVISION = 7'h08;
 
   localparam logic [15:0] CHIP_ID = 16'h1D00 + 16'(LANES);
   localparam logic [13:0] WIDTH_RESET = 14'd8192;
   localparam logic [15:0] WIDTH_MAX = 16'd8192;
+  localparam logic [15:0] REVISION = 16'd1;
 
   logic        read_request_sync;
   logic        write_toggle_sync;
@@ -55,9 +60,15 @@
   logic        width_valid;
 
   logic [2:0]  control;
-  logic [7:0]  status;
-  logic [7:0]  irq_enable;
+  logic [8:0]  status;
+  logic [8:0]  irq_enable;
   logic [15:0] line_count;
+  logic [15:0] line_target;
+  logic        target_armed;
+  logic        target_write;
+  logic [15:0] count_next;
+  logic [15:0] target_next;
+  logic        target_reached;
   logic [15:0] bist_status;
   logic [15:0] read_word;
 
@@ -76,10 +87,12 @@
       ADDR_ID: read_word = CHIP_ID;
       ADDR_CONTROL: read_word = {13'd0, control};
       ADDR_PAGE_WIDTH: read_word = {2'd0, page_width};
-      ADDR_STATUS: read_word = {8'd0, status};
-      ADDR_IRQ_ENABLE: read_word = {8'd0, irq_enable};
+      ADDR_STATUS: read_word = {7'd0, status};
+      ADDR_IRQ_ENABLE: read_word = {7'd0, irq_enable};
       ADDR_BIST_STATUS: read_word = bist_status;
       ADDR_LINE_COUNT: read_word = line_count;
+      ADDR_LINE_TARGET: read_word = line_target;
+      ADDR_REVISION: read_word = REVISION;
       default: read_word = 16'd0;
     endcase
   end
@@ -136,7 +149,33 @@
         page_width <= write_data[13:0];
       end
       if (write_address == ADDR_IRQ_ENABLE) begin
-        irq_enable <= write_data[7:0];
+        irq_enable <= write_data[8:0];
+      end
+    end
+  end
+
+  // Line-target compare. The count is taken as it stands at the end of
+  // the cycle, after any increment; a write compares its new target at
+  // once, an armed target is compared on each increment, and a hit
+  // disarms. The core reset clears the count but neither the target nor
+  // the arming, and its clear is not an increment.
+  assign target_write = write_pending && write_address == ADDR_LINE_TARGET;
+  assign count_next = line_done ? line_count + 16'd1 : line_count;
+  assign target_next = target_write ? write_data : line_target;
+  assign target_reached = (target_write | (target_armed & line_done)) & (count_next == target_next);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_target <= '0;
+      target_armed <= 1'b0;
+    end else begin
+      if (target_write) begin
+        line_target <= write_data;
+      end
+      if (target_reached) begin
+        target_armed <= 1'b0;
+      end else if (target_write) begin
+        target_armed <= 1'b1;
       end
     end
   end
@@ -146,9 +185,9 @@
     if (!rst_n) begin
       status <= '0;
     end else if (write_pending && write_address == ADDR_STATUS) begin
-      status <= (status & ~write_data[7:0]) | status_event;
+      status <= (status & ~write_data[8:0]) | {target_reached, status_event};
     end else begin
-      status <= status | status_event;
+      status <= status | {target_reached, status_event};
     end
   end
 
