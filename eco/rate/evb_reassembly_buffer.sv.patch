--- a/rtl/evb_reassembly_buffer.sv
+++ b/rtl/evb_reassembly_buffer.sv
@@ -1,9 +1,10 @@
 // Reassembly queues of one destination, one per source, in one pair store.
 // Accepted words are staged in pairs by queue position: an even word waits in
-// its source's register for the odd one, and is written alone when it ends a
-// fragment or when its context is closed. Writes take the port first. In the
-// other cycles a read engine serves the emitter's commands in order, reading
-// each row once and keeping an odd half that the next fragment will need.
+// its source's register for the odd one, even when that is the first word of
+// the source's next fragment. Writes take the port first. In the other cycles
+// a read engine serves the emitter's commands in order, reading each row
+// once, keeping an odd half that the next fragment will need, and taking a
+// fragment's last word straight from the staging register if it still waits.
 module evb_reassembly_buffer
   import evb_pkg::*;
 (
@@ -66,7 +67,7 @@
   logic [PORTS-1:0][1:0]                      freed_last;
 
   position_t                                  arrival_position;
-  logic                                       arrival_last;
+  logic [PORTS-1:0]                           staging_held;
   logic                                       candidate_write;
   logic                                       accepted_write;
   logic [PORTS-1:0]                           flush_ready;
@@ -105,6 +106,7 @@
   logic                                       room;
   logic                                       issue_keep;
   logic                                       issue_read;
+  logic                                       issue_pending;
   logic                                       take_even;
   logic                                       take_odd;
   logic                                       keep_odd;
@@ -117,6 +119,7 @@
   logic [READ_LATENCY-1:0]                    flight_even;
   logic [READ_LATENCY-1:0]                    flight_odd;
   logic [READ_LATENCY-1:0]                    flight_store_odd;
+  logic [READ_LATENCY-1:0]                    flight_pending;
   logic [READ_LATENCY-1:0][1:0]               flight_source;
   logic                                       land_keep;
   logic                                       land_even;
@@ -134,14 +137,31 @@
   logic [WORD_BITS-1:0]                       push_second;
   logic                                       pop;
 
+  // A staging register that the read pipeline still has to take from keeps
+  // its word, so an even word that arrives meanwhile is written alone.
+  always_comb begin
+    for (int source = 0; source < PORTS; source++) begin
+      staging_held[source] = 1'b0;
+      for (int stage = 0; stage < READ_LATENCY - 1; stage++) begin
+        if (flight_pending[stage] & (flight_source[stage] == 2'(source))) begin
+          staging_held[source] = 1'b1;
+        end
+      end
+    end
+  end
+
   // arriving word: its queue position decides between waiting and writing
   assign arrival_position = write_position[word_source];
-  assign arrival_last = word[DATA_BITS + FLAG_LAST];
-  assign candidate_write = word_candidate & (arrival_position[0] | arrival_last);
-  assign accepted_write = word_accepted & (arrival_position[0] | arrival_last);
+  assign candidate_write = word_candidate & (arrival_position[0] | staging_held[word_source]);
+  assign accepted_write = word_accepted & (arrival_position[0] | staging_held[word_source]);
 
-  // a closed fragment's waiting word is written alone when the port is free
-  assign flush_ready = flush_request & pending_valid;
+  // A cut fragment's waiting word is written alone when the port is free. A
+  // fragment's last word stays for the next fragment's first.
+  always_comb begin
+    for (int source = 0; source < PORTS; source++) begin
+      flush_ready[source] = flush_request[source] & pending_valid[source] & ~pending_word[source][DATA_BITS + FLAG_LAST];
+    end
+  end
   assign flush_write = ~accepted_write & (flush_ready != '0);
 
   always_comb begin
@@ -196,7 +216,7 @@
     for (int source = 0; source < PORTS; source++) begin
       arrived[source] = word_accepted & (word_source == 2'(source));
       freed[source] = '0;
-      if (issue_read & (read_source == 2'(source))) begin
+      if ((issue_read | issue_pending) & (read_source == 2'(source))) begin
         freed[source] = wanted_words + 2'(keep_odd);
       end
     end
@@ -233,7 +253,7 @@
         command_held <= {1'b0, command_held[1]};
         held_source[0] <= held_source[1];
         held_count[0] <= held_count[1];
-      end else if (issue_keep | issue_read) begin
+      end else if (issue_keep | issue_read | issue_pending) begin
         held_count[0] <= remaining - COUNT_BITS'(issued_words);
       end
       if (command_valid & command_ready) begin
@@ -276,15 +296,19 @@
 
   assign issue_keep = command_held[0] & keep_valid[read_source] & room;
   assign issue_read = command_held[0] & ~keep_valid[read_source] & port_free & room & (available >= position_t'(wanted_words));
-  assign issued_words = (issue_keep | issue_read) ? wanted_words : 2'd0;
-  assign command_done = (issue_keep | issue_read) & (remaining == COUNT_BITS'(wanted_words));
+
+  // a last word that still waits in its staging register
+  assign issue_pending = command_held[0] & ~keep_valid[read_source] & pending_valid[read_source] & room & ~read_at[0]
+                         & (remaining == COUNT_BITS'(1)) & (available == '0);
+  assign issued_words = (issue_keep | issue_read | issue_pending) ? wanted_words : 2'd0;
+  assign command_done = (issue_keep | issue_read | issue_pending) & (remaining == COUNT_BITS'(wanted_words));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_position <= '0;
       keep_valid <= '0;
     end else begin
-      if (issue_keep) begin
+      if (issue_keep | issue_pending) begin
         read_position[read_source] <= read_at + 1'b1;
         keep_valid[read_source] <= 1'b0;
       end else if (issue_read) begin
@@ -322,6 +346,9 @@
     end
   end
 
+  // A last word taken from its staging register enters the even correction
+  // register in the cycle before it lands, so it joins the output queue as
+  // an even word read alone, and its wires stay beside the store.
   evb_pair_store u_store (
     .clk(clk),
     .rst_n(rst_n),
@@ -331,6 +358,8 @@
     .mem_write_mask(mem_write_mask),
     .mem_write_even(mem_write_even),
     .mem_write_odd(mem_write_odd),
+    .side_valid(flight_pending[READ_LATENCY-2]),
+    .side_word(pending_word[flight_source[READ_LATENCY-2]]),
     .inject_single(inject_single),
     .inject_double(inject_double),
     .read_valid(),
@@ -357,13 +386,15 @@
       flight_even <= '0;
       flight_odd <= '0;
       flight_store_odd <= '0;
+      flight_pending <= '0;
       flight_source <= '0;
     end else begin
-      flight_valid <= {flight_valid[READ_LATENCY-2:0], issue_keep | issue_read};
+      flight_valid <= {flight_valid[READ_LATENCY-2:0], issue_keep | issue_read | issue_pending};
       flight_keep <= {flight_keep[READ_LATENCY-2:0], issue_keep};
-      flight_even <= {flight_even[READ_LATENCY-2:0], issue_read & take_even};
+      flight_even <= {flight_even[READ_LATENCY-2:0], (issue_read & take_even) | issue_pending};
       flight_odd <= {flight_odd[READ_LATENCY-2:0], issue_read & take_odd};
       flight_store_odd <= {flight_store_odd[READ_LATENCY-2:0], issue_read & keep_odd};
+      flight_pending <= {flight_pending[READ_LATENCY-2:0], issue_pending};
       flight_source <= {flight_source[READ_LATENCY-2:0], read_source};
     end
   end
