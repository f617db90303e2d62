diff -ruN a/tb/rqc_ref_pkg.sv b/tb/rqc_ref_pkg.sv
--- a/tb/rqc_ref_pkg.sv
+++ b/tb/rqc_ref_pkg.sv
@@ -25,6 +25,14 @@
   localparam longint unsigned LOOKUP_WINDOW = 64;
   localparam realtime EVICT_HIT_CLEAR_REACH_NS = 120.0;
 
+  // Revision C0: a miss that waits for a way holds its set against new steps, a fill read
+  // waits behind one eviction at most, and each requester of a bank gains priority on its own
+  localparam bit REVISION_C0 = 1'b1;
+  localparam int WAITING_MISS_LIMIT = 448;
+  localparam int FILL_READ_WAIT_LIMIT = 2;
+  localparam int FILL_WRITE_LOST_LIMIT = 1;
+  localparam int REPLAY_HOLD_CYCLES = 2;
+
   // An update can wait behind the second cycle of a commit or an evicting init, and a
   // freed, evicted or filled way settles some cycles after the transfer that the bench
   // sees. Outcomes that depend on these edges are loose for this many cycles.
@@ -51,7 +59,7 @@
   localparam logic [11:0] REG_CTX_BASE_LO = 12'h004;
   localparam logic [11:0] REG_CTX_BASE_HI = 12'h008;
   localparam logic [11:0] REG_STATUS = 12'h00c;
-  localparam logic [31:0] BLOCK_ID = 32'h5251_4301;
+  localparam logic [31:0] BLOCK_ID = REVISION_C0 ? 32'h5251_4302 : 32'h5251_4301;
   localparam int STATUS_UPD_ERR = 0;
   localparam int STATUS_EVICT_HIT = 1;
   localparam int STATUS_CORE_READY = 8;
@@ -293,6 +301,8 @@
     bit              lookup_seen;
     bit              evict_hit_possible;
     longint unsigned context_cycle;
