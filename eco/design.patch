--- a/design.json
+++ b/design.json
@@ -72,9 +72,9 @@
       "+test=stalls +seed=2 +case=workload",
       "+test=settings",
       "+test=traffic",
-      "+test=reset_clk",
-      "+test=reset_reg",
-      "+test=reset_both"
+      "+test=reset_clk,reset_reg",
+      "+test=reset_both",
+      "+test=framing"
     ]
   },
   "spec": "doc/spec.rst",
