--- a/rtl/evb_pair_store.sv
+++ b/rtl/evb_pair_store.sv
@@ -4,7 +4,8 @@
 // their way to the macro pins and may cover either half or both. A read of
 // both halves goes from the macros into the DOUT registers, is corrected in
 // the next cycle, and leaves from the correction registers three cycles after
-// the access cycle.
+// the access cycle. A word given on the side input takes the even correction
+// register's place for one cycle.
 module evb_pair_store
   import evb_pkg::*;
 (
@@ -16,6 +17,8 @@
   input  logic [1:0]  mem_write_mask,
   input  logic [71:0] mem_write_even,
   input  logic [71:0] mem_write_odd,
+  input  logic        side_valid,
+  input  logic [71:0] side_word,
   input  logic        inject_single,
   input  logic        inject_double,
   output logic        read_valid,
@@ -220,7 +223,7 @@
       read_even <= '0;
       read_odd <= '0;
     end else begin
-      read_even <= result_even;
+      read_even <= side_valid ? side_word : result_even;
       read_odd <= result_odd;
     end
   end
