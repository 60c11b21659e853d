diff --git a/tb/mayon_tb.sv b/tb/mayon_tb.sv
index 1aa6532..c25e774 100644
--- a/tb/mayon_tb.sv
+++ b/tb/mayon_tb.sv
@@ -25,6 +25,10 @@ module mayon_tb;
   localparam int CTRL_PREFETCH = 1;
   localparam int CTRL_WALK_CACHE = 2;
   localparam int CTRL_FLUSH = 3;
+  localparam int CTRL_THRESHOLD = 4;
+  localparam logic [1:0] THRESHOLD_RESET = 2'd3;
+  localparam int FILL_BURST = 6;
+  localparam int URGENT_WAIT = 16;
   localparam int CTRL_PREDICTOR_RESET = 6;
 
   localparam int STATUS_INIT_DONE = 0;
@@ -1073,7 +1077,7 @@ module mayon_tb;
   endtask
 
   task automatic write_ctrl(bit enable, bit prefetch = 1, bit walk_cache = 1, bit flush = 0,
-                            bit predictor_reset = 0);
+                            bit predictor_reset = 0, logic [1:0] threshold = THRESHOLD_RESET);
     logic [31:0] data;
     data = '0;
     data[CTRL_ENABLE] = enable;
@@ -1081,6 +1085,7 @@ module mayon_tb;
     data[CTRL_WALK_CACHE] = walk_cache;
     data[CTRL_FLUSH] = flush;
     data[CTRL_PREDICTOR_RESET] = predictor_reset;
+    data[CTRL_THRESHOLD +: 2] = threshold;
     axi_write(REG_CTRL, data);
   endtask
 
@@ -1198,7 +1203,7 @@ module mayon_tb;
     checks_on = 1;
     wait_init_done();
     axi_expect(REG_STATUS, 32'h0000_0005, 32'h0000_1F0F, "status after reset");
-    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after reset");
+    axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after reset");
     write_root(root);
     write_ctrl(1, prefetch, 1);
   endtask
@@ -1367,8 +1372,66 @@ module mayon_tb;
     check_counters("mixed");
   endtask
 
+  // FILL PRIORITY RUN
+  // A burst of misses on port 0 fills bank 0 while port 1 streams hits to the other half of
+  // that bank, so each fill read finds its half free and only the write waits for a slot.
+  // busy is the time from the first miss until no walker is busy.
+  task automatic fill_priority_run(logic [1:0] threshold, output longint busy);
+    logic [31:0] status;
+    logic [35:0] page;
+    logic [35:0] saved [$];
+    longint accepts;
+    longint start;
+    int half;
+
+    write_ctrl(1, 0, 1, 0, 0, threshold);
+    axi_expect(REG_CTRL, 32'h0000_0005 | (32'(threshold) << CTRL_THRESHOLD), 32'hFFFF_FFFF,
+               "CTRL with a fill threshold");
+    saved = hot_by_bank[0];
+    half = !saved[0][8];
+    hot_by_bank[0] = saved.find(vpn) with (vpn[8] != half);
+    // Earlier traffic may have evicted some of them, and a miss of port 1 would add fills.
+    warm(hot_by_bank[0]);
+    port_banks[1] = 4'b0001;
+    hit_pct[1] = 100;
+    gap_pct[1] = 0;
+    traffic_on[1] = 1;
+    wait_cycles(20);
+
+    accepts = accepted[0];
+    start = cycle;
+    for (int i = 0; i < FILL_BURST; i++) begin
+      do
+        page = cold_page(0);
+      while (page[8] != half);
+      lookup(0, page);
+    end
+    while (accepted[0] < accepts + FILL_BURST || pending_count[0] > 0) begin
+      @(posedge clk);
+      if (cycle - start > 4000) begin
+        fail($sformatf("fill priority: burst at threshold %0d still unanswered", threshold));
+        break;
+      end
+    end
+    do begin
+      read_status(status);
+      if (cycle - start > 4000) begin
+        fail($sformatf("fill priority: walkers still busy at threshold %0d", threshold));
+        break;
+      end
+    end while (status[12:8] != 0);
+    busy = cycle - start;
+    traffic_on[1] = 0;
+    hot_by_bank[0] = saved;
+    wait_drained(20000, "fill priority");
+  endtask
+
   // BANK CONFLICTS, FILLS AND WALK RESPONSES ON ONE PORT
   task automatic test_conflict();