+    int              fill_latency;
+    bit              held_by_miss;
 
     function string describe();
       return $sformatf("%s handle 0x%03x tag %0d (step %0d, accepted in cycle %0d)", op_name(op), handle, tag, id,
@@ -380,6 +390,8 @@
     int              worst_hit_latency;
     int unsigned     hits_timed;
     bit              latency_checked;
+    int              hit_limit;
+    bit              fill_fresh[HANDLES];
 
     // STATUS as the APB side shows it
     realtime         status_changed_at;
@@ -402,6 +414,25 @@
     int              best_aging_latency;
     int unsigned     aging_hits_timed;
 
+    // Revision C0 bounds seen at the ports. The oldest waiting miss of a set is timed from the
+    // update that frees a way there to its fill read, and a fill read that surely has its way
+    // from the first status that shows its miss looked up to the read.
+    int              wait_handle[SET_COUNT];
+    int              wait_freed[SET_COUNT];
+    int              wait_cycles[SET_COUNT];
+    bit              wait_late[SET_COUNT];
+    int              waits_running;
+    int              worst_waiting_miss;
+    int unsigned     waiting_misses_timed;
+    bit              passed_over[HANDLES];
+    int              read_watches[$];
+    longint unsigned read_watch_order[HANDLES];
+    bit              read_watch_ready[HANDLES];
+    int              read_watch_writes[HANDLES];
+    int              worst_fill_read_wait;
+    int unsigned     fill_reads_timed;
+    longint unsigned set_moved[SET_COUNT];
+
     function new();
       model = new();
       errors = 0;
@@ -411,6 +442,7 @@
       victim_tracking = 0;
       offered_step_handle = -1;
       latency_checked = 0;
+      hit_limit = HIT_LATENCY_LIMIT;
       worst_hit_latency = 0;
       hits_timed = 0;
       steps_accepted = 0;
@@ -434,6 +466,10 @@
       worst_aging_latency = 0;
       best_aging_latency = 0;
       aging_hits_timed = 0;
+      worst_waiting_miss = 0;
+      waiting_misses_timed = 0;
+      worst_fill_read_wait = 0;
+      fill_reads_timed = 0;
       core_reset();
     endfunction
 
@@ -487,7 +523,15 @@
         last_step_cycle[handle] = 0;
         eviction_end_cycle[handle] = 0;
         eviction_ended[handle] = 0;
+        passed_over[handle] = 0;
+        fill_fresh[handle] = 0;
       end
+      for (int set = 0; set < SET_COUNT; set++) begin
+        wait_handle[set] = -1;
+        set_moved[set] = 0;
+      end
+      waits_running = 0;
+      read_watches.delete();
       outstanding.delete();
       contexts_due.delete();
       snapshots.delete();
@@ -620,6 +664,38 @@
       may_busy = must_busy || possibly_in_transit(handle) || queued_count[handle] > 0 || update_recent(handle) ||
                  surely_busy_transit(handle);
       if (location[handle] != LOC_RESIDENT && takeable_ways(set_of(handle), handle) == 0) may_busy = 1;
+      if (REVISION_C0 && location[handle] != LOC_RESIDENT &&
+          (miss_may_wait(set_of(handle), handle) || set_surely_held(set_of(handle), handle))) may_busy = 1;
+    endfunction
+
+    // Revision C0 keeps an init off a set while a miss there waits for a way. A miss taken
+    // before the init either holds a way or waits, so the init is busy once such misses and
+    // pinned contexts fill the set. Its lookup can come late, behind replays, so an update or
+    // a fill read in the set after its transfer leaves it open (see resolve).
+    function bit set_surely_held(int set, int leave_out);
+      int held;
+      if (!directed_updates) return 0;
+      held = 0;
+      for (int tag = 0; tag < TAGS_PER_SET; tag++) begin
+        int handle;
+        handle = handle_of(set, tag);
+        if (handle == leave_out) continue;
+        if (location[handle] == LOC_RESIDENT && model.pinned(handle) && !pinned_by_queued[handle] &&
+            updates_planned[handle] == 0 && !context_owed(handle)) held++;
+        else if (location[handle] != LOC_RESIDENT && surely_queued_count[handle] > 0) held++;
+      end
+      return held >= WAYS;
+    endfunction
+
+    // A handle with steps possibly queued and no way surely its own may be a waiting miss
+    function bit miss_may_wait(int set, int leave_out);
+      for (int tag = 0; tag < TAGS_PER_SET; tag++) begin
+        int handle;
+        handle = handle_of(set, tag);
+        if (handle == leave_out || queued_count[handle] == 0) continue;
+        if (location[handle] == LOC_ABSENT || location[handle] == LOC_EVICTING || possibly_evicting(handle)) return 1;
+      end
+      return 0;
     endfunction
 
     function void abort_rules(int handle, output bit must_busy, output bit may_busy);
@@ -690,6 +766,8 @@
       step.possibly_queued = 0;
       step.surely_queued = 0;
       step.context_hit = 0;
+      step.fill_latency = -1;
+      step.held_by_miss = 0;
       steps_accepted++;
       refresh_credit(set_of(handle));
       if (REVISION_B0) evict_hit_step(step);
@@ -702,6 +780,10 @@
       case (op)
         OP_INIT: begin
           init_rules(handle, must_busy, may_busy);
+          step.held_by_miss = REVISION_C0 && !must_busy && location[handle] != LOC_RESIDENT &&
+                              set_surely_held(set_of(handle), handle);
+          if (step.held_by_miss)
+            step.situation = {step.situation, ", and a miss of its set waits for a way or holds the last one"};
           if (must_busy) begin
             step.busy_allowed = 1;
             step.result_allowed = 0;
@@ -770,6 +852,9 @@
         end
       endcase
 
+      if (REVISION_C0 && op inside {OP_PROCEED, OP_COMMIT}) watch_fill_read(step);
+      if (REVISION_C0 && wait_handle[set_of(handle)] >= 0 && wait_freed[set_of(handle)] == handle &&
+          location[handle] == LOC_RESIDENT) stop_wait(set_of(handle));
       if (victim_tracking) follow_victim(step);
       outstanding_count[handle]++;
       outstanding.push_back(step);
@@ -830,6 +915,160 @@
       status_changed_at = now;
     endfunction
 
+    // Revision C0 bounds
+
+    // Order of the handle's oldest open step that is surely queued, or of any queued one
+    function longint first_queued(int handle, bit surely);
+      longint first;
+      first = -1;
+      foreach (outstanding[index]) begin
+        rqc_step step;
+        step = outstanding[index];
+        if (step.handle != handle || !(surely ? step.surely_queued : step.possibly_queued)) continue;
+        if (first < 0 || longint'(step.order) < first) first = longint'(step.order);
+      end
+      return first;
+    endfunction
+
+    // A handle whose miss surely joined the queue and whose fill read has not come
+    function bit miss_unread(int handle);
+      return surely_queued_count[handle] > 0 && (location[handle] == LOC_ABSENT || location[handle] == LOC_EVICTING);
+    endfunction
+
+    function int oldest_unread_miss(int set, int leave_out);
+      int oldest;
+      longint oldest_order;
+      oldest = -1;
+      oldest_order = -1;
+      for (int tag = 0; tag < TAGS_PER_SET; tag++) begin
+        int handle;
+        longint order;
+        handle = handle_of(set, tag);
+        if (handle == leave_out || !miss_unread(handle)) continue;
+        order = first_queued(handle, 1);
+        if (order >= 0 && (oldest < 0 || order < oldest_order)) begin
+          oldest = handle;
+          oldest_order = order;
+        end
+      end
+      return oldest;
+    endfunction
+
+    // A way that an update frees starts the clock of the set's oldest waiting miss. A step to
+    // the freed context while it is resident may pin it again, and stops the clock until the
+    // next such update. New misses and inits stop nothing, since they must not take the way.
+    function void start_wait(int freed);
+      int set;
+      int waiter;
+      set = set_of(freed);
+      if (!directed_updates || wait_handle[set] >= 0 || outstanding_count[freed] != 0) return;
+      waiter = oldest_unread_miss(set, -1);
+      if (waiter < 0) return;
+      wait_handle[set] = waiter;
+      wait_freed[set] = freed;
+      wait_cycles[set] = 0;
+      wait_late[set] = 0;
+      waits_running++;
+    endfunction
+
+    function void stop_wait(int set);
+      wait_handle[set] = -1;
+      waits_running--;
+    endfunction
+
+    // Cycles in which memory, the link or the status port holds the block back are not counted
+    function void count_waits(bit held);
+      if (waits_running == 0 || held) return;
+      for (int set = 0; set < SET_COUNT; set++) begin
+        if (wait_handle[set] < 0) continue;
+        wait_cycles[set]++;
+        if (wait_cycles[set] > WAITING_MISS_LIMIT && !wait_late[set]) begin
+          wait_late[set] = 1;
+          fail($sformatf("the miss of handle 0x%03x has waited %0d cycles for a way since the update of 0x%03x freed one in its set, the limit is %0d",
+                         wait_handle[set], wait_cycles[set], wait_freed[set], WAITING_MISS_LIMIT));
+        end
+      end
+    endfunction
+
+    function void wait_read(int handle);
+      int set;
+      set = set_of(handle);
+      if (wait_handle[set] != handle) return;
+      waiting_misses_timed++;
+      if (wait_cycles[set] > worst_waiting_miss) worst_waiting_miss = wait_cycles[set];
+      $display("rqc_tb: the fill read of handle 0x%03x came %0d cycles after the update of 0x%03x freed a way of its set",
+               handle, wait_cycles[set], wait_freed[set]);
+      stop_wait(set);
+    endfunction
+
+    // A new miss takes no way of a set in which an older miss waits, and only the oldest is
+    // retried, so the fills of a set are read in the order of their misses
+    function void check_fill_order(int handle);
+      longint order;
+      order = first_queued(handle, 0);
+      if (order < 0) return;
+      for (int tag = 0; tag < TAGS_PER_SET; tag++) begin
+        int other;
+        longint other_order;
+        other = handle_of(set_of(handle), tag);
+        if (other == handle || passed_over[other] || !miss_unread(other)) continue;
+        other_order = first_queued(other, 1);
+        if (other_order < 0 || other_order > order) continue;
+        passed_over[other] = 1;
+        fail($sformatf("fill read of handle 0x%03x while the older miss of handle 0x%03x in its set still waits for a way",
+                       handle, other));
+      end
+    endfunction
+
+    // A miss that surely takes a free way at its lookup: no step waits anywhere, so no retry
+    // is due and every fill slot is free, and its set has a way that nothing claims. Its read
+    // is then ready from the lookup, which the status of any later step shows to be past.
+    function void watch_fill_read(rqc_step step);
+      int handle;
+      handle = step.handle;
+      if (location[handle] != LOC_ABSENT || !step.surely_queued || queued_count[handle] != 1) return;
+      if (read_handles.size() != 0 || excess(set_of(handle), handle) >= 0) return;
+      foreach (outstanding[index]) begin
+        if (outstanding[index].possibly_queued) return;
+      end
+      read_watches.push_back(handle);
+      read_watch_order[handle] = step.order;
+      read_watch_ready[handle] = 0;
+      read_watch_writes[handle] = 0;
+    endfunction
+
+    function void fill_read_lookup_seen(rqc_step step);
+      foreach (read_watches[index]) begin
+        if (step.order > read_watch_order[read_watches[index]]) read_watch_ready[read_watches[index]] = 1;
+      end
+    endfunction
+
+    function void fill_read_write_taken();
+      foreach (read_watches[index]) begin
+        int handle;
+        handle = read_watches[index];
+        if (!read_watch_ready[handle]) continue;
+        read_watch_writes[handle]++;
+        if (read_watch_writes[handle] == FILL_READ_WAIT_LIMIT + 1)
+          fail($sformatf("the fill read of handle 0x%03x, ready since its miss was looked up, waits behind a write request more than %0d",
+                         handle, FILL_READ_WAIT_LIMIT));
+      end
+    endfunction
+
+    function void fill_read_sent(int handle);
+      foreach (read_watches[index]) begin
+        if (read_watches[index] != handle) continue;
+        read_watches.delete(index);
+        // A read that comes before the bench can tell that its miss was looked up is not timed
+        if (!read_watch_ready[handle]) return;
+        fill_reads_timed++;
+        if (read_watch_writes[handle] > worst_fill_read_wait) worst_fill_read_wait = read_watch_writes[handle];
+        $display("rqc_tb: the fill read of handle 0x%03x came after %0d write requests since its miss was looked up", handle,
+                 read_watch_writes[handle]);
+        return;
+      end
+    endfunction
+
     function void apply_init(int handle, logic [255:0] payload, logic [31:0] root);
       model.init_context(handle, payload, root);
       if (location[handle] == LOC_ABSENT) begin
@@ -950,6 +1189,7 @@
       refresh_credit(set_of(handle));
       step.answered = 1;
       step.answer = code;
+      if (REVISION_C0) fill_read_lookup_seen(step);
       outstanding.delete(index);
       outstanding_count[handle]--;
       if (step.possibly_queued) begin
@@ -977,6 +1217,9 @@
           if (evicted_during_ambiguity[handle] && eviction_matched_new[handle] && !eviction_matched_old[handle])
             fail($sformatf("%s was busy, but the eviction of its handle carried the init's rows", step.describe()));
         end else if (step.op == OP_INIT) begin
+          if (step.held_by_miss && set_moved[set_of(handle)] <= step.accepted_cycle)
+            fail($sformatf("%s was not busy, although a miss of its set waited for a way or held the last one, and no update or fill read in the set came after it",
+                           step.describe()));
           if (evicted_during_ambiguity[handle] && eviction_matched_new[handle] && !eviction_matched_old[handle]) begin
             model.init_context(handle, step.payload, step.root);
             if (eviction_stack_seen[handle]) model.learn_stack(handle, eviction_stack_row[handle]);
@@ -1004,7 +1247,7 @@
 
     // Intersection-unit link
 
-    function void accept_context(logic [511:0] data, logic [15:0] tag_word);
+    function rqc_step accept_context(logic [511:0] data, logic [15:0] tag_word);
       int handle;
       int way;
       int sp;
@@ -1023,7 +1266,7 @@
       end
       if (found < 0) begin
         fail($sformatf("context for handle 0x%03x way %0d SP %0d was not asked for", handle, way, sp));
-        return;
+        return null;
       end
       step = contexts_due[found];
       contexts_due.delete(found);
@@ -1051,13 +1294,19 @@
       end
       model.way[handle] = way;
 
+      // The first context after a fill, timed from the fill's last beat while the link was ready
+      if (fill_fresh[handle]) begin
+        fill_fresh[handle] = 0;
+        if (last_ctx_ready_low < filled_cycle[handle]) step.fill_latency = int'(cycle - filled_cycle[handle]);
+      end
+
       if (step.context_hit && last_ctx_ready_low < step.accepted_cycle &&
           last_status_ready_low < step.accepted_cycle) begin
         int latency;
         latency = int'(cycle - step.accepted_cycle);
         hits_timed++;
         if (latency > worst_hit_latency) worst_hit_latency = latency;
-        if (latency_checked && latency > HIT_LATENCY_LIMIT)
+        if (latency_checked && latency > hit_limit)
           fail($sformatf("context of %s reached the link after %0d cycles", step.describe(), latency));
         if (REVISION_B0 && latency_checked && bank_of(handle) == aging_bank) begin
           aging_hits_timed++;
@@ -1068,6 +1317,7 @@
                            step.describe(), latency));
         end
       end
