diff --git a/rtl/hdr_row_cache.sv b/rtl/hdr_row_cache.sv
index be59fee..c3e0279 100644
--- a/rtl/hdr_row_cache.sv
+++ b/rtl/hdr_row_cache.sv
@@ -83,6 +83,8 @@ module hdr_row_cache #(
   logic [8:0]  delay_write_address;
   logic        address_shift;
   logic        gclk_address;
+  logic [4:1]  row_zero;
+  logic        prev_write;
 
   // prefetch ring
   logic [8:0]  ring_write_ptr;
@@ -276,6 +278,17 @@ module hdr_row_cache #(
     end
   end
 
+  // The previous-code row skips the delay writes of read row 0. Such a write
+  // carries the codes of row -1, read from pixel and code delay words that
+  // nothing may have written since power-up, and its word is read again only
+  // in row 1, where the motion window takes row 0's codes in place of row
+  // -1's (slot_top). Bit k of row_zero is high in the k-th cycle after an
+  // issue from row 0, so bit 4 lines up with that read's write.
+  always_ff @(posedge clk)
+    row_zero <= {row_zero[3:1], read_row == 11'd0};
+
+  assign prev_write = delay_write & ~row_zero[4];
+
   always_ff @(posedge clk) begin
     pass_entry <= read_entry;
     capture_entry <= pass_entry;
@@ -455,7 +468,7 @@ module hdr_row_cache #(
     .clk        (clk),
     .rst_n      (rst_n),
     .read       (mem_read),
-    .write      (delay_write),
+    .write      (prev_write),
     .address    (mem_read ? read_address : delay_write_address),
     .write_data (delay_write_codes),
     .read_data  (prev_data)
