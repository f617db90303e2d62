--- a/rtl/rqc_tag.sv
+++ b/rtl/rqc_tag.sv
@@ -168,9 +168,13 @@
     assign upd_take     = |bank_update;
     assign fill_take    = |bank_fill;
 
-    // Step aging: a step that lost its bank to an update goes first in the next cycle
+    // Step aging: a step that lost its bank to an update goes first in the next cycle it
+    // can have the bank. The flag is kept through a reserved slot and through a replay that
+    // holds S1 for another bank, since neither cycle lets the waiting step in. The kept term
+    // feeds the flag back on itself, so it takes the reset.
     always_ff @(posedge clk) begin
-        step_priority_q <= step_present & bank_update;
+        step_priority_q <= (step_present & bank_update)
+                         | (step_priority_q & (reserved | ~step_present) & {4{~reset}});
     end
 
     // Set read for the step
