diff -ru a/rtl/rqc.sv b/rtl/rqc.sv
--- a/rtl/rqc.sv
+++ b/rtl/rqc.sv
@@ -346,6 +346,7 @@
         .req_write          (req_write),
         .req_address        (req_address),
         .upd_error_clear    (core_status_clear[0]),
+        .evict_hit_clear    (core_status_clear[1]),
         .upd_error_q        (upd_error_q),
         .evict_hit_q        (evict_hit_q)
     );
diff -ru a/rtl/rqc_tag.sv b/rtl/rqc_tag.sv
--- a/rtl/rqc_tag.sv
+++ b/rtl/rqc_tag.sv
@@ -97,6 +97,7 @@
 
     // status bits
     input  logic                  upd_error_clear,
+    input  logic                  evict_hit_clear,
     output logic                  upd_error_q,
     output logic                  evict_hit_q
 );
@@ -124,18 +125,9 @@
     logic                 commit_q  [4][16][WAYS];
     logic [PLRU_BITS-1:0] plru_q    [4][16];
 
-    // B0 hook: a step that lost its bank goes first, D tied low in A0
+    // Step aging, see the grant below
     logic [3:0] step_priority_q;
 
-    always_ff @(posedge clk) begin
-        step_priority_q <= 4'b0000;
-    end
-
-    // B0 hook: source of the EVICT_HIT sticky flag, D tied low in A0
-    always_ff @(posedge clk) begin
-        evict_hit_q <= 1'b0;
-    end
-
     // S1 step source, replays first
     logic                  s1_valid;
     logic [1:0]            s1_op;
@@ -176,6 +168,15 @@
     assign upd_take     = |bank_update;
     assign fill_take    = |bank_fill;
 
+    // Step aging: a step that lost its bank to an update goes first in the next cycle it
+    // can have the bank. The flag is kept through a reserved slot and through a replay that
+    // holds S1 for another bank, since neither cycle lets the waiting step in. The kept term
+    // feeds the flag back on itself, so it takes the reset.
+    always_ff @(posedge clk) begin
+        step_priority_q <= (step_present & bank_update)
+                         | (step_priority_q & (reserved | ~step_present) & {4{~reset}});
+    end
+
     // Set read for the step
     logic [WAYS-1:0]      way_valid;
     logic [WAYS-1:0]      way_filling;
@@ -363,6 +364,13 @@
     assign status_later      = read_done;
     assign victim_alloc      = step_take & evict;
     assign fill_alloc        = step_take & alloc_fill;
+
+    // EVICT_HIT: set by a step taken for a handle whose context is being evicted, held
+    // until a write of one clears it; a set in the cycle of the clear wins, as for UPD_ERR
+    always_ff @(posedge clk) begin
+        evict_hit_q <= ~reset & ((step_take & s0_evicting) | (evict_hit_q & ~evict_hit_clear));
+    end
+
     assign read_victim       = evict;
     assign init_after_victim = evict & write_init;
     assign step_way_oh       = resident ? hit : alloc_oh;
