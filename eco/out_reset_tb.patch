--- a/tb/ingoda_tb.sv
+++ b/tb/ingoda_tb.sv
@@ -1576,6 +1576,60 @@
       reg_check(REG_STATUS);
       check_band(bits % 2);
     end
+
+    // Output reset with a record open in the formatter
+    // The model has no notion of out_reset and would expect the whole line,
+    // so this traffic goes to the host directly. With nothing expected, the
+    // records that come after the reset wait in early for the check below.
+    begin
+      bit [15:0] words[$];
+      int length;
+      string seen = "";
+
+      encode_attribute(9, make_attribute(200, 100, 50, 25, 255, 3, 0), words);
+      u_host.push(words);
+      wait_host_idle();
+
+      // One open record from x = 8
+      for (int x = 8; x < 1000; x += 100) begin
+        words.delete();
+        encode_span(9, x, x + 100 < 1000 ? x + 100 : 1000, words);
+        u_host.push(words);
+      end
+      wait_host_idle();
+      wait_ns(3000);
+
+      loose_begin();
+      reg_write(REG_CONTROL, 16'h0004);
+      wait_ns(2000);
+      reg_write(REG_CONTROL, 16'h0000);
+      wait_ns(2000);
+      drop_sampled_records();
+      exact_mode = 1;
+
+      // Rest of the line after the release
+      for (int x = 1000; x < 8000; x += 100) begin
+        words.delete();
+        encode_span(9, x, x + 100, words);
+        u_host.push(words);
+      end
+      words.delete();
+      encode_line_end(words);
+      u_host.push(words);
+      wait_host_idle();
+      wait_ns(2000);
+      wait_quiet();
+
+      // Object 9 from x = 8 to 8000, written again whole, then paper
+      foreach (early[i]) seen = {seen, i == 0 ? "" : ", ", record_text(early[i])};
+      if (early.size() != 0) length = int'(early[0][47:35]) + 1;
+      if (early.size() != 2 || early[0][34:0] != {3'd3, 32'hC8643219} || length != 7992
+          || early[1] != {13'd191, 3'd0, 32'h00000000}) begin
+        fail($sformatf("after out_reset: expected object 9 (tag 3 cmyk c8643219) from x 8 to x 8000, then paper of len 192, seen %s",
+                       early.size() != 0 ? seen : "no record"));
+      end
+      resync();
+    end
     reg_check(REG_LINE_COUNT);
   endtask
 