+    longint busy_first;
+    longint busy_late;
+    logic [31:0] counts [12];
+
     build_common();
     bring_up(root_a, 1);
     make_hot(128);
@@ -1399,6 +1462,41 @@ module mayon_tb;
     walk_response_slot();
     fill_under_hits();
     write_ctrl(1, 1, 1);
+
+    // FILL PRIORITY
+    // At a threshold of 1 every fill of the burst but the last finds a walker still holding
+    // one, so it takes the next slot of the bank. At the reset value of 3 the last two fills
+    // wait for the urgent slot, so the walkers are busy longer.
+    hit_pct[0] = 0;
+    port_banks[0] = 4'b0001;
+    l2.latency_min = 20;
+    l2.latency_max = 20;
+    fill_priority_run(2'd1, busy_first);
+    fill_priority_run(THRESHOLD_RESET, busy_late);
+    note($sformatf("fill priority: %0d misses drained in %0d cycles at threshold 1, %0d at 3",
+                   FILL_BURST, busy_first, busy_late));
+    if (busy_late < busy_first + URGENT_WAIT)
+      fail($sformatf("fill priority: the burst at threshold 1 (%0d cycles) did not drain one urgent wait sooner than at 3 (%0d)",
+                     busy_first, busy_late));
+
+    // A backlog of walkers with fills pending, at a threshold of 0, so that fills always take
+    // the slot. Every answer is still checked against the reference model.
+    write_ctrl(1, 1, 1, 0, 0, 2'd0);
+    clear_counters();
+    l2.latency_min = 40;
+    l2.latency_max = 120;
+    port_banks[0] = 4'b0001;
+    port_banks[1] = 4'b0001;
+    hit_pct[0] = 20;
+    hit_pct[1] = 90;
+    run_traffic(3000);
+    stop_traffic();
+    wait_idle("fill backlog");
+    read_counters(counts);
+    if (counts[COUNT_BACKLOG] == 0)
+      fail("fill backlog: no cycle with three walkers holding fills");
+    check_counters("fill backlog");
+    write_ctrl(1, 1, 1);
   endtask
 
   // Port 0 hits every cycle on one page while walks of its own misses end.
@@ -1848,7 +1946,7 @@ module mayon_tb;
     checks_on = 1;
     wait_init_done();
     axi_expect(REG_STATUS, 32'h0000_0005, 32'h0000_1F0F, "status after reset");
-    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after reset");
+    axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after reset");
     axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO after reset");
     axi_expect(REG_ROOT_HI, 32'h0, 32'hFFFF_FFFF, "ROOT_HI after reset");
     for (int i = 0; i < 12; i++)
@@ -1865,12 +1963,12 @@ module mayon_tb;
         continue;
       axi_write(12'(1 << k), 32'h0);
       axi_expect(12'(1 << k), 32'h0, 32'hFFFF_FFFF, "unmapped above CTRL");
-      axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after an unmapped write");
+      axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after an unmapped write");
     end
     axi_write(REG_CTRL, 32'hFFFF_FFF8);
-    axi_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reserved bits");
+    axi_expect(REG_CTRL, 32'h0000_0030, 32'hFFFF_FFFF, "CTRL reserved bits");
     wait_status(STATUS_FLUSH_BUSY, 0, 2000, "flush with enable clear");
-    axi_write(REG_CTRL, 32'h0000_0006);
+    axi_write(REG_CTRL, 32'h0000_0036);
     // the strobes are ignored
     axi_write(REG_ROOT_LO, root_a[31:0], 4'h0);
     axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO staged only");
@@ -1896,7 +1994,7 @@ module mayon_tb;
     // control reset in mid-traffic: the root and the walks stay
     control_reset(MIN_RESET);
     wait_cycles(300);
-    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after control reset");
+    axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after control reset");
     axi_expect(REG_STATUS, 32'h0000_0009, 32'h0000_000B, "status after control reset");
     axi_expect(REG_ROOT_LO, root_b[31:0], 32'hFFFF_FFFF, "ROOT_LO after control reset");
     axi_expect(REG_ROOT_HI, {24'b0, root_b[39:32]}, 32'hFFFF_FFFF, "ROOT_HI after control reset");
@@ -1909,7 +2007,7 @@ module mayon_tb;
     // core reset alone with enable still set: nothing is accepted before a new ROOT
     core_reset(MIN_RESET);
     wait_init_done();
-    axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL after core reset");
+    axi_expect(REG_CTRL, 32'h0000_0037, 32'hFFFF_FFFF, "CTRL after core reset");
     axi_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000B, "status after core reset");
     axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO after core reset");
     axi_expect(REG_COUNTER + 4 * COUNT_LOOKUPS, 32'h0, 32'hFFFF_FFFF, "lookups after core reset");
@@ -2006,11 +2104,11 @@ module mayon_tb;
     core_reset_left = 100;
     for (int i = 0; i < 6; i++) begin
       axi_read(REG_STATUS, data);
-      axi_write(REG_CTRL, 32'h0000_0007);
+      axi_write(REG_CTRL, 32'h0000_0037);
     end
     wait_cycles(100);
     wait_init_done();
-    axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL written during core reset");
+    axi_expect(REG_CTRL, 32'h0000_0037, 32'hFFFF_FFFF, "CTRL written during core reset");
     write_root(root_a);
     wait_cycles(1000);
     stop_traffic();
@@ -2045,7 +2143,7 @@ module mayon_tb;
       control_hit = (kind != 0);
 
       if (write_op)
-        axi_write_start(REG_CTRL, 32'h0000_0007);
+        axi_write_start(REG_CTRL, 32'h0000_0037);
       else
         axi_read_start(REG_STATUS);
       wait_cycles(offset + 1);
@@ -2076,7 +2174,7 @@ module mayon_tb;
         if (write_op)
           axi_read_start(REG_STATUS);
         else
-          axi_write_start(REG_CTRL, 32'h0000_0006);
+          axi_write_start(REG_CTRL, 32'h0000_0036);
       end
       if (write_op) begin
         axi_write_wait();
@@ -2089,7 +2187,7 @@ module mayon_tb;
         @(posedge clk);
 
       if (control_hit) begin
-        axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after control reset");
+        axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after control reset");
       end
       if (core_hit) begin
         wait_init_done();
@@ -2379,7 +2477,7 @@ module mayon_tb;
     write_ctrl(1, 1, 1, 0, 1);
     predictor.reset_counters();
     predictor.leaf_count = 0;
-    axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL after predictor reset");
+    axi_expect(REG_CTRL, 32'h0000_0037, 32'hFFFF_FFFF, "CTRL after predictor reset");
     clear_counters();
     sweep(SWEEP_DOWN_BASE + 36'd512, 8, 0, late, predicted);
     $display("FIGURE prefetch_hits_after_predictor_reset %0d", late);
@@ -2417,7 +2515,7 @@ module mayon_tb;
     // flush in mid-traffic
     for (int i = 0; i < 3; i++) begin
       write_ctrl(1, 1, 1, 1);
-      axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL during flush");
+      axi_expect(REG_CTRL, 32'h0000_0037, 32'hFFFF_FFFF, "CTRL during flush");
       wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush");
       wait_cycles(random_range(200, 800));
     end
