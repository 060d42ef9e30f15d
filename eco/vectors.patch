Release 1.1: the VECTORS register at index 0x07, applied by make to a copy of the release 1.0 tree
(Interface of the IVF slice, section Registers; Specification of the IVF slice, section Vector count).

diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -24,7 +24,8 @@
     input  logic                 err_query_drop,
     input  logic                 err_nprobe_range,
     input  logic                 err_length,
-    input  logic                 err_bist_reject
+    input  logic                 err_bist_reject,
+    input  logic                 vector_scored
 );
 
     localparam logic [7:0] ADDR_CTRL = 8'h00;
@@ -34,6 +35,7 @@
     localparam logic [7:0] ADDR_BIST_CTRL = 8'h04;
     localparam logic [7:0] ADDR_BIST_STATUS = 8'h05;
     localparam logic [7:0] ADDR_BIST_FAIL = 8'h06;
+    localparam logic [7:0] ADDR_VECTORS = 8'h07;
 
     logic       write_ctrl;
     logic       write_nprobe;
@@ -42,6 +44,7 @@
     logic [5:0] error;
     logic [5:0] error_events;
     logic [5:0] error_clear;
+    logic [31:0] vectors;
 
     // Decode writes
     assign write_ctrl = reg_valid && reg_write && (reg_addr == ADDR_CTRL);
@@ -87,6 +90,15 @@
         end
     end
 
+    // VECTORS, the vectors scored since the core reset, wrapping at 2^32
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            vectors <= 32'd0;
+        end else begin
+            vectors <= vectors + 32'(vector_scored);
+        end
+    end
+
     // Read data
     always_ff @(posedge clk) begin
         if (reg_valid && !reg_write) begin
