diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -33,7 +33,7 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=backtoback", "+test=stalls +seed=1", "+test=stalls +seed=2",
                  "+test=skew", "+test=commit", "+test=race", "+test=mismatch", "+test=core_reset +then=curve_reset",
-                 "+test=axil_reset", "+test=passthrough", "+test=arith"]
+                 "+test=axil_reset", "+test=narrow +then=passthrough", "+test=arith"]
   },
   "spec": "doc/specification.rst",
   "model": "model/cortona_model.py",
diff -ruN a/tb/cortona_hdrc_tb.sv b/tb/cortona_hdrc_tb.sv
--- a/tb/cortona_hdrc_tb.sv
+++ b/tb/cortona_hdrc_tb.sv
@@ -1314,7 +1314,9 @@
     logic [127:0] header;
     for (int i = 0; i < SCRIPT_MAX; i++)
       script[i] = '0;
-    prefix = {"tests/cases/", name};
+    if (!$value$plusargs("cases=%s", prefix))
+      prefix = "tests/cases";
+    prefix = {prefix, "/", name};
     $readmemh({prefix, ".script.hex"}, script);
     $readmemh({prefix, ".words.hex"}, words);
     $readmemh({prefix, ".expected.hex"}, expected);
