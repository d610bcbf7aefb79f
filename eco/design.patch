diff --git a/design.json b/design.json
index 707af70..672d62c 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=reset_core",
       "+test=reset_rd",
       "+test=reset_min",
-      "+test=reset_sweep"
+      "+test=reset_sweep",
+      "+test=stall"
     ]
   },
   "spec": "doc/plan.rst",
