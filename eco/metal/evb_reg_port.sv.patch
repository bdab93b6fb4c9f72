--- a/rtl/evb_reg_port.sv
+++ b/rtl/evb_reg_port.sv
@@ -41,6 +41,7 @@
   localparam int CONFIRM_CYCLES = 3;
   localparam int CHECK_CYCLES = 3;
   localparam logic [31:0] BLOCK_ID = 32'h45564231;
+  localparam logic [7:0] REVISION = 8'd1;
   localparam logic [11:0] ID_ADDR = 12'h000;
   localparam logic [11:0] CONFIG_ADDR = 12'h001;
   localparam logic [11:0] STATUS_ADDR = 12'h002;
@@ -78,6 +79,9 @@
   logic                       ack;
   logic [31:0]                core_read_data;
   logic                       write_strobe;
+  logic                       timeout_low;
+  logic                       timeout_high;
+  logic [TIMEOUT_BITS-1:0]    timeout_held;
   logic [31:0]                own_read;
 
   // reg_clk side: request, hold, acknowledge
@@ -205,6 +209,14 @@
 
   assign write_strobe = access_valid & access_write;
 
+  // A TIMEOUT write outside 48 to 0xFFF0 stores the nearer bound. Only bits
+  // [5:4] and [3:0] can differ from the written word, so that the change
+  // fits the spare cells of a metal-only ECO.
+  assign timeout_low = access_wdata[15:6] == '0 && access_wdata[5:4] != 2'b11;
+  assign timeout_high = &access_wdata[15:4] && access_wdata[3:0] != '0;
+  assign timeout_held = {access_wdata[15:6], access_wdata[5:4] | {2{timeout_low}},
+                         access_wdata[3:0] & ~{4{timeout_low | timeout_high}}};
+
   // TIMEOUT and INJECT
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -212,7 +224,7 @@
       cfg_inject <= '0;
     end else begin
       if (write_strobe && access_addr == TIMEOUT_ADDR) begin
-        cfg_timeout <= access_wdata[TIMEOUT_BITS-1:0];
+        cfg_timeout <= timeout_held;
       end
       for (int s = 0; s < PORTS; s++) begin
         if (write_strobe && access_addr == INJECT_ADDR && access_wdata[5:4] == 2'(s)) begin
@@ -231,7 +243,7 @@
     end else if (access_valid) begin
       case (access_addr)
         ID_ADDR: own_read <= BLOCK_ID;
-        CONFIG_ADDR: own_read <= 32'(CONTEXTS);
+        CONFIG_ADDR: own_read <= 32'(CONTEXTS) | (32'(REVISION) << 8);
         STATUS_ADDR: own_read <= {24'b0, tx_stall, trg_busy, bist_fail, bist_done, bist_en};
         TIMEOUT_ADDR: own_read <= 32'(cfg_timeout);
         BIST_RESULT_ADDR: own_read <= {bist_done, 6'b0, bist_fail_bits};
