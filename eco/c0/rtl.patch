diff -ruN a/rtl/rqc.sv b/rtl/rqc.sv
--- a/rtl/rqc.sv
+++ b/rtl/rqc.sv
@@ -165,6 +165,8 @@
     // Eviction, fill and replay
     logic                  queue_match;
     logic                  victim_match;
+    logic                  set_waiting;
+    logic                  retry_due;
     logic                  replay_valid_q;
     logic                  replay_alloc_q;
     logic                  replay_commit;
@@ -285,6 +287,8 @@
         .s0_set_oh          (s0_set_oh),
         .queue_match        (queue_match),
         .victim_match       (victim_match),
+        .set_waiting        (set_waiting),
+        .retry_due          (retry_due),
         .replay_valid       (replay_valid_q),
         .replay_alloc       (replay_alloc_q),
         .replay_commit      (replay_commit),
@@ -361,6 +365,8 @@
         .s0_handle         (s0_handle),
         .queue_match       (queue_match),
         .victim_match      (victim_match),
+        .set_waiting       (set_waiting),
+        .retry_due         (retry_due),
         .enqueue           (step_take & step_queue & ~replay_valid_q),
         .enqueue_commit    (s0_op[1]),
         .enqueue_tag       (s0_step_tag),
diff -ruN a/rtl/rqc_apb_regs.sv b/rtl/rqc_apb_regs.sv
--- a/rtl/rqc_apb_regs.sv
+++ b/rtl/rqc_apb_regs.sv
@@ -25,7 +25,7 @@
     output logic [7:0]  core_status_clear
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h5251_4301;
+    localparam logic [31:0] BLOCK_ID = 32'h5251_4302;
 
     localparam logic [9:0] ID_WORD = 10'd0;
     localparam logic [9:0] CTX_BASE_LO_WORD = 10'd1;
diff -ruN a/rtl/rqc_evict_fill.sv b/rtl/rqc_evict_fill.sv
--- a/rtl/rqc_evict_fill.sv
+++ b/rtl/rqc_evict_fill.sv
@@ -18,6 +18,8 @@
     input  logic [10:0]           s0_handle,
     output logic                  queue_match,
     output logic                  victim_match,
+    output logic                  set_waiting,
+    output logic                  retry_due,
 
     // replay queue
     input  logic                  enqueue,
@@ -85,15 +87,20 @@
     logic [31:0]                 entry_tail_q;
     logic [31:0]                 entry_issued_q;
     logic [31:0]                 entry_alloc_q;
-    logic [31:0]                 entry_blocked_q;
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
     logic [31:0]                 waiting;
-    logic [31:0]                 retry_open;
     logic                        retry_allowed;
+    logic                        retry_first;
     logic [2:0]                  retry_wait_q;
     logic [31:0]                 candidate;
     logic [31:0]                 pick_oh;
@@ -103,27 +110,53 @@
     always_comb begin
         for (int i = 0; i < 32; i++) begin
             same_handle[i]   = entry_valid_q[i] & (entry[i][10:0] == s0_handle);
+            same_set[i]      = entry_valid_q[i] & (entry[i][5:0] == s0_handle[5:0]);
             filled_handle[i] = entry_valid_q[i] & (entry[i][10:0] == fill_handle_q);
         end
     end
 
     assign queue_match = |same_handle;
