--- a/design.json
+++ b/design.json
@@ -63,6 +63,9 @@
       "tb/ssu_tb.sv"
     ],
     "inc": [],
+    "defines": [
+      "SSU_ECO"
+    ],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
