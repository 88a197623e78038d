--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=backpressure +aw_backpressure",
       "+test=collide +aligned_interleave",
       "+test=resets",
-      "+test=reset_sweep",
+      "+test=reset_sweep +marker",
       "+test=digests",
       "+test=corners",
       "+test=corners +short_outcomes +short_dataouts"