+      return step;
     endfunction
 
     function bit accept_update(int handle, int way, int sp, int retire, int start, logic [255:0] row, realtime now);
@@ -1075,11 +1325,13 @@
       bit freed;
       last_update_cycle[handle] = cycle;
       update_seen[handle] = 1;
+      set_moved[set_of(handle)] = cycle;
       refresh_credit(set_of(handle));
       applied = model.apply_update(handle, way, sp, retire, start, row, freed);
       if (applied) begin
         updates_applied++;
         if (model.fetch_count[handle] == 0) pinned_by_queued[handle] = 0;
+        if (REVISION_C0 && model.fetch_count[handle] == 0 && location[handle] == LOC_RESIDENT) start_wait(handle);
         if (freed) set_exact[set_of(handle)] = 0;
         if (freed && location[handle] == LOC_RESIDENT) begin
           location[handle] = LOC_ABSENT;
@@ -1295,6 +1547,12 @@
           fail($sformatf("fill read of handle 0x%03x, which is %s", handle, location_name(handle)));
         if (!model.live[handle]) fail($sformatf("fill read of handle 0x%03x, which has no context", handle));
         if (queued_count[handle] == 0) fail($sformatf("fill read of handle 0x%03x with no step waiting for it", handle));
+        if (REVISION_C0) begin
+          set_moved[set] = cycle;
+          check_fill_order(handle);
+          wait_read(handle);
+          fill_read_sent(handle);
+        end
         mark_fill_cause(handle);
         refresh_credit(set);
         location[handle] = LOC_FILLING;
