diff -ruN a/tb/rqc_aging_check.sv b/tb/rqc_aging_check.sv
--- a/tb/rqc_aging_check.sv
+++ b/tb/rqc_aging_check.sv
@@ -0,0 +1,95 @@
+// Step-priority checker of revision B0, bound into rqc_tag. It reaches inside the design,
+// which the bench must not do, so only the project's own check compiles it (make
+// b0-aging-check), and it reports through the bench package. We follow the step in S1 that
+// lost its bank to an update, the front-end step and the replay apart, until the bank is
+// granted to it. A set flop must belong to such a step, and the step must not lose the bank
+// to an update a second time. Cycles of a reserved slot, or of a replay for another bank,
+// may pass in between, but the flop must survive them.
+module rqc_aging_check
+  import rqc_bench_pkg::*;
+(
+  input logic       clk,
+  input logic       reset,
+  input logic       s0_valid,
+  input logic [3:0] s0_bank_oh,
+  input logic       replay_valid,
+  input logic [3:0] replay_bank_oh,
+  input logic [3:0] bank_update,
+  input logic [3:0] bank_step,
+  input logic [3:0] reserved,
+  input logic [3:0] step_first,
+  input logic [3:0] step_priority_q
+);
+
+  logic [3:0] s0_here;
+  logic [3:0] replay_here;
+  logic [3:0] handed_over;
+  logic [3:0] s0_aged_q;
+  logic [3:0] replay_aged_q;
+  logic [3:0] won_first_q;
+  logic [3:0] owner;
+  bit         armed = 1'b0;
+
+  assign s0_here     = s0_bank_oh & {4{s0_valid & ~replay_valid}};
+  assign replay_here = replay_bank_oh & {4{replay_valid}};
+  assign owner       = (s0_aged_q & s0_bank_oh & {4{s0_valid}}) | (replay_aged_q & replay_here);
+
+  // A replay of the same bank that wins with the flop uses up the front-end step's priority.
+  // The flop is kept per bank, not per step, so the front-end step may then lose to an
+  // update once more. This is not the reserved-slot case, and we count it apart.
+  assign handed_over = replay_here & bank_step & step_priority_q & s0_aged_q & s0_bank_oh & {4{s0_valid}};
+
+  // Aged from the loss until the bank is granted, whether or not the step could act
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      s0_aged_q     <= '0;
+      replay_aged_q <= '0;
+      won_first_q   <= '0;
+    end else begin
+      s0_aged_q     <= (s0_here & bank_update) | (s0_aged_q & ~(s0_here & bank_step) & ~handed_over);
+      replay_aged_q <= (replay_here & bank_update) | (replay_aged_q & ~(replay_here & bank_step));
+      won_first_q   <= step_first & ~reserved;
+    end
+  end
+
+  // Nothing is judged before the reset has acted, since the design may start in any state
+  always @(posedge clk) begin
+    if (reset === 1'b1) armed = 1'b1;
+    if (armed && reset === 1'b0) begin
+      if ($isunknown(step_priority_q)) begin
+        aging_check_failures.push_back($sformatf("step_priority_q is unknown (%b) out of reset", step_priority_q));
+      end else begin
+        aging_flag_cycles += $countones(step_priority_q);
+        aging_flag_kept_cycles += $countones(step_priority_q & (reserved | ~(s0_here | replay_here)));
+        aging_handovers += $countones(handed_over);
+        if ((step_priority_q & ~owner) != '0)
+          aging_check_failures.push_back($sformatf("step_priority_q is %b, but only banks %b have a step waiting that lost to an update",
+                                                   step_priority_q, owner));
+      end
+      if ((s0_aged_q & s0_here & bank_update) != '0)
+        aging_check_failures.push_back($sformatf("the front-end step on banks %b lost its bank to an update a second time",
+                                                 s0_aged_q & s0_here & bank_update));
+      if ((replay_aged_q & replay_here & bank_update) != '0)
+        aging_check_failures.push_back($sformatf("the replay on banks %b lost its bank to an update a second time",
+                                                 replay_aged_q & replay_here & bank_update));
+      if ((won_first_q & step_first & ~reserved) != '0)
+        aging_check_failures.push_back($sformatf("steps won banks %b by priority in two cycles running",
+                                                 won_first_q & step_first & ~reserved));
+    end
+  end
+
+endmodule
+
+bind rqc_tag rqc_aging_check u_aging_check (
+  .clk             (clk),
+  .reset           (reset),
+  .s0_valid        (s0_valid),
+  .s0_bank_oh      (s0_bank_oh),
+  .replay_valid    (replay_valid),
+  .replay_bank_oh  (replay_bank_oh),
+  .bank_update     (bank_update),
+  .bank_step       (bank_step),
+  .reserved        (reserved),
+  .step_first      (step_first),
+  .step_priority_q (step_priority_q)
+);
diff -ruN a/tb/rqc_bench_pkg.sv b/tb/rqc_bench_pkg.sv
--- a/tb/rqc_bench_pkg.sv
+++ b/tb/rqc_bench_pkg.sv
@@ -27,6 +27,13 @@
     int           with_step;
   } update_request_t;
 
+  // Written by the step-priority checker inside the design, and read by the bench in each
+  // cycle, since a bound module cannot reach the scoreboard
+  string       aging_check_failures[$];
+  int unsigned aging_flag_cycles = 0;
+  int unsigned aging_flag_kept_cycles = 0;
+  int unsigned aging_handovers = 0;
+
   // Bench-owned generator, so that runs repeat in every simulator and from every start state
   class rqc_random;
     logic [63:0] state;
diff -ruN a/tb/rqc_ref_pkg.sv b/tb/rqc_ref_pkg.sv
--- a/tb/rqc_ref_pkg.sv
+++ b/tb/rqc_ref_pkg.sv
@@ -14,6 +14,17 @@
   localparam int MAX_SP = 6;
   localparam int HIT_LATENCY_LIMIT = 7;
 
+  // Revision B0: a step that lost its bank to an update wins it in the next cycle, and
+  // EVICT_HIT is set by a step that names a context while it is being evicted
+  localparam bit REVISION_B0 = 1'b1;
+  localparam int PROCEED_HIT_CYCLES = 5;
+  localparam int AGING_LOST_CYCLES = 1;
+
+  // A step may wait in the front end this long before its lookup, and a clear of EVICT_HIT
+  // takes this long to reach the core
+  localparam longint unsigned LOOKUP_WINDOW = 64;
+  localparam realtime EVICT_HIT_CLEAR_REACH_NS = 120.0;
+
   // An update can wait behind the second cycle of a commit or an evicting init, and a
   // freed, evicted or filled way settles some cycles after the transfer that the bench
   // sees. Outcomes that depend on these edges are loose for this many cycles.
@@ -280,6 +291,8 @@
     bit              answered;
     logic [2:0]      answer;
     bit              lookup_seen;
+    bit              evict_hit_possible;
+    longint unsigned context_cycle;
 
     function string describe();
       return $sformatf("%s handle 0x%03x tag %0d (step %0d, accepted in cycle %0d)", op_name(op), handle, tag, id,
@@ -293,6 +306,7 @@
     logic [255:0]    stack_row;
     logic [5:0]      entry_known;
     longint unsigned taken_cycle;
+    bit              while_filling;
   endclass
 
   class rqc_scoreboard;
@@ -370,6 +384,24 @@
     // STATUS as the APB side shows it
     realtime         status_changed_at;
 
+    // EVICT_HIT as the core holds it. It is surely set only by a step taken while memory is
+    // held and its handle's eviction writes wait at the port, since the bench sees a victim
+    // choice only there. It may be set by a step whose lookup can meet any eviction of its handle.
+    bit              evict_hit_sure;
+    bit              evict_hit_possible;
+    realtime         evict_hit_cleared_at;
+    bit              memory_frozen;
+    longint unsigned last_step_cycle[HANDLES];
+    longint unsigned eviction_end_cycle[HANDLES];
+    bit              eviction_ended[HANDLES];
+    longint unsigned request_quiet_cycle;
+
+    // Proceeds that hit on the bank that an update stream keeps busy
+    int              aging_bank;
+    int              worst_aging_latency;
+    int              best_aging_latency;
+    int unsigned     aging_hits_timed;
+
     function new();
       model = new();
       errors = 0;
@@ -395,6 +427,13 @@
       last_ctx_ready_low = 0;
       last_status_ready_low = 0;
       request_idle_cycles = 0;
+      memory_frozen = 0;
+      evict_hit_cleared_at = 0;
+      request_quiet_cycle = 0;
+      aging_bank = -1;
+      worst_aging_latency = 0;
+      best_aging_latency = 0;
+      aging_hits_timed = 0;
       core_reset();
     endfunction
 
@@ -442,6 +481,13 @@
       end
       victims_due.delete();
       victims_checked = 0;
+      evict_hit_sure = 0;
+      evict_hit_possible = 0;
+      for (int handle = 0; handle < HANDLES; handle++) begin
+        last_step_cycle[handle] = 0;
+        eviction_end_cycle[handle] = 0;
+        eviction_ended[handle] = 0;
+      end
       outstanding.delete();
       contexts_due.delete();
       snapshots.delete();
@@ -646,6 +692,7 @@
       step.context_hit = 0;
       steps_accepted++;
       refresh_credit(set_of(handle));
+      if (REVISION_B0) evict_hit_step(step);
 
       if (ambiguous[handle]) fail($sformatf("bench sent %s while an earlier step's outcome is open", step.describe()));
       step.situation = $sformatf("handle %s, count %0d, %0d steps possibly queued, %0d surely, set excess %0d",
@@ -687,9 +734,9 @@
             step.result_allowed = 0;
           end else if (op == OP_COMMIT) begin
             step.code = CODE_OK;
-            // An eviction already chosen carries the rows from before this commit
-            if (step.possibly_queued && (location[handle] == LOC_RESIDENT || location[handle] == LOC_EVICTING))
-              take_snapshot(handle);
+            // An eviction already chosen carries the rows from before this commit, and so does
+            // one that a fill's last replay allows while the commit still waits in the front end
+            if (step.possibly_queued && location[handle] != LOC_ABSENT) take_snapshot(handle);
             model.commit_hit(handle, payload[31:0], payload[55:32]);
           end else if (model.sp(handle) > 0) begin
             step.code = CODE_SENT;
@@ -730,6 +777,59 @@
       return step;
     endfunction
 
+    // EVICT_HIT
+
+    // Judged before the step's own effect, so that an init does not see its own eviction
+    function void evict_hit_step(rqc_step step);
+      int handle;
+      handle = step.handle;
+      last_step_cycle[handle] = cycle;
+      step.evict_hit_possible = location[handle] == LOC_EVICTING || possibly_evicting(handle) ||
+                                (eviction_ended[handle] && cycle <= eviction_end_cycle[handle] + EVICT_SLACK);
+      if (step.evict_hit_possible) evict_hit_event(memory_frozen && location[handle] == LOC_EVICTING);
+    endfunction
+
+    // A step counts from its lookup, which can come long after its transfer. The bench sees
+    // an eviction only when its first write is offered, and a step still open, or taken
+    // shortly before the victim can have been chosen, may have met it.
+    function void evict_hit_eviction(int handle);
+      bit unanswered;
+      unanswered = 0;
+      foreach (outstanding[index]) begin
+        if (outstanding[index].handle == handle) begin
+          outstanding[index].evict_hit_possible = 1;
+          unanswered = 1;
+        end
+      end
+      // The victim was chosen after memory last sat idle, give or take the buffer's cycles
+      if (unanswered || (last_step_cycle[handle] != 0 &&
+                         last_step_cycle[handle] + LOOKUP_WINDOW + 8 >= request_quiet_cycle))
+        evict_hit_event(0);
+    endfunction
+
+    function void evict_hit_event(bit sure);
+      realtime now;
+      now = $realtime;
+      evict_hit_possible = 1;
+      // A clear still on its way to the core may clear this event too
+      if (sure && now > evict_hit_cleared_at + EVICT_HIT_CLEAR_REACH_NS) evict_hit_sure = 1;
+      status_changed_at = now;
+    endfunction
+
+    function void evict_hit_clear();
+      bit pending;
+      realtime now;
+      now = $realtime;
+      pending = 0;
+      foreach (outstanding[index]) begin
+        if (outstanding[index].evict_hit_possible) pending = 1;
+      end
+      evict_hit_cleared_at = now;
+      evict_hit_sure = 0;
+      evict_hit_possible = pending;
+      status_changed_at = now;
+    endfunction
+
     function void apply_init(int handle, logic [255:0] payload, logic [31:0] root);
       model.init_context(handle, payload, root);
       if (location[handle] == LOC_ABSENT) begin
@@ -761,6 +861,7 @@
       snapshot.stack_row = model.stack_row[handle];
       snapshot.entry_known = model.entry_known[handle];
       snapshot.taken_cycle = cycle;
+      snapshot.while_filling = location[handle] == LOC_FILLING;
       snapshots.push_back(snapshot);
     endfunction
 
@@ -926,6 +1027,7 @@
       end
       step = contexts_due[found];
       contexts_due.delete(found);
+      step.context_cycle = cycle;
 
       if (way >= WAYS) fail($sformatf("context for handle 0x%03x names way %0d", handle, way));
       if (sp != model.sp(handle))
@@ -957,6 +1059,14 @@
         if (latency > worst_hit_latency) worst_hit_latency = latency;
         if (latency_checked && latency > HIT_LATENCY_LIMIT)
           fail($sformatf("context of %s reached the link after %0d cycles", step.describe(), latency));
+        if (REVISION_B0 && latency_checked && bank_of(handle) == aging_bank) begin
+          aging_hits_timed++;
+          if (latency > worst_aging_latency) worst_aging_latency = latency;
+          if (latency < best_aging_latency) best_aging_latency = latency;
+          if (latency > PROCEED_HIT_CYCLES + AGING_LOST_CYCLES)
+            fail($sformatf("context of %s reached the link after %0d cycles, so the step lost its bank more than once",
+                           step.describe(), latency));
+        end
       end
     endfunction
 
@@ -998,9 +1108,11 @@
       from_snapshot = 0;
       if (model.stack_matches(handle, row)) return 1;
       // A fill after the snapshot means its steps were queued, and they are replayed before any
-      // later eviction, which must then carry them
+      // later eviction, which must then carry them. A commit taken during the fill may still
+      // wait in the front end when the fill's last replay frees the way, so its snapshot holds.
       foreach (snapshots[index]) begin
-        if (snapshots[index].handle != handle || filled_cycle[handle] > snapshots[index].taken_cycle) continue;
+        if (snapshots[index].handle != handle) continue;
+        if (filled_cycle[handle] > snapshots[index].taken_cycle && !snapshots[index].while_filling) continue;
         if (((row ^ snapshots[index].stack_row) & entry_mask(snapshots[index].entry_known)) == '0) begin
           from_snapshot = 1;
           return 1;
@@ -1238,6 +1350,7 @@
                          model.state_row[handle]));
         location[handle] = LOC_EVICTING;
         eviction_state_taken[handle] = 0;
+        if (REVISION_B0) evict_hit_eviction(handle);
       end else begin
         bit from_snapshot;
         rqc_step pending;
@@ -1275,6 +1388,8 @@
         location[handle] = LOC_ABSENT;
         eviction_state_taken[handle] = 0;
         transit_until[handle] = cycle + EVICT_SLACK;
+        eviction_end_cycle[handle] = cycle;
+        eviction_ended[handle] = 1;
         evictions_done++;
       end
     endfunction
@@ -1342,7 +1457,13 @@
       bit settled;
       settled = now - status_changed_at > window;
       if (value[31:9] != 0 || value[7:2] != 0) fail($sformatf("STATUS reads 0x%08x: reserved bits set", value));
-      if (value[STATUS_EVICT_HIT]) fail($sformatf("STATUS reads 0x%08x: EVICT_HIT is set in revision A0", value));
+      if (!REVISION_B0 && value[STATUS_EVICT_HIT])
+        fail($sformatf("STATUS reads 0x%08x: EVICT_HIT is set in revision A0", value));
+      if (REVISION_B0 && settled && value[STATUS_EVICT_HIT] && !evict_hit_possible)
+        fail($sformatf("STATUS reads 0x%08x: EVICT_HIT is set, but no step named a context while it was being evicted",
+                       value));
+      if (REVISION_B0 && settled && !value[STATUS_EVICT_HIT] && evict_hit_sure)
+        fail($sformatf("STATUS reads 0x%08x: EVICT_HIT is clear after a step named a context being evicted", value));
       if (settled && value[STATUS_UPD_ERR] != model.update_error)
         fail($sformatf("STATUS reads 0x%08x: UPD_ERR should be %0d", value, model.update_error));
     endfunction
diff -ruN a/tb/rqc_tb.sv b/tb/rqc_tb.sv
--- a/tb/rqc_tb.sv
+++ b/tb/rqc_tb.sv
@@ -136,6 +136,8 @@
   localparam int TRAFFIC_RANDOM = 1;
   localparam int TRAFFIC_HITS = 2;
   localparam int TRAFFIC_INITS = 3;
+  localparam int TRAFFIC_AGING = 4;
+  localparam int TRAFFIC_BUSY_BANK = 5;
 
   rqc_scoreboard   board;
   rqc_random       random;
@@ -166,6 +168,10 @@
   int              last_step_bank;
   int              init_tag_next[SET_COUNT];
   int              init_set_next;
+  longint unsigned aging_next_step;
+  int unsigned     aging_steps;
+  int              aging_anchor[2];
+  int              aging_anchor_next;
 
   step_request_t   step_queue[$];
   update_request_t update_queue[$];
@@ -236,6 +242,9 @@
     last_step_bank = 0;
     for (int set = 0; set < SET_COUNT; set++) init_tag_next[set] = 0;
     init_set_next = 0;
+    aging_next_step = 0;
+    aging_steps = 0;
+    aging_anchor_next = 0;
     next_step_id = 1;
     next_update_id = 1;
     tag_cursor = 0;
@@ -290,11 +299,15 @@
   task automatic finish_run();
     if (finishing) return;
     finishing = 1;
+    take_aging_failures();
     $display("rqc_tb: %0d steps, statuses ok %0d sent %0d done %0d busy %0d (%0d open busy), %0d contexts",
              board.steps_accepted, board.statuses_seen[0], board.statuses_seen[1], board.statuses_seen[2],
              board.statuses_seen[3], board.busy_loose_seen, board.contexts_seen);
     $display("rqc_tb: %0d updates applied, %0d dropped, %0d evictions, %0d fills, %0d cycles", board.updates_applied,
              board.updates_dropped, board.evictions_done, board.fills_done, cycle);
+    if (REVISION_B0)
+      $display("rqc_tb: step-priority flops set in %0d bank cycles, %0d of them with a reserved slot or no step, %0d taken by a replay",
+               aging_flag_cycles, aging_flag_kept_cycles, aging_handovers);
     if (board.errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -304,6 +317,11 @@
     $finish;
   endtask
 
+  // Failures of the step-priority checker inside the design
+  function automatic void take_aging_failures();
+    while (aging_check_failures.size() != 0) board.fail({"step aging: ", aging_check_failures.pop_front()});
+  endfunction
+
   // Core reset of the bench's own neighbours
 
   task automatic neighbours_reset();
@@ -475,6 +493,12 @@
           last_step_bank = bank;
         end
       end
+    end else if (traffic == TRAFFIC_AGING && cycle >= aging_next_step) begin
+      have = aging_step(request);
+      if (have) begin
+        request.id = next_step_id++;
+        aging_next_step = cycle + longint'(random.range(2, 3));
+      end
     end else if (traffic == TRAFFIC_INITS && tags_left()) begin
       int set;
       set = init_set_next;
@@ -494,6 +518,26 @@
     next_step_payload = request.payload;
   endfunction
 
+  // Steps to the aging bank: proceeds that hit, and every fourth an init that rewrites a
+  // resident context there, whose rows a later proceed reads back
+  function automatic bit aging_step(output step_request_t request);
+    aging_steps++;
+    if (aging_steps % 4 == 0) begin
+      int start;
+      start = random.below(source.pool.size());
+      for (int offset = 0; offset < source.pool.size(); offset++) begin
+        int handle;
+        handle = source.pool[(start + offset) % source.pool.size()];
+        if (bank_of(handle) != board.aging_bank || handle inside {aging_anchor} || !board.step_allowed(handle)) continue;
+        if (!board.surely_resident(handle) || board.model.fetch_count[handle] != 0 || board.outstanding_count[handle] != 0)
+          continue;
+        request = source.make(OP_INIT, handle);
+        return 1;
+      end
+    end
+    return source.next_hit(board.aging_bank, request);
+  endfunction
+
   function automatic void choose_update(bit port_free, bit step_new, int step_bank);
     update_request_t request;
     bit have;
@@ -512,6 +556,18 @@
         have = 1;
       end
       if (have) void'(update_queue.pop_front());
+    end else if (auto_updates && (traffic == TRAFFIC_AGING || traffic == TRAFFIC_BUSY_BANK)) begin
+      // The unit's own updates first, else one that keeps an anchor pinned, so that the
+      // aging bank has an update waiting in every cycle
+      have = iu.next_update(-1, request);
+      if (have) begin
+        request.id = next_update_id++;
+      end else begin
+        request = make_update(aging_anchor[aging_anchor_next], 0, 0, random.range(1, MAX_SP));
+        aging_anchor_next = 1 - aging_anchor_next;
+        have = 1;
+      end
+      board.updates_planned[request.handle]++;
     end else if (auto_updates) begin
       have = iu.next_update(traffic == TRAFFIC_HITS ? step_bank : -1, request);
       if (have) begin
@@ -600,6 +656,7 @@
       beat_taken = mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1;
       if (mem_req_valid === 1'b1) board.request_idle_cycles = 0;
       else if (board.request_idle_cycles < 1000) board.request_idle_cycles++;
+      if (REVISION_B0 && board.request_idle_cycles >= 2) board.request_quiet_cycle = cycle;
       if (sh_step_valid === 1'b1) step_offers++;
       if (ix_upd_valid === 1'b1) update_offers++;
       if (ix_ctx_ready !== 1'b1) board.last_ctx_ready_low = cycle;
@@ -663,6 +720,7 @@
       ix_ctx_ready <= next_ctx_ready;
       sh_status_ready <= next_status_ready;
 
+      take_aging_failures();
       if (board.errors >= board.error_limit) finish_run();
     end
   end
@@ -734,6 +792,7 @@
       board.model.update_error = 0;
       board.status_changed_at = $realtime;
     end
+    if (REVISION_B0 && address[11:2] == REG_STATUS[11:2] && value[STATUS_EVICT_HIT]) board.evict_hit_clear();
   endtask
 
   function automatic bit register_mapped(logic [11:0] address);
@@ -766,6 +825,21 @@
     check_register(REG_CTX_BASE_HI);
   endtask
 
+  // EVICT_HIT once the core's flag has reached the APB copy of STATUS
+  task automatic expect_evict_hit(input bit expected, input string situation);
+    logic [31:0] value;
+    repeat (40) @(posedge apb_clk);
+    apb_read(REG_STATUS, value);
+    board.check_status(value, $realtime, 300.0);
+    if (value[STATUS_EVICT_HIT] !== expected)
+      board.fail($sformatf("STATUS reads 0x%08x %s, EVICT_HIT should be %0d (model: %s)", value, situation, expected,
+                           board.evict_hit_sure ? "set" : board.evict_hit_possible ? "possibly set" : "clear"));
+  endtask
+
+  task automatic clear_evict_hit();
+    apb_write(REG_STATUS, 32'h0000_0002);
+  endtask
+
   // Core side of the configuration takes a few cycles after the APB write
   task automatic set_base(input logic [39:0] base);
     // Either half may be written last, and each write must reach the core on its own
@@ -1048,6 +1122,72 @@
     end
   endtask
 
+  // Memory takes no request while held, so an eviction write already offered stays in transit
+  task automatic hold_memory();
+    mem_hold_cycles = 1000000;
+    idle(4);
+    board.memory_frozen = 1;
+  endtask
+
+  task automatic release_memory();
+    board.memory_frozen = 0;
+    mem_hold_cycles = 0;
+  endtask
+
+  // A set of the bank that random traffic leaves alone
+  function automatic int quiet_set(input int bank);
+    for (int set = 15; set >= 0; set--) begin
+      bit used;
+      used = 0;
+      foreach (source.pool[index]) begin
+        if (set_of(source.pool[index]) == set_of(handle_in(bank, set, 0))) used = 1;
+      end
+      if (!used) return set;
+    end
+    board.fail($sformatf("every set of bank %0d carries random traffic", bank));
+    return 0;
+  endfunction
+
+  // Fills a set, pins all but tag 0, holds memory and lets an init of tag WAYS evict tag 0,
+  // whose state row then waits at the memory port. Memory stays held.
+  task automatic hold_eviction(input int bank, input int set, output int handles[$]);
+    bit updates_before;
+    int waited;
+    updates_before = auto_updates;
+    auto_updates = 0;
+    handles.delete();
+    for (int tag = 0; tag <= WAYS; tag++) handles.push_back(handle_in(bank, set, tag));
+    for (int tag = 0; tag < WAYS; tag++) init_handle(handles[tag]);
+    for (int tag = 1; tag < WAYS; tag++) pin(handles[tag]);
+    auto_updates = updates_before;
+    // Steps to tag 0 long past, so that its eviction cannot meet one of them
+    idle(int'(LOOKUP_WINDOW) + 20);
+    hold_memory();
+    init_handle(handles[WAYS]);
+    waited = 0;
+    while (board.location[handles[0]] != LOC_EVICTING && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (board.location[handles[0]] != LOC_EVICTING) board.fail("no eviction write was offered for the unpinned context");
+  endtask
+
+  // Sets EVICT_HIT with a busy init to a context held in eviction, then lets memory go on
+  task automatic raise_evict_hit(input int bank);
+    int handles[$];
+    bit updates_before;
+    hold_eviction(bank, quiet_set(bank), handles);
+    step_expect(OP_INIT, handles[0], CODE_BUSY);
+    expect_evict_hit(1, "after an init named a context being evicted");
+    release_memory();
+    drain();
+    updates_before = auto_updates;
+    auto_updates = 0;
+    release_all(handles, 2);
+    auto_updates = updates_before;
+    drain();
+  endtask
+
   // Tests
 
   task automatic run_test();
@@ -1060,6 +1200,10 @@
       "pinned": test_pinned();
       "evict_fill": test_evict_fill();
       "hazards": test_hazards();
+      "aging_slots": begin
+        set_base(random_base());
+        test_aging_slots();
+      end
       "errors": test_errors();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
@@ -1092,6 +1236,8 @@
     int update_rate;
     int evict_rate;
     int latency;
+    int aging_latency;
+    int aging_update_rate;
 
     set_base(random_base());
     board.directed_updates = 0;
@@ -1136,6 +1282,8 @@
     iu.eager = 0;
     drain();
 
+    if (REVISION_B0) test_aging(aging_latency, aging_update_rate);
+
     // Inits to absent handles in full sets, with memory always ready
     traffic = TRAFFIC_INITS;
     idle(200);
@@ -1168,6 +1316,10 @@
     $display("FIGURE update_rate_pct %0d", update_rate);
     $display("FIGURE evict_rate_pct %0d", evict_rate);
     $display("FIGURE hit_latency_cycles %0d", latency);
+    if (REVISION_B0) begin
+      $display("FIGURE aging_hit_latency_cycles %0d", aging_latency);
+      $display("FIGURE aging_update_rate_pct %0d", aging_update_rate);
+    end
     $display("FIGURE cycles %0d", cycle);
     if (step_rate < 100) board.fail($sformatf("step rate %0d per 100 cycles, the limit is 100", step_rate));
     if (update_rate < 100) board.fail($sformatf("update rate %0d per 100 cycles, the limit is 100", update_rate));
@@ -1177,6 +1329,309 @@
                            HIT_LATENCY_LIMIT));
   endtask
 
+  // Step aging, on each bank in turn: updates keep the bank busy in every cycle, and a step
+  // to it every second or third cycle loses it once and wins it in the next. Every proceed
+  // that hits then takes exactly one cycle more than its five, and an init that wins that
+  // way writes its own rows.
+  task automatic test_aging(output int worst_latency, output int update_rate);
+    longint unsigned window_start;
+    int unsigned updates_before;
+    int unsigned update_offers_before;
+    int unsigned step_offers_before;
+    int unsigned inits_before;
+    int window;
+    int found;
+    int taken;
+
+    worst_latency = 0;
+    update_rate = 100;
+    for (int offset = 0; offset < 4; offset++) begin
+      board.aging_bank = (int'(seed) + offset) % 4;
+      found = 0;
+      auto_updates = 0;
+      foreach (source.pool[index]) begin
+        int handle;
+        handle = source.pool[index];
+        if (found == 2 || bank_of(handle) != board.aging_bank || !board.surely_resident(handle)) continue;
+        if (board.model.sp(handle) == 0) continue;
+        aging_anchor[found++] = handle;
+        pin(handle);
+      end
+      wait_update_window();
+      auto_updates = 1;
+      iu.eager = 1;
+      aging_steps = 0;
+      traffic = TRAFFIC_AGING;
+      idle(100);
+
+      board.latency_checked = 1;
+      board.worst_aging_latency = 0;
+      board.best_aging_latency = 1000;
+      board.aging_hits_timed = 0;
+      window_start = cycle;
+      updates_before = board.updates_applied + board.updates_dropped;
+      update_offers_before = update_offers;
+      step_offers_before = step_offers;
+      inits_before = aging_steps / 4;
+      idle(400);
+      window = int'(cycle - window_start);
+      taken = int'(board.updates_applied + board.updates_dropped - updates_before);
+      $display("rqc_tb: aging bank %0d: updates offered in %0d of %0d cycles, %0d taken, %0d steps offered, %0d hits timed, %0d inits",
+               board.aging_bank, update_offers - update_offers_before, window, taken, step_offers - step_offers_before,
+               board.aging_hits_timed, aging_steps / 4 - inits_before);
+      if (update_offers - update_offers_before < window)
+        board.fail("the bench did not offer an update to the aging bank in every cycle of the window");
+      if (board.aging_hits_timed < window / 5)
+        board.fail($sformatf("only %0d proceeds to the aging bank were timed in %0d cycles", board.aging_hits_timed, window));
+      if (board.worst_aging_latency != PROCEED_HIT_CYCLES + AGING_LOST_CYCLES ||
+          board.best_aging_latency != PROCEED_HIT_CYCLES + AGING_LOST_CYCLES)
+        board.fail($sformatf("hit latency %0d to %0d cycles on aging bank %0d, expected %0d: every step loses its bank once",
+                             board.best_aging_latency, board.worst_aging_latency, board.aging_bank,
+                             PROCEED_HIT_CYCLES + AGING_LOST_CYCLES));
+      if (board.worst_aging_latency > worst_latency) worst_latency = board.worst_aging_latency;
+      if (taken * 100 / window < update_rate) update_rate = taken * 100 / window;
+      board.latency_checked = 0;
+      board.aging_bank = -1;
+      traffic = TRAFFIC_NONE;
+      iu.eager = 0;
+      drain();
+
+      auto_updates = 0;
+      foreach (aging_anchor[index]) release_context(aging_anchor[index], random.range(1, MAX_SP));
+      wait_update_window();
+      auto_updates = 1;
+      drain();
+    end
+  endtask
+
+  // The case of design review row B0-1: updates keep one bank busy in every cycle, and a
+  // proceed to it loses the bank to an update and then meets the reserved slot of a commit
+  // that won the bank by aging, or a replay for the next bank that holds S1. The proceed may
+  // lose to an update only once, so each slot or replay in its way costs it one cycle and no
+  // more. Sweeping the proceed's send time puts it on a slot or the replay in some trials.
+  task automatic test_aging_slots();
+    int bank;
+    int miss_bank;
+    int set;
+    int commits[$];
+    int misses[$];
+    int pool_before[$];
+    int multi_before;
+    int sp_zero_before;
+    int latency;
+    int alone;
+    int worst[4];
+    int slot_limit;
+    string latencies[4];
+
+    bank = random.below(4);
+    miss_bank = (bank + 1) % 4;
+    board.directed_updates = 0;
+    auto_updates = 0;
+    traffic = TRAFFIC_NONE;
+    ctx_ready_percent = 100;
+    status_ready_percent = 100;
+    mem_ready_percent = 100;
+    mem_latency_min = 6;
+    mem_latency_max = 6;
+    pool_before = source.pool;
+
+    // Anchors, commit targets and proceed targets on the bank, each group in a set of its own
+    set = fresh_set(bank, -1);
+    for (int tag = 0; tag < 2; tag++) aging_anchor[tag] = handle_in(bank, set, tag);
+    set = fresh_set(bank, set);
+    for (int tag = 0; tag < 3; tag++) commits.push_back(handle_in(bank, set, tag));
+    source.pool.delete();
+    for (int group = 0; group < 2; group++) begin
+      set = fresh_set(bank, set);
+      for (int tag = 0; tag < WAYS; tag++) source.pool.push_back(handle_in(bank, set, tag));
+    end
+    foreach (aging_anchor[index]) init_handle(aging_anchor[index]);
+    foreach (commits[index]) init_handle(commits[index]);
+    foreach (source.pool[index]) init_handle(source.pool[index]);
+    foreach (aging_anchor[index]) pin(aging_anchor[index]);
+
+    // A full set on the next bank, so that one of its contexts is always in memory
+    set = fresh_set(miss_bank, -1);
+    init_tags(miss_bank, set, 0, WAYS + 1);
+    for (int tag = 0; tag <= WAYS; tag++) misses.push_back(handle_in(miss_bank, set, tag));
+    drain();
+
+    multi_before = iu.multi_percent;
+    sp_zero_before = iu.sp_zero_percent;
+    iu.multi_percent = 0;
+    iu.sp_zero_percent = 0;
+    iu.eager = 1;
+    wait_update_window();
+    auto_updates = 1;
+    traffic = TRAFFIC_BUSY_BANK;
+    idle(20);
+
+    // A proceed with nothing ahead loses one cycle to the updates
+    slot_trial(bank, commits, 0, 0, alone);
+
+    // Up to three commits ahead, the proceed sent 0 to 8 cycles after the last
+    for (int ahead = 1; ahead <= 3; ahead++) begin
+      worst[ahead] = 0;
+      latencies[ahead] = "";
+      for (int gap = 0; gap <= 8; gap++) begin
+        slot_trial(bank, commits, ahead, gap, latency);
+        latencies[ahead] = $sformatf("%s %0d", latencies[ahead], latency);
+        if (latency > worst[ahead]) worst[ahead] = latency;
+      end
+    end
+
+    // A commit that missed on the next bank, replayed around the proceed's send
+    worst[0] = 0;
+    latencies[0] = "";
+    for (int offset = -12; offset <= 4; offset++) begin
+      replay_trial(bank, misses, offset, latency);
+      latencies[0] = $sformatf("%s %0d", latencies[0], latency);
+      if (latency > worst[0]) worst[0] = latency;
+    end
+
+    traffic = TRAFFIC_NONE;
+    iu.eager = 0;
+    drain();
+    auto_updates = 0;
+    foreach (aging_anchor[index]) release_context(aging_anchor[index], random.range(1, MAX_SP));
+    wait_update_window();
+    drain();
+    iu.multi_percent = multi_before;
+    iu.sp_zero_percent = sp_zero_before;
+    source.pool = pool_before;
+
+    $display("rqc_tb: aging slots on bank %0d, a proceed alone took %0d cycles", bank, alone);
+    for (int ahead = 1; ahead <= 3; ahead++)
+      $display("rqc_tb: aging slots, %0d %s ahead, cycles by gap 0 to 8:%s", ahead, ahead == 1 ? "commit" : "commits",
+               latencies[ahead]);
+    $display("rqc_tb: aging slots, replay on bank %0d, cycles by release -12 to 4:%s", miss_bank, latencies[0]);
+    $display("FIGURE aging_slot_latency_cycles %0d", worst[0] > worst[1] ? worst[0] : worst[1]);
+    $display("FIGURE aging_slot_more_latency_cycles %0d", worst[2] > worst[3] ? worst[2] : worst[3]);
+
+    // The update costs one cycle, and so does each slot or replay that the proceed meets while
+    // it waits: one with a single commit ahead or the replay, two with more commits
+    slot_limit = PROCEED_HIT_CYCLES + AGING_LOST_CYCLES + 1;
+    if (alone != PROCEED_HIT_CYCLES + AGING_LOST_CYCLES)
+      board.fail($sformatf("a proceed alone on the busy bank took %0d cycles, expected %0d", alone,
+                           PROCEED_HIT_CYCLES + AGING_LOST_CYCLES));
+    for (int ahead = 0; ahead <= 3; ahead++) begin
+      int limit;
+      string situation;
+      limit = ahead < 2 ? slot_limit : slot_limit + 1;
+      situation = ahead == 0 ? "behind a replay" : ahead == 1 ? "behind one commit" : $sformatf("behind %0d commits", ahead);
+      if (worst[ahead] > limit)
+        board.fail($sformatf("a proceed %s took %0d cycles, the limit is %0d: it lost its bank to an update twice",
+                             situation, worst[ahead], limit));
+      else if (worst[ahead] < limit)
+        board.fail($sformatf("no proceed %s met a slot or replay while it waited (worst %0d cycles)", situation,
+                             worst[ahead]));
+    end
+  endtask
+
+  // A set of the bank in which no handle has ever had a context
+  function automatic int fresh_set(input int bank, input int after);
+    for (int set = after + 1; set < 16; set++) begin
+      bit used;
+      used = 0;
+      for (int tag = 0; tag < TAGS_PER_SET; tag++) begin
+        if (board.model.live[handle_in(bank, set, tag)] || board.location[handle_in(bank, set, tag)] != LOC_ABSENT)
+          used = 1;
+      end
+      if (!used) return set;
+    end
+    board.fail($sformatf("bank %0d has no unused set after set %0d", bank, after));
+    return 0;
+  endfunction
+
+  // Waits for a proceed target that is sure to hit, at a falling edge
+  task automatic wait_hit_target(input int bank, output step_request_t request);
+    int waited;
+    waited = 0;
+    @(negedge clk);
+    while (!source.next_hit(bank, request)) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 2000) begin
+        board.fail($sformatf("no proceed target on bank %0d within 2000 cycles", bank));
+        return;
+      end
+    end
+  endtask
+
+  // Cycles from a hit's transfer to its context
+  function automatic int hit_latency(input int unsigned id);
+    rqc_step step;
+    step = accepted_steps[id];
+    if (!step.context_hit) board.fail($sformatf("%s was meant to hit", step.describe()));
+    return int'(step.context_cycle - step.accepted_cycle);
+  endfunction
+
+  // AHEAD commits to the busy bank, then a proceed there. Each step is queued once the one
+  // before it is taken, the proceed GAP cycles later, so that every commit has won the bank
+  // or still waits in S1 when the next is sent, and no step waits behind another.
+  task automatic slot_trial(input int bank, input int commits[$], input int ahead, input int gap, output int latency);
+    step_request_t request;
+    int unsigned ids[$];
+    wait_hit_target(bank, request);
+    for (int index = 0; index < ahead; index++) begin
+      ids.push_back(queue_step(OP_COMMIT, commits[index]));
+      while (!accepted_steps.exists(ids[index])) @(negedge clk);
+    end
+    repeat (gap) @(negedge clk);
+    request.id = next_step_id++;
+    step_queue.push_back(request);
+    wait_answered(request.id);
+    expect_code(request.id, CODE_SENT);
+    wait_context(request.handle);
+    latency = hit_latency(request.id);
+    foreach (ids[index]) begin
+      wait_answered(ids[index]);
+      expect_code(ids[index], CODE_OK);
+    end
+    idle(8);
+  endtask
+
+  // A commit to a context in memory on the next bank, with memory held until OFFSET cycles
+  // after a proceed to the busy bank is queued (before it, if negative)
+  task automatic replay_trial(input int bank, input int misses[$], input int offset, output int latency);
+    step_request_t request;
+    int unsigned miss_id;
+    int miss;
+    miss = -1;
+    foreach (misses[index]) begin
+      if (board.location[misses[index]] == LOC_ABSENT && board.step_allowed(misses[index]) &&
+          board.outstanding_count[misses[index]] == 0) miss = misses[index];
+    end
+    if (miss < 0) begin
+      board.fail("no context of the full set is in memory");
+      latency = 0;
+      return;
+    end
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
+    wait_answered(miss_id);
+    expect_code(miss_id, CODE_OK);
+    idle(8);
+  endtask
+
   // Mixed traffic over a pool larger than the cache, with light or long backpressure
   task automatic test_random(input bit long);
     set_base(random_base());
@@ -1581,6 +2036,151 @@
     drain();
     release_all(handles, 1);
     drain();
+
+    // The cases above used banks bank - 2 to bank, and sets set - 12 to set in steps of
+    // four, so the next bank's set - 11 is still empty
+    if (REVISION_B0) test_evict_hit((bank + 1) % 4, set - 11);
+  endtask
+
+  // A busy init to a context in eviction and a dropped update, in one cycle, swept across the
+  // arrival of a clear of both flags. An event in the clear's own cycle survives it in both,
+  // so the two flags must agree after every trial, and the sweep must see both outcomes.
+  task automatic evict_hit_against_update_error(input int evicting, input int stray);
+    int waited;
+    int judged;
+    int kept;
+    int cleared;
+    traffic = TRAFFIC_NONE;
+    waited = 0;
+    while ((board.outstanding.size() != 0 || sh_step_valid || ix_upd_valid || iu.backlog() != 0) && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    auto_updates = 0;
+    idle(20);
+    judged = 0;
+    kept = 0;
+    cleared = 0;
+    for (int delay = 0; delay < 40; delay++) begin
+      update_request_t request;
+      int unsigned id;
+      logic [31:0] value;
+      apb_write(REG_STATUS, 32'h0000_0003);
+      idle(delay);
+      request = make_update(stray, 1, 0, 1);
+      id = next_step_id;
+      request.with_step = int'(id);
+      queue_update(request);
+      void'(queue_step(OP_INIT, evicting));
+      wait_update(request.id);
+      wait_answered(id);
+      repeat (15) @(posedge apb_clk);
+      apb_read(REG_STATUS, value);
+      if (!same_cycle(id, request.id)) continue;
+      judged++;
+      if (value[STATUS_EVICT_HIT] != value[STATUS_UPD_ERR])
+        board.fail($sformatf("STATUS reads 0x%08x after a step and a dropped update %0d cycles after a clear of both", value,
+                             delay));
+      else if (value[STATUS_EVICT_HIT]) kept++;
+      else cleared++;
+    end
+    $display("rqc_tb: EVICT_HIT against UPD_ERR: %0d trials judged, %0d kept both events, %0d lost both to the clear",
+             judged, kept, cleared);
+    if (kept == 0 || cleared == 0) board.fail("the trials did not cover the arrival of the clear");
+    apb_write(REG_STATUS, 32'h0000_0003);
+    expect_evict_hit(0, "after a clear of both flags");
+    auto_updates = 1;
+    traffic = TRAFFIC_HITS;
+  endtask
+
+  // EVICT_HIT amid hits and updates on the other banks: set by a step that names a context
+  // while it is being evicted, by nothing else, and held until a write of one clears it
+  task automatic test_evict_hit(input int bank, input int set);
+    int handles[$];
+    int unsigned proceed_id;
+
+    // The cases above named contexts in eviction too
+    clear_evict_hit();
+    expect_evict_hit(0, "after a clear");
+
+    source.pool.delete();
+    for (int other = 1; other < 4; other++) begin
+      for (int tag = 0; tag < 2; tag++) begin
+        int handle;
+        handle = handle_in((bank + other) % 4, set, tag);
+        init_handle(handle);
+        source.pool.push_back(handle);
+      end
+    end
+    hold_eviction(bank, set, handles);
+    auto_updates = 1;
+    iu.delay_min = 2;
+    iu.delay_max = 10;
+    traffic = TRAFFIC_HITS;
+
+    // Steps to a resident, a pinned and a never used context of the evicting set, and an
+    // init and an abort in the next set
+    step_expect(OP_INIT, handles[WAYS], CODE_OK);
+    step_expect(OP_PROCEED, handles[1], CODE_BUSY);
+    step_expect(OP_ABORT, handle_in(bank, set, WAYS + 2), CODE_OK);
+    init_handle(handle_in(bank, (set + 1) % 16, 0));
+    step_expect(OP_ABORT, handle_in(bank, (set + 1) % 16, 0), CODE_OK);
+    expect_evict_hit(0, "after steps to contexts that are not being evicted");
+
+    step_expect(OP_INIT, handles[0], CODE_BUSY);
+    expect_evict_hit(1, "after an init named a context being evicted");
+    idle(300);
+    expect_evict_hit(1, "300 cycles later");
+    apb_write(REG_STATUS, 32'h0000_0001);
+    expect_evict_hit(1, "after a write of one to UPD_ERR alone");
+    apb_write(REG_STATUS, 32'hffff_fffd);
+    expect_evict_hit(1, "after a write of zero to EVICT_HIT");
+    clear_evict_hit();
+    expect_evict_hit(0, "after a write of one to EVICT_HIT");
+
+    step_expect(OP_ABORT, handles[0], CODE_BUSY);
+    expect_evict_hit(1, "after an abort named a context being evicted");
+    clear_evict_hit();
+    expect_evict_hit(0, "after the second clear");
+    evict_hit_against_update_error(handles[0], handle_in((bank + 1) % 4, set, 9));
+
+    // Memory takes the state row alone, and the stack row waiting at the port keeps the
+    // context in eviction, after its victim buffer is free
+    board.memory_frozen = 0;
+    for (int tries = 0; tries < 20 && !board.eviction_state_taken[handles[0]]; tries++) begin
+      @(negedge clk);
+      mem_hold_cycles = 0;
+      @(negedge clk);
+      mem_hold_cycles = 1000000;
+      idle(4);
+    end
+    board.memory_frozen = 1;
+    if (!board.eviction_state_taken[handles[0]] || board.location[handles[0]] != LOC_EVICTING)
+      board.fail("memory did not take the state row of the eviction alone");
+    step_expect(OP_INIT, handles[0], CODE_BUSY);
+    expect_evict_hit(1, "after an init named a context whose stack row waits at the memory port");
+    clear_evict_hit();
+    expect_evict_hit(0, "after the fourth clear");
+
+    // A queued proceed sets it at its lookup too, and is sent once memory moves
+    proceed_id = queue_step(OP_PROCEED, handles[0]);
+    wait_accepted(proceed_id);
+    expect_evict_hit(1, "after a proceed named a context being evicted");
+    release_memory();
+    wait_answered(proceed_id);
+    expect_code(proceed_id, CODE_SENT);
+    wait_context(handles[0]);
+    clear_evict_hit();
+    expect_evict_hit(0, "after the third clear");
+    step_expect(OP_ABORT, handles[0], CODE_OK);
+    step_expect(OP_INIT, handles[2], CODE_BUSY);
+    expect_evict_hit(0, "after steps to contexts whose eviction has ended");
+
+    traffic = TRAFFIC_NONE;
+    drain();
+    auto_updates = 0;
+    release_all(handles, 1);
+    drain();
   endtask
 
   // Requests that meet on one bank or one handle
@@ -1774,6 +2374,8 @@
     wait_context(other);
     release_context(other, 1);
     drain();
+
+    if (REVISION_B0) test_aging_slots();
   endtask
 
   function automatic bit same_cycle(input int unsigned step_id, input int unsigned update_id);
@@ -1891,6 +2493,7 @@
     mem_ready_percent = 85;
 
     for (int round = 0; round < 2; round++) begin
+      if (REVISION_B0) raise_evict_hit(round);
       traffic = TRAFFIC_RANDOM;
       idle(1500);
       traffic = TRAFFIC_NONE;
@@ -1927,11 +2530,31 @@
       apb_read(REG_STATUS, value);
       if (!value[STATUS_UPD_ERR] || !value[STATUS_CORE_READY])
         board.fail($sformatf("STATUS reads 0x%08x after the dropped update", value));
+      if (REVISION_B0 && value[STATUS_EVICT_HIT]) board.fail($sformatf("STATUS reads 0x%08x: EVICT_HIT survived a core reset", value));
       apb_write(REG_STATUS, 32'h0000_0003);
       repeat (20) @(posedge apb_clk);
       check_register(REG_STATUS);
     end
 
+    // A core reset clears EVICT_HIT. The APB side sees the reset through its own
+    // synchronizer, so this one lasts several apb_clk cycles, and STATUS, read in the first
+    // cycle after it, must not show the flag.
+    if (REVISION_B0) begin
+      raise_evict_hit(2);
+      traffic = TRAFFIC_RANDOM;
+      idle(1000);
+      traffic = TRAFFIC_NONE;
+      @(negedge clk);
+      rst_n = 1'b0;
+      repeat (60) @(negedge clk);
+      rst_n = 1'b1;
+      apb_access(0, REG_STATUS, '0, value, error, waits);
+      if (waits != 0) board.fail($sformatf("APB access after core reset took %0d wait states", waits));
+      if (value !== 32'd0) board.fail($sformatf("STATUS reads 0x%08x in the first cycle after a core reset", value));
+      wait_core_ready();
+      expect_evict_hit(0, "after a core reset");
+    end
+
     // Traffic after reset must use the kept CTX_BASE
     traffic = TRAFFIC_RANDOM;
     idle(1500);
@@ -1953,6 +2576,7 @@
     mem_latency_max = 40;
     ctx_ready_percent = 90;
     status_ready_percent = 90;
+    if (REVISION_B0) raise_evict_hit(0);
     traffic = TRAFFIC_RANDOM;
     idle(600);
 
@@ -1968,9 +2592,31 @@
     check_base_registers();
     repeat (20) @(posedge apb_clk);
     check_register(REG_STATUS);
+    if (REVISION_B0) expect_evict_hit(1, "after an APB reset alone");
     idle(600);
     settle();
 
+    // The same with STATUS as the first access, which must show the core's EVICT_HIT
+    if (REVISION_B0) begin
+      clear_evict_hit();
+      expect_evict_hit(0, "after a clear");
+      raise_evict_hit(1);
+      traffic = TRAFFIC_RANDOM;
+      idle(300);
+      @(negedge apb_clk);
+      apb_rst_n = 1'b0;
+      repeat (6) @(negedge apb_clk);
+      apb_rst_n = 1'b1;
+      apb_access(0, REG_STATUS, '0, value, error, waits);
+      if (waits == 0) board.fail("the first APB access after an APB reset did not wait for the reload");
+      if (value[STATUS_EVICT_HIT] !== 1'b1 || value[STATUS_CORE_READY] !== 1'b1)
+        board.fail($sformatf("STATUS reads 0x%08x in the first access after an APB reset, the core has EVICT_HIT set", value));
+      idle(300);
+      settle();
+      clear_evict_hit();
+      expect_evict_hit(0, "after a clear that followed an APB reset");
+    end
+
     // An APB reset whose reload is cut by a core reset ends with the reset values
     traffic = TRAFFIC_RANDOM;
     idle(300);
