diff --git a/tb/mayon_tb.sv b/tb/mayon_tb.sv
index 4a0b63d..60b3dc0 100644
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
@@ -1163,7 +1167,7 @@ module mayon_tb;
   endtask
 
   task automatic write_ctrl(bit enable, bit prefetch = 1, bit walk_cache = 1, bit flush = 0,
-                            bit predictor_reset = 0);
+                            bit predictor_reset = 0, logic [1:0] threshold = THRESHOLD_RESET);
     logic [31:0] data;
     data = '0;
     data[CTRL_ENABLE] = enable;
@@ -1171,6 +1175,7 @@ module mayon_tb;
     data[CTRL_WALK_CACHE] = walk_cache;
     data[CTRL_FLUSH] = flush;
     data[CTRL_PREDICTOR_RESET] = predictor_reset;
+    data[CTRL_THRESHOLD +: 2] = threshold;
     axi_write(REG_CTRL, data);
   endtask
 
@@ -1294,7 +1299,7 @@ module mayon_tb;
     checks_on = 1;
     wait_init_done();
     axi_expect(REG_STATUS, 32'h0000_0005, 32'h0000_1F0F, "status after reset");
-    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after reset");
+    axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after reset");
     write_root(root);
     write_ctrl(1, prefetch, 1);
   endtask