@@ -1381,6 +1639,7 @@
         read_handles.push_back(handle);
         return;
       end
+      if (REVISION_C0) fill_read_write_taken();
       if (location[handle] != LOC_EVICTING) return;
       if (row == 0) begin
         eviction_state_taken[handle] = 1;
@@ -1394,24 +1653,27 @@
       end
     endfunction
 
-    function void beat_taken();
+    // Returns the handle whose fill the beat completes, else -1
+    function int beat_taken();
       int handle;
       if (read_handles.size() == 0) begin
         fail("memory beat taken with no read outstanding");
-        return;
+        return -1;
       end
       beats_taken++;
-      if (beats_taken < 2) return;
+      if (beats_taken < 2) return -1;
       beats_taken = 0;
       handle = read_handles.pop_front();
       location[handle] = LOC_RESIDENT;
       transit_until[handle] = cycle + FILL_SLACK;
       filled_cycle[handle] = cycle;
+      fill_fresh[handle] = 1;
       surely_queued_count[handle] = 0;
       foreach (outstanding[index]) begin
         if (outstanding[index].handle == handle) outstanding[index].surely_queued = 0;
       end
       fills_done++;
+      return handle;
     endfunction
 
     function string location_name(int handle);
diff -ruN a/tb/rqc_tb.sv b/tb/rqc_tb.sv
--- a/tb/rqc_tb.sv
+++ b/tb/rqc_tb.sv
@@ -172,6 +172,18 @@
   int unsigned     aging_steps;
   int              aging_anchor[2];
   int              aging_anchor_next;
+  int              stream_handle;
+  int              stream_left;
+  int              worst_fill_write_lost;
+  int unsigned     fill_writes_timed;
+  int              worst_same_bank_latency;
+  int unsigned     same_bank_hits_timed;
+  int              case_figures[string];
+  int              fill_base;
+  int              fill_extra_limit;
+  int              fill_waits[$];
+  longint unsigned last_update_offer;
+  longint unsigned update_gap[4];
 
   step_request_t   step_queue[$];
   update_request_t update_queue[$];
@@ -245,6 +257,16 @@
     aging_next_step = 0;
     aging_steps = 0;
     aging_anchor_next = 0;
+    stream_handle = -1;
+    stream_left = 0;
+    worst_fill_write_lost = -1;
+    fill_writes_timed = 0;
+    worst_same_bank_latency = 0;
+    same_bank_hits_timed = 0;
+    fill_base = -1;
+    fill_extra_limit = -1;
+    last_update_offer = 0;
+    for (int bank = 0; bank < 4; bank++) update_gap[bank] = 0;
     next_step_id = 1;
     next_update_id = 1;
     tag_cursor = 0;
@@ -305,9 +327,10 @@
              board.statuses_seen[3], board.busy_loose_seen, board.contexts_seen);
     $display("rqc_tb: %0d updates applied, %0d dropped, %0d evictions, %0d fills, %0d cycles", board.updates_applied,
              board.updates_dropped, board.evictions_done, board.fills_done, cycle);
-    if (REVISION_B0)
+    if (REVISION_B0 && !REVISION_C0)
       $display("rqc_tb: step-priority flops set in %0d bank cycles, %0d of them with a reserved slot or no step, %0d taken by a replay",
                aging_flag_cycles, aging_flag_kept_cycles, aging_handovers);
