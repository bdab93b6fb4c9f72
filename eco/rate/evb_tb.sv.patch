--- a/tb/evb_tb.sv
+++ b/tb/evb_tb.sv
@@ -29,6 +29,12 @@
   localparam logic [31:0] ID_VALUE = 32'h45564231;
   localparam logic [15:0] TIMEOUT_DEFAULT = 16'h0200;
   localparam int TIMEOUT_MINIMUM = 2 * CONTEXTS * 192 / 64;
+  // mixed lengths (specification, Operating range and Fragment limits)
+  localparam real MIXED_FLOOR_MBPS = 39250.0;
+  localparam int MIXED_WINDOW_CYCLES = 100000;
+  localparam int MIXED_SETTLE_CYCLES = 6000;
+  localparam int MIXED_SPAN_CYCLES = 200000;
+  localparam int MIXED_SEQUENCES = 8;
   localparam logic [15:0] TIMEOUT_HIGHEST = 16'hFFF0;
   localparam logic [7:0] REVISION = 8'd1;
 
@@ -459,9 +465,10 @@
 
   longint last_accept_cycle;
   longint expected_accepts;
+  int accept_gap;
 
   task automatic send_accept(input logic [23:0] event_number, input logic [11:0] bcid, input logic [7:0] trigger_type);
-    while (cycle < last_accept_cycle + 3) begin
+    while (cycle < last_accept_cycle + accept_gap) begin
       @(posedge core_clk);
     end
     trg_valid <= 1'b1;
@@ -805,6 +812,7 @@
   bit gen_abort;
   int gen_length;
   int gen_longest;
+  int gen_shortest;
   bit gen_virus;
   bit gen_fill;
   int gen_lead;
@@ -816,12 +824,13 @@
   int gen_sent [PORTS];
   longint gen_hold_until [PORTS];
   int gen_active;
+  int fragment_delay;
 
   function automatic int fragment_length(input logic [23:0] event_number, input int source);
     if (gen_length >= 0) begin
       return gen_length;
     end
-    return random_length(event_number, source, gen_longest);
+    return gen_shortest + random_length(event_number, source, gen_longest - gen_shortest);
   endfunction
 
   task automatic generate_accepts();
@@ -844,7 +853,7 @@
       end else begin
         allowed = allowed && trg_busy === 1'b0;
       end
-      if (allowed && cycle >= last_accept_cycle + 3 && core_rst_n) begin
+      if (allowed && cycle >= last_accept_cycle + accept_gap && core_rst_n) begin
         int lengths [PORTS];
         logic [19:0] fields;
 
@@ -876,7 +885,7 @@
           break;
         end
         @(posedge core_clk);
-      end else if (cycle < gen_accept_cycle[k] + 32 || cycle < gen_hold_until[source] ||
+      end else if (cycle < gen_accept_cycle[k] + fragment_delay || cycle < gen_hold_until[source] ||
                    link_queue[source].size() > 8) begin
         @(posedge core_clk);
       end else begin
@@ -1362,9 +1371,12 @@
   task automatic setup_traffic(input int length, input int lead);
     gen_length = length;
     gen_longest = 45;
+    gen_shortest = 0;
     gen_virus = 1'b0;
     gen_fill = 1'b0;
     gen_lead = lead;
+    accept_gap = 3;
+    fragment_delay = 32;
     for (int p = 0; p < PORTS; p++) begin
       gen_hold_until[p] = 0;
       link_valid_percent[p] = 100;
@@ -1387,10 +1399,34 @@
     mbps = real'(window_words) * 64.0 / (real'(cycles) * core_period) * 1000.0;
   endtask
 