@@ -1465,8 +1470,241 @@ module mayon_tb;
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
+  // FILL PRIORITY OVER SPLITS OF THE PENDING WALKERS
+  // Port 1 hits half 0 of bank 0 in every cycle and the misses of port 0 fill half 1, so
+  // only the fill writes need the slot. The L2 side holds every leaf line and then returns
+  // them two cycles apart, for the buffer walker, the bus walker and then the pending set
+  // in rising order. The first two fills wait in the bank's buffer and on its fill bus,
+  // and each walker of the set holds its line with the fill pending behind them. Other
+  // walkers below the highest role walk faulting pages on held lines, so that each role
+  // lands on its own walker. A set at the threshold must send the buffer fill a fixed
+  // number of cycles after the line that completes it, the same for every split, and a
+  // smaller set leaves it to wait for the urgent slot.
+  localparam int SPLIT_CASES = 14;
+  localparam int SPLIT_WINDOW = 64;
+  localparam logic [1:0] SPLIT_THRESHOLD [SPLIT_CASES] =
+    '{2'd0, 2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3};
+  // pending set, bit w for walker w
+  localparam logic [15:0] SPLIT_WALKERS [SPLIT_CASES] =
+    '{16'h0000, 16'h0200, 16'h0010, 16'h0101, 16'h000C, 16'h5000, 16'h2108,
+      16'h0202, 16'h0103, 16'h0301, 16'h0007, 16'h0700, 16'h01C0, 16'h1830};
+  localparam logic [35:0] SPLIT_BASE = DIRECTED_BASE + 36'h7000;
+  localparam logic [35:0] SPLIT_FAULT_BASE = DIRECTED_BASE + 36'h7800;
+
+  // Cycles from the buffer walker's line, and from the line that brings the set to the
+  // threshold, to the first response that port 1 loses.
+  task automatic fill_priority_split(int index, output int after_buffer, output int after_threshold);
+    logic [1:0] threshold;
+    logic [15:0] walkers;
+    int roles [$];
+    int blockers [$];
+    logic [35:0] page;
+    logic [45:0] lines [$];
+    logic [35:0] hot [$];
+    longint done [16];
+    longint start;
+    longint lost;
+    longint seen;
+    logic [31:0] counts [12];
+    int top;
+    int gap;
+    string what;
+
+    threshold = SPLIT_THRESHOLD[index];
+    walkers = SPLIT_WALKERS[index];
+    what = $sformatf("fill priority at threshold %0d with walkers %04h pending", threshold, walkers);
+    for (int w = 0; w < NUM_WALKERS && roles.size() < 2; w++)
+      if (!walkers[w])
+        roles.push_back(w);
+    for (int w = 0; w < NUM_WALKERS; w++)
+      if (walkers[w])
+        roles.push_back(w);
+    top = 0;
+    foreach (roles[r])
+      if (roles[r] > top)
+        top = roles[r];
+    for (int i = 0; i < 8; i++)
+      hot.push_back(HOT_BASE + 36'(4 * i));
+    write_ctrl(1, 0, 1, 0, 0, threshold);
+    warm(hot);
+    clear_counters();
+
+    // one miss per walker, in walker order
+    for (int w = 0; w <= top; w++) begin
+      int r;
+      r = -1;
+      foreach (roles[k])
+        if (roles[k] == w)
+          r = k;
+      if (r < 0) begin
+        page = SPLIT_FAULT_BASE + 36'(8 * w);
+        blockers.push_back(w);
+      end else begin
+        page = SPLIT_BASE + 36'(512 * (index / 4) + 64 * (index % 4) + 8 * r + 256);
+        expect_exact(page);
+      end
+      lines.push_back(tables.leaf_line(root_a, page));
+      l2.latency_for[lines[w]] = HELD_LINE;
+      lookup(0, page);
+    end
+    wait_lines(lines, what);
+
+    // hits take every slot, then the lines return
+    gap = gap_pct[1];
+    gap_pct[1] = 0;
+    for (int i = 0; i < ORDER_HITS; i++)
+      lookup(1, hot[i % 8]);
+    wait_cycles(20);
+    start = cycle + 2;
+    foreach (roles[r])
+      if (!release_line(roles[r], start + 2 * r))
+        fail($sformatf("%s: walker %0d has no line to return", what, roles[r]));
+
+    // line arrivals and the first response that port 1 misses
+    foreach (done[w])
+      done[w] = -1;
+    lost = -1;
+    seen = answered[1];
+    while (cycle < start + SPLIT_WINDOW) begin
+      @(posedge clk);
+      if (l2_rsp_valid && l2_rsp_beat)
+        done[l2_rsp_id] = cycle;
+      if (cycle > start && answered[1] == seen && lost < 0)
+        lost = cycle;
+      seen = answered[1];
+    end
+    foreach (blockers[k])
+      void'(release_line(blockers[k], cycle));
+    wait_idle(what);
+    gap_pct[1] = gap;
+
+    read_counters(counts);
+    if (counts[COUNT_TLB_HITS] + counts[COUNT_PB_HITS] != ORDER_HITS || counts[COUNT_WALKS] != top + 1 ||
+        counts[COUNT_TLB_FILLS] != roles.size())
+      fail($sformatf("%s: %0d TLB and prefetch hits, %0d walks, %0d TLB fills, expected %0d, %0d and %0d",
+                     what, counts[COUNT_TLB_HITS] + counts[COUNT_PB_HITS], counts[COUNT_WALKS],
+                     counts[COUNT_TLB_FILLS], ORDER_HITS, top + 1, roles.size()));
+    check_counters(what);
+    if (lost < 0 || done[roles[0]] < 0) begin
+      fail($sformatf("%s: no slot lost to a fill within %0d cycles", what, SPLIT_WINDOW));
+      after_buffer = -1;
+      after_threshold = -1;
+      return;
+    end
+    after_buffer = int'(lost - done[roles[0]]);
+    after_threshold = (threshold >= 1 && roles.size() >= 2 + threshold) ?
+                      int'(lost - done[roles[1 + threshold]]) : -1;
+    note($sformatf("%s: first fill write %0d cycles after the buffer line, %0d after the threshold line",
+                   what, after_buffer, after_threshold));
+  endtask
+
+  task automatic fill_priority_splits();
+    int after_buffer [SPLIT_CASES];
+    int after_threshold [SPLIT_CASES];
+    bit reached [SPLIT_CASES];
+    int urgent;
+    int lag;
+
+    map_range(root_a, SPLIT_BASE, 2048, 1);
+    map_range(root_a, SPLIT_FAULT_BASE, 512, 1);
+    for (int w = 0; w < NUM_WALKERS; w++)
+      tables.map_pte(root_a, SPLIT_FAULT_BASE + 36'(8 * w), 3, 64'h0);
+    write_ctrl(1, 0, 1);
+    for (int t = 0; t < 4; t++)
+      probe(1, SPLIT_BASE + 36'(512 * t + 3));
+    probe(1, SPLIT_FAULT_BASE + 36'h1FF);
+    wait_idle("fill priority splits");
+    for (int c = 0; c < SPLIT_CASES; c++) begin
+      fill_priority_split(c, after_buffer[c], after_threshold[c]);
+      reached[c] = $countones(SPLIT_WALKERS[c]) >= SPLIT_THRESHOLD[c];
+    end
+
+    // references from the first split of each kind
+    urgent = -1;
+    lag = -1;
+    for (int c = 0; c < SPLIT_CASES; c++)
+      if (!reached[c] && urgent < 0)
+        urgent = after_buffer[c];
+      else if (reached[c] && SPLIT_THRESHOLD[c] >= 2 && lag < 0)
+        lag = after_threshold[c];
+    if (urgent < URGENT_WAIT)
+      fail($sformatf("fill priority splits: a fill below the threshold was written %0d cycles after its line, before it could be urgent",
+                     urgent));
+    for (int c = 0; c < SPLIT_CASES; c++) begin
+      if (!reached[c] && after_buffer[c] != urgent)
+        fail($sformatf("fill priority at threshold %0d with walkers %04h pending: the fill below the threshold was written %0d cycles after its line, %0d in the other such splits",
+                       SPLIT_THRESHOLD[c], SPLIT_WALKERS[c], after_buffer[c], urgent));
+      if (reached[c] && after_buffer[c] >= urgent)
+        fail($sformatf("fill priority at threshold %0d with walkers %04h pending: the fill was written %0d cycles after its line, no sooner than below the threshold",
+                       SPLIT_THRESHOLD[c], SPLIT_WALKERS[c], after_buffer[c]));
+      if (reached[c] && SPLIT_THRESHOLD[c] >= 2 && after_threshold[c] != lag)
+        fail($sformatf("fill priority at threshold %0d with walkers %04h pending: the fill was written %0d cycles after the line that reached the threshold, %0d in the first such split",
+                       SPLIT_THRESHOLD[c], SPLIT_WALKERS[c], after_threshold[c], lag));
+    end
+    note($sformatf("fill priority splits: fills written %0d cycles after the line that reaches the threshold, %0d after their own line below it",
+                   lag, urgent));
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
@@ -1501,6 +1739,42 @@ module mayon_tb;
     fill_under_hits();
     fill_arbiter_banks();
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
+    fill_priority_splits();
+    write_ctrl(1, 1, 1);
   endtask
 
   // Port 0 hits every cycle on one page while walks of its own misses end.
@@ -2193,7 +2467,7 @@ module mayon_tb;
     checks_on = 1;
     wait_init_done();
     axi_expect(REG_STATUS, 32'h0000_0005, 32'h0000_1F0F, "status after reset");
-    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after reset");
+    axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after reset");
     axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO after reset");
     axi_expect(REG_ROOT_HI, 32'h0, 32'hFFFF_FFFF, "ROOT_HI after reset");
     for (int i = 0; i < 12; i++)
@@ -2210,12 +2484,12 @@ module mayon_tb;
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
@@ -2241,7 +2515,7 @@ module mayon_tb;
     // control reset in mid-traffic: the root and the walks stay
     control_reset(MIN_RESET);
     wait_cycles(300);
-    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after control reset");
+    axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after control reset");
     axi_expect(REG_STATUS, 32'h0000_0009, 32'h0000_000B, "status after control reset");
     axi_expect(REG_ROOT_LO, root_b[31:0], 32'hFFFF_FFFF, "ROOT_LO after control reset");
     axi_expect(REG_ROOT_HI, {24'b0, root_b[39:32]}, 32'hFFFF_FFFF, "ROOT_HI after control reset");
@@ -2254,7 +2528,7 @@ module mayon_tb;
     // core reset alone with enable still set: nothing is accepted before a new ROOT
     core_reset(MIN_RESET);
     wait_init_done();
-    axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL after core reset");
+    axi_expect(REG_CTRL, 32'h0000_0037, 32'hFFFF_FFFF, "CTRL after core reset");
     axi_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000B, "status after core reset");
     axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO after core reset");
     axi_expect(REG_COUNTER + 4 * COUNT_LOOKUPS, 32'h0, 32'hFFFF_FFFF, "lookups after core reset");
@@ -2353,11 +2627,11 @@ module mayon_tb;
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
@@ -2396,7 +2670,7 @@ module mayon_tb;
       control_hit = (kind != 0);
 
       if (write_op)
-        axi_write_start(REG_CTRL, 32'h0000_0007);
+        axi_write_start(REG_CTRL, 32'h0000_0037);
       else
         axi_read_start(REG_STATUS);
       wait_cycles(offset + 1);
@@ -2427,7 +2701,7 @@ module mayon_tb;
         if (write_op)
           axi_read_start(REG_STATUS);
         else
-          axi_write_start(REG_CTRL, 32'h0000_0006);
+          axi_write_start(REG_CTRL, 32'h0000_0036);
       end
       if (write_op) begin
         axi_write_wait();
@@ -2440,7 +2714,7 @@ module mayon_tb;
         @(posedge clk);
 
       if (control_hit) begin
-        axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after control reset");
+        axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after control reset");
       end
       if (core_hit) begin
         wait_init_done();
@@ -2740,7 +3014,7 @@ module mayon_tb;
     write_ctrl(1, 1, 1, 0, 1);
     predictor.reset_counters();
     predictor.leaf_count = 0;
-    axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL after predictor reset");
+    axi_expect(REG_CTRL, 32'h0000_0037, 32'hFFFF_FFFF, "CTRL after predictor reset");
     clear_counters();
     sweep(SWEEP_DOWN_BASE + 36'd512, 8, 0, late, predicted);
     $display("FIGURE prefetch_hits_after_predictor_reset %0d", late);
@@ -3033,7 +3307,7 @@ module mayon_tb;
     // flush in mid-traffic
     for (int i = 0; i < 3; i++) begin
       write_ctrl(1, 1, 1, 1);
-      axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL during flush");
+      axi_expect(REG_CTRL, 32'h0000_0037, 32'hFFFF_FFFF, "CTRL during flush");
       wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush");
       wait_cycles(random_range(200, 800));
     end
@@ -4999,7 +5273,7 @@ module mayon_tb;
 
     wait_init_done();
     axi_expect(REG_STATUS, 32'h0000_0005, 32'h0000_1F0F, "status after resets in test mode");
-    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after resets in test mode");
+    axi_expect(REG_CTRL, 32'h0000_0036, 32'hFFFF_FFFF, "CTRL after resets in test mode");
     write_root(root_a);
     axi_expect(REG_ROOT_LO, root_a[31:0], 32'hFFFF_FFFF, "ROOT_LO in test mode");
     write_ctrl(1, 1, 1);
