--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=reset_smp",
       "+test=reset_reg",
       "+test=reset_both",
-      "+test=random"
+      "+test=random",
+      "+test=scan"
     ]
   },
   "spec": "doc/plan.rst",
