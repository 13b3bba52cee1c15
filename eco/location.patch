diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,6 +1,6 @@
 {
   "top": "mlp_tile",
-  "files": ["rtl/*.sv"],
+  "files": ["build/rev2/src/rtl/*.sv"],
   "inc": [],
   "clocks": [
     {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
@@ -10,9 +10,9 @@
   "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "mlp_tile_tb",
-    "files": ["tb/mlp_tile_tb.sv"],
-    "inc": ["tb"],
-    "data": ["tests/cases"],
+    "files": ["build/rev2/src/tb/mlp_tile_tb.sv"],
+    "inc": ["build/rev2/src/tb"],
+    "data": ["build/rev2/src/tests/cases"],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
@@ -30,7 +30,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/mlp.py",
+  "model": "build/rev2/src/model/mlp.py",
   "macros": ["fakeram7_256x256", "fakeram_256x128"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
diff -ruN a/tb/cases.svh b/tb/cases.svh
--- a/tb/cases.svh
+++ b/tb/cases.svh
@@ -1,6 +1,6 @@
 // Case files of the reference model
 
-string case_dir = "tests/cases";
+string case_dir = "build/rev2/src/tests/cases";
 string case_set = "workload";
 int set_batches = 0;
 bit hold_bits [MAX_BATCHES];
