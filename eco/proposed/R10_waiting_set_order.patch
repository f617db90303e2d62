--- a/rtl/rqc_evict_fill.sv
+++ b/rtl/rqc_evict_fill.sv
@@ -18,6 +18,7 @@
     input  logic [10:0]           s0_handle,
     output logic                  queue_match,
     output logic                  victim_match,
+    output logic                  set_waiting,
 
     // replay queue
     input  logic                  enqueue,
@@ -87,7 +88,13 @@
     logic [31:0]                 entry_alloc_q;
     logic [31:0]                 entry_blocked_q;
     logic [31:0][4:0]            entry_next_q;
+    logic [31:0]                 entry_set_first_q;
+    logic [31:0]                 entry_set_tail_q;
+    logic [31:0][4:0]            entry_set_next_q;
     logic [31:0]                 same_handle;
+    logic [31:0]                 same_set;
+    logic [31:0]                 set_waiters;
+    logic                        new_waiter;
     logic [31:0]                 filled_handle;
     logic [31:0]                 free_oh;
     logic [4:0]                  free_index;
@@ -103,18 +110,26 @@
     always_comb begin
         for (int i = 0; i < 32; i++) begin
             same_handle[i]   = entry_valid_q[i] & (entry[i][10:0] == s0_handle);
+            same_set[i]      = entry_valid_q[i] & (entry[i][5:0] == s0_handle[5:0]);
             filled_handle[i] = entry_valid_q[i] & (entry[i][10:0] == fill_handle_q);
         end
     end
 
     assign queue_match = |same_handle;
