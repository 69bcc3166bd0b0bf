--- a/design.json
+++ b/design.json
@@ -62,6 +62,10 @@
       "tests/cases/abort_pixels.hex",
       "tests/cases/config.hex",
       "tests/cases/config_pixels.hex",
+      "tests/cases/eco_abort.hex",
+      "tests/cases/eco_abort_pixels.hex",
+      "tests/cases/eco_reset.hex",
+      "tests/cases/eco_reset_pixels.hex",
       "tests/cases/grain.hex",
       "tests/cases/grain_pixels.hex",
       "tests/cases/passes.hex",
@@ -80,7 +84,9 @@
       "+test=warp",
       "+test=abort",
       "+test=passes",
-      "+test=grain"
+      "+test=grain",
+      "+test=eco_reset",
+      "+test=eco_abort"
     ]
   },
   "spec": "doc/specification.rst",