+    if (REVISION_C0) c0_figures();
     if (board.errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -317,6 +340,71 @@
     $finish;
   endtask
 
+  // Fill write beside an update stream (design review, B0-12). The fill write is not seen at
+  // the ports, so we time the fill's last response beat to the context of the proceed that
+  // waited for it. With no update offered this gives the base. With an update offered to the
+  // bank in every cycle, the replayed proceed, a step that has not lost, loses the bank once
+  // and then goes first, so the fill write's own losses are the time beyond the base less one.
+  function automatic void fill_timed(input int handle, input int latency);
+    longint unsigned beat;
+    int lost;
+    beat = board.filled_cycle[handle];
+    if (last_update_offer < beat) begin
+      if (fill_base < 0 || latency < fill_base) fill_base = latency;
+      return;
+    end
+    if (update_gap[bank_of(handle)] >= beat || fill_base < 0 || fill_extra_limit < 0) return;
+    lost = latency - fill_base - 1;
+    if (lost < 0) lost = 0;
+    fill_writes_timed++;
+    if (lost > worst_fill_write_lost) worst_fill_write_lost = lost;
+    if (lost > fill_extra_limit)
+      board.fail($sformatf("the proceed that waited for the fill of handle 0x%03x reached the link %0d cycles after the last beat, the base is %0d: the fill write lost bank %0d to updates %0d times, the limit is %0d",
+                           handle, latency, fill_base, bank_of(handle), lost, fill_extra_limit));
+  endfunction
+
+  // The same limit while the context is still owed, so a fill that the stream holds off for
+  // good fails while the stream runs
+  function automatic void watch_fill_waits();
+    for (int index = fill_waits.size() - 1; index >= 0; index--) begin
+      int handle;
+      int waited;
+      handle = fill_waits[index];
+      if (!board.fill_fresh[handle] || !board.context_owed(handle)) begin
+        fill_waits.delete(index);
+        continue;
+      end
+      if (fill_base < 0 || fill_extra_limit < 0 || update_gap[bank_of(handle)] >= board.filled_cycle[handle]) continue;
+      waited = int'(cycle - board.filled_cycle[handle]);
+      if (waited > fill_base + 1 + fill_extra_limit) begin
+        board.fail($sformatf("no context for the proceed that waits for the fill of handle 0x%03x %0d cycles after the last beat, the base is %0d: the fill write lost bank %0d to updates more than %0d times",
+                             handle, waited, fill_base, bank_of(handle), fill_extra_limit));
+        fill_waits.delete(index);
+      end
+    end
+  endfunction
+
+  // Revision C0 bounds that this run measured
+  function automatic void c0_figures();
+    if (board.waiting_misses_timed != 0) begin
+      $display("rqc_tb: %0d waiting misses timed from a freed way to their fill read", board.waiting_misses_timed);
+      $display("FIGURE waiting_miss_cycles %0d", board.worst_waiting_miss);
+    end
+    if (board.fill_reads_timed != 0) begin
+      $display("rqc_tb: %0d fill reads timed from their miss's lookup", board.fill_reads_timed);
+      $display("FIGURE fill_read_wait_beats %0d", board.worst_fill_read_wait);
+    end
+    if (fill_writes_timed != 0) begin
+      $display("rqc_tb: %0d fills timed beside an update in every cycle", fill_writes_timed);
+      $display("FIGURE fill_write_wait_cycles %0d", worst_fill_write_lost);
+    end
+    if (same_bank_hits_timed != 0) begin
+      $display("rqc_tb: %0d proceeds timed beside a replay for their bank", same_bank_hits_timed);
+      $display("FIGURE replay_same_bank_latency_cycles %0d", worst_same_bank_latency);
+    end
+    foreach (case_figures[name]) $display("FIGURE %s %0d", name, case_figures[name]);
+  endfunction
+
   // Failures of the step-priority checker inside the design
   function automatic void take_aging_failures();
     while (aging_check_failures.size() != 0) board.fail({"step aging: ", aging_check_failures.pop_front()});
@@ -556,6 +644,12 @@
         have = 1;
       end
       if (have) void'(update_queue.pop_front());
+    end else if (stream_left > 0) begin
+      // Starts and retires nothing, so the pinned context keeps its count
+      request = make_update(stream_handle, 0, 0, random.range(1, MAX_SP));
+      board.updates_planned[request.handle]++;
+      stream_left--;
+      have = 1;
     end else if (auto_updates && (traffic == TRAFFIC_AGING || traffic == TRAFFIC_BUSY_BANK)) begin
       // The unit's own updates first, else one that keeps an anchor pinned, so that the
       // aging bank has an update waiting in every cycle
@@ -659,8 +753,15 @@
       if (REVISION_B0 && board.request_idle_cycles >= 2) board.request_quiet_cycle = cycle;
       if (sh_step_valid === 1'b1) step_offers++;
       if (ix_upd_valid === 1'b1) update_offers++;
+      if (ix_upd_valid === 1'b1) last_update_offer = cycle;
+      for (int bank = 0; bank < 4; bank++) begin
+        if (!(ix_upd_valid === 1'b1 && bank_of(update_current.handle) == bank)) update_gap[bank] = cycle;
+      end
       if (ix_ctx_ready !== 1'b1) board.last_ctx_ready_low = cycle;
       if (sh_status_ready !== 1'b1) board.last_status_ready_low = cycle;
+      if (REVISION_C0)
+        board.count_waits((mem_req_valid === 1'b1 && mem_req_ready !== 1'b1) || (ix_ctx_valid === 1'b1 && ix_ctx_ready !== 1'b1) ||
+                          (sh_status_valid === 1'b1 && sh_status_ready !== 1'b1));
 
       if (trace) trace_cycle(step_taken, update_taken, ctx_taken, status_taken, request_taken, beat_taken);
 
@@ -691,8 +792,10 @@
 
       if (ctx_taken) begin
         int handle;
+        rqc_step served;
         handle = int'(ix_ctx_tag[10:0]);
-        board.accept_context(ix_ctx_data, ix_ctx_tag);
+        served = board.accept_context(ix_ctx_data, ix_ctx_tag);
+        if (REVISION_C0 && served != null && served.fill_latency >= 0) fill_timed(handle, served.fill_latency);
         if (auto_updates && board.model.pinned(handle)) iu.context_arrived(handle, int'(ix_ctx_tag[12:11]));
       end
 
@@ -700,7 +803,12 @@
 
       check_offers(status_taken, ctx_taken);
       if (request_taken) board.request_taken(mem_req_write, mem_req_addr);
-      if (beat_taken) board.beat_taken();
+      if (beat_taken) begin
+        int filled;
+        filled = board.beat_taken();
+        if (REVISION_C0 && filled >= 0 && board.context_owed(filled)) fill_waits.push_back(filled);
+      end
+      if (REVISION_C0) watch_fill_waits();
 
       // Next offers
       step_port_free = !(sh_step_valid === 1'b1) || step_taken;
@@ -1510,7 +1618,8 @@
     $display("FIGURE aging_slot_more_latency_cycles %0d", worst[2] > worst[3] ? worst[2] : worst[3]);
 
     // The update costs one cycle, and so does each slot or replay that the proceed meets while
-    // it waits: one with a single commit ahead or the replay, two with more commits
+    // it waits: one with a single commit ahead or the replay, two with more commits in B0. In
+    // C0 the proceed goes first after its slot, so it meets one at most.
     slot_limit = PROCEED_HIT_CYCLES + AGING_LOST_CYCLES + 1;
     if (alone != PROCEED_HIT_CYCLES + AGING_LOST_CYCLES)
       board.fail($sformatf("a proceed alone on the busy bank took %0d cycles, expected %0d", alone,
@@ -1518,7 +1627,7 @@
     for (int ahead = 0; ahead <= 3; ahead++) begin
       int limit;
       string situation;
-      limit = ahead < 2 ? slot_limit : slot_limit + 1;
+      limit = ahead < 2 || REVISION_C0 ? slot_limit : slot_limit + 1;
       situation = ahead == 0 ? "behind a replay" : ahead == 1 ? "behind one commit" : $sformatf("behind %0d commits", ahead);
       if (worst[ahead] > limit)
         board.fail($sformatf("a proceed %s took %0d cycles, the limit is %0d: it lost its bank to an update twice",
@@ -1880,6 +1989,59 @@
     end
     foreach (handles[index]) if (board.model.fetch_count[handles[index]] > 0) queue_update(make_update(handles[index], 1, 0, 1));
     drain();
+
+    if (REVISION_C0) test_waiting_miss();
+  endtask
+
+  // Design review R10: a commit waits for a way in a set whose contexts are all pinned, and
+  // one of them is released while new misses and inits to the set follow in every cycle. In
+  // C0 the inits are busy and the misses queue behind the commit, which takes the freed way.
+  // The scoreboard times it from the update to its fill read.
+  task automatic test_waiting_miss();
+    int bank;
+    int set;
+    int handles[$];
+    int resident[$];
+    int absent[$];
+    int unsigned id;
+    int unsigned later[$];
+
+    core_reset(8);
+    wait_core_ready();
+    board.directed_updates = 1;
+    auto_updates = 0;
+    bank = random.below(4);
+    set = random.below(16);
+    init_tags(bank, set, 0, WAYS + 3);
+    drain();
+    for (int tag = 0; tag < WAYS + 3; tag++) begin
+      if (board.location[handle_in(bank, set, tag)] == LOC_RESIDENT) resident.push_back(handle_in(bank, set, tag));
+      else absent.push_back(handle_in(bank, set, tag));
+    end
+    foreach (resident[index]) pin(resident[index]);
+
+    // Looked up while every way is pinned, so it waits without a way
+    id = queue_commit(absent[0], board.model.distance(absent[0]) >> 1, 24'h0c0ffe);
+    wait_accepted(id);
+    idle(int'(LOOKUP_WINDOW));
+
+    release_context(resident[0], 2);
+    for (int index = 1; index < absent.size(); index++) later.push_back(queue_step(OP_PROCEED, absent[index]));
+    for (int tag = WAYS + 3; tag < WAYS + 23; tag++) void'(queue_step(OP_INIT, handle_in(bank, set, tag)));
+    wait_answered(id);
+    expect_code(id, CODE_OK);
+
+    // The later misses need the pinned ways
+    for (int index = 1; index < resident.size(); index++) release_context(resident[index], 3);
+    foreach (later[index]) begin
+      wait_answered(later[index]);
+      expect_code(later[index], CODE_SENT);
+    end
+    foreach (absent[index]) wait_context(absent[index]);
+    foreach (absent[index]) release_context(absent[index], 1);
+    wait_update_window();
+    drain();
+    if (board.waiting_misses_timed == 0) board.fail("the commit that waited for a way was not timed");
   endtask
 
   // Leaves the first handle of a set evicted with the given SP and the next WAYS - 1 pinned
@@ -2040,6 +2202,61 @@
     // The cases above used banks bank - 2 to bank, and sets set - 12 to set in steps of
     // four, so the next bank's set - 11 is still empty
     if (REVISION_B0) test_evict_hit((bank + 1) % 4, set - 11);
+    if (REVISION_C0) test_fill_read_turn();
+  endtask
+
+  // Design review R11: inits that evict follow each other at the rate of the victim buffers,
+  // so a write request is ready in every cycle, and a miss with a free way in its set needs
+  // a fill read. The scoreboard counts the write requests that memory takes between the
+  // miss's lookup and its read.
+  task automatic test_fill_read_turn();
+    int handles[$];
+    int bank;
+    int set;
+    int sent;
+    int unsigned id;
+    int unsigned timed_before;
+
+    core_reset(8);
+    wait_core_ready();
+    board.directed_updates = 1;
+    auto_updates = 0;
+    for (int set_index = 0; set_index < SET_COUNT; set_index++) begin
+      for (int tag = 0; tag < WAYS; tag++) void'(queue_step(OP_INIT, handle_of(set_index, tag)));
+    end
+    drain();
+
+    // The miss's context in memory, and a free way in its set
+    bank = random.below(4);
+    set = random.below(16);
+    evict_first(bank, set, 2, handles);
+    step_expect(OP_ABORT, handles[WAYS], CODE_OK);
+    release_all(handles, 2);
+    drain();
+
+    // Memory is held at first, so the victim buffers fill and the inits then wait for them.
+    // The miss follows an init of another bank, whose write slot would otherwise delay it and
+    // leave a cycle with no write request ready.
+    mem_hold_cycles = 30;
+    sent = 0;
+    id = 0;
+    for (int tag = WAYS; tag < WAYS + 3; tag++) begin
+      for (int set_index = 0; set_index < SET_COUNT; set_index++) begin
+        if (set_index == set_of(handles[0])) continue;
+        void'(queue_step(OP_INIT, handle_of(set_index, tag)));
+        sent++;
+        if (sent > 12 && id == 0 && bank_of(set_index) == (bank + 1) % 4) id = queue_step(OP_PROCEED, handles[0]);
+      end
+    end
+    timed_before = board.fill_reads_timed;
+    wait_answered(id);
+    expect_code(id, CODE_SENT);
+    wait_context(handles[0]);
+    drain();
+    release_context(handles[0], 1);
+    wait_update_window();
+    drain();
+    if (board.fill_reads_timed == timed_before) board.fail($sformatf("the fill read of handle 0x%03x was not timed", handles[0]));
   endtask
 
   // A busy init to a context in eviction and a dropped update, in one cycle, swept across the
@@ -2376,6 +2593,162 @@
     drain();
 
     if (REVISION_B0) test_aging_slots();
+    if (REVISION_C0) test_bank_turns();
+  endtask
+
+  // Fills and replays beside an update offered to one bank in every cycle
+  task automatic test_bank_turns();
+    int bank;
+    int set;
+    int anchor;
+    int misses[$];
+    int full_set[$];
+    int latency;
+    int worst;
+    string latencies;
+
+    core_reset(8);
+    wait_core_ready();
+    board.directed_updates = 1;
+    auto_updates = 0;
+    traffic = TRAFFIC_NONE;
+    ctx_ready_percent = 100;
+    status_ready_percent = 100;
+    mem_ready_percent = 100;
+    mem_latency_min = 6;
+    mem_latency_max = 6;
+    bank = random.below(4);
+
+    // The pinned context that the updates name, contexts in memory with a free way in their
+    // sets, proceed targets, and a full set of which one context is always in memory
+    set = fresh_set(bank, -1);
+    anchor = handle_in(bank, set, 0);
+    init_handle(anchor);
+    pin(anchor);
+    for (int trial = 0; trial < 4; trial++) begin
+      int handles[$];
+      set = fresh_set(bank, set);
+      evict_first(bank, set, 3, handles);
+      step_expect(OP_ABORT, handles[WAYS], CODE_OK);
+      release_all(handles, 2);
+      misses.push_back(handles[0]);
+    end
+    set = fresh_set(bank, set);
+    source.pool.delete();
+    for (int tag = 0; tag < WAYS; tag++) source.pool.push_back(handle_in(bank, set, tag));
+    foreach (source.pool[index]) init_handle(source.pool[index]);
+    set = fresh_set(bank, set);
+    init_tags(bank, set, 0, WAYS + 1);
+    for (int tag = 0; tag <= WAYS; tag++) full_set.push_back(handle_in(bank, set, tag));
+    drain();
+
+    // Design review B0-12: a proceed waits for a fill of the bank, first with no update
+    // offered, which gives the base, then beside the updates (see fill_timed)
+    fill_base = -1;
+    fill_extra_limit = FILL_WRITE_LOST_LIMIT;
+    foreach (misses[index]) begin
+      int unsigned id;
+      int waited;
+      if (index > 0) begin
+        stream_handle = anchor;
+        stream_left = 1000000;
+        idle(3 + index);
+      end
+      id = queue_step(OP_PROCEED, misses[index]);
+      wait_accepted(id);
+      waited = 0;
+      while (board.context_owed(misses[index]) && waited < 400) begin
+        @(posedge clk);
+        waited++;
+      end
+      stream_left = 0;
+      wait_answered(id);
+      expect_code(id, CODE_SENT);
+      wait_context(misses[index]);
+      if (index == 0 && fill_base < 0) board.fail("the fill with no update offered was not timed");
+      release_context(misses[index], 1);
+      wait_update_window();
+      drain();
+    end
+    fill_extra_limit = -1;
+    fill_base = -1;
+    $display("rqc_tb: %0d fills of bank %0d timed beside updates, the fill writes lost the bank up to %0d times",
+             fill_writes_timed, bank, worst_fill_write_lost);
+    if (fill_writes_timed != misses.size() - 1)
+      board.fail($sformatf("%0d of the %0d fills beside the updates were timed", fill_writes_timed, misses.size() - 1));
+
+    // Design review B0-13: a commit that missed on the same bank is replayed around the
+    // transfer of a proceed that hits there. The proceed loses the bank once and keeps its
+    // turn while the replay holds the lookup, and the replay, a step of its own, loses it
+    // once and then goes first. The fill write before it cannot lose three cycles with one
+    // step in its way, so it never goes ahead of the proceed once that has lost.
+    worst = 0;
+    latencies = "";
+    for (int offset = -12; offset <= 4; offset++) begin
+      same_bank_trial(bank, anchor, full_set, offset, latency);
+      latencies = $sformatf("%s %0d", latencies, latency);
+      if (latency > worst) worst = latency;
+      same_bank_hits_timed++;
+    end
+    if (worst > worst_same_bank_latency) worst_same_bank_latency = worst;
+    $display("rqc_tb: replay on its own bank %0d, cycles by release -12 to 4:%s", bank, latencies);
+    if (worst > PROCEED_HIT_CYCLES + AGING_LOST_CYCLES + REPLAY_HOLD_CYCLES)
+      board.fail($sformatf("a proceed beside a replay for its own bank took %0d cycles, the limit is %0d", worst,
+                           PROCEED_HIT_CYCLES + AGING_LOST_CYCLES + REPLAY_HOLD_CYCLES));
+    release_context(anchor, 1);
+    wait_update_window();
+    drain();
+  endtask
+
+  // As replay_trial, with the miss on the proceed's own bank and the updates offered to it in
+  // every cycle. A fill that the updates hold off for good ends the updates after 400 cycles.
+  task automatic same_bank_trial(input int bank, input int anchor, input int misses[$], input int offset, output int latency);
+    step_request_t request;
+    int unsigned miss_id;
+    int miss;
+    int waited;
+    miss = -1;
+    foreach (misses[index]) begin
+      if (board.location[misses[index]] == LOC_ABSENT && board.step_allowed(misses[index]) &&
+          board.outstanding_count[misses[index]] == 0) miss = misses[index];
+    end
+    latency = 0;
+    if (miss < 0) begin
+      board.fail("no context of the full set is in memory");
+      return;
+    end
+    stream_handle = anchor;
+    stream_left = 1000000;
+    hold_memory();
+    miss_id = queue_step(OP_COMMIT, miss);
+    wait_accepted(miss_id);
+    idle(12);
+    wait_hit_target(bank, request);
+    request.id = next_step_id++;
+    if (offset < 0) begin
+      release_memory();
+      repeat (-offset) @(negedge clk);
+      step_queue.push_back(request);
+    end else begin
+      step_queue.push_back(request);
+      repeat (offset) @(negedge clk);
+      release_memory();
+    end
+    wait_answered(request.id);
+    expect_code(request.id, CODE_SENT);
+    wait_context(request.handle);
+    latency = hit_latency(request.id);
+    waited = 0;
+    while (!answered(miss_id) && waited < 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    stream_left = 0;
+    wait_answered(miss_id);
+    expect_code(miss_id, CODE_OK);
+    release_context(request.handle, 2);
+    wait_update_window();
+    drain();
   endtask
 
   function automatic bit same_cycle(input int unsigned step_id, input int unsigned update_id);
@@ -2774,8 +3147,14 @@
     update_request_t follow;
     bit has_follow;
     int errors_before;
+    string hit_name;
+    int unsigned hits_before;
+    int unsigned fills_before;
 
     errors_before = board.errors;
+    hit_name = "";
+    hits_before = 0;
+    fills_before = 0;
     read_lines(path, lines);
     $display("rqc_tb: case %s, %0d lines", path, lines.size());
     line_number = 0;
@@ -2788,6 +3167,7 @@
       command = words[0];
       all_ok = 1;
       for (int index = 1; index < count && index <= 5; index++) begin
+        if (command == "hit_limit" && index == 2) continue;
         values[index - 1] = parse_number(words[index], ok);
         all_ok &= ok;
       end
@@ -2844,16 +3224,47 @@
         "ctx_hold": if (count == 2) ctx_hold_cycles = values[0];
                     else board.fail($sformatf("%s line %0d: ctx_hold takes a cycle count", path, line_number));
         "drain": drain();
+        "update_stream": if (count == 3) begin
+                           wait_update_ready(values[0]);
+                           stream_handle = values[0];
+                           stream_left = values[1];
+                         end else board.fail($sformatf("%s line %0d: update_stream takes a handle and an update count", path,
+                                                       line_number));
+        "hit_limit": if (count == 2 || count == 3) begin
+                       board.hit_limit = values[0];
+                       board.latency_checked = 1;
+                       board.worst_hit_latency = 0;
+                       hits_before = board.hits_timed;
+                       hit_name = count == 3 ? words[2] : "";
+                     end else board.fail($sformatf("%s line %0d: hit_limit takes a cycle count and an optional figure name", path,
+                                                   line_number));
+        "fill_limit": if (count == 2) begin
+                        fill_extra_limit = values[0];
+                        fills_before = fill_writes_timed;
+                      end else board.fail($sformatf("%s line %0d: fill_limit takes a count of lost cycles", path, line_number));
         "expect_evict": if (count == 2) begin
                           wait_victim(values[0]);
                           board.expect_victim(values[0]);
                         end else board.fail($sformatf("%s line %0d: expect_evict takes a handle", path, line_number));
         default: board.fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, command));
       endcase
-      if (values[0] >= HANDLES && command inside {"init", "proceed", "commit", "abort", "update", "expect_evict"})
+      if (values[0] >= HANDLES && command inside {"init", "proceed", "commit", "abort", "update", "expect_evict", "update_stream"})
         board.fail($sformatf("%s line %0d: handle 0x%0x is out of range", path, line_number, values[0]));
     end
     drain();
+    if (board.latency_checked && board.hits_timed == hits_before)
+      board.fail($sformatf("%s: no proceed that hit was timed against hit_limit", path));
+    if (fill_extra_limit >= 0 && fill_writes_timed == fills_before)
+      board.fail($sformatf("%s: no fill beside an update stream was timed against fill_limit", path));
+    if (board.latency_checked && hit_name != "") begin
+      if (!case_figures.exists(hit_name) || board.worst_hit_latency > case_figures[hit_name])
+        case_figures[hit_name] = board.worst_hit_latency;
+    end
+    board.latency_checked = 0;
+    board.hit_limit = HIT_LATENCY_LIMIT;
+    stream_left = 0;
+    fill_extra_limit = -1;
+    fill_base = -1;
     for (int set = 0; set < SET_COUNT; set++) begin
       if (board.expected_victim[set] >= 0)
         board.fail($sformatf("%s: no eviction of handle 0x%03x came", path, board.expected_victim[set]));
@@ -2867,26 +3278,47 @@
     if (board.errors != errors_before) $display("rqc_tb: case %s failed", path);
   endtask
 
+  // The cases of revision C0 lie in its own source tree, beside this file's folder, so that
+  // the index of A0 stays as it is. The run starts in the project's root.
+  function automatic string case_folder();
+    string path;
+    string own;
+    path = `__FILE__;
+    own = "tb/rqc_tb.sv";
+    if (path.len() > own.len() && path.substr(path.len() - own.len(), path.len() - 1) == own)
+      return {path.substr(0, path.len() - own.len() - 1), "tests/cases/"};
+    return "tests/cases/";
+  endfunction
+
   task automatic test_cases();
     string index_lines[$];
     string words[$];
+    string folder;
+    string only;
     int cases;
     set_base(random_base());
     board.directed_updates = 1;
     board.victim_tracking = 1;
-    read_lines("tests/cases/index.txt", index_lines);
+    folder = REVISION_C0 ? case_folder() : "tests/cases/";
+    only = "";
+    void'($value$plusargs("case=%s", only));
+    read_lines({folder, "index.txt"}, index_lines);
     cases = 0;
     foreach (index_lines[line]) begin
       if (split(index_lines[line], words) == 0) continue;
+      if (only != "" && words[0] != only) continue;
       if (cases != 0) begin
         core_reset(8);
         wait_core_ready();
       end
-      run_case({"tests/cases/", words[0]});
+      run_case({folder, words[0]});
       cases++;
     end
-    if (cases == 0) board.fail("tests/cases/index.txt lists no case");
+    if (cases == 0) board.fail($sformatf("%sindex.txt lists no case%s", folder, only != "" ? {" named ", only} : ""));
     $display("rqc_tb: %0d cases run", cases);
+    if (REVISION_C0 && only == "" && (board.waiting_misses_timed == 0 || board.fill_reads_timed == 0))
+      board.fail($sformatf("the cases timed %0d waiting misses and %0d fill reads, the run needs both", board.waiting_misses_timed,
+                           board.fill_reads_timed));
   endtask
 
 endmodule
diff -ruN a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] CTX_BASE_HI_ADDRESS = 12'h008;
   localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
   localparam logic [11:0] UNMAPPED_ADDRESS = 12'h100;
-  localparam logic [31:0] BLOCK_ID = 32'h5251_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h5251_4302;
 
   localparam logic [1:0] OP_INIT = 2'd0;
   localparam logic [1:0] OP_PROCEED = 2'd1;