+
+    // Heads without a way are kept in a list per set, oldest first, and only the oldest of
+    // a set is retried. While a set has one, new steps take no way there (see rqc_tag),
+    // so a way freed in that set goes to its oldest waiting head.
+    assign set_waiters = same_set & entry_head_q & ~entry_alloc_q;
+    assign set_waiting = |set_waiters;
+    assign new_waiter  = enqueue & ~queue_match & ~enqueue_alloc;
     assign free_oh     = ~entry_valid_q & (entry_valid_q + 1'b1);
     assign pick_oh     = candidate & ~(candidate - 1'b1);
 
     // A head without a way is retried only while a fill slot and a victim buffer are free.
     // A failed retry blocks its entry until every waiting head has had a turn and holds off
     // all retries for seven cycles, so retries that keep failing take little of S1.
-    assign waiting       = entry_valid_q & entry_head_q & ~entry_alloc_q & ~entry_issued_q;
+    assign waiting       = entry_valid_q & entry_head_q & ~entry_alloc_q & ~entry_issued_q & entry_set_first_q;
     assign retry_open    = waiting & ~entry_blocked_q;
     assign retry_allowed = fill_space & victim_space & (retry_wait_q == 3'd0);
     assign candidate     = (entry_valid_q & entry_ready_q & entry_head_q & ~entry_issued_q)
@@ -155,6 +170,8 @@
     logic [3:0]            picked_bank_oh;
     logic [15:0]           picked_set_oh;
     logic [4:0]            replay_next;
+    logic                  set_last;
+    logic [4:0]            set_next;
     logic                  replay_done;
     logic                  retry_done;
 
@@ -167,7 +184,11 @@
         picked      = '0;
         replay_last = 1'b0;
         replay_next = '0;
+        set_last    = 1'b0;
+        set_next    = '0;
         for (int i = 0; i < 32; i++) begin
+            set_last    = set_last | (replay_oh_q[i] & entry_set_tail_q[i]);
+            set_next    = set_next | ({5{replay_oh_q[i]}} & entry_set_next_q[i]);
             picked      = picked | ({ENTRY_BITS{pick_oh[i]}} & entry[i]);
             replay_last = replay_last | (replay_oh_q[i] & entry_tail_q[i]);
             replay_next = replay_next | ({5{replay_oh_q[i]}} & entry_next_q[i]);
@@ -210,6 +231,8 @@
     always_ff @(posedge clk) begin
         for (int i = 0; i < 32; i++) begin
             if (reset) begin
+                entry_set_first_q[i] <= 1'b0;
+                entry_set_tail_q[i]  <= 1'b0;
                 entry_valid_q[i]   <= 1'b0;
                 entry_ready_q[i]   <= 1'b0;
                 entry_head_q[i]    <= 1'b0;
@@ -228,7 +251,12 @@
                     entry_tail_q[i]    <= 1'b1;
                     entry_issued_q[i]  <= 1'b0;
                     entry_alloc_q[i]   <= queue_match | enqueue_alloc;
-                    entry_blocked_q[i] <= 1'b0;
+                    entry_blocked_q[i] <= |entry_blocked_q;
+                    entry_set_first_q[i] <= ~set_waiting;
+                    entry_set_tail_q[i]  <= 1'b1;
+                end
+                if (new_waiter && set_waiters[i] && entry_set_tail_q[i]) begin
+                    entry_set_tail_q[i] <= 1'b0;
                 end
                 if (enqueue && same_handle[i] && entry_tail_q[i]) begin
                     entry_tail_q[i] <= 1'b0;
@@ -245,6 +273,12 @@
                 if (replay_done && !replay_last && replay_next == 5'(i)) begin
                     entry_head_q[i] <= 1'b1;
                 end
+                if (retry_done && fill_alloc && replay_oh_q[i]) begin
+                    entry_set_first_q[i] <= 1'b0;
+                end
+                if (retry_done && fill_alloc && !set_last && set_next == 5'(i)) begin
+                    entry_set_first_q[i] <= 1'b1;
+                end
                 if (retry_done && replay_oh_q[i]) begin
                     entry_issued_q[i]  <= 1'b0;
                     entry_alloc_q[i]   <= fill_alloc;
@@ -269,6 +303,9 @@
             if (enqueue && same_handle[i] && entry_tail_q[i]) begin
                 entry_next_q[i] <= free_index;
             end
+            if (new_waiter && set_waiters[i] && entry_set_tail_q[i]) begin
+                entry_set_next_q[i] <= free_index;
+            end
         end
     end
 
--- a/rtl/rqc_tag.sv
+++ b/rtl/rqc_tag.sv
@@ -20,6 +20,7 @@
     input  logic [WAYS-1:0][15:0] s0_set_oh,
     input  logic                  queue_match,
     input  logic                  victim_match,
+    input  logic                  set_waiting,
 
     // replayed step
     input  logic                  replay_valid,
@@ -144,6 +145,7 @@
     logic [WAYS-1:0][15:0] s1_set_oh;
     logic                  s0_queued;
     logic                  s0_evicting;
+    logic                  s0_reserved;
 
     assign s1_valid     = replay_valid | s0_valid;
     assign s1_op        = replay_valid ? (replay_commit ? OP_COMMIT : OP_PROCEED) : s0_op;
@@ -152,6 +154,7 @@
     assign s1_set_oh    = replay_valid ? replay_set_oh : s0_set_oh;
     assign s0_queued    = queue_match & ~replay_valid;
     assign s0_evicting  = victim_match & ~replay_valid;
+    assign s0_reserved  = set_waiting & ~replay_valid;
     assign step_handle  = s1_handle;
     assign step_bank_oh = s1_bank_oh;
 
@@ -301,7 +304,7 @@
                     end
                 end else if (!can_alloc) begin
                     status_code = CODE_BUSY;
-                end else if (need_evict && (!victim_space || |(commit_next_oh & s1_bank_oh))) begin
+                end else if (s0_reserved || (need_evict && (!victim_space || |(commit_next_oh & s1_bank_oh)))) begin
                     stall = 1'b1;
                 end else begin
                     write_init = 1'b1;
@@ -329,7 +332,7 @@
                     queue = 1'b1;
                 end else if (!resident) begin
                     queue = 1'b1;
-                    if (can_alloc && fill_space && (victim_space || !need_evict)) begin
+                    if (can_alloc && !s0_reserved && fill_space && (victim_space || !need_evict)) begin
                         alloc_fill = 1'b1;
                         evict      = need_evict;
                     end
--- a/rtl/rqc.sv
+++ b/rtl/rqc.sv
@@ -165,6 +165,7 @@
     // Eviction, fill and replay
     logic                  queue_match;
     logic                  victim_match;
+    logic                  set_waiting;
     logic                  replay_valid_q;
     logic                  replay_alloc_q;
     logic                  replay_commit;
@@ -285,6 +286,7 @@
         .s0_set_oh          (s0_set_oh),
         .queue_match        (queue_match),
         .victim_match       (victim_match),
+        .set_waiting        (set_waiting),
         .replay_valid       (replay_valid_q),
         .replay_alloc       (replay_alloc_q),
         .replay_commit      (replay_commit),
@@ -360,6 +362,7 @@
         .s0_handle         (s0_handle),
         .queue_match       (queue_match),
         .victim_match      (victim_match),
+        .set_waiting       (set_waiting),
         .enqueue           (step_take & step_queue & ~replay_valid_q),
         .enqueue_commit    (s0_op[1]),
         .enqueue_tag       (s0_step_tag),