+
+    // Heads without a way are linked in a list per set, oldest first, and only the oldest of
+    // a set is retried. While a set has one, new steps take no way there, so a way freed in
+    // that set goes to its oldest waiting head.
+    assign set_waiters = same_set & entry_head_q & ~entry_alloc_q;
+    assign set_waiting = |set_waiters;
+    assign new_waiter  = enqueue & ~queue_match & ~enqueue_alloc;
     assign free_oh     = ~entry_valid_q & (entry_valid_q + 1'b1);
-    assign pick_oh     = candidate & ~(candidate - 1'b1);
 
-    // A head without a way is retried only while a fill slot and a victim buffer are free.
-    // A failed retry blocks its entry until every waiting head has had a turn and holds off
-    // all retries for seven cycles, so retries that keep failing take little of S1.
-    assign waiting       = entry_valid_q & entry_head_q & ~entry_alloc_q & ~entry_issued_q;
-    assign retry_open    = waiting & ~entry_blocked_q;
+    // A head without a way is retried only while a fill slot and a victim buffer are free,
+    // and a failed retry holds off all retries for seven cycles, so retries that keep failing
+    // take little of S1. Retries are picked round robin from the entry after the last one
+    // retried, so every other waiting head is retried at most once between two retries of
+    // one head. While a retry is due, new misses take no way, so they cannot take the fill
+    // slot or the victim buffer that it waits for.
+    logic [4:0]  retry_pointer_q;
+    logic [31:0] retry_upper;
+    logic [31:0] retry_pick_oh;
+    logic [31:0] ready_heads;
+    logic [4:0]  pick_index;
+
+    assign waiting       = entry_valid_q & entry_head_q & ~entry_alloc_q & ~entry_issued_q & entry_set_first_q;
     assign retry_allowed = fill_space & victim_space & (retry_wait_q == 3'd0);
-    assign candidate     = (entry_valid_q & entry_ready_q & entry_head_q & ~entry_issued_q)
-                         | ({32{retry_allowed}} & retry_open);
+    assign retry_due     = |waiting & (retry_wait_q == 3'd0);
+    assign retry_upper   = waiting & ~((32'd1 << retry_pointer_q) - 32'd1);
+    assign retry_pick_oh = |retry_upper ? retry_upper & ~(retry_upper - 1'b1) : waiting & ~(waiting - 1'b1);
+    assign ready_heads   = entry_valid_q & entry_ready_q & entry_head_q & ~entry_issued_q;
+
+    // A retry that may go is loaded ahead of every ready head. Ready heads can keep coming
+    // with low entry numbers while steps link behind a resident handle, and would otherwise
+    // hold a waiting miss off the replay register for as long as they do.
+    assign retry_first   = retry_allowed & |waiting;
+    assign candidate     = retry_first ? waiting : ready_heads;
+    assign pick_oh       = retry_first ? retry_pick_oh : ready_heads & ~(ready_heads - 1'b1);
 
     always_comb begin
         free_index = '0;
+        pick_index = '0;
         for (int i = 0; i < 32; i++) begin
             free_index = free_index | ({5{free_oh[i]}} & 5'(i));
+            pick_index = pick_index | ({5{pick_oh[i]}} & 5'(i));
         end
     end
 
@@ -155,6 +188,8 @@
     logic [3:0]            picked_bank_oh;
     logic [15:0]           picked_set_oh;
     logic [4:0]            replay_next;
+    logic                  set_last;
+    logic [4:0]            set_next;
     logic                  replay_done;
     logic                  retry_done;
 
@@ -167,7 +202,11 @@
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
@@ -210,17 +249,15 @@
     always_ff @(posedge clk) begin
         for (int i = 0; i < 32; i++) begin
             if (reset) begin
+                entry_set_first_q[i] <= 1'b0;
+                entry_set_tail_q[i]  <= 1'b0;
                 entry_valid_q[i]   <= 1'b0;
                 entry_ready_q[i]   <= 1'b0;
                 entry_head_q[i]    <= 1'b0;
                 entry_tail_q[i]    <= 1'b0;
                 entry_issued_q[i]  <= 1'b0;
                 entry_alloc_q[i]   <= 1'b0;
-                entry_blocked_q[i] <= 1'b0;
             end else begin
-                if (!(|retry_open)) begin
-                    entry_blocked_q[i] <= 1'b0;
-                end
                 if (enqueue && free_oh[i]) begin
                     entry_valid_q[i]   <= 1'b1;
                     entry_ready_q[i]   <= enqueue_ready;
@@ -228,7 +265,11 @@
                     entry_tail_q[i]    <= 1'b1;
                     entry_issued_q[i]  <= 1'b0;
                     entry_alloc_q[i]   <= queue_match | enqueue_alloc;
-                    entry_blocked_q[i] <= 1'b0;
+                    entry_set_first_q[i] <= ~set_waiting;
+                    entry_set_tail_q[i]  <= 1'b1;
+                end
+                if (new_waiter && set_waiters[i] && entry_set_tail_q[i]) begin
+                    entry_set_tail_q[i] <= 1'b0;
                 end
                 if (enqueue && same_handle[i] && entry_tail_q[i]) begin
                     entry_tail_q[i] <= 1'b0;
@@ -245,10 +286,15 @@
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
-                    entry_blocked_q[i] <= ~fill_alloc;
                 end
             end
         end
@@ -256,11 +302,17 @@
 
     always_ff @(posedge clk) begin
         if (reset) begin
-            retry_wait_q <= 3'd0;
-        end else if (retry_done && !fill_alloc) begin
-            retry_wait_q <= 3'd7;
-        end else if (retry_wait_q != 3'd0) begin
-            retry_wait_q <= retry_wait_q - 3'd1;
+            retry_wait_q    <= 3'd0;
+            retry_pointer_q <= 5'd0;
+        end else begin
+            if (retry_done && !fill_alloc) begin
+                retry_wait_q <= 3'd7;
+            end else if (retry_wait_q != 3'd0) begin
+                retry_wait_q <= retry_wait_q - 3'd1;
+            end
+            if (replay_load && retry_first) begin
+                retry_pointer_q <= pick_index + 5'd1;
+            end
         end
     end
 
@@ -269,6 +321,9 @@
             if (enqueue && same_handle[i] && entry_tail_q[i]) begin
                 entry_next_q[i] <= free_index;
             end
+            if (new_waiter && set_waiters[i] && entry_set_tail_q[i]) begin
+                entry_set_next_q[i] <= free_index;
+            end
         end
     end
 
@@ -364,18 +419,24 @@
         end
     end
 
-    // Memory requests: victim beats first, then fill reads
+    // Memory requests: victim beats first, but a read that waited behind a whole eviction
+    // goes before the next one, so a stream of evictions cannot hold it off
     logic        req_load;
     logic        send_write;
     logic        send_read;
+    logic        read_turn_q;
+    logic        read_first;
+    logic        write_wins;
     logic [10:0] req_handle;
     logic        req_data_clk;
     logic [34:0] req_line_q;
 
+    assign read_first = read_turn_q & read_ready & ~victim_beat_q;
+    assign write_wins = send_ready & ~read_first;
     assign req_load   = ~mem_req_valid_q | mem_req_ready;
-    assign send_write = req_load & send_ready;
-    assign send_read  = req_load & ~send_ready & read_ready;
-    assign req_handle = send_ready ? send_handle : issue_handle;
+    assign send_write = req_load & write_wins;
+    assign send_read  = req_load & ~write_wins & read_ready;
+    assign req_handle = write_wins ? send_handle : issue_handle;
 
     rqc_clock_gate u_req_data_gate (
         .clk         (clk),
@@ -391,8 +452,8 @@
 
     always_ff @(posedge clk) begin
         if (req_load) begin
-            mem_req_write_q <= send_ready;
-            req_line_q      <= {cfg_ctx_base + {23'd0, req_handle}, send_ready & victim_beat_q};
+            mem_req_write_q <= write_wins;
+            req_line_q      <= {cfg_ctx_base + {23'd0, req_handle}, write_wins & victim_beat_q};
         end
     end
 
@@ -407,6 +468,7 @@
             victim_send_q   <= 3'b001;
             victim_beat_q   <= 1'b0;
             last_beat_q     <= 1'b0;
+            read_turn_q     <= 1'b0;
             fill_write_q    <= 4'd0;
             fill_issue_q    <= 4'd0;
         end else begin
@@ -427,6 +489,11 @@
             if (send_write && victim_beat_q) begin
                 victim_send_q <= {victim_send_q[1:0], victim_send_q[2]};
             end
+            if (send_read) begin
+                read_turn_q <= 1'b0;
+            end else if (send_write && victim_beat_q && read_ready) begin
+                read_turn_q <= 1'b1;
+            end
             fill_write_q <= fill_write_q + 4'(fill_alloc);
             fill_issue_q <= fill_issue_q + 4'(send_read);
         end
diff -ruN a/rtl/rqc_tag.sv b/rtl/rqc_tag.sv
--- a/rtl/rqc_tag.sv
+++ b/rtl/rqc_tag.sv
@@ -20,6 +20,8 @@
     input  logic [WAYS-1:0][15:0] s0_set_oh,
     input  logic                  queue_match,
     input  logic                  victim_match,
+    input  logic                  set_waiting,
+    input  logic                  retry_due,
 
     // replayed step
     input  logic                  replay_valid,
@@ -125,8 +127,15 @@
     logic                 commit_q  [4][16][WAYS];
     logic [PLRU_BITS-1:0] plru_q    [4][16];
 
-    // Step aging, see the grant below
-    logic [3:0] step_priority_q;
+    // Bank aging: a flag for the step in S0 and one for the replay register, and wait counts
+    // for the fill buffer and for the update at the head of the update buffer
+    localparam logic [1:0] FILL_WAIT_LIMIT = 2'd3;
+    localparam logic [2:0] UPD_WAIT_LIMIT  = 3'd5;
+
+    logic [1:0] step_priority_q;
+    logic       step_lent_q;
+    logic [1:0] fill_wait_q;
+    logic [2:0] upd_wait_q;
 
     // S1 step source, replays first
     logic                  s1_valid;
@@ -136,6 +145,8 @@
     logic [WAYS-1:0][15:0] s1_set_oh;
     logic                  s0_queued;
     logic                  s0_evicting;
+    logic                  s0_reserved;
+    logic                  s0_deferred;
 
     assign s1_valid     = replay_valid | s0_valid;
     assign s1_op        = replay_valid ? (replay_commit ? OP_COMMIT : OP_PROCEED) : s0_op;
@@ -144,37 +155,89 @@
     assign s1_set_oh    = replay_valid ? replay_set_oh : s0_set_oh;
     assign s0_queued    = queue_match & ~replay_valid;
     assign s0_evicting  = victim_match & ~replay_valid;
+    assign s0_reserved  = set_waiting & ~replay_valid;
+    assign s0_deferred  = retry_due & ~replay_valid;
     assign step_handle  = s1_handle;
     assign step_bank_oh = s1_bank_oh;
 
-    // Bank arbitration from registered requests only. A step also waits for an update that
-    // sits behind the head of the update buffer, so no step passes an update that arrived
-    // with it or before it.
+    // Bank arbitration from registered requests only. Each requester that loses its bank
+    // gains priority, so that every one gets the bank within a few cycles:
+    //   1. the reserved slot
+    //   2. an update that has waited UPD_WAIT_LIMIT cycles
+    //   3. a fill that has waited FILL_WAIT_LIMIT cycles
+    //   4. a step that has lost its bank once, or the first replay that holds S1 ahead of
+    //      such a step in S0 on the same bank
+    //   5. a fill that has lost its bank once
+    //   6. an update, then a fill, then a step
+    // A step that has not lost also waits for an update that sits behind the head of the
+    // update buffer, so no step passes an update that arrived with it or before it.
     logic [3:0] reserved;
     logic [3:0] step_present;
     logic [3:0] upd_present;
     logic [3:0] fill_present;
+    logic       step_aged;
+    logic       s0_same_bank;
+    logic       replay_inherits;
+    logic       s0_priority_next;
     logic [3:0] step_first;
+    logic [3:0] upd_first;
+    logic [3:0] fill_first;
+    logic [3:0] fill_aged;
     logic [3:0] bank_step;
+    logic       step_won;
 
     assign reserved     = init_slot_oh | commit_slot_oh;
     assign step_present = {4{s1_valid}} & s1_bank_oh;
     assign upd_present  = {4{upd_valid}} & upd_bank_oh;
     assign fill_present = {4{fill_valid}} & fill_bank_oh;
-    assign step_first   = step_priority_q & step_present;
-    assign bank_step    = ~reserved & step_present & (step_priority_q | ~(upd_present | upd_waiting_oh | fill_present));
-    assign bank_update  = ~reserved & upd_present & ~step_first;
-    assign bank_fill    = ~reserved & fill_present & ~upd_present & ~step_first;
+    // The first replay that holds S1 ahead of an aged step in S0 on the same bank takes that
+    // step's turn, so the step loses no second cycle behind it. The S0 flag stays with its
+    // step, and the step lends its turn once in a wait (step_lent_q), so that no more than
+    // two steps win a bank in a row while an update or a fill waits.
+    assign s0_same_bank    = |(s0_bank_oh & replay_bank_oh);
+    assign replay_inherits = step_priority_q[0] & ~step_lent_q & s0_same_bank;
+    assign step_aged    = replay_valid ? (step_priority_q[1] | replay_inherits) : step_priority_q[0];
+    assign step_first   = {4{step_aged}} & step_present;
+    assign upd_first    = {4{upd_wait_q == UPD_WAIT_LIMIT}} & upd_present;
+    assign fill_first   = {4{fill_wait_q == FILL_WAIT_LIMIT}} & fill_present;
+    assign fill_aged    = {4{fill_wait_q != 2'd0}} & fill_present;
+    assign bank_update  = ~reserved & upd_present & (upd_first | ~(fill_first | step_first | fill_aged));
+    assign bank_fill    = ~reserved & fill_present & ~upd_first
+                        & (fill_first | (~step_first & (fill_aged | ~upd_present)));
+    assign bank_step    = ~reserved & step_present & ~upd_first & ~fill_first
+                        & (step_first | ~(upd_present | upd_waiting_oh | fill_present));
     assign upd_take     = |bank_update;
     assign fill_take    = |bank_fill;
-
-    // Step aging: a step that lost its bank to an update goes first in the next cycle it
-    // can have the bank. The flag is kept through a reserved slot and through a replay that
-    // holds S1 for another bank, since neither cycle lets the waiting step in. The kept term
-    // feeds the flag back on itself, so it takes the reset.
+    assign step_won     = |bank_step;
+    assign s0_priority_next = s0_valid & (replay_valid ? step_priority_q[0] | (s0_same_bank & ~step_won)
+                                                       : ~step_won);
+
+    // A step's flag is set by a cycle in which it is in S1 and does not get its bank, and
+    // cleared by one in which it does, even if it cannot act then. The S0 flag is kept while
+    // a replay holds S1, so a replay never takes the turn of the step in S0, and it is also
+    // set by a cycle in which a replay for the same bank holds S1 and does not get the bank.
     always_ff @(posedge clk) begin
-        step_priority_q <= (step_present & bank_update)
-                         | (step_priority_q & (reserved | ~step_present) & {4{~reset}});
+        if (reset) begin
+            step_priority_q <= 2'b00;
+            step_lent_q     <= 1'b0;
+            fill_wait_q     <= 2'd0;
+            upd_wait_q      <= 3'd0;
+        end else begin
+            step_priority_q[0] <= s0_priority_next;
+            step_lent_q        <= s0_priority_next
+                                & (step_lent_q | (replay_valid & step_priority_q[0] & s0_same_bank));
+            step_priority_q[1] <= replay_valid & ~step_won;
+            if (!fill_valid || fill_take) begin
+                fill_wait_q <= 2'd0;
+            end else if (fill_wait_q != FILL_WAIT_LIMIT) begin
+                fill_wait_q <= fill_wait_q + 2'd1;
+            end
+            if (!upd_valid || upd_take) begin
+                upd_wait_q <= 3'd0;
+            end else if (upd_wait_q != UPD_WAIT_LIMIT) begin
+                upd_wait_q <= upd_wait_q + 3'd1;
+            end
+        end
     end
 
     // Set read for the step
@@ -302,7 +365,9 @@
                     end
                 end else if (!can_alloc) begin
                     status_code = CODE_BUSY;
-                end else if (need_evict && (!victim_space || |(commit_next_oh & s1_bank_oh))) begin
+                end else if (s0_reserved) begin
+                    status_code = CODE_BUSY;
+                end else if (need_evict && (!victim_space || (s0_deferred && fill_space) || |(commit_next_oh & s1_bank_oh))) begin
                     stall = 1'b1;
                 end else begin
                     write_init = 1'b1;
@@ -330,7 +395,7 @@
                     queue = 1'b1;
                 end else if (!resident) begin
                     queue = 1'b1;
-                    if (can_alloc && fill_space && (victim_space || !need_evict)) begin
+                    if (can_alloc && !s0_reserved && !s0_deferred && fill_space && (victim_space || !need_evict)) begin
                         alloc_fill = 1'b1;
                         evict      = need_evict;
                     end
