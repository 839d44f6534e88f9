--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
       "+test=reset_reg",
       "+test=reset_both",
       "+test=random",
-      "+test=fullscale"
+      "+test=scan+fullscale"
     ]
   },
   "spec": "doc/plan.rst",
