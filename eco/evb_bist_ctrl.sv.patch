--- a/rtl/evb_bist_ctrl.sv
+++ b/rtl/evb_bist_ctrl.sv
@@ -4,8 +4,11 @@
 // selects every macro's BIST port. Four cycles after the release we run March
 // C- with a solid and then a checkerboard background, broadcasting one command
 // a cycle; the slices' collars and our own collar for the trigger record
-// compare the reads. A drain period lets the last compares land before
-// bist_done rises.
+// compare the reads. A drain period lets the last compares land. A closing
+// step then reads one row once against the inverted background: every macro
+// whose collar compares must fail that read, so that a fail bit that stays
+// low marks a collar that made no compare. A second drain lets that compare
+// land before bist_done rises.
 module evb_bist_ctrl import evb_pkg::*; (
   input  logic                                 clk,
   input  logic                                 rst_n,
@@ -42,6 +45,8 @@
   logic [7:0]                    address;
   logic                          second_access;
   logic [DRAIN_BITS-1:0]         drain_count;
+  logic                          closing;
+  logic                          drain_end;
 
   logic                          element_reads;
   logic                          element_writes;
@@ -59,6 +64,8 @@
   logic                          expect_read_2;
   logic [1:0]                    expect_data_2;
   logic                          record_fail;
+  logic                          record_rose;
+  logic                          record_mismatch;
   logic [PORTS-1:0][SLICE_MACROS-1:0] slice_fail_seen;
 
   // bist_mode is delayed by two edges to match the reset synchronizer, so the
@@ -81,7 +88,8 @@
   assign write_value = (element == 3'd1) || (element == 3'd3);
 
   assign issue_read = element_reads & ~second_access;
-  assign command_value = issue_read ? read_value : write_value;
+  // The closing read expects the inverse of what the row holds
+  assign command_value = issue_read ? read_value ^ closing : write_value;
   assign last_address = element_down ? (address == 8'd0) : (address == 8'hFF);
   assign step_address = ~issue_read | ~element_writes;
 
@@ -90,7 +98,11 @@
   assign pattern[0] = command_value ^ (checkerboard & address[0]);
   assign pattern[1] = command_value ^ (checkerboard & ~address[0]);
 
-  // sequence
+  assign drain_end = (state == DRAIN) && (drain_count == DRAIN_BITS'(DRAIN_CYCLES - 1));
+
+  // sequence: the March, a drain, the closing read (one more pass through
+  // RUN, which at the last row of the last element issues one read and
+  // leaves), a second drain, done
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= START;
@@ -100,6 +112,7 @@
       address <= '0;
       second_access <= 1'b0;
       drain_count <= '0;
+      closing <= 1'b0;
     end else begin
       case (state)
         START: begin
@@ -129,8 +142,9 @@
         end
         DRAIN: begin
           drain_count <= drain_count + 1'b1;
-          if (drain_count == DRAIN_BITS'(DRAIN_CYCLES - 1)) begin
-            state <= DONE;
+          if (drain_end) begin
+            closing <= 1'b1;
+            state <= closing ? DONE : RUN;
           end
         end
         default: begin
@@ -156,7 +170,12 @@
     end
   end
 
-  // collar of the trigger record: command, macro output, record register
+  // collar of the trigger record: command, macro output, record register.
+  // A mismatch in the March sets record_fail; the closing read's mismatch
+  // sets record_rose, and at the end of the second drain record_fail is
+  // also set if record_rose stayed low.
+  assign record_mismatch = expect_read_2 && record != {24{expect_data_2}};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       expect_read_1 <= 1'b0;
@@ -164,25 +183,39 @@
       expect_read_2 <= 1'b0;
       expect_data_2 <= '0;
       record_fail <= 1'b0;
+      record_rose <= 1'b0;
     end else begin
       expect_read_1 <= bist_men & bist_ren;
       expect_data_1 <= bist_data;
       expect_read_2 <= expect_read_1;
       expect_data_2 <= expect_data_1;
-      if (expect_read_2 && record != {24{expect_data_2}}) begin
+      if (record_mismatch && !closing) begin
+        record_fail <= 1'b1;
+      end
+      if (record_mismatch && closing) begin
+        record_rose <= 1'b1;
+      end
+      if (drain_end && closing && !record_rose) begin
         record_fail <= 1'b1;
       end
     end
   end
 
-  // results
+  // results: the collars' sticky bits follow the slices until the first
+  // drain ends, and are then held, since the closing read sets every bit
+  // whose collar compares; at the end of the second drain each bit that did
+  // not rise is set as well
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slice_fail_seen <= '0;
       bist_done <= 1'b0;
       bist_fail <= 1'b0;
     end else begin
-      slice_fail_seen <= slice_fail;
+      if (!closing) begin
+        slice_fail_seen <= slice_fail;
+      end else if (drain_end) begin
+        slice_fail_seen <= slice_fail_seen | ~slice_fail;
+      end
       bist_done <= (state == DONE);
       bist_fail <= (state == DONE) & (record_fail | (|slice_fail_seen));
     end
