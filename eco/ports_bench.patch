diff -ruN a/tb/halley_tb.sv b/tb/halley_tb.sv
--- a/tb/halley_tb.sv
+++ b/tb/halley_tb.sv
@@ -1231,10 +1231,10 @@
       model.forget_memories();
       bist_free_pending = 1;
       bist_free_seen = '{0, 0};
-      bist_free_deadline_ns = $realtime + 2.0 * TCK_HALF_NS + 8.0 * period_ns;
+      bist_free_deadline_ns = $realtime + TCK_HALF_NS + 8.0 * period_ns;
     end
     bist_run_expected = value;
-    bist_change_ns = $realtime + 2.0 * TCK_HALF_NS;
+    bist_change_ns = $realtime + TCK_HALF_NS;
     bist_forgot = 0;
     tap_step(0);
   endtask
@@ -2007,7 +2007,7 @@
     wait_quiet();
 
     // both resets in each clk cycle around the run bit crossing into the core, which starts
-    // at the rising tck edge that leaves Update-DR
+    // at the falling tck edge in Update-DR
     for (int k = 0; k < 11; k++) begin
       traffic(0);
       wait_quiet();
@@ -2021,10 +2021,14 @@
       @(posedge tck);
       start = $realtime;
       bist_run_expected = 1;
-      bist_change_ns = start + 2.0 * TCK_HALF_NS;
-      @(negedge tck);
-      tms = 1'b0;
-      #(start + 2.0 * TCK_HALF_NS + (k - 3) * period_ns + 0.21 * period_ns - $realtime);
+      bist_change_ns = start + TCK_HALF_NS;
+      fork
+        begin
+          @(negedge tck);
+          tms = 1'b0;
+        end
+      join_none
+      #(start + TCK_HALF_NS + (k - 3) * period_ns + 0.21 * period_ns - $realtime);
       rst_n = 1'b0;
       trst_n = 1'b0;
       model.forget_memories();
