diff --git a/tb/fpc_tb.sv b/tb/fpc_tb.sv
--- a/tb/fpc_tb.sv
+++ b/tb/fpc_tb.sv
@@ -15,6 +15,7 @@
   localparam int UNPARSED_LATENCY = 12;
   localparam int HELD_HEADERS_MIN = 73;
   localparam int HELD_HEADERS_MAX = 78;
+  localparam int RES_PATH_CHANGED = RES_RESERVED_LSB;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_WINDOW_SHIFT = 8'h01;
@@ -114,6 +115,7 @@
   int latency_max = 0;
   int latency_min = 1000000;
   int latency_probes = 0;
+  int path_changes = 0;
   int verdict_count [4] = '{0, 0, 0, 0};
   bit bound_on = 1'b0;           // every result held to the latency bound
   int bound_results = 0;
@@ -455,6 +457,7 @@
     bit over_limit;
     bit over_other;
     bit learned;
+    bit path_changed;
     bit restart;
     logic [STACK_BITS-1:0] opposite;
     logic [2:0] traffic_class;
@@ -480,6 +483,7 @@
       way = match[0] ? 0 : 1;
       later = difference[way] >= 15'd1 && difference[way] < 15'd16384;
       learned = table_stack[b][k][way][item.dir][43:40] == DEPTH_UNSEEN;
+      path_changed = !learned && table_stack[b][k][way][item.dir] != item.parse.stack;
       opposite = table_stack[b][k][way][!item.dir];
       if (later) begin
         table_start[b][k][way] = window;
@@ -495,6 +499,7 @@
       over_other = count > other_limit;
       word = result_word(VERDICT_MATCH, over_limit, count == 16'hffff, restart, item.parse.ipv6, learned,
                          item.dir, way[0], item.bank, traffic_class, opposite);
+      word[RES_PATH_CHANGED] = path_changed;
     end else if (!live[0] || !live[1]) begin
       way = !live[0] ? 0 : 1;
       table_valid[b][k][way] = 1'b1;
@@ -630,6 +635,7 @@
     if (res_data[1:0] == VERDICT_FULL) count_full++;
     if (res_data[RES_OVER_LIMIT]) count_over++;
     if (res_data[RES_SATURATED]) saturated_results++;
+    if (res_data[RES_PATH_CHANGED]) path_changes++;
     latency = int'(cycle - entry.accept_cycle);
     if (entry.exact_latency > 0 && latency != entry.exact_latency) begin
       fail($sformatf("result of header %0d (%s) took %0d cycles, expected %0d", entry.serial, entry.name, latency, entry.exact_latency));
@@ -1569,7 +1575,9 @@
     string header_file;
     string result_file;
     header_file = "tests/cases/model_headers.hex";
-    result_file = "tests/cases/model_results.hex";
+    result_file = "tests/cases/model_results_frr.hex";
+    // The revision's results stand in its own source copy, which a plusarg names from the project root.
+    void'($value$plusargs("results=%s", result_file));
     file = $fopen(header_file, "r");
     if (file == 0) begin
       fail($sformatf("vectors: %s cannot be read", header_file));
@@ -1616,6 +1624,7 @@
     if (records == 0) fail("vectors: the header file holds no record");
     $display("vectors: %0d records", records);
     drain(40000);
+    if (path_changes == 0) fail("vectors: no result has path_changed set");
   endtask
 
   // TEST: BUCKET
@@ -1639,6 +1648,80 @@
     bucket_claims[{bucket, bank}] += count;
   endtask
 
