--- a/design.json
+++ b/design.json
@@ -55,7 +55,7 @@
     "seconds": 20,
     "plusargs": [
       "+test=workload",
-      "+test=checks",
+      "+test=checks +out_of_order",
       "+test=short_pdus +end_burst",
       "+test=interleave +segment_latency",
       "+test=misaligned",
