--- a/rtl/evb_ingress_buffer.sv
+++ b/rtl/evb_ingress_buffer.sv
@@ -330,6 +330,8 @@
     .mem_write_mask(mem_write_mask),
     .mem_write_even(mem_write_even),
     .mem_write_odd(mem_write_odd),
+    .side_valid(1'b0),
+    .side_word('0),
     .inject_single(inject_single),
     .inject_double(inject_double),
     .read_valid(read_valid),