+  // Fast-reroute path changes on two flows of one bucket, counted against the cases that must set the bit
+  task automatic reroute_cases();
+    spec_t flows [$];
+    spec_t reverse;
+    item_t forward_stack [3];
+    item_t reverse_stack [2];
+    item_t newcomer [4];
+    int labels [$];
+    int changes_before;
+    int expected;
+
+    changes_before = path_changes;
+    expected = 0;
+    fresh_bucket(2, 5, flows);
+    for (int s = 0; s < 3; s++) begin
+      labels = '{20000 + s, 30000 + s};
+      forward_stack[s] = make_checked_item(with_labels(flows[0], labels, 5), 1'b0, 1'b1, $sformatf("rerouted flow, stack %0d", s));
+    end
+    reverse = reverse_spec(flows[0], 40000, 5);
+    for (int s = 0; s < 2; s++) begin
+      labels = '{40000 + s};
+      reverse_stack[s] = make_checked_item(with_labels(reverse, labels, 5), 1'b1, 1'b1, $sformatf("rerouted flow reverse, stack %0d", s));
+    end
+
+    // first packets of both directions
+    send(forward_stack[0], 40, int'(VERDICT_NEW));
+    send(reverse_stack[0], 40, int'(VERDICT_MATCH));
+
+    // a changed stack on each learned direction, then the same stacks again
+    send(forward_stack[1], 40, int'(VERDICT_MATCH));
+    send(reverse_stack[1], 40, int'(VERDICT_MATCH));
+    send(forward_stack[1], 40, int'(VERDICT_MATCH));
+    send(reverse_stack[1], 40, int'(VERDICT_MATCH));
+    expected += 2;
+
+    // Packets one and two cycles apart compare with the stack forwarded from the packet before
+    send(forward_stack[2], 40, int'(VERDICT_MATCH));
+    send(forward_stack[2], 0, int'(VERDICT_MATCH));
+    send(forward_stack[0], 1, int'(VERDICT_MATCH));
+    send(forward_stack[0], 0, int'(VERDICT_MATCH));
+    send(reverse_stack[0], 1, int'(VERDICT_MATCH));
+    send(forward_stack[0], 0, int'(VERDICT_MATCH));
+    expected += 3;
+    drain();
+
+    // A new flow fills the stale way, so neither of its directions meets the old learned stacks
+    time_offset += 32'(70 * (1 << (5 + SHIFT_BASE)));
+    newcomer[0] = make_checked_item(flows[1], 1'b1, 1'b1, "newcomer in a stale way");
+    newcomer[1] = make_checked_item(reverse_spec(flows[1], 50000, 5), 1'b0, 1'b1, "newcomer reverse");
+    labels = '{60000};
+    newcomer[2] = make_checked_item(with_labels(flows[1], labels, 5), 1'b1, 1'b1, "newcomer, second stack");
+    labels = '{70000};
+    newcomer[3] = make_checked_item(with_labels(reverse_spec(flows[1], 50000, 5), labels, 5), 1'b0, 1'b1, "newcomer reverse, second stack");
+    send(newcomer[0], 40, int'(VERDICT_NEW));
+    send(newcomer[1], 40, int'(VERDICT_MATCH));
+    send(newcomer[2], 40, int'(VERDICT_MATCH));
+    expected += 1;
+    drain();
+
+    // After a core reset the macros still hold the learned entry, which must not count
+    core_reset_pulse(0.3, 4, 0.5);
+    wait_for_sweep();
+    send(newcomer[0], 5, int'(VERDICT_NEW));
+    send(newcomer[3], 5, int'(VERDICT_MATCH));
+    send(reverse_stack[0], 5, int'(VERDICT_NEW));
+    send(newcomer[2], 5, int'(VERDICT_MATCH));
+    expected += 1;
+    drain();
+
+    if (path_changes - changes_before != expected) begin
+      fail($sformatf("reroute cases set path_changed %0d times, expected %0d", path_changes - changes_before, expected));
+    end
+  endtask
+
   task automatic near_keys_in_one_bucket();
     logic [KEY_BITS-1:0] key;
     logic [KEY_BITS-1:0] near [3];
@@ -1808,6 +1891,8 @@
     for (int i = 0; i < 4 * 3 * 300; i++) send(hot[i % 4][((i / 4) % 3 == 2) ? 1 : 0], (i == 0) ? 40 : 0);
     drain();
 
+    reroute_cases();
+
     // random traffic on a few crowded buckets with short windows
     core_reset_pulse(0.3, 4, 0.5);
     wait_for_sweep();
