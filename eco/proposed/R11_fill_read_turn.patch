--- a/rtl/rqc_evict_fill.sv
+++ b/rtl/rqc_evict_fill.sv
@@ -364,18 +364,24 @@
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
@@ -391,8 +397,8 @@
 
     always_ff @(posedge clk) begin
         if (req_load) begin
-            mem_req_write_q <= send_ready;
-            req_line_q      <= {cfg_ctx_base + {23'd0, req_handle}, send_ready & victim_beat_q};
+            mem_req_write_q <= write_wins;
+            req_line_q      <= {cfg_ctx_base + {23'd0, req_handle}, write_wins & victim_beat_q};
         end
     end
 
@@ -407,6 +413,7 @@
             victim_send_q   <= 3'b001;
             victim_beat_q   <= 1'b0;
             last_beat_q     <= 1'b0;
+            read_turn_q     <= 1'b0;
             fill_write_q    <= 4'd0;
             fill_issue_q    <= 4'd0;
         end else begin
@@ -427,6 +434,11 @@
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
