# Release 3.1: decision beat 1, bit 34 carries the compare (block
# specification, section 2.4). Applied by eco/make_tree.py to a copy.

diff -ru a/rtl/result_queue.v b/rtl/result_queue.v
--- a/rtl/result_queue.v	2026-12-26 00:16:40.029913960 +0000
+++ b/rtl/result_queue.v	2026-12-26 00:16:40.161082539 +0000
@@ -125,12 +125,12 @@
                     flags[1:0] <= {tail_dropped, tail_overflow};
                     launch <= cycle + LAUNCH_OFFSET;
                 end
-                // The tail writes the flags before the result arrives, so
-                // flags[0] is current here.
+                // The entry keeps the compare. The trigger table forces the
+                // trigger where the entry is read out.
                 if (result_here) begin
                     score0 <= result_score0;
                     score1 <= result_score1;
-                    trigger <= result_trigger | sampled | (flags[0] & ~flags[2]);
+                    trigger <= result_trigger;
                     cycles <= result_cycles;
                 end
             end
@@ -156,7 +156,12 @@
             assign entry_ready[e] = (launch_hit[e] | due[e]) & result_seen[e];
             assign entry_late[e]  = due[e];
             assign entry_head[64*e +: 64] = {11'd0, flags[3:2], 1'b0, flags[1:0], tag};
-            assign entry_scores[64*e +: 64] = {cycles, 14'd0, sampled, trigger, score1, score0};
+            // Beat 1: bit 34 is the compare, bit 32 the trigger after the
+            // table (sampled, or overflow unless unconfigured, forces it).
+            // The flags and the sample bit stay as written until the entry
+            // is popped, so the forced trigger is that of the result cycle.
+            wire forced = sampled | (flags[0] & ~flags[2]);
+            assign entry_scores[64*e +: 64] = {cycles, 13'd0, trigger, sampled, trigger | forced, score1, score0};
         end
     endgenerate
 
