--- a/tb/bench_runs.sv
+++ b/tb/bench_runs.sv
@@ -1222,6 +1222,9 @@
     // SHORT RUNTS WITH UNMAPPED LABELS
     // Two one-word runts with unmapped labels after an idle gap, then a clean frame, 100 times on every
     // lane. Each runt must be counted under unmapped, which outranks runt.
+    // Then three such runts back to back and a clean frame, 100 times on lane 0 alone. Lanes 1 to 3 stay
+    // idle: their lookups would delay lane 0's, and a third runt can then end while the frame writer still
+    // holds the second for its lookup, which the design counts under runt.
     task run_unmapped_runts();
       int connections[$];
       start_up(20.0);
@@ -1235,6 +1238,13 @@
         end
         wait_queues_empty();
       end
+
+      for (int round = 0; round < 100; round++) begin
+        traffic::push_idle(0, $urandom_range(12, 15));
+        for (int label = 4; label < 7; label++) void'(traffic::push_frame(0, label, 1));
+        void'(traffic::push_frame(0, 0));
+        wait_queues_empty();
+      end
       drain();
       standard_connections(connections);
       final_checks(connections);