+  // Traffic as set up, with fixed lengths, measured over four periods of its
+  // slot pattern, 128 x (length + 1) cycles, then drained and counted. The
+  // window opens 4,000 cycles in, because traffic that starts right after a
+  // reset takes about 3,500 cycles to settle into the pattern.
+  task automatic measure_fixed_length(input string where, input logic [23:0] first, output real mbps);
+    real start_ns;
+    real end_ns;
+
+    start_traffic(first, 1000000);
+    core_cycles(4000);
+    measure_window(4 * 128 * (gen_length + 1), mbps, start_ns, end_ns);
+    $display("%s: %0.1f Mb/s of fragment words with %0d-word payloads", where, mbps, gen_length);
+    stop_traffic();
+    drain(20000, where);
+    check_counters(where);
+  endtask
+
+  function automatic logic [23:0] next_generated_event();
+    return gen_first + 24'(gen_accepted);
+  endfunction
+
   task automatic run_sustained();
     real mbps;
     real start_ns;
     real end_ns;
+    real lowest;
+    real odd_mbps [2];
+    int odd_lengths [2];
     longint release_cycle;
 
     reg_write_word(REG_TIMEOUT, 32'(TIMEOUT_MINIMUM));
@@ -1401,18 +1437,38 @@
       @(posedge core_clk);
     end
     measure_window(2 * 4096, mbps, start_ns, end_ns);
-    $display("FIGURE payload_mbps %0.1f", mbps);
+    $display("sustained: %0.1f Mb/s of fragment words with 31-word payloads", mbps);
     $display("FIGURE steady_start_ns %0.3f", start_ns);
     $display("FIGURE steady_end_ns %0.3f", end_ns);
     for (int d = 0; d < PORTS; d++) begin
       $display("sustained: tx%0d carried %0d fragment words in the window", d, counted_words[d]);
     end
-    if (mbps < 39660.0) begin
-      fail($sformatf("sustained payload rate %0.1f Mb/s is below 39,660", mbps));
-    end
     stop_traffic();
     drain(20000, "sustained");
     check_counters("sustained");
+
+    // 33 and 39 stored words, the event numbers carried on
+    odd_lengths = '{32, 38};
+    lowest = mbps;
+    foreach (odd_lengths[i]) begin
+      setup_traffic(odd_lengths[i], 24);
+      measure_fixed_length("sustained", next_generated_event(), odd_mbps[i]);
+      if (odd_mbps[i] < lowest) begin
+        lowest = odd_mbps[i];
+      end
+    end
+
+    // the goal figure is the lowest window, printed before any failure ends the run
+    $display("FIGURE payload_mbps %0.1f", lowest);
+    if (mbps < 39660.0) begin
+      fail($sformatf("sustained payload rate %0.1f Mb/s is below 39,660", mbps));
+    end
+    foreach (odd_lengths[i]) begin
+      if (odd_mbps[i] < 39660.0) begin
+        fail($sformatf("sustained: payload rate %0.1f Mb/s with %0d-word payloads is below 39,660", odd_mbps[i],
+                       odd_lengths[i]));
+      end
+    end
   endtask
 
   task automatic run_virus();
@@ -1502,10 +1558,173 @@
     check_counters(where);
   endtask
 
+  // Full rate with fixed lengths, events up to 256 ahead of the links and
+  // each fragment 8 cycles after its accept. TIMEOUT stays at its reset value.
+  task automatic check_fixed_length(input string where, input int length, input logic [23:0] first);
+    real mbps;
+
+    setup_traffic(length, 256);
+    fragment_delay = 8;
+    measure_fixed_length(where, first, mbps);
+    if (mbps < 39660.0) begin
+      fail($sformatf("%s: payload rate %0.1f Mb/s with %0d-word payloads is below 39,660", where, mbps, length));
+    end
+  endtask
+
   task automatic run_lengths();
+    int empty [PORTS];
+    logic [23:0] first;
+
     run_script("lengths");
     core_reset(1'b0);
     run_full_rate_45("lengths");
+
+    // 33 and 39 stored words
+    check_fixed_length("lengths", 32, next_generated_event());
+    check_fixed_length("lengths", 38, next_generated_event());
+
+    // An empty fragment from every source to every destination leaves each
+    // reassembly queue in the odd half of a row, where every 46-word
+    // fragment behind it then starts and ends.
+    core_reset(1'b0);
+    empty = '{0, 0, 0, 0};
+    first = next_generated_event();
+    for (int d = 0; d < PORTS; d++) begin
+      accept_event(first + 24'(d));
+      expect_event(first + 24'(d), empty, 1'b0);
+    end
+    core_cycles(8);
+    for (int d = 0; d < PORTS; d++) begin
+      for (int s = 0; s < PORTS; s++) begin
+        queue_fragment(s, first + 24'(d), 0, 0, 24'h0, 0);
+      end
+    end
+    check_fixed_length("lengths, after empty fragments", 45, first + 24'd4);
+  endtask
+
+  // Tx words counted at every cycle of a span: prefix[c] holds the words of
+  // the span's first c cycles.
+  task automatic count_words(input int cycles, ref longint prefix []);
+    window_words = 0;
+    for (int d = 0; d < PORTS; d++) begin
+      counted_words[d] = 0;
+    end
+    prefix = new[cycles + 1];
+    prefix[0] = 0;
+    window_on = 1'b1;
+    for (int c = 1; c <= cycles; c++) begin
+      @(posedge core_clk);
+      prefix[c] = window_words;
+    end
+    window_on = 1'b0;
+  endtask
+
+  // The fewest words in any run of window consecutive cycles of a span
+  function automatic longint fewest_words(ref longint prefix [], input int window);
+    longint fewest;
+    fewest = prefix[window] - prefix[0];
+    for (int c = 1; c + window < prefix.size(); c++) begin
+      if (prefix[c + window] - prefix[c] < fewest) begin
+        fewest = prefix[c + window] - prefix[c];
+      end
+    end
+    return fewest;
+  endfunction
+
+  function automatic real words_mbps(input longint words, input longint cycles);
+    return real'(words) * 64.0 / (real'(cycles) * core_period) * 1000.0;
+  endfunction
+
+  // Lengths of 38 to 45 payload words at random, of both parities, with the
+  // traffic of the fixed-length checks. Full rate is not due with mixed
+  // lengths. Each sequence starts from a reset at its own first event,
+  // 0x0C0000 + 0x010000 x its number, which draws its own lengths. After
+  // MIXED_SETTLE_CYCLES, every window of MIXED_WINDOW_CYCLES consecutive
+  // cycles in a span of MIXED_SPAN_CYCLES is held to the floor that the
+  // specification gives for mixed lengths (Operating range).
+  //   +mixed_sequences=N        sequences drawn (MIXED_SEQUENCES)
+  //   +mixed_first_sequence=K   number of the first sequence (0)
+  //   +mixed_cycles=C           span measured in each sequence (MIXED_SPAN_CYCLES)
+  //   +mixed_window=W           window held to the floor (MIXED_WINDOW_CYCLES)
+  //   +mixed_floor_mbps=F       another floor (MIXED_FLOOR_MBPS)
+  // Each sequence prints its rate over the span and its lowest rate over
+  // windows of 10,000, 30,000, 60,000 and 100,000 cycles that fit in it.
+  task automatic run_mixed_lengths();
+    const int survey_windows [4] = '{10000, 30000, 60000, 100000};
+    int sequences;
+    int first_sequence;
+    int span;
+    int window;
+    real floor;
+    longint prefix [];
+    longint all_words;
+    longint all_cycles;
+    real lowest;
+    int lowest_sequence;
+
+    sequences = MIXED_SEQUENCES;
+    first_sequence = 0;
+    span = MIXED_SPAN_CYCLES;
+    window = MIXED_WINDOW_CYCLES;
+    floor = MIXED_FLOOR_MBPS;
+    void'($value$plusargs("mixed_sequences=%d", sequences));
+    void'($value$plusargs("mixed_first_sequence=%d", first_sequence));
+    void'($value$plusargs("mixed_cycles=%d", span));
+    void'($value$plusargs("mixed_window=%d", window));
+    void'($value$plusargs("mixed_floor_mbps=%f", floor));
+    if (sequences < 1 || first_sequence < 0 || first_sequence + sequences > 256 || window < 1 || span < window) begin
+      fail($sformatf("mixed_lengths: sequences %0d from %0d, span %0d and window %0d do not fit (1 to 256 sequences numbered 0 to 255, window no longer than the span)",
+                     sequences, first_sequence, span, window));
+      return;
+    end
+    $display("mixed_lengths: %0d sequences from %0d, %0d cycles each after %0d, windows of %0d cycles held to %0.1f Mb/s, CONTEXTS %0d",
+             sequences, first_sequence, span, MIXED_SETTLE_CYCLES, window, floor, CONTEXTS);
+    watchdog_limit = cycle + 400000 + longint'(sequences) * (span + MIXED_SETTLE_CYCLES + 60000);
+    all_words = 0;
+    all_cycles = 0;
+    lowest = 0.0;
+    lowest_sequence = -1;
+
+    for (int k = first_sequence; k < first_sequence + sequences; k++) begin
+      logic [23:0] first;
+      string where;
+      string line;
+      real sequence_lowest;
+
+      first = 24'h0C0000 + 24'(k) * 24'h010000;
+      where = $sformatf("mixed_lengths, sequence %0d", k);
+      core_reset(1'b0);
+      setup_traffic(-1, 256);
+      gen_shortest = 38;
+      fragment_delay = 8;
+      start_traffic(first, 1000000);
+      core_cycles(MIXED_SETTLE_CYCLES);
+      count_words(span, prefix);
+      stop_traffic();
+      drain(40000, where);
+      check_counters(where);
+
+      sequence_lowest = words_mbps(fewest_words(prefix, window), window);
+      line = $sformatf("%s, first event %h: %0.1f Mb/s over %0d cycles", where, first, words_mbps(prefix[span], span), span);
+      foreach (survey_windows[w]) begin
+        if (survey_windows[w] <= span && survey_windows[w] != window) begin
+          line = {line, $sformatf("; lowest %0.1f Mb/s over %0d cycles",
+                                  words_mbps(fewest_words(prefix, survey_windows[w]), survey_windows[w]), survey_windows[w])};
+        end
+      end
+      $display("%s; lowest %0.1f Mb/s over %0d cycles, held to %0.1f", line, sequence_lowest, window, floor);
+      if (sequence_lowest < floor) begin
+        fail($sformatf("%s: payload rate %0.1f Mb/s over %0d cycles is below %0.0f", where, sequence_lowest, window, floor));
+      end
+      if (lowest_sequence < 0 || sequence_lowest < lowest) begin
+        lowest = sequence_lowest;
+        lowest_sequence = k;
+      end
+      all_words += prefix[span];
+      all_cycles += span;
+    end
+    $display("mixed_lengths: lowest %0.1f Mb/s over %0d cycles (sequence %0d), %0.1f Mb/s over all %0d spans",
+             lowest, window, lowest_sequence, words_mbps(all_words, all_cycles), sequences);
   endtask
 
   // Accepts that meet the release of the head of a full ring. The head's
@@ -2462,6 +2681,8 @@
     script_running = 1'b0;
     links_enabled = 1'b1;
     last_accept_cycle = -100;
+    accept_gap = 3;
+    fragment_delay = 32;
     expected_accepts = 0;
     window_on = 1'b0;
     gen_active = 0;
@@ -2518,6 +2739,7 @@
       "registers": run_registers();
       "bist": run_bist();
       "review_cases": run_review_cases();
+      "mixed_lengths": run_mixed_lengths();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
