Release 1.1: the monitor run of the testbench

--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=resets +seed=6",
       "+test=config",
       "+test=regs",
-      "+test=lengths"
+      "+test=lengths",
+      "+test=monitor"
     ]
   },
   "spec": "doc/spec.rst",
