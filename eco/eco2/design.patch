--- a/design.json
+++ b/design.json
@@ -55,14 +55,14 @@
       "+test=workload",
       "+test=latency",
       "+test=reset",
-      "+test=ecc",
+      "+test=ecc +case=ecc_eco2",
       "+test=config",
       "+test=review",
       "+test=hazards",
       "+test=zero_interval",
       "+test=reset_stale",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=random +seed=1 +case=random_eco2",
+      "+test=random +seed=2 +case=random_eco2",
       "+test=backpressure"
     ]
   },
