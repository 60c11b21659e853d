--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -27,6 +27,7 @@
   output logic              enable,
   output logic              prefetch_enable,
   output logic              walk_cache_enable,
+  output logic [1:0]        fill_threshold,
   output logic [31:0]       root_lo,
   output logic [7:0]        root_hi,
 
@@ -58,6 +59,7 @@
   localparam int CTRL_PREFETCH = 1;
   localparam int CTRL_WALK_CACHE = 2;
   localparam int CTRL_FLUSH = 3;
+  localparam int CTRL_THRESHOLD = 4;
   localparam int CTRL_PREDICTOR_RESET = 6;
 
   logic        write_ready_q;
@@ -143,6 +145,12 @@
     else if (write_ctrl)
       walk_cache_enable <= write_data_q[CTRL_WALK_CACHE];
 
+  always_ff @(posedge clk_axi)
+    if (!rst_n)
+      fill_threshold <= 2'd3;
+    else if (write_ctrl)
+      fill_threshold <= write_data_q[CTRL_THRESHOLD +: 2];
+
   // ROOT STAGING
   always_ff @(posedge clk_axi)
     if (!rst_n)
@@ -214,6 +222,7 @@
       read_value[CTRL_ENABLE] = enable;
       read_value[CTRL_PREFETCH] = prefetch_enable;
       read_value[CTRL_WALK_CACHE] = walk_cache_enable;
+      read_value[CTRL_THRESHOLD +: 2] = fill_threshold;
     end
     if (read_word_q == WORD_STATUS) begin
       read_value[0] = init_done;
--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -34,6 +34,7 @@
 
   // FILL BACKLOG
   input  logic [NUM_WALKERS-1:0] fill_pending,
+  input  logic [1:0] fill_threshold,
   output logic ev_backlog
 );
 
@@ -98,16 +99,18 @@
   end
 
   // PORT GRANTS
-  // An urgent fill takes its bank ahead of both ports. Two ports that meet on
-  // one bank, or on the last free miss-queue entry, are served by priority,
-  // and the port that lost gets priority next.
+  // An urgent fill takes its bank ahead of both ports, and so does every fill
+  // while the fill backlog is at the threshold. Two ports that meet on one
+  // bank, or on the last free miss-queue entry, are served by priority, and
+  // the port that lost gets priority next.
   logic [1:0] head_bank [NUM_PORTS];
   logic [NUM_PORTS-1:0] candidate;
   logic [NUM_BANKS-1:0] urgent_fill;
+  logic fill_first_q;
   logic conflict;
   logic priority_q;
 
-  assign urgent_fill = fill_request & fill_urgent;
+  assign urgent_fill = fill_request & (fill_urgent | {NUM_BANKS{fill_first_q}});
 
   always_comb begin
     for (int p = 0; p < NUM_PORTS; p++) begin
@@ -153,9 +156,13 @@
   end
 
   // FILL BACKLOG
-  // Walkers holding a line with fills pending, against the backlog threshold.
+  // Walkers holding a line with fills pending, against the event's fixed
+  // threshold and against the fill-priority threshold of CTRL. The
+  // fill-priority compare is registered to keep the count off the grant path,
+  // so fills take the slots one cycle after the count reaches the threshold.
   logic [4:0] pending_walkers;
   logic fill_backlog;
+  logic fill_first;
   logic ev_backlog_q;
 
   always_comb begin
@@ -167,11 +174,41 @@
 
   assign fill_backlog = pending_walkers >= 5'(BACKLOG_THRESHOLD);
 
+  // FILL PRIORITY COUNT
+  // The threshold is at most 3, so the walkers are counted in a balanced tree
+  // of at-least flags (bit k set for k or more pending, up to 3). Each level
+  // merges pairs, which keeps the compare four levels deep for 16 walkers
+  // instead of an adder chain across the die.
+  logic [3:0] pending_at_least [NUM_WALKERS];
+  logic [3:0] left_count;
+  logic [3:0] right_count;
+
+  always_comb begin
+    left_count = '0;
+    right_count = '0;
+    for (int w = 0; w < NUM_WALKERS; w++) begin
+      pending_at_least[w] = {2'b00, fill_pending[w], 1'b1};
+    end
+    for (int stride = 1; stride < NUM_WALKERS; stride = 2 * stride) begin
+      for (int w = 0; w + stride < NUM_WALKERS; w = w + 2 * stride) begin
+        left_count = pending_at_least[w];
+        right_count = pending_at_least[w + stride];
+        pending_at_least[w][1] = left_count[1] | right_count[1];
+        pending_at_least[w][2] = left_count[2] | right_count[2] | (left_count[1] & right_count[1]);
+        pending_at_least[w][3] = left_count[3] | right_count[3] | (left_count[2] & right_count[1]) | (left_count[1] & right_count[2]);
+      end
+    end
+  end
+
+  assign fill_first = pending_at_least[0][fill_threshold];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ev_backlog_q <= 1'b0;
+      fill_first_q <= 1'b0;
     end else begin
       ev_backlog_q <= fill_backlog;
+      fill_first_q <= fill_first;
     end
   end
 
--- a/rtl/lookup_unit.sv
+++ b/rtl/lookup_unit.sv
@@ -57,6 +57,7 @@
   output logic [WALKER_ID_W-1:0] fill_written_walker [NUM_BANKS],
   output logic [NUM_BANKS-1:0] fill_written_demand,
   input  logic [NUM_WALKERS-1:0] fill_pending,
+  input  logic [1:0] fill_threshold,
 
   // PREDICTOR TRAINING
   output logic [NUM_BANKS-1:0] pb_hit_valid,
@@ -169,6 +170,7 @@
     .walk_rsp_staged(walk_rsp_staged),
     .walk_rsp_waiting(walk_rsp_waiting),
     .fill_pending(fill_pending),
+    .fill_threshold(fill_threshold),
     .ev_backlog(ev_backlog)
   );
 
--- a/rtl/mayon_mmu.sv
+++ b/rtl/mayon_mmu.sv
@@ -79,6 +79,7 @@
   logic        enable;
   logic        prefetch_enable;
   logic        walk_cache_enable;
+  logic [1:0]  fill_threshold;
   logic [31:0] root_lo;
   logic [7:0]  root_hi;
   logic        flush_toggle;
@@ -184,6 +185,7 @@
     .enable            (enable),
     .prefetch_enable   (prefetch_enable),
     .walk_cache_enable (walk_cache_enable),
+    .fill_threshold    (fill_threshold),
     .root_lo           (root_lo),
     .root_hi           (root_hi),
     .flush_toggle      (flush_toggle),
@@ -293,6 +295,7 @@
     .fill_written_walker (fill_written_walker),
     .fill_written_demand (fill_written_demand),
     .fill_pending        (fill_pending),
+    .fill_threshold      (fill_threshold),
     .pb_hit_valid        (pb_hit_valid),
     .pb_hit_dist         (pb_hit_dist),
     .lookup_idle         (lookup_idle),