@@ -97,6 +109,7 @@
                 ADDR_ERROR: reg_rdata <= {26'd0, error};
                 ADDR_BIST_STATUS: reg_rdata <= {30'd0, bist_fail, bist_done};
                 ADDR_BIST_FAIL: reg_rdata <= 32'(bist_fail_map);
+                ADDR_VECTORS: reg_rdata <= vectors;
                 default: reg_rdata <= 32'd0;
             endcase
         end
diff -ruN a/rtl/ivf_slice.sv b/rtl/ivf_slice.sv
--- a/rtl/ivf_slice.sv
+++ b/rtl/ivf_slice.sv
@@ -161,6 +161,7 @@
     // Candidates, query descriptors and results
     logic             topk_valid;
     logic             topk_ready;
+    logic             vector_scored;
     logic [23:0]      topk_distance;
     logic [23:0]      topk_id;
     logic             qdesc_valid;
@@ -232,9 +233,13 @@
         .err_query_drop  (err_query_drop),
         .err_nprobe_range(err_nprobe_range),
         .err_length      (err_length),
-        .err_bist_reject (err_bist_reject)
+        .err_bist_reject (err_bist_reject),
+        .vector_scored   (vector_scored)
     );
 
+    // Count a vector as its distance enters the top-k queue
+    assign vector_scored = topk_valid && topk_ready;
+
     // Engine idle
     assign engine_idle = ingress_idle && (&lane_idle) && topk_idle && result_idle;
 
diff -ruN a/scripts/vectors_wrap.sh b/scripts/vectors_wrap.sh
--- a/scripts/vectors_wrap.sh
+++ b/scripts/vectors_wrap.sh
@@ -0,0 +1,34 @@
+#!/bin/sh
+# Wrap of the VECTORS counter, cfg_regs simulated alone
+#
+# Usage: scripts/vectors_wrap.sh [RTL_ROOT]
+# RTL_ROOT (or VECTORS_RTL_ROOT) is the tree whose rtl/cfg_regs.sv is tested, by default this checkout.
+set -eu
+here=$(cd "$(dirname "$0")/.." && pwd)
+root=$(cd "${1:-${VECTORS_RTL_ROOT:-$here}}" && pwd)
+build=$here/build/tb/vectors_wrap
+
+# Build with the convergence limit above the cycles of one clock burst
+echo "building the wrap bench on $root/rtl/cfg_regs.sv in $build"
+rm -rf "$build"
+mkdir -p "$build"
+if ! verilator --binary --timing -O3 --converge-limit 200000 -Wno-fatal -Wno-lint -Wno-style -j 4 \
+    -MAKEFLAGS OPT_FAST=-O3 --Mdir "$build" --top-module vectors_wrap_tb -o wrap \
+    "$root/rtl/cfg_regs.sv" "$here/tb/vectors_wrap_tb.sv" > "$build/build.log" 2>&1; then
+  grep -E "%Error" "$build/build.log" | head -20
+  echo "VECTORS WRAP FAIL: build failed, see $build/build.log"
+  exit 1
+fi
+
+# Run on one core
+echo "counting through 2^32 + 16 increments"
+start=$(date +%s)
+status=0
+"$build/wrap" 2>&1 | tee "$build/wrap.log" || status=1
+seconds=$(( $(date +%s) - start ))
+grep -q "^VECTORS WRAP PASS" "$build/wrap.log" || status=1
+if [ "$status" -ne 0 ]; then
+  echo "VECTORS WRAP FAIL ($seconds s)"
+  exit 1
+fi
+echo "VECTORS WRAP PASS ($seconds s)"
diff -ruN a/tb/ivf_slice_tb.sv b/tb/ivf_slice_tb.sv
--- a/tb/ivf_slice_tb.sv
+++ b/tb/ivf_slice_tb.sv
@@ -250,6 +250,21 @@
   // LENGTH fault
   longint fault_edge = -1;
 
+  // VECTORS bounds
+  // The count since the last core reset lies between the vectors of the queries whose first result beat has been
+  // offered and the vectors that list beats have completed. A read takes the first as it raises cfg_req and the
+  // second as it sees cfg_ack, each a cycle wider than the window that the pins allow.
+  longint vectors_scored = 0;
+  longint vectors_delivered = 0;
+  longint vectors_searched = 0;
+  int vectors_queries = 0;
+  logic [31:0] vectors_case [1];
+  longint vectors_last = 0;
+  longint vectors_low = 0;
+  longint vectors_high = 0;
+  int vectors_reads = 0;
+  int vectors_wait = 0;
+
   // handshake holds
   bit result_stalled = 1'b0;
   logic [64:0] result_held = '0;
@@ -284,6 +299,8 @@
     end
     if (current_item.probe) begin
       beat_budget += query_beats[query];
+      vectors_searched += query_vectors[query];
+      vectors_queries++;
       if (query_beats[query] > 0) begin
         beat_queries.push_back(query);
       end
@@ -320,6 +337,7 @@
       response_sent++;
       last_beat_edge = cycle;
       if (!in_reset) begin
+        vectors_delivered += beat_vectors(response_sent, int'(current_response.beats));
         if (current_response.shape == SHAPE_NORMAL) begin
           list_beat_accounting();
         end else if ((current_response.shape == SHAPE_SHORT && response_sent == response_total)
@@ -475,6 +493,7 @@
     query = result_order[0];
     if (result_beat == 0 && first_offer_edge[query] < 0) begin
       first_offer_edge[query] = cycle;
+      vectors_scored += query_vectors[query];
     end
     result_stalled = !res_ready;
     result_held = {res_last, res_data};
@@ -553,6 +572,11 @@
     last_credit_edge = -1;
     fault_edge = -1;
     first_ready_edge = -1;
+    vectors_scored = 0;
+    vectors_delivered = 0;
+    vectors_searched = 0;
+    vectors_queries = 0;
+    vectors_last = 0;
     credits = CREDITS - ((item_active && current_item.credit) ? 1 : 0);
   endtask
 
@@ -710,6 +734,185 @@
     end
   endtask
 
+  // VECTORS checks
+
+  // Vectors that beat number sent of a list read of beats completes
+  function automatic longint beat_vectors(int sent, int beats);
+    int earlier;
+    int later;
+    earlier = (sent - 1 < beats ? sent - 1 : beats) * 64 / 96;
+    later = (sent < beats ? sent : beats) * 64 / 96;
+    return longint'(later - earlier);
+  endfunction
+
+  task automatic check_vectors_window(logic [31:0] value, longint low, longint high, string what);
+    if (longint'(value) < low || longint'(value) > high) begin
+      fail($sformatf("VECTORS %s reads %0d, outside %0d scored to %0d delivered", what, value, low, high));
+    end
+    if (longint'(value) < vectors_last) begin
+      fail($sformatf("VECTORS %s reads %0d, below the %0d of the read before", what, value, vectors_last));
+    end
+    vectors_last = longint'(value);
+  endtask
+
+  task automatic read_vectors(string what, output logic [31:0] value);
+    cfg_cycle();
+    cfg_wait_ack(1'b0, "cfg_ack stayed high before a read of VECTORS");
+    cfg_write = 1'b0;
+    cfg_addr = REG_VECTORS;
+    cfg_wdata = '0;
+    cfg_req = 1'b1;
+    vectors_low = vectors_scored;
+    vectors_wait = 0;
+    do begin
+      cfg_cycle();
+      vectors_wait++;
+      if (vectors_wait > CFG_LIMIT) fail({"no cfg_ack for the read of VECTORS ", what});
+    end while (cfg_ack !== 1'b1);
+    vectors_high = vectors_delivered;
+    value = cfg_rdata;
+    last_activity = cycle;
+    cfg_req = 1'b0;
+    cfg_cycle();
+    cfg_wait_ack(1'b0, "cfg_ack did not fall after the request fell");
+    vectors_reads++;
+    check_vectors_window(value, vectors_low, vectors_high, what);
+  endtask
+
+  // Compare the count at the end with the vectors searched since the last core reset, and with the case's count
+  // when every query of the case was searched once
+  task automatic check_vectors_at_end();
+    logic [31:0] value;
+    read_vectors("at the end", value);
+    if (longint'(value) != vectors_delivered || vectors_delivered != vectors_searched) begin
+      fail($sformatf("VECTORS reads %0d at the end, with %0d vectors delivered and %0d in the queries searched",
+                     value, vectors_delivered, vectors_searched));
+    end
+    if (vectors_queries == query_count && value != vectors_case[0]) begin
+      fail($sformatf("VECTORS reads %0d after all %0d queries, the model counts %0d", value, query_count,
+                     vectors_case[0]));
+    end
+    note($sformatf("VECTORS %0d at the end, %0d reads of it", value, vectors_reads));
+  endtask
+
+  // Read VECTORS every spacing cycles until the results are complete
+  task automatic watch_vectors(int spacing);
+    logic [31:0] value;
+    int reads;
+    int in_flight;
+    reads = 0;
+    in_flight = 0;
+    while (items.size() > 0 || item_active || result_order.size() > 0) begin
+      read_vectors("in mid-traffic", value);
+      reads++;
+      if (vectors_low < vectors_high) in_flight++;
+      wait_cycles(spacing);
+    end
+    note($sformatf("%0d reads of VECTORS during the search, %0d of them with vectors in flight", reads, in_flight));
+    if (in_flight < 5) fail("fewer than 5 reads of VECTORS with vectors in flight, test is void");
+  endtask
+
+  // A core reset that falls lead clk_cfg cycles after a read of VECTORS is raised
+  longint flight_low = 0;
+  longint flight_high = 0;
+
+  task automatic core_reset_under_vectors_read(int lead);
+    raise_cfg_request(1'b0, REG_VECTORS, 32'h0);
+    flight_low = vectors_scored;
+    repeat (lead) cfg_cycle();
+    @(posedge clk_core);
+    #(period_ns * 0.3);
+    rst_core_n = 1'b0;
+    flight_high = vectors_delivered;
+  endtask
+
+  // The read returns a count from before the reset or one from after it
+  task automatic finish_vectors_read_across_reset();
+    logic [31:0] value;
+    bit in_reset;
+    cfg_wait_ack(1'b1, "no cfg_ack for the read of VECTORS in flight at the core reset");
+    value = cfg_rdata;
+    in_reset = !rst_core_n;
+    cfg_req = 1'b0;
+    cfg_cycle();
+    cfg_wait_ack(1'b0, "cfg_ack did not fall after the request fell");
+    if (flight_low == 0) fail("no vector scored before the core reset, test is void");
+    if (longint'(value) >= flight_low && longint'(value) <= flight_high) begin
+      note($sformatf("VECTORS read in flight at the core reset returns %0d from before it (%0d to %0d), %s",
+                     value, flight_low, flight_high, in_reset ? "acknowledged during the reset" : "after it"));
+    end else if (longint'(value) <= vectors_delivered) begin
+      note($sformatf("VECTORS read in flight at the core reset returns %0d from after it", value));
+    end else begin
+      fail($sformatf("VECTORS read in flight at the core reset returns %0d, neither %0d to %0d from before it %s",
+                     value, flight_low, flight_high, $sformatf("nor 0 to %0d after it", vectors_delivered)));
+    end
+  endtask
+
+  // A core reset of the idle engine clears the count, and a read raised in the first cycle after it returns 0
+  task automatic vectors_after_idle_reset();
+    logic [31:0] value;
+    read_vectors("before a core reset of the idle engine", value);
+    if (value == 0) fail("VECTORS is 0 before the idle core reset, test is void");
+    reset_core(20);
+    read_vectors("raised in the first cycle after a core reset", value);
+    if (value != 0) fail($sformatf("VECTORS reads %0d after a core reset of the idle engine", value));
+    note("VECTORS read in the first cycle after a core reset of the idle engine returns 0");
+  endtask
+
+  // Reads of VECTORS in flight as rst_cfg_n falls, from three cycles before the acknowledge to the cycle of it, then
+  // a read raised in the first cycle after the last reset. An acknowledge within two clk_cfg edges of the fall
+  // brings a valid count, and a later one must not come.
+  task automatic vectors_through_cfg_resets();
+    logic [31:0] count_before;
+    logic [31:0] value;
+    longint high_before;
+    int latency;
+    int delivered;
+    read_vectors("before the clk_cfg resets", count_before);
+    high_before = vectors_high;
+    latency = vectors_wait;
+    delivered = 0;
+    if (count_before == 0) fail("VECTORS is 0 before the clk_cfg resets, test is void");
+    for (int lead = 3; lead >= 0; lead--) begin
+      longint low;
+      bit acknowledged;
+      raise_cfg_request(1'b0, REG_VECTORS, 32'h0);
+      low = vectors_scored;
+      repeat (latency - 1 - lead) cfg_cycle();
+      #(0.7);
+      rst_cfg_n = 1'b0;
+      acknowledged = 1'b0;
+      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
+        @(posedge clk_cfg);
+        #(0.1);
+        if (cfg_ack === 1'b1 && !acknowledged) begin
+          if (edge_count > 2) fail($sformatf("cfg_ack rose %0d clk_cfg edges after rst_cfg_n fell", edge_count));
+          acknowledged = 1'b1;
+          value = cfg_rdata;
+          check_vectors_window(value, low, vectors_delivered, "acknowledged as the clk_cfg reset fell");
+        end
+      end
+      cfg_req = 1'b0;
+      repeat (2) cfg_cycle();
+      #(0.9);
+      rst_cfg_n = 1'b1;
+      if (acknowledged) delivered++;
+
+      // Wait out the acknowledge synchronizer, which leaves the reset high, so that the next read takes the
+      // latency measured before
+      if (lead > 0) repeat (4) cfg_cycle();
+      note($sformatf("read of VECTORS with rst_cfg_n falling %0d cycles before its acknowledge: %s", lead,
+                     acknowledged ? $sformatf("delivered %0d", value) : "abandoned"));
+    end
+    read_vectors("raised in the first cycle after a clk_cfg reset", value);
+    if (longint'(value) < longint'(count_before) + (vectors_low > high_before ? vectors_low - high_before : 0)) begin
+      fail($sformatf("VECTORS reads %0d after the clk_cfg resets, %0d before them, with %0d scored between",
+                     value, count_before, vectors_low - high_before));
+    end
+    note($sformatf("VECTORS %0d before the clk_cfg resets and %0d after them, %0d of 4 reads in flight delivered",
+                   count_before, value, delivered));
+  endtask
+
   // Scenario helpers
 
   int current_nprobe = 8;
@@ -893,6 +1096,7 @@
     end
     expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS at the end");
     expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR at the end");
+    check_vectors_at_end();
     note($sformatf("fabric latency seen %0d to %0d cycles, %0d list beats, %0d credit pulses",
                    latency_seen_min, latency_seen_max, list_beats_taken, credit_pulses));
   endtask
@@ -931,7 +1135,10 @@
     for (int q = 0; q < query_count; q++) begin
       send_query(q);
     end
-    wait_results(100000);
+    fork
+      wait_results(100000);
+      watch_vectors(400);
+    join
 
     // throughput window: second query's first list beat to second-to-last query's last list beat
     window_cycles = final_beat_edge[query_count - 2] - first_beat_edge[1] + 1;
@@ -1074,21 +1281,21 @@
 
   task automatic test_registers();
     logic [31:0] value;
-    logic [31:0] reset_values [7];
+    logic [31:0] reset_values [8];
     logic [7:0] unlisted [4];
-    reset_values = '{32'h0, 32'h8, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
-    unlisted = '{8'h07, 8'h10, 8'h80, 8'hFF};
+    reset_values = '{32'h0, 32'h8, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    unlisted = '{8'h08, 8'h10, 8'h80, 8'hFF};
     start(100);
 
     // reset values and unlisted indices
-    for (int r = 0; r < 7; r++) begin
+    for (int r = 0; r < 8; r++) begin
       expect_register(8'(r), 32'hFFFF_FFFF, reset_values[r], "reset value");
     end
     for (int u = 0; u < 4; u++) begin
       cfg_write_register(unlisted[u], 32'hFFFF_FFFF);
       expect_register(unlisted[u], 32'hFFFF_FFFF, 32'h0, "unlisted index");
     end
-    for (int r = 0; r < 7; r++) begin
+    for (int r = 0; r < 8; r++) begin
       expect_register(8'(r), 32'hFFFF_FFFF, reset_values[r], "after writes to unlisted indices");
     end
     note("reset values and unlisted indices");
@@ -1104,6 +1311,8 @@
     cfg_write_register(REG_BIST_STATUS, 32'hFFFF_FFFF);
     cfg_write_register(REG_BIST_FAIL, 32'hFFFF_FFFF);
     cfg_write_register(REG_BIST_CTRL, 32'h0);
+    cfg_write_register(REG_VECTORS, 32'hFFFF_FFFF);
+    expect_register(REG_VECTORS, 32'hFFFF_FFFF, 32'h0, "VECTORS after a write");
     expect_register(REG_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS after a write");
     expect_register(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a write");
     expect_register(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after a write");
@@ -1186,10 +1395,17 @@
     run_engine();
     wait_results(20000);
     final_checks();
+
+    // writes to VECTORS leave the count
+    cfg_write_register(REG_VECTORS, 32'h0);
+    cfg_write_register(REG_VECTORS, 32'hFFFF_FFFF);
+    expect_register(REG_VECTORS, 32'hFFFF_FFFF, 32'(vectors_searched), "VECTORS after writes of 0 and all ones");
+    note($sformatf("VECTORS keeps %0d through writes", vectors_searched));
   endtask
 
   task automatic test_core_reset();
     logic [31:0] ignored;
+    logic [31:0] value;
     longint ack_edge;
     start(150);
     run_engine();
@@ -1214,15 +1430,14 @@
     if (responses.size() == 0) fail("no list read outstanding at the core reset, test is void");
     note($sformatf("NPROBE = 7 acknowledged; core reset with %0d list reads outstanding, due from cycle %0d",
                    responses.size(), responses[0].due));
-    @(posedge clk_core);
-    #(period_ns * 0.3);
-    rst_core_n = 1'b0;
+    core_reset_under_vectors_read(3);
     wait_cycles(RESET_GRACE + 3);
 
     // a query waiting at the port and a register write pending through the reset
     items.push_back(query_item(4, 1'b1, 1'b1, 1'b1));
     fork
       begin
+        finish_vectors_read_across_reset();
         cfg_access(1'b1, REG_CTRL, 32'h1, ignored);
         ack_edge = cfg_last_ack_cycle;
       end
@@ -1248,6 +1463,9 @@
     expect_register(REG_NPROBE, 32'hFF, 32'h8, "NPROBE written before the core reset");
     expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL written during the core reset");
     expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after the core reset");
+    read_vectors("after the core reset", value);
+    if (vectors_high != 0) fail("list data arrived before VECTORS was read after the core reset, test is void");
+    note($sformatf("VECTORS reads %0d after the core reset", value));
     for (int q = 5; q < query_count; q++) begin
       send_query(q);
     end
@@ -1265,6 +1483,7 @@
       end
     end
     final_checks();
+    vectors_after_idle_reset();
   endtask
 
   task automatic raise_cfg_request(bit write, logic [7:0] address, logic [31:0] data);
@@ -1354,6 +1573,7 @@
       @(posedge clk_core);
     end
     if (query_done[0]) fail("query 0 ended before the clk_cfg reset, test is void");
+    vectors_through_cfg_resets();
 
     // write raised five cycles before the reset takes effect
     raise_cfg_request(1'b1, REG_NPROBE, 32'd5);
@@ -1414,6 +1634,7 @@
   endtask
 
   task automatic test_protocol();
+    logic [31:0] count;
     logic [767:0] far_centroid;
     item_t malformed;
     for (int d = 0; d < 96; d++) begin
@@ -1503,6 +1724,7 @@
     wait_items_sent(1000);
     wait_cycles(400);
     expect_register(REG_ERROR, 32'h3F, ERROR_LENGTH, "ERROR after a query and list beats in the fatal state");
+    read_vectors("in the fatal state", count);
     note("short response: LENGTH and FATAL, query and list beats taken and dropped");
 
     // recovery, then a long response
@@ -1782,6 +2004,7 @@
     $readmemh({folder, "queries.hex"}, query_mem);
     $readmemh({folder, "meta.hex"}, meta_mem);
     $readmemh({folder, "expected.hex"}, expected_mem);
+    $readmemh({folder, "vectors.hex"}, vectors_case);
     query_count = int'(meta_mem[0][31:0]);
     if (query_count < 1 || query_count > MAX_QUERIES) fail($sformatf("case holds %0d queries", query_count));
 
diff -ruN a/tb/ivf_tb_pkg.sv b/tb/ivf_tb_pkg.sv
--- a/tb/ivf_tb_pkg.sv
+++ b/tb/ivf_tb_pkg.sv
@@ -9,6 +9,7 @@
   localparam logic [7:0] REG_BIST_CTRL = 8'h04;
   localparam logic [7:0] REG_BIST_STATUS = 8'h05;
   localparam logic [7:0] REG_BIST_FAIL = 8'h06;
+  localparam logic [7:0] REG_VECTORS = 8'h07;
 
   // STATUS and ERROR bits
   localparam logic [31:0] STATUS_IDLE = 32'h1;
diff -ruN a/tb/vectors_wrap_tb.sv b/tb/vectors_wrap_tb.sv
--- a/tb/vectors_wrap_tb.sv
+++ b/tb/vectors_wrap_tb.sv
@@ -0,0 +1,160 @@
+// VECTORS wrap in cfg_regs
+module vectors_wrap_tb;
+
+  localparam logic [7:0] REG_VECTORS = 8'h07;
+  localparam longint WRAP = 64'd1 << 32;
+  localparam longint BURST = 64'd1 << 16;
+
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+  logic reg_valid = 1'b0;
+  logic reg_write = 1'b0;
+  logic [7:0] reg_addr = REG_VECTORS;
+  logic [7:0] reg_wdata = 8'h00;
+  logic [31:0] reg_rdata;
+  logic vector_scored = 1'b0;
+  logic ctrl_run;
+  logic [7:0] nprobe;
+  logic bist_start;
+
+  cfg_regs #(
+    .LANES(4)
+  ) dut (
+    .clk(clk),
+    .rst(rst),
+    .reg_valid(reg_valid),
+    .reg_write(reg_write),
+    .reg_addr(reg_addr),
+    .reg_wdata(reg_wdata),
+    .reg_rdata(reg_rdata),
+    .ctrl_run(ctrl_run),
+    .nprobe(nprobe),
+    .bist_start(bist_start),
+    .engine_idle(1'b1),
+    .fatal(1'b0),
+    .bist_busy(1'b0),
+    .bist_done(1'b0),
+    .bist_fail(1'b0),
+    .bist_fail_map(12'h000),
+    .err_table_drop(1'b0),
+    .err_list_drop(1'b0),
+    .err_query_drop(1'b0),
+    .err_nprobe_range(1'b0),
+    .err_length(1'b0),
+    .err_bist_reject(1'b0),
+    .vector_scored(vector_scored)
+  );
+
+  // Clock in bursts of edges within one time step
+  // A time step of the timing scheduler costs about 90 ns, so 2^32 cycles at one edge a step would take over ten
+  // minutes. The clock therefore gives up to BURST cycles in one time step, by zero-delay edges, and the inputs
+  // change only between bursts. The fall is a blocking assignment, so that each cycle takes one update region, and the rise is
+  // nonblocking, so that it lands together with the register updates of the edge before. The build raises the
+  // convergence limit above BURST.
+  longint target = 0;
+  longint edges = 0;
+
+  always @(posedge clk) begin
+    clk = 1'b0;
+  end
+
+  always @(negedge clk or target) begin
+    if (edges < target) begin
+      edges <= edges + 1;
+      clk <= 1'b1;
+    end
+  end
+
+  // expected count: cycles with vector_scored high since the reset ended
+  longint increments = 0;
+  int reads = 0;
+  bit failed = 1'b0;
+
+  task automatic cycles(longint count);
+    longint left;
+    left = count;
+    while (left > 0) begin
+      target = target + ((left < BURST) ? left : BURST);
+      left = left - ((left < BURST) ? left : BURST);
+      #1;
+    end
+    if (vector_scored && !rst) begin
+      increments = increments + count;
+    end
+  endtask
+
+  // Read VECTORS in one cycle, which itself scores a vector when vector_scored is high
+  task automatic read_vectors(string what);
+    logic [31:0] expected;
+    longint counted;
+    counted = rst ? 0 : increments;
+    expected = 32'(counted);
+    reg_valid = 1'b1;
+    cycles(1);
+    reg_valid = 1'b0;
+    reads++;
+    if (reg_rdata !== expected) begin
+      $display("ERROR: %s: VECTORS reads 0x%08h after %0d increments, expected 0x%08h", what, reg_rdata,
+               counted, expected);
+      failed = 1'b1;
+    end
+  endtask
+
+  task automatic run_to(longint count, string what);
+    longint step;
+    while (increments < count) begin
+      step = count - increments;
+      if (step > (64'd1 << 28)) step = 64'd1 << 28;
+      cycles(step);
+      $display("%0d increments (%s)", increments, what);
+    end
+  endtask
+
+  initial begin
+    // reset with the count input high
+    vector_scored = 1'b1;
+    cycles(4);
+    read_vectors("during reset");
+    rst = 1'b0;
+    read_vectors("first cycle after reset");
+    read_vectors("second cycle after reset");
+
+    // count held while nothing is scored
+    vector_scored = 1'b0;
+    cycles(100);
+    read_vectors("after 100 idle cycles");
+    vector_scored = 1'b1;
+
+    // bit 31, then every cycle across the wrap
+    run_to(WRAP / 2 - 1, "to bit 31");
+    for (int k = 0; k < 3; k++) read_vectors("around bit 31");
+    run_to(WRAP - 4, "to the wrap");
+    for (int k = 0; k < 21; k++) begin
+      read_vectors($sformatf("at 2^32%s%0d increments", increments >= WRAP ? "+" : "-",
+                             increments >= WRAP ? increments - WRAP : WRAP - increments));
+    end
+    $display("read every cycle from 2^32-4 to 2^32+16 increments, last value %0d", reg_rdata);
+
+    // count held, then a reset clears it
+    vector_scored = 1'b0;
+    cycles(10);
+    read_vectors("held after the wrap");
+    rst = 1'b1;
+    cycles(2);
+    rst = 1'b0;
+    increments = 0;
+    read_vectors("after the second reset");
+    vector_scored = 1'b1;
+    cycles(5);
+    read_vectors("five cycles after the second reset");
+
+    $display("%0d reads, %0d cycles", reads, edges);
+    if (failed) begin
+      $display("VECTORS WRAP FAIL");
+      $fatal(1, "VECTORS wrap check failed");
+    end
+    $display("VECTORS WRAP PASS");
+    $finish;
+  end
+
+endmodule
