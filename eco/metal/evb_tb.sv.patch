--- a/tb/evb_tb.sv
+++ b/tb/evb_tb.sv
@@ -29,6 +29,8 @@
   localparam logic [31:0] ID_VALUE = 32'h45564231;
   localparam logic [15:0] TIMEOUT_DEFAULT = 16'h0200;
   localparam int TIMEOUT_MINIMUM = 2 * CONTEXTS * 192 / 64;
+  localparam logic [15:0] TIMEOUT_HIGHEST = 16'hFFF0;
+  localparam logic [7:0] REVISION = 8'd1;
 
   // counter offsets
   localparam int CNT_FRAGMENTS = 0;
@@ -714,6 +716,22 @@
     reg_ack_before <= reg_ack;
   end
 
+  // While set, an event header that leaves timed out fails the registers run
+  // on the falling edge, before the tx monitor takes the word, and once only.
+  bit timeouts_forbidden;
+
+  always @(negedge core_clk) begin
+    if (timeouts_forbidden && started && core_rst_n === 1'b1) begin
+      for (int d = 0; d < PORTS; d++) begin
+        if (timeouts_forbidden && tx_valid[d] === 1'b1 && tx_flags[d][2:0] == 3'(KIND_EVENT_HEADER)
+            && tx_data[d][56] !== 1'b0) begin
+          timeouts_forbidden = 1'b0;
+          fail($sformatf("registers: event %h left tx%0d timed out after TIMEOUT was written 0", tx_data[d][23:0], d));
+        end
+      end
+    end
+  end
+
   // ---------------------------------------------------------------
   // expected events of generated traffic
 
@@ -987,6 +1005,18 @@
     end
   endtask
 
+  // what TIMEOUT holds after a write: the nearer bound of a value outside
+  // TIMEOUT_MINIMUM to TIMEOUT_HIGHEST
+  function automatic logic [15:0] timeout_held(input logic [31:0] value);
+    if (value[15:0] < 16'(TIMEOUT_MINIMUM)) begin
+      return 16'(TIMEOUT_MINIMUM);
+    end
+    if (value[15:0] > TIMEOUT_HIGHEST) begin
+      return TIMEOUT_HIGHEST;
+    end
+    return value[15:0];
+  endfunction
+
   function automatic logic [11:0] counter_address(input int slice_number, input int offset);
     return REG_COUNTERS + 12'(32 * slice_number + offset);
   endfunction
@@ -1707,6 +1737,7 @@
     // reset values
     expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
     expect_register(REG_CONFIG, 32'hFF, 32'(CONTEXTS), "CONFIG");
+    check_config("after reset");
     expect_register(REG_STATUS, 32'hFF, 32'h0, "STATUS");
     expect_register(REG_TIMEOUT, 32'hFFFF, 32'(TIMEOUT_DEFAULT), "TIMEOUT");
     expect_register(REG_INJECT, 32'hFFFFFFFF, 32'h0, "INJECT");
@@ -1727,6 +1758,7 @@
     reg_write_word(REG_BIST_RESULT, 32'hFFFFFFFF);
     expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after write");
     expect_register(REG_CONFIG, 32'hFF, 32'(CONTEXTS), "CONFIG after write");
+    check_config("after a write");
     expect_register(REG_STATUS, 32'hFF, 32'h0, "STATUS after write");
     expect_register(REG_BIST_RESULT, 32'hFFFFFFFF, 32'h0, "BIST_RESULT after write");
     reg_write_word(REG_TRG_ACCEPTS, 32'h89ABCDEF);
@@ -1766,6 +1798,80 @@
 
     compare_counter_timing();
     run_registers_live();
+    run_registers_timeout_range();
+  endtask
+
+  task automatic check_config(input string when);
+    logic [31:0] data;
+    reg_read_word(REG_CONFIG, data);
+    if (data !== {16'h0, REVISION, 8'(CONTEXTS)}) begin
+      fail($sformatf("registers: CONFIG reads %h %s, expected %h (revision %0d, %0d contexts)", data, when,
+                     {16'h0, REVISION, 8'(CONTEXTS)}, REVISION, CONTEXTS));
+    end
+  endtask
+
+  task automatic check_timeout_write(input logic [31:0] value);
+    logic [31:0] data;
+    reg_write_word(REG_TIMEOUT, value);
+    reg_read_word(REG_TIMEOUT, data);
+    if (data !== {16'h0, timeout_held(value)}) begin
+      fail($sformatf("registers: TIMEOUT reads %h after a write of %h, expected %h", data, value, timeout_held(value)));
+    end
+  endtask
+
+  // TIMEOUT holds TIMEOUT_MINIMUM to TIMEOUT_HIGHEST whatever is written.
+  task automatic run_registers_timeout_range();
+    logic [31:0] edges [$];
+    logic [31:0] value;
+    logic [31:0] data;
+    int wrong;
+
+    // both ends of the range, and the upper half of the word ignored
+    edges = '{32'h0, 32'h1, 32'd47, 32'd48, 32'd49, 32'h0200, 32'hFFEF, 32'hFFF0, 32'hFFF1, 32'hFFFF, 32'hFFFF0000,
+              32'h0001FFFF};
+    foreach (edges[i]) begin
+      check_timeout_write(edges[i]);
+    end
+
+    // random values, two thirds of them near an end, reported as one failure
+    wrong = 0;
+    for (int i = 0; i < 40; i++) begin
+      case ($urandom_range(2))
+        0: value = {16'($urandom), 16'($urandom_range(95))};
+        1: value = {16'($urandom), 16'hFFC0 | 16'($urandom_range(63))};
+        default: value = $urandom;
+      endcase
+      reg_write_word(REG_TIMEOUT, value);
+      reg_read_word(REG_TIMEOUT, data);
+      if (data !== {16'h0, timeout_held(value)}) begin
+        if (wrong == 0) begin
+          $display("registers: TIMEOUT reads %h after a random write of %h, expected %h", data, value,
+                   timeout_held(value));
+        end
+        wrong++;
+      end
+    end
+    if (wrong != 0) begin
+      fail($sformatf("registers: %0d of 40 random TIMEOUT writes read back other than held to the range", wrong));
+    end
+
+    // a write of 0 in full-rate traffic holds the minimum, so that no event
+    // times out
+    setup_traffic(31, 24);
+    start_traffic(24'h0A0000, 1000000);
+    core_cycles(1500);
+    timeouts_forbidden = 1'b1;
+    reg_write_word(REG_TIMEOUT, 32'h0);
+    core_cycles(2 * 64 * TIMEOUT_MINIMUM);
+    stop_traffic();
+    drain(20000, "registers, TIMEOUT written 0 in traffic");
+    timeouts_forbidden = 1'b0;
+    reg_read_word(REG_TIMEOUT, data);
+    if (data !== 32'(TIMEOUT_MINIMUM)) begin
+      fail($sformatf("registers: TIMEOUT reads %h after a write of 0 in traffic, expected %h", data, TIMEOUT_MINIMUM));
+    end
+    check_counters("registers, TIMEOUT written 0 in traffic");
+    reg_write_word(REG_TIMEOUT, 32'(TIMEOUT_DEFAULT));
   endtask
 
   // The four slices are one design, so a payload word that enters each of
@@ -2012,16 +2118,21 @@
       fail($sformatf("resets: a write in a core reset at %0d cycles was not acknowledged", offset));
     end
 
-    // the cut write happened once or not at all; the next one is normal
+    // the cut write happened once or not at all, held to the range; the
+    // next one is normal
     reg_read_word(REG_TIMEOUT, data);
-    if (core_side && data[15:0] !== value[15:0] && data[15:0] !== TIMEOUT_DEFAULT) begin
-      fail($sformatf("resets: TIMEOUT %h after a write met a core reset at %0d cycles", data, offset));
+    if (core_side && data[15:0] !== timeout_held(value) && data[15:0] !== TIMEOUT_DEFAULT) begin
+      fail($sformatf("resets: TIMEOUT %h after a write of %h met a core reset at %0d cycles", data, value, offset));
     end
-    if (!core_side && data[15:0] !== value[15:0] && data[15:0] !== previous[15:0]) begin
-      fail($sformatf("resets: TIMEOUT %h after a write met a register reset at %0d cycles", data, offset));
+    if (!core_side && data[15:0] !== timeout_held(value) && data[15:0] !== previous[15:0]) begin
+      fail($sformatf("resets: TIMEOUT %h after a write of %h met a register reset at %0d cycles", data, value, offset));
     end
     reg_write_word(REG_TIMEOUT, {16'h0, ~value[15:0]});
-    expect_register(REG_TIMEOUT, 32'hFFFF, {16'h0, ~value[15:0]}, "TIMEOUT after a cut transfer");
+    reg_read_word(REG_TIMEOUT, data);
+    if (data[15:0] !== timeout_held(~value)) begin
+      fail($sformatf("resets: TIMEOUT %h after a write of %h that followed a cut transfer, expected %h", data,
+                     {16'h0, ~value[15:0]}, timeout_held(~value)));
+    end
   endtask
 
   task automatic run_resets();
@@ -2116,6 +2227,17 @@
       transfer_with_reset(1'b0, offset, 32'h2000 + 32'(offset));
     end
 
+    // the same with values outside the range, below it for one reset and
+    // above it for the other, swapped at every offset
+    for (int offset = 0; offset <= transfer_cycles + 4; offset++) begin
+      logic [31:0] below;
+      logic [31:0] above;
+      below = 32'(offset % TIMEOUT_MINIMUM);
+      above = 32'hFFF1 + 32'(offset % 15);
+      transfer_with_reset(1'b1, offset, offset % 2 == 0 ? below : above);
+      transfer_with_reset(1'b0, offset, offset % 2 == 0 ? above : below);
+    end
+
     // a request waiting in core reset is performed after it
     fork
       core_reset(1'b0);
