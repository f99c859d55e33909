--- a/design.json
+++ b/design.json
@@ -29,17 +29,18 @@
   "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
   "bench": {
     "top": "harare_lpm_tb",
-    "files": ["build/release_1_0/tb/lpm_ref_model.sv", "build/release_1_0/tb/harare_lpm_tb.sv"],
-    "inc": ["build/release_1_0/tb"],
+    "files": ["build/eco/src/tb/lpm_ref_model.sv", "build/eco/src/tb/harare_lpm_tb.sv"],
+    "inc": ["build/eco/src/tb"],
     "data": [],
     "timescale": "1ns/1ps",
-    "seconds": 9,
+    "seconds": 11,
     "plusargs": [
       "+test=workload",
       "+test=latency",
       "+test=mixed",
       "+test=hotbank",
       "+test=ecc",
+      "+test=bank_sweep",
       "+test=table_error",
       "+test=freed_array",
       "+test=core_reset",
@@ -49,7 +50,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/release_1_0/tb/lpm_ref_model.sv",
+  "model": "build/eco/src/tb/lpm_ref_model.sv",
   "macros": ["fakeram7_2048x39"],
   "platform": "asap7",
   "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
